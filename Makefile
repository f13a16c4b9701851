# Risle-LL: build, checks and sign-off. The tool commands are in tools/tools.mk, the flow stages in flow/flow.mk.

SIGNOFF_CONFIG := signoff/risle_ll.toml
SIGNOFF_JOBS := 4

.PHONY: all ci signoff-function signoff-mutants early reference-model

all: place

include flow/flow.mk
include model/model.mk
include scripts/checks.mk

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

# The whole sign-off of the release, which is release 1.2's routed block with the functional ECO: the start
# layout from the release commit, the new RTL's synthesis, the ECO stage, its GDS and hand-off views, the
# command on the ECO configuration, the floorplan check on the start's placed design (the ECO keeps its
# floorplan), the project's own checks on the ECO's final netlist, and the equivalence of that netlist with the
# resynthesized one, which stands in for sign-off's equiv check (signoff/pending). Runs outside CI.
RELEASE_CONFIG := signoff/risle_ll_eco.toml
.PHONY: signoff signoff-rebuild check-floorplan-start
signoff: eco-views
	signoff run $(RELEASE_CONFIG) -j $(THREADS); signoff=$$?; \
	$(MAKE) check-floorplan-start; floorplan=$$?; \
	$(MAKE) checks FLOW_DIR=$(ECO_DIR) CHECK_LAYOUT=$(ECO_DIR)/6_final.def; checks=$$?; \
	$(MAKE) eco-equivalence; equivalence=$$?; \
	test $$signoff -eq 0 && test $$floorplan -eq 0 && test $$checks -eq 0 && test $$equivalence -eq 0

check-floorplan-start: $(ECO_START_DEF)
	SYNTH_NETLIST=$(RELEASE_START_DIR)/tree/build/flow/1_synth.v \
	    PLACED_DEF=$(RELEASE_START_DIR)/tree/build/flow/3_place.def $(CHECK_FLOORPLAN)

# The same for a full build of the current RTL by the flow's own stages (the layout that the next full rebuild
# starts from), on the flow's configuration
signoff-rebuild: views
	$(MAKE) signoff-run; signoff=$$?; \
	$(MAKE) check-floorplan; floorplan=$$?; \
	$(MAKE) checks CHECK_LAYOUT=$(FLOW_DIR)/6_final.def; checks=$$?; \
	test $$signoff -eq 0 && test $$floorplan -eq 0 && test $$checks -eq 0
