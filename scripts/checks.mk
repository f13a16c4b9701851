# Checks of our own beyond sign-off, each with a -fails target that runs it on a bad input from tests/cases

DESIGN_TOP := risle_ll
CHECKS_DIR ?= build/checks

# The netlist that the gate-level checks read: the layout's netlist, placed by default, final when it exists
CHECK_LAYOUT ?= $(FLOW_DIR)/3_place.def
CHECK_NETLIST ?= $(CHECKS_DIR)/$(notdir $(basename $(CHECK_LAYOUT))).v

# The latest layout with a clock tree, or none, and its extracted parasitics once routed
CLOCK_LAYOUT ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.def $(FLOW_DIR)/5_route.def $(FLOW_DIR)/4_cts.def))
CLOCK_SPEF ?= $(wildcard $(patsubst %6_final.def,%6_final_slow.spef,$(filter %6_final.def,$(CLOCK_LAYOUT))) \
                         $(patsubst %.def,%.spef,$(filter %5_route.def,$(CLOCK_LAYOUT))))

OPENROAD_RUN = openroad -no_splash -no_init -threads 4 -exit
MACRO_MODELS := $(shell cat rtl/models.f 2>/dev/null)

# The kit ships RVT cell models only, so LVT and SLVT copies are made at run time under the checks folder
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS := $(strip $(foreach vt,L R SL,$(patsubst %.v,$(CHECKS_DIR)/cells/%_$(vt).v,$(notdir $(KIT_CELL_MODELS)))))

# Without the kit's models the rule below would have no target, so a target that fails stands in for them
CELL_MODELS := $(or $(CELL_MODELS),$(CHECKS_DIR)/cells/missing)

.PHONY: checks checks-fails equivalence equivalence-fails scan-shift scan-shift-fails capture-pulses \
        capture-pulses-fails reset-xcheck reset-xcheck-fails clock-skew clock-skew-fails slvt-share slvt-share-fails \
        scan-chains-fails model-figures model-figures-fails handoff-gds-fails hold-classes hold-classes-fails \
        clock-tree-report clock-tree-report-fails bench-seeds bench-seeds-fails

checks: equivalence scan-shift capture-pulses reset-xcheck clock-skew slvt-share
checks-fails: equivalence-fails scan-shift-fails capture-pulses-fails reset-xcheck-fails clock-skew-fails slvt-share-fails \
    scan-chains-fails model-figures-fails handoff-gds-fails hold-classes-fails clock-tree-report-fails \
    overrun-off-equivalence-fails overrun-read-proof-fails bench-seeds-fails spare-cells-fails units-compare-fails

# The ECO trial's failing case. The trial replays on release 1.2's RTL the change from it to the current RTL, which
# was release 1.3's change only while the RTL was release 1.3's (up to 57e3be5, last run at 9f3252b); with the
# receive-path mends in the patch too, the trial's ECO stage stops in global routing, so this case is kept apart
# from checks-fails and runs where the trial runs.
.PHONY: eco-trial-fails
eco-trial-fails: eco-equivalence-fails

$(CHECKS_DIR)/%.v: $(FLOW_DIR)/%.def scripts/write_netlist.tcl scripts/read_layout.tcl
	mkdir -p $(@D)
	LAYOUT_DEF=$< NETLIST=$@.tmp $(OPENROAD_RUN) scripts/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -5 $@.log; echo "FAIL no netlist written from $<"; exit 1; }
	mv $@.tmp $@

$(CELL_MODELS) &: $(KIT_CELL_MODELS)
	test -n "$(KIT_CELL_MODELS)" || { echo "FAIL no cell models in the kit"; exit 1; }
	mkdir -p $(CHECKS_DIR)/cells
	for model in $(KIT_CELL_MODELS); do \
	    for vt in L R SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CHECKS_DIR)/cells/$$(basename $$model .v)_$$vt.v; \
	    done; \
	done

# A check run on a bad input, which must fail and print lines that match every pattern:
# $(call expect_failure,NAME,MAKE_ARGUMENTS,PATTERNS)
define expect_failure
	mkdir -p $(CHECKS_DIR)
	$(MAKE) -s --no-print-directory $(2) > $(CHECKS_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep "FAIL" $(CHECKS_DIR)/$(1).log | sed 's/^/    /'; \
	test $$status -ne 0 || { echo "FAIL $(1): the check passed a bad input"; exit 1; }; \
	for pattern in $(3); do \
	    grep -q -e "$$pattern" $(CHECKS_DIR)/$(1).log || { echo "FAIL $(1): no line with '$$pattern'"; exit 1; }; \
	done
	@echo "PASS $(1): the check rejected its bad input as it should"
endef

# Equivalence

EQUIVALENCE_DIR ?= $(CHECKS_DIR)/equivalence

equivalence: $(CHECK_NETLIST)
	$(call prove_equivalence,$(CHECK_NETLIST),$(EQUIVALENCE_DIR))

# The placed netlist with the acknowledgment register fed from a port that the check holds at 0
equivalence-fails: $(CHECK_NETLIST)
	sed -f tests/cases/equivalence_bad/netlist.sed $(CHECK_NETLIST) > $(CHECKS_DIR)/equivalence_bad.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/equivalence_bad.v \
	    || { echo "FAIL equivalence-fails: the edit of tests/cases/equivalence_bad no longer applies"; exit 1; }
	$(call expect_failure,equivalence-fails,equivalence CHECK_NETLIST=$(CHECKS_DIR)/equivalence_bad.v \
	    EQUIVALENCE_DIR=$(CHECKS_DIR)/equivalence_bad,"is not equivalent")

# An RTL change shown neutral: the RTL of an earlier commit and the current RTL are synthesized by the same
# script, and the two netlists are proved equal register by register. Run on demand for an RTL change.
RTL_CHANGE_BASE ?= fd27fc3
RTL_CHANGE_DIR ?= $(CHECKS_DIR)/rtl_change
RTL_CHANGE_NETLIST ?= $(FLOW_DIR)/1_synth.v
RTL_CHANGE_PROOF ?= proof

.PHONY: rtl-change-equivalence rtl-change-equivalence-fails
$(RTL_CHANGE_DIR)/base.v: tools/synth.tcl $(SYNTH_BORDERS) flow/settings.tcl $(SDC_FILES)
	rm -rf $(RTL_CHANGE_DIR)/base && mkdir -p $(RTL_CHANGE_DIR)/base
	git archive $(RTL_CHANGE_BASE) rtl | tar -x -C $(RTL_CHANGE_DIR)/base
	$(MAKE) --no-print-directory synth FLOW_DIR=$(RTL_CHANGE_DIR)/base/flow \
	    RTL_FILES="$(addprefix $(RTL_CHANGE_DIR)/base/,$(RTL_FILES))"
	cp $(RTL_CHANGE_DIR)/base/flow/1_synth.v $@

rtl-change-equivalence: $(RTL_CHANGE_DIR)/base.v $(RTL_CHANGE_NETLIST)
	$(call prove_netlists_equal,$(RTL_CHANGE_DIR)/base.v,$(RTL_CHANGE_NETLIST),$(RTL_CHANGE_DIR)/$(RTL_CHANGE_PROOF))

# The current netlist with the acknowledgment register fed from a port that the check holds at 0
rtl-change-equivalence-fails: $(RTL_CHANGE_DIR)/base.v $(RTL_CHANGE_NETLIST)
	sed -f tests/cases/equivalence_bad/netlist.sed $(RTL_CHANGE_NETLIST) > $(RTL_CHANGE_DIR)/bad.v
	! cmp -s $(RTL_CHANGE_NETLIST) $(RTL_CHANGE_DIR)/bad.v \
	    || { echo "FAIL rtl-change-equivalence-fails: the edit of tests/cases/equivalence_bad no longer applies"; exit 1; }
	$(call expect_failure,rtl-change-equivalence-fails,rtl-change-equivalence \
	    RTL_CHANGE_NETLIST=$(RTL_CHANGE_DIR)/bad.v RTL_CHANGE_PROOF=proof_bad,"is not equivalent")

# The bench's runs on the RTL in the four-state simulator, each with seeds 1 to 5, and again from a random start
# state of the block. The runs are those of the bench in design.json; the random run's own seeds are replaced.

BENCH_DIR ?= $(CHECKS_DIR)/bench
BENCH_RTL ?= $(RTL_FILES)
BENCH_SEEDS ?= 1 2 3 4 5
BENCH_TESTS ?= $(shell python3 -c 'import json; print(" ".join(dict.fromkeys(a.split()[0].split("=")[1] \
    for a in json.load(open("design.json"))["bench"]["plusargs"])))')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

bench-seeds: $(CELL_MODELS)
	@test -n "$(BENCH_TESTS)" && test -n "$(BENCH_FILES)" || { echo "FAIL bench-seeds: no runs or files in design.json"; exit 1; }
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@runs=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	    for seed in $(BENCH_SEEDS); do \
	        for start in four_state random_start; do \
	            log=$(BENCH_DIR)/$$test.$$seed.$$start.log; \
	            options=; [ $$start = four_state ] || options="$(call random_start,$$seed)"; \
	            $(call simulate_bench,risle_ll_tb,$$options $(BENCH_FILES) $(BENCH_RTL) $(MACRO_MODELS) \
	                $(filter %_R.v,$(CELL_MODELS)) +test=$$test +seed=$$seed) > $$log 2>&1; \
	            status=$$?; runs=$$((runs + 1)); \
	            if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then \
	                failed=$$((failed + 1)); echo "FAIL bench $$test seed $$seed $$start: see $$log"; \
	            fi; \
	        done; \
	    done; \
	done; \
	if [ $$failed -eq 0 ]; then \
	    echo "PASS bench-seeds: $$runs runs ($(words $(BENCH_TESTS)) tests, seeds $(BENCH_SEEDS), four-state and random start)"; \
	else \
	    echo "FAIL bench-seeds: $$failed of $$runs runs failed"; exit 1; \
	fi

# The RTL with a wrong identifier register, on the registers run alone
BENCH_BAD_DIR := $(CHECKS_DIR)/bench_bad
bench-seeds-fails: $(CELL_MODELS)
	rm -rf $(BENCH_BAD_DIR) && mkdir -p $(BENCH_BAD_DIR)
	cp rtl/reg_block.v $(BENCH_BAD_DIR)/reg_block.v
	sed -i -f tests/cases/bench_bad/reg_block.sed $(BENCH_BAD_DIR)/reg_block.v
	! cmp -s rtl/reg_block.v $(BENCH_BAD_DIR)/reg_block.v \
	    || { echo "FAIL bench-seeds-fails: tests/cases/bench_bad/reg_block.sed no longer changes rtl/reg_block.v"; exit 1; }
	$(call expect_failure,bench-seeds-fails,bench-seeds BENCH_TESTS=registers BENCH_SEEDS=1 \
	    BENCH_DIR=$(BENCH_BAD_DIR)/runs BENCH_RTL="$(patsubst rtl/reg_block.v,$(BENCH_BAD_DIR)/reg_block.v,$(BENCH_RTL))", \
	    "FAIL bench registers seed 1 four_state" "FAIL bench registers seed 1 random_start" "FAIL bench-seeds: 2 of 2")

# The block's instance with idle functional inputs, shared by the scan shift, capture and reset benches
BENCH_INCLUDE := tests/include

# Scan shift through every chain

SCAN_DIR ?= $(CHECKS_DIR)/scan

scan-shift: $(CHECK_NETLIST) $(CELL_MODELS)
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/scan_enable_probes.vh
	NETLIST=$(CHECK_NETLIST) CHAIN_REPORT=$(SCAN_DIR)/chains.txt ENABLE_PROBES=$(SCAN_DIR)/scan_enable_probes.vh \
	    $(OPENROAD_RUN) scripts/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1; \
	chains=$$?; \
	grep -E "^(FAIL|PASS|chain)" $(SCAN_DIR)/chains.log; \
	$(call simulate_gates,scan_shift_tb,+incdir+$(SCAN_DIR) +incdir+$(BENCH_INCLUDE) tests/scan/scan_shift_tb.sv $(CHECK_NETLIST) \
	    $(MACRO_MODELS) $(CELL_MODELS) +chains=$(SCAN_DIR)/chains.txt) > $(SCAN_DIR)/shift.log 2>&1; \
	shift=$$?; \
	grep -E "FAIL|PASS scan-(shift|enable)" $(SCAN_DIR)/shift.log; \
	if [ $$chains -eq 0 ] && [ $$shift -eq 0 ] && grep -q "^PASS scan-shift" $(SCAN_DIR)/shift.log; then \
	    echo "PASS scan-shift: $(CHECK_NETLIST)"; \
	else \
	    echo "FAIL scan-shift: $(CHECK_NETLIST), see $(SCAN_DIR)"; \
	    exit 1; \
	fi

# Chain 2 has a flop whose SE is tied low, and chain 7 mixes the domains
scan-shift-fails: $(CELL_MODELS)
	$(call expect_failure,scan-shift-fails,scan-shift CHECK_NETLIST=tests/cases/scan_bad/risle_ll.v \
	    SCAN_DIR=$(CHECKS_DIR)/scan_bad,"FAIL chain 2:" "FAIL chain 7: mixes" \
	    "FAIL scan-enable: chain_2_1 has SE 0 at its shift pulse 1$$" "FAIL scan-enable: SE was not 1 on")

# The hand-off scan chain description (make views) on a netlist whose chain 5 is cut by a gate and whose
# scan_out[16] ends no chain, so that 15 chains are traced where 16 are stitched. No description may be written.
SCAN_CHAINS_BAD_DIR ?= $(CHECKS_DIR)/scan_chains_bad

scan-chains-fails:
	rm -rf $(SCAN_CHAINS_BAD_DIR)
	$(call expect_failure,scan-chains-fails,scan-chain-description \
	    SCAN_CHAIN_NETLIST=tests/cases/scan_chains_bad/risle_ll.v \
	    SCAN_CHAIN_DESCRIPTION=$(SCAN_CHAINS_BAD_DIR)/risle_ll_scan_chains.txt, \
	    "FAIL chain 5: cannot be traced" "FAIL chain 16: scan_out.16. has no chain" "FAIL 15 chains traced" \
	    "FAIL the netlist has 17 scan_out ports")
	test ! -e $(SCAN_CHAINS_BAD_DIR)/risle_ll_scan_chains.txt \
	    || { echo "FAIL scan-chains-fails: a description was written for a bad netlist"; exit 1; }

# Capture pulses of each clock controller

CAPTURE_DIR ?= $(CHECKS_DIR)/capture
CAPTURE_PROBES ?=

capture-pulses: $(CHECK_NETLIST) $(CELL_MODELS)
	mkdir -p $(CAPTURE_DIR)
	$(if $(CAPTURE_PROBES),cp $(CAPTURE_PROBES) $(CAPTURE_DIR)/clock_probes.vh, \
	    NETLIST=$(CHECK_NETLIST) CHAIN_REPORT=$(CAPTURE_DIR)/chains.txt CLOCK_PROBES=$(CAPTURE_DIR)/clock_probes.vh \
	    $(OPENROAD_RUN) scripts/scan_chains.tcl > $(CAPTURE_DIR)/probes.log 2>&1 \
	    || { grep "^FAIL" $(CAPTURE_DIR)/probes.log; echo "FAIL capture-pulses: no clock probes"; exit 1; })
	$(call simulate_gates,capture_pulses_tb,+incdir+$(CAPTURE_DIR) +incdir+$(BENCH_INCLUDE) tests/capture/capture_pulses_tb.sv \
	    $(CHECK_NETLIST) $(MACRO_MODELS) $(CELL_MODELS)) > $(CAPTURE_DIR)/capture.log 2>&1; \
	status=$$?; \
	grep -v "^ " $(CAPTURE_DIR)/capture.log | grep -E "capture|pattern|FAIL"; \
	test $$status -eq 0 && grep -q "^PASS capture-pulses" $(CAPTURE_DIR)/capture.log \
	    || { echo "FAIL capture-pulses: $(CHECK_NETLIST), see $(CAPTURE_DIR)/capture.log"; exit 1; }

# The link controller passes three pulses, and the host clock has no controller at all
capture-pulses-fails: $(CELL_MODELS)
	$(call expect_failure,capture-pulses-fails,capture-pulses CHECK_NETLIST=tests/cases/capture_bad/risle_ll.v \
	    CAPTURE_PROBES=tests/cases/capture_bad/clock_probes.vh CAPTURE_DIR=$(CHECKS_DIR)/capture_bad, \
	    "link controller output saw 3 rising edges" "host controller output high for" \
	    "host controller output saw [0-9]* rising edges. 0 expected")

# Four-state reset run, on the RTL and on the netlist

RESET_DIR ?= $(CHECKS_DIR)/reset
RESET_RTL ?= $(RTL_FILES) $(MACRO_MODELS)

reset-xcheck: $(CHECK_NETLIST) $(CELL_MODELS)
	mkdir -p $(RESET_DIR)
	$(call simulate,reset_xcheck_tb,+incdir+$(BENCH_INCLUDE) tests/reset/reset_xcheck_tb.sv $(RESET_RTL) \
	    $(filter %_R.v,$(CELL_MODELS))) > $(RESET_DIR)/rtl.log 2>&1; \
	rtl=$$?; \
	$(call simulate_gates,reset_xcheck_tb,+incdir+$(BENCH_INCLUDE) tests/reset/reset_xcheck_tb.sv $(CHECK_NETLIST) $(MACRO_MODELS) \
	    $(CELL_MODELS)) > $(RESET_DIR)/netlist.log 2>&1; \
	netlist=$$?; \
	for run in rtl netlist; do grep -E "FAIL|PASS|unknown in" $(RESET_DIR)/$$run.log | sed "s/^/$$run: /"; done; \
	if [ $$rtl -eq 0 ] && [ $$netlist -eq 0 ] && grep -q "^PASS" $(RESET_DIR)/rtl.log \
	    && grep -q "^PASS" $(RESET_DIR)/netlist.log; then \
	    echo "PASS reset-xcheck: RTL and $(CHECK_NETLIST)"; \
	else \
	    echo "FAIL reset-xcheck: see $(RESET_DIR)"; \
	    exit 1; \
	fi

# reg_ack and the type field of phy_tx_data come from registers without a reset
reset-xcheck-fails: $(CELL_MODELS)
	$(call expect_failure,reset-xcheck-fails,reset-xcheck RESET_RTL=tests/cases/reset_bad/risle_ll.v \
	    CHECK_NETLIST=tests/cases/reset_bad/risle_ll.v RESET_DIR=$(CHECKS_DIR)/reset_bad, \
	    "rtl: FAIL.*reg_ack has" "rtl: FAIL.*phy_tx_data.63:0. has" "netlist: FAIL.*reg_ack has")

# Clock skew and insertion delay on a layout with a tree

CLOCK_SKEW_DIR ?= $(CHECKS_DIR)/clock_skew

clock-skew:
	mkdir -p $(CLOCK_SKEW_DIR)
	failed=0; \
	for mode in func capture; do \
	    CLOCK_MODE=$$mode CLOCK_LAYOUT=$(CLOCK_LAYOUT) SPEF=$(CLOCK_SPEF) $(OPENROAD_RUN) scripts/clock_skew.tcl \
	        > $(CLOCK_SKEW_DIR)/$$mode.log 2>&1 || failed=1; \
	    grep -E "^(FAIL|PASS|mode|$$mode)" $(CLOCK_SKEW_DIR)/$$mode.log \
	        || { echo "FAIL clock-skew: no result in $(CLOCK_SKEW_DIR)/$$mode.log"; failed=1; }; \
	done; \
	test $$failed -eq 0 && echo "PASS clock-skew: $(CLOCK_LAYOUT)" || { echo "FAIL clock-skew"; exit 1; }

# A link tree with one branch eight buffers deep, a host tree twenty buffers long, and no layout at all
clock-skew-fails:
	$(call expect_failure,clock-skew-fails,clock-skew CLOCK_LAYOUT=tests/cases/clock_skew_bad/risle_ll.v \
	    CLOCK_SPEF= CLOCK_SKEW_DIR=$(CHECKS_DIR)/clock_skew_bad, \
	    "func clk_link skew" "capture clk_link skew" "func clk_host insertion delay")
	$(call expect_failure,clock-skew-fails-no-tree,clock-skew CLOCK_LAYOUT= \
	    CLOCK_SKEW_DIR=$(CHECKS_DIR)/clock_skew_none,"FAIL clock-skew: no clock tree")

# SLVT share

slvt-share: $(CHECK_NETLIST)
	tclsh scripts/vt_share.tcl $(CHECK_NETLIST)

slvt-share-fails:
	$(call expect_failure,slvt-share-fails,slvt-share CHECK_NETLIST=tests/cases/slvt_bad/netlist.v,"is over 25%")

# Figures of the committed timing models for the integration notes (doc/model_figures.rst, a generated file that
# doc/integration.rst includes): per interface group and corner, the worst setup and hold of the inputs and the
# largest and smallest clock-to-output of the outputs. Nothing is written when a model is missing or not understood.

MODEL_FIGURES_SLOW ?= views/$(DESIGN_TOP)_slow.lib
MODEL_FIGURES_FAST ?= views/$(DESIGN_TOP)_fast.lib
MODEL_FIGURES ?= doc/model_figures.rst

model-figures:
	python3 scripts/model_figures.py $(MODEL_FIGURES_SLOW) $(MODEL_FIGURES_FAST) --out $(MODEL_FIGURES)

# A slow model whose PHY outputs have no arcs, with a port in no group and two groups the script does not read,
# beside a fast model that does not exist
MODEL_FIGURES_BAD_DIR ?= $(CHECKS_DIR)/model_figures_bad

model-figures-fails:
	rm -rf $(MODEL_FIGURES_BAD_DIR)
	$(call expect_failure,model-figures-fails,model-figures \
	    MODEL_FIGURES_SLOW=tests/cases/model_figures_bad/risle_ll_bad.lib \
	    MODEL_FIGURES_FAST=tests/cases/model_figures_bad/missing.lib \
	    MODEL_FIGURES=$(MODEL_FIGURES_BAD_DIR)/model_figures.rst, \
	    "FAIL .*missing.lib: no such file" "FAIL .*unparsed group internal_power" \
	    "FAIL .*timing_type 'falling_edge'" "FAIL .*port dbg_probe (output) falls in no group" \
	    "FAIL .*group PHY outputs (1 port) has no arcs")
	test ! -e $(MODEL_FIGURES_BAD_DIR)/model_figures.rst \
	    || { echo "FAIL model-figures-fails: figures were written from a bad model"; exit 1; }

# Hand-off GDS on a final GDS without the fakeregfile_32x46 cell and with a shape in fakeram7_256x32, beside a macro
# LEF with a pin on a layer outside the layer map, one with no shapes and one that does not exist. No GDS may be
# written.
HANDOFF_GDS_BAD_DIR ?= $(CHECKS_DIR)/handoff_gds_bad
HANDOFF_GDS_BAD_LEFS := tests/cases/handoff_gds_bad/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
    tests/cases/handoff_gds_bad/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
    tests/cases/handoff_gds_bad/fakeram7_64x256.lef

handoff-gds-fails:
	rm -rf $(HANDOFF_GDS_BAD_DIR)
	$(call expect_failure,handoff-gds-fails,handoff-gds-file HANDOFF_GDS_INPUT=tests/cases/handoff_gds_bad/final.txt \
	    HANDOFF_GDS_LEFS="$(HANDOFF_GDS_BAD_LEFS)" HANDOFF_GDS_OUTPUT=$(HANDOFF_GDS_BAD_DIR)/$(DESIGN_TOP).gds, \
	    "FAIL .*macro cell fakeregfile_32x46 is missing" "FAIL .*macro cell fakeram7_256x32 already has shapes" \
	    "FAIL .*LEF layer Pad has no GDS layer" "FAIL .*macro fakeram_256x128 has no shapes" \
	    "FAIL .*fakeram7_64x256.lef: no such macro LEF" "FAIL cells left empty under risle_ll")
	test ! -e $(HANDOFF_GDS_BAD_DIR)/$(DESIGN_TOP).gds \
	    || { echo "FAIL handoff-gds-fails: a GDS was written from bad inputs"; exit 1; }

# Hold cells of the final layout by path class, stage and mode, for the run records. It reads the stage layouts
# only for the stage of each cell, and the final parasitics and constraints for the mode.

HOLD_LAYOUT ?= $(FLOW_DIR)/6_final.def
HOLD_STAGES ?= place:$(FLOW_DIR)/3_place.def tree:$(FLOW_DIR)/4_cts.def route:$(FLOW_DIR)/5_route.def
HOLD_SPEF ?= $(FLOW_DIR)/6_final_slow.spef
HOLD_SDC ?= $(FLOW_DIR)/6_final
HOLD_REPORT ?= $(CHECKS_DIR)/hold_classes.rpt

hold-classes:
	mkdir -p $(dir $(HOLD_REPORT))
	HOLD_LAYOUT=$(HOLD_LAYOUT) HOLD_STAGES="$(HOLD_STAGES)" HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=$(HOLD_SDC) \
	    HOLD_REPORT=$(HOLD_REPORT) $(OPENROAD_RUN) scripts/hold_classes.tcl > $(HOLD_REPORT:.rpt=.log) 2>&1; \
	status=$$?; \
	grep -E "^FAIL|^PASS" $(HOLD_REPORT:.rpt=.log) | head -20; \
	test $$status -eq 0 && grep -q "^PASS hold-classes" $(HOLD_REPORT:.rpt=.log) && cat $(HOLD_REPORT) \
	    || { echo "FAIL hold-classes: $(HOLD_LAYOUT), see $(HOLD_REPORT:.rpt=.log)"; exit 1; }

# A netlist with a hold cell that feeds nothing, and a layout that is not there
hold-classes-fails:
	$(call expect_failure,hold-classes-fails,hold-classes HOLD_LAYOUT=tests/cases/hold_classes_bad/risle_ll.v \
	    HOLD_REPORT=$(CHECKS_DIR)/hold_classes_bad/hold_classes.rpt, \
	    "FAIL hold-classes: hold2 (HB1xp67_ASAP7_75t_R) is unclassified: feeds no register" "1 of 3 hold cells unclassified")
	$(call expect_failure,hold-classes-fails-missing,hold-classes HOLD_LAYOUT=tests/cases/hold_classes_bad/missing.def \
	    HOLD_REPORT=$(CHECKS_DIR)/hold_classes_missing/hold_classes.rpt, \
	    "FAIL hold-classes: input file 'tests/cases/hold_classes_bad/missing.def' is missing")

# Clock tree inventory of a layout for the run records: buffers by size, leaves by fanout, clock net capacitance
# and the power of the tree's cells, from the extracted parasitics where the layout is routed

TREE_LAYOUT ?= $(FLOW_DIR)/6_final.odb
TREE_SPEF ?= $(if $(filter %6_final.odb,$(TREE_LAYOUT)),$(dir $(TREE_LAYOUT))6_final_slow.spef)
TREE_REPORT ?= $(CHECKS_DIR)/clock_tree.rpt

clock-tree-report:
	mkdir -p $(dir $(TREE_REPORT))
	TREE_LAYOUT=$(TREE_LAYOUT) TREE_SPEF=$(TREE_SPEF) TREE_REPORT=$(TREE_REPORT) $(LAYOUT_RUN) \
	    scripts/clock_tree_report.tcl > $(TREE_REPORT:.rpt=.log) 2>&1; \
	status=$$?; \
	grep -E "^FAIL|^PASS" $(TREE_REPORT:.rpt=.log); \
	test $$status -eq 0 && grep -q "^PASS clock-tree-report" $(TREE_REPORT:.rpt=.log) \
	    || { echo "FAIL clock-tree-report: $(TREE_LAYOUT), see $(TREE_REPORT:.rpt=.log)"; exit 1; }

# A netlist without the clock controllers, and a layout that is not there
clock-tree-report-fails:
	$(call expect_failure,clock-tree-report-fails,clock-tree-report TREE_LAYOUT=tests/cases/clock_skew_bad/risle_ll.v \
	    TREE_SPEF= TREE_REPORT=$(CHECKS_DIR)/clock_tree_bad/clock_tree.rpt, \
	    "FAIL clock-tree-report: no clock switch u_link_clock.u_switch")
	$(call expect_failure,clock-tree-report-fails-missing,clock-tree-report TREE_LAYOUT=tests/cases/clock_tree_bad/missing.odb \
	    TREE_REPORT=$(CHECKS_DIR)/clock_tree_missing/clock_tree.rpt, \
	    "FAIL clock-tree-report: layout 'tests/cases/clock_tree_bad/missing.odb' is missing")

# Credit overruns. Both checks are run on demand for the overrun change and keep their outputs under one folder.
OVERRUN_CHECKS_DIR := $(CHECKS_DIR)/overrun

.PHONY: overrun-off-equivalence overrun-off-equivalence-fails overrun-read-proof overrun-read-proof-fails
overrun-off-equivalence-fails overrun-read-proof-fails: CHECKS_DIR := $(OVERRUN_CHECKS_DIR)

# The change held off: a copy of the RTL with the full-channel condition held false and the OVERRUNS read left
# out is synthesized as the flow does and proved equal, register by register, to the synthesized RTL of the commit
# before the change. The new registers then drive nothing, and synthesis leaves them out. A register in one
# netlist only is ignored by the proof while it reaches no output, register or SRAM pin, and leaves the proof
# without an answer otherwise, so the check cannot pass on one that matters. The copy is of the RTL at
# OVERRUN_OFF_HEAD, the last commit whose RTL differs from the base by the credit overrun change alone; later
# changes (the receive-path mends of release 1.5) add registers that the base cannot pair, and the bench checks them.
OVERRUN_OFF_BASE ?= e91d12a
OVERRUN_OFF_HEAD ?= 57e3be5
OVERRUN_OFF_DIR ?= $(OVERRUN_CHECKS_DIR)/off
OVERRUN_OFF_EDIT ?= tests/proof/overrun_off.sed
OVERRUN_OFF_EDITED ?= rx_checker.v reg_block.v
OVERRUN_OFF_COPY ?= $(OVERRUN_OFF_DIR)/$(basename $(notdir $(OVERRUN_OFF_EDIT)))

$(OVERRUN_OFF_COPY)/candidate.v: $(OVERRUN_OFF_EDIT) $(SDC_FILES) tools/synth.tcl $(SYNTH_BORDERS) flow/settings.tcl scripts/checks.mk
	rm -rf $(OVERRUN_OFF_COPY) && mkdir -p $(OVERRUN_OFF_COPY)/head
	git archive $(OVERRUN_OFF_HEAD) rtl | tar -x -C $(OVERRUN_OFF_COPY)/head
	cp -r $(OVERRUN_OFF_COPY)/head/rtl $(OVERRUN_OFF_COPY)/rtl
	sed -i -f $(OVERRUN_OFF_EDIT) $(addprefix $(OVERRUN_OFF_COPY)/,$(RTL_FILES))
	for file in $(OVERRUN_OFF_EDITED); do \
	    ! cmp -s $(OVERRUN_OFF_COPY)/head/rtl/$$file $(OVERRUN_OFF_COPY)/rtl/$$file \
	        || { echo "FAIL overrun-off-equivalence: $(OVERRUN_OFF_EDIT) no longer changes rtl/$$file of $(OVERRUN_OFF_HEAD)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory synth FLOW_DIR=$(OVERRUN_OFF_COPY)/flow \
	    RTL_FILES="$(addprefix $(OVERRUN_OFF_COPY)/,$(RTL_FILES))"
	cp $(OVERRUN_OFF_COPY)/flow/1_synth.v $@

overrun-off-equivalence: $(OVERRUN_OFF_COPY)/candidate.v
	$(MAKE) --no-print-directory $(OVERRUN_OFF_DIR)/$(OVERRUN_OFF_BASE)/base.v RTL_CHANGE_BASE=$(OVERRUN_OFF_BASE) \
	    RTL_CHANGE_DIR=$(OVERRUN_OFF_DIR)/$(OVERRUN_OFF_BASE)
	$(call prove_netlists_equal,$(OVERRUN_OFF_DIR)/$(OVERRUN_OFF_BASE)/base.v,$<,$(OVERRUN_OFF_COPY)/proof)

# Every word on channel 3 refused, which adds no register, the condition left live, whose slot counts then have no
# partner in the commit before, and an edit that changes nothing
overrun-off-equivalence-fails:
	$(call expect_failure,overrun-off-equivalence-fails,overrun-off-equivalence \
	    OVERRUN_OFF_EDIT=tests/cases/overrun_off_bad/channel3.sed,"is not equivalent")
	$(call expect_failure,overrun-off-equivalence-fails-live,overrun-off-equivalence \
	    OVERRUN_OFF_EDIT=tests/cases/overrun_off_bad/live.sed OVERRUN_OFF_EDITED=reg_block.v, \
	    "FAIL netlist equivalence: .*live")
	$(call expect_failure,overrun-off-equivalence-fails-stale,overrun-off-equivalence OVERRUN_OFF_EDIT=/dev/null, \
	    "FAIL overrun-off-equivalence: /dev/null no longer changes rtl/rx_checker.v")

# The read path: a property proof on a copy of reg_block that a read of 0x006 loads reg_rdata with overrun_count
# and holds it until reg_ack falls, and one on count_sync as u_overrun_sync that a steady count reaches count_out
# three host clock edges after the link clock edge that took it. Each proof is unbounded from any state and has a
# cover that must be reached. The proofs have 300 s each, and the outer limit stops a front end that hangs.
OVERRUN_READ_DIR ?= $(OVERRUN_CHECKS_DIR)/read
OVERRUN_READ_EDIT ?=
OVERRUN_READ_RTL := reg_block.v count_sync.v sync_cell.v
OVERRUN_READ_PROOFS := reg_block_read count_sync_settle

overrun-read-proof:
	rm -rf $(OVERRUN_READ_DIR) && mkdir -p $(OVERRUN_READ_DIR)/in
	cp $(addprefix rtl/,$(OVERRUN_READ_RTL)) $(addprefix tests/proof/,$(addsuffix .sby,$(OVERRUN_READ_PROOFS))) \
	    tests/proof/reg_block_read.vh tests/proof/count_sync_settle.sv $(OVERRUN_READ_DIR)/in
	$(if $(OVERRUN_READ_EDIT),edited=0; \
	    sed -i -f $(OVERRUN_READ_EDIT) $(addprefix $(OVERRUN_READ_DIR)/in/,$(OVERRUN_READ_RTL)); \
	    for file in $(OVERRUN_READ_RTL); do cmp -s rtl/$$file $(OVERRUN_READ_DIR)/in/$$file || edited=1; done; \
	    test $$edited -eq 1 || { echo "FAIL overrun-read-proof: $(OVERRUN_READ_EDIT) no longer applies"; exit 1; })
	sed -i 's/^endmodule/`include "reg_block_read.vh"\n&/' $(OVERRUN_READ_DIR)/in/reg_block.v
	test $$(grep -c '^`include "reg_block_read.vh"' $(OVERRUN_READ_DIR)/in/reg_block.v) -eq 1 \
	    || { echo "FAIL overrun-read-proof: the properties were not put into reg_block"; exit 1; }
	@failed=0; \
	for proof in $(OVERRUN_READ_PROOFS); do \
	    (cd $(OVERRUN_READ_DIR)/in && timeout 600 sby -f $$proof.sby) > $(OVERRUN_READ_DIR)/$$proof.log 2>&1; \
	    status=$$?; \
	    grep -E "DONE|failed assertion|unreached cover" $(OVERRUN_READ_DIR)/$$proof.log | sed 's/^SBY [0-9:]* /    /'; \
	    if [ $$status -eq 0 ] && [ $$(grep -c "DONE (PASS, rc=0)" $(OVERRUN_READ_DIR)/$$proof.log) -eq 2 ]; then \
	        echo "PASS overrun-read-proof: $$proof proved and covered"; \
	    else \
	        echo "FAIL overrun-read-proof: $$proof (exit $$status), see $(OVERRUN_READ_DIR)/$$proof.log"; \
	        failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# The OVERRUNS read returning credits_available, and the host count taken as Gray code
overrun-read-proof-fails:
	$(call expect_failure,overrun-read-proof-fails,overrun-read-proof OVERRUN_READ_DIR=$(OVERRUN_CHECKS_DIR)/read_bad \
	    OVERRUN_READ_EDIT=tests/cases/overrun_read_bad/rtl.sed, \
	    "FAIL overrun-read-proof: reg_block_read" "FAIL overrun-read-proof: count_sync_settle")

# The functional ECO's final netlist against the resynthesized netlist of the current RTL, register by register
# (the equivalence that sign-off's equiv check judges). Run on demand, on the ECO trial.
ECO_EQUIVALENCE_DIR ?= $(CHECKS_DIR)/eco_equivalence
ECO_EQUIVALENCE_NETLIST ?= $(CHECKS_DIR)/eco/6_final.v

$(CHECKS_DIR)/eco/6_final.v: $(ECO_DIR)/6_final.def scripts/write_netlist.tcl scripts/read_layout.tcl
	mkdir -p $(@D)
	LAYOUT_DEF=$< NETLIST=$@.tmp $(OPENROAD_RUN) scripts/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -5 $@.log; echo "FAIL no netlist written from $<"; exit 1; }
	mv $@.tmp $@

.PHONY: eco-equivalence eco-equivalence-fails
eco-equivalence: $(ECO_EQUIVALENCE_NETLIST) $(ECO_SYNTH)
	$(call prove_netlists_equal,$(ECO_SYNTH),$(ECO_EQUIVALENCE_NETLIST),$(ECO_EQUIVALENCE_DIR))

# The final netlist with the acknowledgment register fed from a port that the check holds at 0
eco-equivalence-fails: $(ECO_EQUIVALENCE_NETLIST) $(ECO_SYNTH)
	sed -f tests/cases/equivalence_bad/netlist.sed $(ECO_EQUIVALENCE_NETLIST) > $(CHECKS_DIR)/eco_equivalence_bad.v
	! cmp -s $(ECO_EQUIVALENCE_NETLIST) $(CHECKS_DIR)/eco_equivalence_bad.v \
	    || { echo "FAIL eco-equivalence-fails: the edit of tests/cases/equivalence_bad no longer applies"; exit 1; }
	$(call expect_failure,eco-equivalence-fails,eco-equivalence \
	    ECO_EQUIVALENCE_NETLIST=$(CHECKS_DIR)/eco_equivalence_bad.v ECO_EQUIVALENCE_DIR=$(CHECKS_DIR)/eco_equivalence_bad, \
	    "is not equivalent")
