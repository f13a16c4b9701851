# Flow targets. Each stage starts from the database that the stage before saved.

TOP := risle_ll
THREADS := 8
FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views

RTL_FILES ?= $(filter %.v %.sv,$(shell cat rtl/files.f 2>/dev/null))
SDC_FUNC := constraints/risle_ll_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
MACROS := fakeram_256x64 fakeregfile_32x46 fakeram_256x128 fakeram7_256x32 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACROS),$(VIEWS_DIR)/$(macro).lib)
FLOOR_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/pin_shapes.txt flow/scan.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl $(SDC_FILES)
STAGE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/spares.tcl $(SDC_FILES)
HANDOFF_DIR := $(FLOW_DIR)/handoff
MODES := func shift capture
CORNERS := slow fast

.PHONY: macro-views synth floorplan place cts route eco-clock finish gds views eco layout-picture signoff-run

macro-views: $(MACRO_LIBS)
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco-clock: $(FLOW_DIR)/5_eco.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

$(MACRO_LIBS) &: scripts/macro_views.tcl
	tclsh scripts/macro_views.tcl $(VIEWS_DIR)

$(FLOW_DIR)/logs:
	mkdir -p $@

# Release 1.2, the abstract that the chip was planned with. Its final DEF is built from the release commit's whole
# tree in a folder of its own and must match the release run's checksum. It gives the pin shapes and is the
# start of sign-off's frozen check on the outline and pins.
RELEASE_START_COMMIT := 80a1a17
RELEASE_START_SHA256 := 9b1cca96033924ab48c5f72d6b7596079ce6227545d988ccbf795012d0e9e1f3
RELEASE_START_DIR := build/release_1_2
RELEASE_START_DEF := $(RELEASE_START_DIR)/6_final.def

# Functional ECO: a patch from a new synthesis on a routed start layout (scripts/eco_patch.py,
# flow/eco_functional.tcl). The start here is the ECO trial's, a routed build of release 1.2's RTL by the current
# flow, and the patch is release 1.3's change, taken from the current RTL's synthesis.
ECO_TRIAL_DIR := build/eco_trial
ECO_START_DEF := $(ECO_TRIAL_DIR)/start.def
ECO_DIR := $(ECO_TRIAL_DIR)/eco
ECO_SYNTH := build/flow/1_synth.v

include tools/tools.mk

.PHONY: eco-start eco-trial-start eco-patch eco-functional eco-views
eco-start: $(RELEASE_START_DEF)
eco-trial-start: $(ECO_START_DEF)
eco-patch: $(ECO_DIR)/patch.tcl
eco-functional: $(ECO_DIR)/6_final.odb

$(RELEASE_START_DEF):
	rm -rf $(RELEASE_START_DIR) && mkdir -p $(RELEASE_START_DIR)/tree
	git archive $(RELEASE_START_COMMIT) | tar -x -C $(RELEASE_START_DIR)/tree
	$(MAKE) -C $(RELEASE_START_DIR)/tree finish > $(RELEASE_START_DIR)/build.log 2>&1 \
	    || { tail -20 $(RELEASE_START_DIR)/build.log; echo "FAIL eco-start: release $(RELEASE_START_COMMIT) did not build"; exit 1; }
	echo "$(RELEASE_START_SHA256)  $(RELEASE_START_DIR)/tree/build/flow/6_final.def" | sha256sum -c --quiet \
	    || { echo "FAIL eco-start: the final DEF of $(RELEASE_START_COMMIT) differs from the release run's"; exit 1; }
	cp $(RELEASE_START_DIR)/tree/build/flow/6_final.def $@.tmp
	mv $@.tmp $@
	@echo "PASS eco-start: $@ is release $(RELEASE_START_COMMIT)'s final DEF (SHA-256 $(RELEASE_START_SHA256))"

# The ECO trial's start: release 1.2's RTL through every stage of the current flow, kept borders and spare cells
# included, in a flow folder of its own. The stage rules of that folder decide what to build again, and the start
# DEF is copied only when it changed.
ECO_TRIAL_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_TRIAL_DIR)/flow \
	RTL_FILES="$(addprefix $(ECO_TRIAL_DIR)/,$(RTL_FILES))"
.PHONY: eco-trial-synth eco-trial-build
$(ECO_TRIAL_DIR)/rtl/files.f:
	rm -rf $(ECO_TRIAL_DIR)/rtl && mkdir -p $(ECO_TRIAL_DIR)
	git archive $(RELEASE_START_COMMIT) rtl | tar -x -C $(ECO_TRIAL_DIR)
eco-trial-synth: $(ECO_TRIAL_DIR)/rtl/files.f
	$(ECO_TRIAL_MAKE) synth
eco-trial-build: $(ECO_TRIAL_DIR)/rtl/files.f
	$(ECO_TRIAL_MAKE) finish
	cmp -s $(ECO_TRIAL_DIR)/flow/6_final.def $(ECO_START_DEF) || cp $(ECO_TRIAL_DIR)/flow/6_final.def $(ECO_START_DEF)
$(ECO_START_DEF): eco-trial-build

$(ECO_DIR)/patch.tcl: $(ECO_SYNTH) $(ECO_START_DEF) scripts/eco_patch.py
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_patch.py --netlist $(ECO_SYNTH) --layout $(ECO_START_DEF) --lef $(STREAM_LEFS) \
	    --out $@.tmp --report $(ECO_DIR)/patch.rpt
	mv $@.tmp $@

# Sign-off's frozen table of the ECO (the new registers and the swept cells), committed under signoff/ and held
# equal to the built one by sign-off's rebuilt check
.PHONY: eco-frozen-table
eco-frozen-table: signoff/risle_ll_eco_trial.frozen.toml
$(ECO_DIR)/risle_ll_eco_trial.frozen.toml: $(ECO_DIR)/6_final.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --changes $(ECO_DIR)/reports/eco_changes.rpt --patch $(ECO_DIR)/patch.tcl \
	    --start $(ECO_START_DEF) --out $@.tmp
	mv $@.tmp $@
signoff/risle_ll_eco_trial.frozen.toml: $(ECO_DIR)/risle_ll_eco_trial.frozen.toml
	cp $< $@

# Picture of the ECO for the run records: the patch's cells and new registers over the start's cells
.PHONY: eco-picture
eco-picture: runs/layout_eco_trial.png
runs/layout_eco_trial.png: $(ECO_DIR)/6_final.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $< --changes $(ECO_DIR)/reports/eco_changes.rpt \
	    --lef $(filter-out $(TECH_LEF),$(STREAM_LEFS)) --out $@

# The ECO layout's GDS and hand-off views, by the same rules as the flow's, in a make call whose flow folder is the
# ECO's, where no stage rule applies (tools/tools.mk), so its final database counts as built
eco-views: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/risle_ll_eco_trial.frozen.toml
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_DIR)


# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN = openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOW_DIR)/3_place.odb
	SYNTH_NETLIST=$(FLOW_DIR)/1_synth.v PLACED_DEF=$(FLOW_DIR)/3_place.def $(CHECK_FLOORPLAN)

# The check must reject a layout with a macro in the keep-out, a mirrored macro and a pin on the wrong edge, and
# the placed design with scan chain 3 cut off from its scan_out gate
check-floorplan-fails: $(FLOW_DIR)/3_place.odb | $(FLOW_DIR)/logs
	@SYNTH_NETLIST=tests/cases/floorplan_bad/synth.v PLACED_DEF=tests/cases/floorplan_bad/placed.def \
	    $(CHECK_FLOORPLAN) > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; \
	status=$$?; \
	grep -q "^FAIL keep-out" $(FLOW_DIR)/logs/check_floorplan_bad.log && \
	grep -q "^FAIL macros in R0 or MY" $(FLOW_DIR)/logs/check_floorplan_bad.log && \
	grep -q "^FAIL .* pins on their edges and layers: {phy_rx_valid north M5}" $(FLOW_DIR)/logs/check_floorplan_bad.log && \
	test $$status -ne 0 || { echo "check_floorplan missed a fault of tests/cases/floorplan_bad"; exit 1; }
	@grep "^FAIL" $(FLOW_DIR)/logs/check_floorplan_bad.log
	@sed -f tests/cases/floorplan_bad/chain.sed $(FLOW_DIR)/3_place.def > $(FLOW_DIR)/check_floorplan_chain_bad.def
	@! cmp -s $(FLOW_DIR)/3_place.def $(FLOW_DIR)/check_floorplan_chain_bad.def \
	    || { echo "tests/cases/floorplan_bad/chain.sed no longer changes $(FLOW_DIR)/3_place.def"; exit 1; }
	@SYNTH_NETLIST=$(FLOW_DIR)/1_synth.v PLACED_DEF=$(FLOW_DIR)/check_floorplan_chain_bad.def \
	    $(CHECK_FLOORPLAN) > $(FLOW_DIR)/logs/check_floorplan_chain_bad.log 2>&1; \
	status=$$?; \
	grep -q "^FAIL chains in one domain, gated, none ending on a first stage: {chain 3 does not reach scan_out.3. through" \
	    $(FLOW_DIR)/logs/check_floorplan_chain_bad.log && \
	test $$status -ne 0 || { echo "check_floorplan missed the cut chain of tests/cases/floorplan_bad/chain.sed"; exit 1; }
	@grep "^FAIL" $(FLOW_DIR)/logs/check_floorplan_chain_bad.log
	@echo "check_floorplan rejected tests/cases/floorplan_bad as it should"

# Release 1.2's pin shapes, which every later floorplan keeps, are committed as flow/pin_shapes.txt
.PHONY: pin-shapes
pin-shapes: $(RELEASE_START_DEF) scripts/pin_shapes.py
	python3 scripts/pin_shapes.py --def $(RELEASE_START_DEF) --out flow/pin_shapes.txt \
	    --source "release $(RELEASE_START_COMMIT)'s final DEF (SHA-256 $(RELEASE_START_SHA256))"

# The bump feed points that sign-off reads are committed beside its configuration
.PHONY: power-sources
power-sources: $(FLOW_DIR)/2_floorplan.odb
	cp $(FLOW_DIR)/power_sources.toml signoff/risle_ll.power.toml

# GDS: KLayout streams the final DEF with the platform's layer map and merges the kit's cell layouts, keeping
# the cells as instances. The SRAMs have no layout in the kit and stay empty cells here, and only the hand-off
# GDS below fills them.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_LEFS := $(TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

# A run-time copy of the platform's KLayout technology, with every LEF named by its full path, since the
# platform's own copy names them relative to the DEF's folder and the vias are then lost.
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(FLOW_DIR)/logs
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout</base-path>|' $< > $@

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	    -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd out_file=$(@:.gds=.partial.gds) \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/6_gds.log; exit 1; }
	mv $(@:.gds=.partial.gds) $@

# Hand-off views: GDS, DEF, abstract, timing models per corner, netlist without and with supply pins, parasitics
# per corner, constraints per mode, the scan chains, and the checksums of them all. The abstract and the timing
# models are also committed under views/ (make committed-views), where sign-off's rebuilt check compares them.
HANDOFF := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).def $(HANDOFF_DIR)/$(TOP).lef \
	$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pg.v \
	$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) \
	$(HANDOFF_DIR)/$(TOP)_scan_chains.txt
COMMITTED_VIEWS := views/$(TOP).lef $(foreach corner,$(CORNERS),views/$(TOP)_$(corner).lib)
.PHONY: handoff-sums scan-chain-description committed-views
views: $(HANDOFF) $(HANDOFF_DIR)/SHA256SUMS
handoff-sums: $(HANDOFF_DIR)/SHA256SUMS

# The hand-off GDS is the final GDS with each SRAM cell filled from the kit's LEF abstract, on the layers of the
# layer map in klayout.lyt. Sign-off keeps reading 6_final.gds. $(call write_handoff_gds,FINAL_GDS,MACRO_LEFS,
# HANDOFF_GDS,LOG) fails, and leaves no GDS, when a macro cell is missing or already has shapes, or a macro LEF is
# missing, has no shapes or has a layer that the map lacks.
PYTHON_EXE ?= python3
HANDOFF_GDS = $(PYTHON_EXE) scripts/handoff_gds.py --top $(TOP) --technology $(FLOW_DIR)/klayout.lyt \
	--tech-lef $(TECH_LEF)
define write_handoff_gds
	mkdir -p $(dir $(3)) $(dir $(4))
	$(HANDOFF_GDS) --out $(3) $(1) $(2) > $(4) 2>&1 \
	    || { grep "^FAIL" $(4); echo "FAIL hand-off GDS: $(1), see $(4)"; exit 1; }
	grep "^PASS" $(4)
endef

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/klayout.lyt scripts/handoff_gds.py
	$(call write_handoff_gds,$<,$(MACRO_LEFS),$@,$(FLOW_DIR)/logs/6_handoff_gds.log)
$(HANDOFF_DIR)/$(TOP).def: $(FLOW_DIR)/6_final.def
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.v $@
$(HANDOFF_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final_$*.spef $@
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final_$*.sdc $@

# Scan chain description from the final netlist: each chain's domain, clock, length, ports and flops in shift
# order. $(call write_scan_chains,NETLIST,DESCRIPTION,LOG) fails, and leaves no description, when a chain cannot
# be traced, a scan_out port ends no chain, or there are not 16 chains.
SCAN_CHAINS = openroad -no_splash -no_init -exit scripts/scan_chains.tcl
define write_scan_chains
	mkdir -p $(dir $(2)) $(dir $(3))
	rm -f $(2)
	NETLIST=$(1) CHAIN_LIST=$(2).tmp $(SCAN_CHAINS) > $(3) 2>&1 \
	    || { rm -f $(2).tmp; grep "^FAIL" $(3); echo "FAIL scan chain description: $(1), see $(3)"; exit 1; }
	grep "^PASS" $(3)
	mv $(2).tmp $(2)
endef

$(HANDOFF_DIR)/$(TOP)_scan_chains.txt: $(HANDOFF_DIR)/$(TOP).v scripts/scan_chains.tcl scripts/read_layout.tcl flow/settings.tcl
	$(call write_scan_chains,$<,$@,$(FLOW_DIR)/logs/6_view_scan_chains.log)

# The same for any netlist, for the check on a bad one (scan-chains-fails in scripts/checks.mk)
SCAN_CHAIN_NETLIST ?= $(HANDOFF_DIR)/$(TOP).v
SCAN_CHAIN_DESCRIPTION ?= $(FLOW_DIR)/scan_chains.txt
scan-chain-description:
	$(call write_scan_chains,$(SCAN_CHAIN_NETLIST),$(SCAN_CHAIN_DESCRIPTION),$(SCAN_CHAIN_DESCRIPTION:.txt=.log))

# The same for any GDS and macro LEFs, for the check on bad ones (handoff-gds-fails in scripts/checks.mk)
HANDOFF_GDS_INPUT ?= $(FLOW_DIR)/6_final.gds
HANDOFF_GDS_LEFS ?= $(MACRO_LEFS)
HANDOFF_GDS_OUTPUT ?= $(FLOW_DIR)/handoff_gds/$(TOP).gds
.PHONY: handoff-gds-file
handoff-gds-file: $(FLOW_DIR)/klayout.lyt
	$(call write_handoff_gds,$(HANDOFF_GDS_INPUT),$(HANDOFF_GDS_LEFS),$(HANDOFF_GDS_OUTPUT),$(HANDOFF_GDS_OUTPUT:.gds=.log))

# Checksums of every hand-off file, in sha256sum's format with names relative to the hand-off folder, sorted by
# name, so that "cd build/flow/handoff && sha256sum -c SHA256SUMS" checks them
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF)
	cd $(HANDOFF_DIR) && sha256sum $(sort $(notdir $(HANDOFF))) > SHA256SUMS.tmp
	mv $@.tmp $@

# The abstract and the timing models as committed under views/, where sign-off checks that they are rebuilt
# byte for byte
committed-views: $(COMMITTED_VIEWS)
views/%: $(HANDOFF_DIR)/%
	mkdir -p $(@D)
	cp $< $@

# Sign-off compares Liberty figures within 1% and skips comments, so the bytes are compared here
.PHONY: check-committed-views
check-committed-views: $(foreach view,$(COMMITTED_VIEWS),$(HANDOFF_DIR)/$(notdir $(view)))
	@for view in $(COMMITTED_VIEWS); do \
	    cmp -s $$view $(HANDOFF_DIR)/$$(basename $$view) \
	        || { echo "FAIL $$view differs from $(HANDOFF_DIR)/$$(basename $$view)"; exit 1; }; \
	done
	@echo "PASS committed views equal the built ones byte for byte: $(COMMITTED_VIEWS)"

# Layout picture for the README and the run records
layout-picture: runs/layout.png

runs/layout.png: $(FLOW_DIR)/6_final.def scripts/layout_picture.tcl scripts/read_layout.tcl
	FLOW_DIR=$(FLOW_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
	    > $(FLOW_DIR)/logs/layout_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/layout_picture.log; exit 1; }

# The whole sign-off run on the finished block, into sign-off's own folder
signoff-run: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/1_synth.v
	signoff run signoff/risle_ll.toml -j $(THREADS)
