# Risle-LL sign-off configuration: the flat block as built by the flow.
# The bump feed points are written by the power-grid step of the floorplan and committed beside this file.
include = ["signoff/risle_ll.limits.toml", "signoff/risle_ll.power.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/risle_ll_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/risle_ll_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/risle_ll_capture.sdc"]

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# The SRAM views have their internal power removed (scripts/macro_views.tcl), since [power.macro_mw] is each
# macro's whole power. The kit has a typical view only, used at every corner.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]
lib = { slow = "build/views/fakeregfile_32x46.lib", typical = "build/views/fakeregfile_32x46.lib", fast = "build/views/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]
lib = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]
lib = { slow = "build/views/fakeram7_256x32.lib", typical = "build/views/fakeram7_256x32.lib", fast = "build/views/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]
lib = { slow = "build/views/fakeram7_64x256.lib", typical = "build/views/fakeram7_64x256.lib", fast = "build/views/fakeram7_64x256.lib" }

# Scan flops are swapped in after the floorplan and the chains stitched after placement, so the synthesized
# netlist has none. The scan ports are in the RTL, with scan_out tied low until the chains are stitched.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis"

# The committed feed points must be those of the current floorplan.
[[rebuilt]]
committed = "signoff/risle_ll.power.toml"
built = "build/flow/power_sources.toml"

# The specification gives no drivers or loads at the ports. We assume a BUFx4 driving every input and 2 fF
# on every output, as the constraints set them (see the integration notes).
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# The transmit sideband's upper bits are reserved by the interface and ignored.
[[allow]]
what = "unread_input"
names = ["host_tx_side[4]", "host_tx_side[5]", "host_tx_side[6]", "host_tx_side[7]", "host_tx_side[8]", "host_tx_side[9]", "host_tx_side[10]", "host_tx_side[11]", "host_tx_side[12]", "host_tx_side[13]", "host_tx_side[14]", "host_tx_side[15]", "host_tx_side[16]", "host_tx_side[17]", "host_tx_side[18]", "host_tx_side[19]", "host_tx_side[20]", "host_tx_side[21]", "host_tx_side[22]", "host_tx_side[23]"]
reason = "bits 23 to 4 of the transmit sideband are reserved and ignored (Risle-LL interface, Transmit sideband)"
