# Risle-LL ECO trial: release 1.3's change as a functional ECO (flow/eco_functional.tcl) on a routed build of
# release 1.2's RTL by the current flow, for sign-off's equiv and frozen checks (make eco-trial-signoff)
include = ["signoff/risle_ll.limits.toml", "signoff/risle_ll.power.toml", "signoff/risle_ll.checks.toml",
           "signoff/risle_ll_eco_trial.frozen.toml"]
design = "design.json"

# The synthesized netlist is the current RTL's, from which the patch was taken, so equiv judges the ECO against
# the new RTL's synthesis
[files]
synth = "build/flow/1_synth.v"
def = "build/eco_trial/eco/6_final.def"
gds = "build/eco_trial/eco/6_final.gds"
