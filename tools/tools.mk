# Tool commands for the flow targets in flow/flow.mk

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr

LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_splash -exit

# The layout tool's tree builder spends skew on timing unless its own -max_skew bounds it. The bound leaves
# room under the 80 ps target for the SRAM clock pins that join the tree afterwards.
CTS_ARGS ?= -max_skew 60

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) MACRO_VIEWS=$(VIEWS_DIR) THREADS=$(THREADS) CTS_ARGS="$(CTS_ARGS)"

# The stage rules. A make call whose flow folder is the functional ECO's (its views and checks) takes that
# folder's final database and DEF as they are built and must see none of them.
ifneq ($(FLOW_DIR),$(ECO_DIR))
$(FLOW_DIR)/1_synth.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.tcl $(MACRO_LIBS) | $(FLOW_DIR)/logs
	$(FLOW_ENV) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(FLOW_DIR)/reports SYNTH_SDC=$(SDC_FUNC) \
	RTL_FILES="$(RTL_FILES)" $(SYNTHESIS) tools/synth.tcl > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
	|| { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	mv $@.tmp $@

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOOR_SCRIPTS) | $(FLOW_DIR)/logs
	$(FLOW_ENV) $(LAYOUT_RUN) -log $(FLOW_DIR)/logs/2_floorplan.log flow/floorplan.tcl > /dev/null \
	|| { tail -20 $(FLOW_DIR)/logs/2_floorplan.log; exit 1; }

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(PLACE_SCRIPTS) | $(FLOW_DIR)/logs
	$(FLOW_ENV) $(LAYOUT_RUN) -log $(FLOW_DIR)/logs/3_place.log flow/place.tcl > /dev/null \
	|| { tail -20 $(FLOW_DIR)/logs/3_place.log; exit 1; }

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/clock_leaves.tcl $(STAGE_SCRIPTS)
	$(FLOW_ENV) $(LAYOUT_RUN) -log $(FLOW_DIR)/logs/4_cts.log flow/cts.tcl > /dev/null \
	|| { tail -20 $(FLOW_DIR)/logs/4_cts.log; exit 1; }

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb flow/route.tcl $(STAGE_SCRIPTS)
	$(FLOW_ENV) $(LAYOUT_RUN) -log $(FLOW_DIR)/logs/5_route.log flow/route.tcl > /dev/null \
	|| { tail -20 $(FLOW_DIR)/logs/5_route.log; exit 1; }

# Clock-leaf ECO on the routed database, held to sign-off's clock pin slew at the typical corner
$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_route.odb flow/eco_clock.tcl flow/clock_leaves.tcl $(STAGE_SCRIPTS)
	$(FLOW_ENV) $(LAYOUT_RUN) -log $(FLOW_DIR)/logs/5_eco_clock.log flow/eco_clock.tcl > /dev/null \
	|| { tail -20 $(FLOW_DIR)/logs/5_eco_clock.log; exit 1; }

# The final stage also writes 6_final.def, .v, one SPEF per corner and one SDC per mode
$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def &: $(FLOW_DIR)/5_eco.odb flow/finish.tcl $(STAGE_SCRIPTS)
	$(FLOW_ENV) $(LAYOUT_RUN) -log $(FLOW_DIR)/logs/6_finish.log flow/finish.tcl > /dev/null \
	|| { tail -20 $(FLOW_DIR)/logs/6_finish.log; exit 1; }

# ECO round on the final database, which it rewrites with its views. ECO_SPEF may name sign-off's parasitics.
eco: $(FLOW_DIR)/6_final.odb
	$(FLOW_ENV) ECO_SPEF=$(ECO_SPEF) $(LAYOUT_RUN) -log $(FLOW_DIR)/logs/7_eco.log flow/eco.tcl > /dev/null \
	|| { tail -20 $(FLOW_DIR)/logs/7_eco.log; exit 1; }
	$(MAKE) -f flow/flow.mk gds views FLOW_DIR=$(FLOW_DIR)

# Functional ECO on release 1.2's final DEF (flow/flow.mk): the patch goes in, then placement of its cells,
# scan, clock leaves, repair on its nets, incremental routing and fill
$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def &: $(ECO_DIR)/patch.tcl $(ECO_START_DEF) flow/eco_functional.tcl \
	    flow/scan.tcl $(STAGE_SCRIPTS) $(MACRO_LIBS)
	mkdir -p $(ECO_DIR)/logs
	$(FLOW_ENV) ECO_DIR=$(ECO_DIR) ECO_START_DEF=$(ECO_START_DEF) $(LAYOUT_RUN) -log $(ECO_DIR)/logs/eco_functional.log \
	    flow/eco_functional.tcl > /dev/null || { tail -20 $(ECO_DIR)/logs/eco_functional.log; exit 1; }
endif

$(HANDOFF_DIR)/$(TOP).lef: $(FLOW_DIR)/6_final.odb flow/views.tcl
	$(FLOW_ENV) VIEW=abstract $(LAYOUT_RUN) -log $(FLOW_DIR)/logs/6_view_abstract.log flow/views.tcl > /dev/null \
	|| { tail -20 $(FLOW_DIR)/logs/6_view_abstract.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/6_final.odb flow/views.tcl
	$(FLOW_ENV) VIEW=$* $(LAYOUT_RUN) -log $(FLOW_DIR)/logs/6_view_$*.log flow/views.tcl > /dev/null \
	|| { tail -20 $(FLOW_DIR)/logs/6_view_$*.log; exit 1; }

# The final netlist with supply pins, from the final database
$(HANDOFF_DIR)/$(TOP)_pg.v: $(FLOW_DIR)/6_final.odb flow/views.tcl
	$(FLOW_ENV) VIEW=netlist_pg $(LAYOUT_RUN) -log $(FLOW_DIR)/logs/6_view_netlist_pg.log flow/views.tcl > /dev/null \
	|| { tail -20 $(FLOW_DIR)/logs/6_view_netlist_pg.log; exit 1; }

# The four tools, for the installation check in .ci/run
.PHONY: tool-names
tool-names:
	@echo $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE)

# Simulation and equivalence, for the project's own checks in scripts/checks.mk

SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

# Four-state simulation on one thread: $(call simulate,TOP,ARGUMENTS). Netlists run on the kit's cell models
# with their specify blocks off, since the checks are functional.
simulate = $(SIMULATOR) sim --threads 1 --build-threads 4 --top $(1) $(2)
simulate_gates = $(SIMULATOR) sim --threads 1 --build-threads 4 -nospecify --timescale 1ns/1ps --top $(1) $(2)
# The bench on the RTL in 1 ns units, as sign-off runs it: $(call simulate_bench,TOP,ARGUMENTS). The options of
# $(call random_start,SEED) run the block in two states, its unknown start values drawn at random from SEED.
simulate_bench = $(call simulate,$(1),--timescale 1ns/1ps $(2))
random_start = --two-state=random:$(1) --two-state-module $(DESIGN_TOP)

# Equivalence of a netlist with the RTL: $(call prove_equivalence,NETLIST,FOLDER). Prints a PASS or FAIL line,
# and only the checker's exit 0 passes.
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 300
comma := ,
empty :=
space := $(empty) $(empty)
equivalence_libs = $(realpath $(shell echo 'source flow/settings.tcl; puts $$liberty_files' | tclsh))

# The flow's synthesis writes no inner stages, and the checker needs them to follow the netlist. The same
# script is therefore run again with them into the check's folder, which gives the same netlist from the same
# inputs.
hints_synthesis = THREADS=$(EQUIVALENCE_THREADS) FLOW_DIR=$(FLOW_DIR) MACRO_VIEWS=$(VIEWS_DIR) \
	SYNTH_NETLIST=$(1)/netlist.v SYNTH_REPORTS=$(1)/reports SYNTH_SDC=$(SDC_FUNC) RTL_FILES="$(RTL_FILES)" \
	$(SYNTHESIS) -e 'rename synthesize flow_synthesize' \
	    'proc synthesize {args} { flow_synthesize -stages $(1) {*}$$args }' \
	    'source tools/synth.tcl' 'write_hints $(1)'

# Runs the job file of FOLDER and prints its verdict: $(call run_equivalence_job,FOLDER,CHECK,CANDIDATE,GOLDEN).
# The checker refuses paths through a symbolic link, so it runs in the real folder. Only its exit 0 passes.
define run_equivalence_job
	@cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h "Verdict:" run.log | sed 's/^.*Verdict:/    /' | cut -c1-300; \
	case $$status in \
	    0) echo "PASS $(2): $(3) equals $(4)" ;; \
	    1) echo "FAIL $(2): $(3) is not equivalent to $(4)" ;; \
	    2) echo "FAIL $(2): no answer for $(3) (a time-out at $(EQUIVALENCE_BUDGET_S) s, or points it could not pair; see $(1)/run.log)" ;; \
	    *) echo "FAIL $(2): the check could not run on $(3) (exit $$status), see $(1)/run.log" ;; \
	esac; \
	exit $$status
endef

# The job. The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one below. golden_x is dont_care because the reference holds x where st_unit
# reads past the end of its three channel registers. control_rule is off because there are two clocks, and
# scan is held off with its outputs taken out of both designs. The hints ask for clock_gates as_enables.
define prove_equivalence
	rm -rf $(2) && mkdir -p $(2)/in/hints
	@echo "Reference, synthesis with stages and job in $(2)"
	@$(SYNTHESIS) ref --top $(DESIGN_TOP) $(foreach lib,$(equivalence_libs),--lib $(lib)) --remove-port scan_out \
	    --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1 \
	    || { tail -5 $(2)/reference.log; echo "FAIL equivalence: the RTL reference was not written"; exit 1; }
	@$(call hints_synthesis,$(2)/in/hints) > $(2)/hints.log 2>&1 \
	    || { tail -5 $(2)/hints.log; echo "FAIL equivalence: synthesis with stages did not finish"; exit 1; }
	tclsh scripts/remove_ports.tcl $(1) $(2)/in/netlist.v scan_out
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: $(DESIGN_TOP)" \
	    "verilog_design2_top: $(DESIGN_TOP)" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(equivalence_libs)))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock_gates: as_enables" \
	    "clock: [clk_link, clk_host]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, scan_mode: 0, clk_scan: 0}" \
	    "hints: ['in/hints']" \
	    "threads: $(EQUIVALENCE_THREADS)" \
	    "budget_wall_s: $(EQUIVALENCE_BUDGET_S)" \
	    "report_json: report.json" \
	    "log_file: checker.log" \
	    > $(2)/job.yaml
	$(call run_equivalence_job,$(2),equivalence,$(1),the RTL)
endef

# Equivalence of two synthesized netlists, register by register: $(call prove_netlists_equal,GOLDEN,CANDIDATE,FOLDER).
# It shows that an RTL change is neutral: both netlists come from the same synthesis script, which keeps every
# register and its name, so the registers are paired one to one and compared from the first clock tick. Scan is
# held off as in the RTL check, and the SRAMs are compared at their pins through their Liberty views.
define prove_netlists_equal
	rm -rf $(3) && mkdir -p $(3)/in
	cp $(1) $(3)/in/golden.v
	cp $(2) $(3)/in/candidate.v
	@printf '%s\n' \
	    "input_paths: [in/golden.v, in/candidate.v]" \
	    "verilog_design1_top: $(DESIGN_TOP)" \
	    "verilog_design2_top: $(DESIGN_TOP)" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(equivalence_libs)))]" \
	    "registers: paired" \
	    "mode: strict" \
	    "clock: [clk_link, clk_host]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, scan_mode: 0, clk_scan: 0}" \
	    "threads: $(EQUIVALENCE_THREADS)" \
	    "budget_wall_s: $(EQUIVALENCE_BUDGET_S)" \
	    "report_json: report.json" \
	    "log_file: checker.log" \
	    > $(3)/job.yaml
	$(call run_equivalence_job,$(3),netlist equivalence,$(2),$(1))
endef
