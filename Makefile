# Risle-LL: build, checks and sign-off. The tool commands are in tools/tools.mk, the flow stages in flow/flow.mk.

SIGNOFF_CONFIG := signoff/risle_ll.toml
SIGNOFF_JOBS := 4

.PHONY: all ci signoff-function signoff-mutants early reference-model

all: place

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/spares.mk
include scripts/units.mk

# Integration run: every step that CI takes, in order, ending with the count of steps passed and failed
CI_STEPS := reference-model signoff-function bench-seeds bench-seeds-fails overrun-off-equivalence overrun-read-proof \
    place check-floorplan check-floorplan-fails early equivalence

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# The reference model checks its own examples
reference-model:
	python3 model/risle_ll_model.py --self-test

# Sign-off's function checks on the RTL and the bench: lock, design and bench
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

# Mutants and coverage of the bench
signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

# Constraints and taps on the placed design, in every mode and corner
early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out build/signoff/early -j $(SIGNOFF_JOBS)

# The whole sign-off: every stage from synthesis to the hand-off views, release 1.2's final DEF as the start of
# the frozen check on the outline and pins, the command, the floorplan check, the project's own checks on the
# final netlist and the spare cells. Runs outside CI.
.PHONY: signoff eco-trial-signoff
signoff: views eco-start
	$(MAKE) signoff-run; signoff=$$?; \
	$(MAKE) check-floorplan; floorplan=$$?; \
	$(MAKE) checks CHECK_LAYOUT=$(FLOW_DIR)/6_final.def; checks=$$?; \
	$(MAKE) spare-cells; spares=$$?; \
	test $$signoff -eq 0 && test $$floorplan -eq 0 && test $$checks -eq 0 && test $$spares -eq 0

# Unit trial: release 1.2's RTL and the current RTL through the same synthesis (flow/flow.mk), compared unit by
# unit. Every unit whose RTL is the same in both must come out identical, names aside.
UNITS_UNCHANGED := u_tx_scheduler u_tx_fifo u_link_sequencer u_link_control u_rx_fifo u_rx_buffer u_st_unit \
    u_link_clock u_host_clock u_link_reset u_host_reset u_link_cross_reset u_host_cross_reset u_credit_sync \
    u_freed_sync u_status_sync u_settings_sync u_link_up_sync u_queues_empty_sync
.PHONY: unit-trial
unit-trial: eco-trial-synth $(FLOW_DIR)/1_synth.v
	$(MAKE) --no-print-directory units-compare UNITS_GOLDEN=$(ECO_TRIAL_DIR)/flow/1_synth.v \
	    UNITS_CANDIDATE=$(FLOW_DIR)/1_synth.v UNITS_SAME=$(subst $(space),$(comma),$(strip $(UNITS_UNCHANGED))) UNITS_REPORT=$(CHECKS_DIR)/unit_trial.rpt

# Sign-off's equiv and frozen checks on the ECO trial: release 1.3's change as a functional ECO on a routed build
# of release 1.2's RTL by the current flow (flow/flow.mk)
eco-trial-signoff: $(ECO_DIR)/6_final.def $(ECO_SYNTH) signoff/risle_ll_eco_trial.frozen.toml
	signoff run signoff/risle_ll_eco_trial.toml --only equiv,frozen --out build/signoff/eco_trial -j $(THREADS)
