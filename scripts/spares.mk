# Spare cells: the check of a layout's spare cells, and the same check on a layout with faults that it must reject.
# It uses expect_failure, CHECKS_DIR and OPENROAD_RUN of scripts/checks.mk.

SPARE_LAYOUT ?= $(FLOW_DIR)/6_final.def
SPARE_LOG ?= $(CHECKS_DIR)/spare_cells.log
SPARE_BAD_DIR ?= $(CHECKS_DIR)/spares_bad

.PHONY: spare-cells spare-cells-fails

# Count by kind, share of the standard cells, groups, ties, and the farthest register from a whole group
spare-cells:
	mkdir -p $(dir $(SPARE_LOG))
	SPARE_LAYOUT=$(SPARE_LAYOUT) $(OPENROAD_RUN) scripts/spare_cells.tcl > $(SPARE_LOG) 2>&1; \
	status=$$?; \
	if grep -q "^kind " $(SPARE_LOG); then sed -n '/^kind /,$$p' $(SPARE_LOG); else grep "^FAIL" $(SPARE_LOG); fi; \
	test $$status -eq 0 && grep -q "^PASS spare-cells" $(SPARE_LOG) \
	    || { echo "FAIL spare-cells: $(SPARE_LAYOUT), see $(SPARE_LOG)"; exit 1; }

# The layout with group g00 short of its NAND2, g01's buffer off its tie, g02's inverter driving its tie net and
# every group moved to the die's corner, and a layout that is not there
spare-cells-fails:
	test -r $(SPARE_LAYOUT) || { echo "FAIL spare-cells-fails: no layout $(SPARE_LAYOUT) to edit"; exit 1; }
	mkdir -p $(SPARE_BAD_DIR)
	sed -f tests/cases/spares_bad/layout.sed $(SPARE_LAYOUT) > $(SPARE_BAD_DIR)/layout.def
	! cmp -s $(SPARE_LAYOUT) $(SPARE_BAD_DIR)/layout.def \
	    || { echo "FAIL spare-cells-fails: the edit of tests/cases/spares_bad no longer applies"; exit 1; }
	$(call expect_failure,spare-cells-fails,spare-cells SPARE_LAYOUT=$(SPARE_BAD_DIR)/layout.def \
	    SPARE_LOG=$(SPARE_BAD_DIR)/spare_cells.log, \
	    "FAIL every one of [0-9]* groups holds all [0-9]* kinds: group g00 lacks nand2" \
	    "FAIL every spare input tied within its group: spare_g01_buf_0/A is on no net" \
	    "FAIL every spare output open: spare_g02_inv_0/Y drives spare_g02_tie" \
	    "FAIL every one of [0-9]* registers within [0-9.]* um of a whole group: farthest" \
	    "FAIL spare-cells: 4 of 6 checks failed")
	$(call expect_failure,spare-cells-fails-missing,spare-cells SPARE_LAYOUT=tests/cases/spares_bad/missing.def \
	    SPARE_LOG=$(SPARE_BAD_DIR)/missing.log, \
	    "FAIL spare-cells: cannot read layout 'tests/cases/spares_bad/missing.def'")
