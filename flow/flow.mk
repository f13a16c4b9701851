# Flow targets through placement. Each stage starts from the database that the stage before saved.

THREADS := 8
FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views

RTL_FILES ?= $(filter %.v %.sv,$(shell cat rtl/files.f 2>/dev/null))
SDC_FUNC := constraints/risle_ll_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
MACROS := fakeram_256x64 fakeregfile_32x46 fakeram_256x128 fakeram7_256x32 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACROS),$(VIEWS_DIR)/$(macro).lib)
FLOOR_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/place.tcl flow/scan.tcl $(SDC_FILES)

.PHONY: views synth floorplan place check-floorplan check-floorplan-fails

views: $(MACRO_LIBS)
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

$(MACRO_LIBS) &: scripts/macro_views.tcl
	tclsh scripts/macro_views.tcl $(VIEWS_DIR)

$(FLOW_DIR)/logs:
	mkdir -p $@

include tools/tools.mk

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN = openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOW_DIR)/3_place.odb
	SYNTH_NETLIST=$(FLOW_DIR)/1_synth.v PLACED_DEF=$(FLOW_DIR)/3_place.def $(CHECK_FLOORPLAN)

# The check must reject a layout with a macro in the keep-out, a mirrored macro and a pin on the wrong edge
check-floorplan-fails: | $(FLOW_DIR)/logs
	@SYNTH_NETLIST=tests/cases/floorplan_bad/synth.v PLACED_DEF=tests/cases/floorplan_bad/placed.def \
	    $(CHECK_FLOORPLAN) > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; \
	status=$$?; \
	grep -q "^FAIL keep-out" $(FLOW_DIR)/logs/check_floorplan_bad.log && \
	grep -q "^FAIL macros in R0 or MY" $(FLOW_DIR)/logs/check_floorplan_bad.log && \
	grep -q "^FAIL .* pins on their edges and layers: {phy_rx_valid north M5}" $(FLOW_DIR)/logs/check_floorplan_bad.log && \
	test $$status -ne 0 || { echo "check_floorplan missed a fault of tests/cases/floorplan_bad"; exit 1; }
	@grep "^FAIL" $(FLOW_DIR)/logs/check_floorplan_bad.log
	@echo "check_floorplan rejected tests/cases/floorplan_bad as it should"

# The bump feed points that sign-off reads are committed beside its configuration
.PHONY: power-sources
power-sources: $(FLOW_DIR)/2_floorplan.odb
	cp $(FLOW_DIR)/power_sources.toml signoff/risle_ll.power.toml
