# Unit by unit comparison of two flat netlists whose units keep their borders, such as the synthesis of a
# release and of a later RTL in which some units did not change. UNITS_SAME names the units that must come out
# identical, separated by commas, or all of them and the glue with "all".

UNITS_GOLDEN ?=
UNITS_CANDIDATE ?= $(FLOW_DIR)/1_synth.v
UNITS_SAME ?= all
UNITS_REPORT ?= $(CHECKS_DIR)/units/compare.rpt
UNITS_BAD_DIR = $(CHECKS_DIR)/units_bad

.PHONY: units-compare units-compare-fails

units-compare:
	@test -n "$(UNITS_GOLDEN)" || { echo "FAIL units-compare: no golden netlist, set UNITS_GOLDEN"; exit 1; }
	@mkdir -p $(dir $(UNITS_REPORT))
	python3 scripts/compare_units.py $(UNITS_GOLDEN) $(UNITS_CANDIDATE) --same $(UNITS_SAME) --report $(UNITS_REPORT)

# The candidate against copies of itself with one gate of u_tx_scheduler changed, its two inputs swapped, one
# input moved to the other's net, and a line the comparison does not read. Every unit is expected identical, so
# the list of units that differ must be exactly u_tx_scheduler.
units-compare-fails:
	@test -f "$(UNITS_CANDIDATE)" || { echo "FAIL units-compare-fails: no netlist $(UNITS_CANDIDATE)"; exit 1; }
	mkdir -p $(UNITS_BAD_DIR)
	for edit in gate_master inputs_swapped input_moved unparsed; do \
	    sed -f tests/cases/units_bad/$$edit.sed $(UNITS_CANDIDATE) > $(UNITS_BAD_DIR)/$$edit.v; \
	    ! cmp -s $(UNITS_CANDIDATE) $(UNITS_BAD_DIR)/$$edit.v || { echo "FAIL units-compare-fails:" \
	        "tests/cases/units_bad/$$edit.sed no longer changes $(UNITS_CANDIDATE)"; exit 1; }; \
	done
	$(call expect_failure,units-compare-fails-master,units-compare UNITS_GOLDEN=$(UNITS_CANDIDATE) \
	    UNITS_CANDIDATE=$(UNITS_BAD_DIR)/gate_master.v UNITS_SAME=all UNITS_REPORT=$(UNITS_BAD_DIR)/gate_master.rpt, \
	    "^FAIL u_tx_scheduler: .*masters AND2x2" "that differ: u_tx_scheduler$$")
	$(call expect_failure,units-compare-fails-swapped,units-compare UNITS_GOLDEN=$(UNITS_CANDIDATE) \
	    UNITS_CANDIDATE=$(UNITS_BAD_DIR)/inputs_swapped.v UNITS_SAME=all \
	    UNITS_REPORT=$(UNITS_BAD_DIR)/inputs_swapped.rpt,"^FAIL u_tx_scheduler: " "that differ: u_tx_scheduler$$")
	$(call expect_failure,units-compare-fails-moved,units-compare UNITS_GOLDEN=$(UNITS_CANDIDATE) \
	    UNITS_CANDIDATE=$(UNITS_BAD_DIR)/input_moved.v UNITS_SAME=all \
	    UNITS_REPORT=$(UNITS_BAD_DIR)/input_moved.rpt,"^FAIL u_tx_scheduler: " "that differ: u_tx_scheduler$$")
	$(call expect_failure,units-compare-fails-unparsed,units-compare UNITS_GOLDEN=$(UNITS_CANDIDATE) \
	    UNITS_CANDIDATE=$(UNITS_BAD_DIR)/unparsed.v UNITS_SAME=all UNITS_REPORT=$(UNITS_BAD_DIR)/unparsed.rpt, \
	    "FAIL units-compare: .*unparsed.v:[0-9]*: .*connections by position are not read")
