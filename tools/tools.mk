# Tool commands for the flow targets in flow/flow.mk

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr

LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_splash -exit

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) MACRO_VIEWS=$(VIEWS_DIR) THREADS=$(THREADS)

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

# The four tools, for the installation check in .ci/run
.PHONY: tool-names
tool-names:
	@echo $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE)
