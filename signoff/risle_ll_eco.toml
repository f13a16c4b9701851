# Risle-LL release 1.3 sign-off configuration: release 1.2's routed block with the functional ECO for credit
# overruns (flow/eco_functional.tcl), judged by every check of the flow's own configuration and by frozen.
include = ["signoff/risle_ll.limits.toml", "signoff/risle_ll.power.toml", "signoff/risle_ll.checks.toml",
           "signoff/risle_ll_eco.frozen.toml"]
design = "design.json"

# The synthesized netlist is that of the current RTL, from which the patch was taken, so equiv and rtl judge the
# new RTL
[files]
synth = "build/flow/1_synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# The power grid and its feed points are release 1.2's, which the ECO keeps.
[[rebuilt]]
committed = "signoff/risle_ll.power.toml"
built = "build/release_1_2/tree/build/flow/power_sources.toml"

# The hand-off abstract and timing models are those that make eco-views builds from the ECO's final database.
[[rebuilt]]
committed = "views/risle_ll.lef"
built = "build/eco/handoff/risle_ll.lef"

[[rebuilt]]
committed = "views/risle_ll_slow.lib"
built = "build/eco/handoff/risle_ll_slow.lib"

[[rebuilt]]
committed = "views/risle_ll_fast.lib"
built = "build/eco/handoff/risle_ll_fast.lib"

# The frozen check's exceptions are generated from the ECO's own list of changes and must equal it.
[[rebuilt]]
committed = "signoff/risle_ll_eco.frozen.toml"
built = "build/eco/risle_ll_eco.frozen.toml"
