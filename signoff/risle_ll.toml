# Risle-LL sign-off configuration: the block as built by the flow from the current RTL.
# The bump feed points are written by the power-grid step of the floorplan and committed beside this file.
include = ["signoff/risle_ll.limits.toml", "signoff/risle_ll.power.toml", "signoff/risle_ll.checks.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# The block keeps release 1.2's outline, pin shapes and pin order, the abstract that the chip was planned with.
# make eco-start rebuilds release 1.2's final DEF and checks it by its checksum.
[frozen]
start = "build/release_1_2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a respin of the block keeps the abstract of release 1.2, which the chip was planned with"

# The committed feed points must be those of the current floorplan.
[[rebuilt]]
committed = "signoff/risle_ll.power.toml"
built = "build/flow/power_sources.toml"

# The hand-off abstract and timing models are committed under views/ (make committed-views) and must be those
# that make views builds from the final database.
[[rebuilt]]
committed = "views/risle_ll.lef"
built = "build/flow/handoff/risle_ll.lef"

[[rebuilt]]
committed = "views/risle_ll_slow.lib"
built = "build/flow/handoff/risle_ll_slow.lib"

[[rebuilt]]
committed = "views/risle_ll_fast.lib"
built = "build/flow/handoff/risle_ll_fast.lib"
