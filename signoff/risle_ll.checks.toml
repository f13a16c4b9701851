# Risle-LL sign-off checks shared by the configuration of the flow's own build (risle_ll.toml) and that of
# the ECO trial on a build of release 1.2's RTL (risle_ll_eco_trial.toml): modes, macros, ports, crossings and goals.

[[mode]]
name = "func"
sdc = ["constraints/risle_ll_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/risle_ll_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/risle_ll_capture.sdc"]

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
# netlist has none. The scan ports are in the RTL, with scan_out tied low until the chains are stitched. What the
# layout adds is the scan multiplexer of each flop, held here at its functional input; scan_en and scan_mode
# themselves stay as each mode's SDC sets them, since the clock controllers read both in the RTL as well.
[[inserted]]
hold = { "*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow, after synthesis"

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

# Clock-domain crossings and asynchronous inputs (Risle-LL architecture, Clocks and crossings; interface,
# Clocks and resets and Register port). clk_link and clk_host come from separate sources and keep no phase.
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_reg_block.u_request_sync.stage1_q"]
reason = "the register port's request is asynchronous to clk_host and is sampled only by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
to = ["u_reg_block.sample_write_q", "u_reg_block.sample_address_q", "u_reg_block.sample_wdata_q"]
reason = "the controller holds address, data and write flag from the rise of reg_req for four host cycles; the sample registers load only while the synchronized request is low, so the last load before it is seen high takes settled values"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray_q", "u_tx_fifo.read_gray_q", "u_rx_fifo.write_gray_q", "u_rx_fifo.read_gray_q", "u_credit_sync.g_channel[*].gray_q", "u_freed_sync.g_channel[*].gray_q", "u_status_sync.g_channel[*].gray_q", "u_overrun_sync.g_channel[*].gray_q"]
reason = "crossing FIFO pointers and the credit, freed, status and overrun counts cross as Gray codes, one two-flop synchronizer per bit; the count steps by at most one a source cycle (run scheduled and stream of the bench)"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.request_q", "u_settings_sync.seen_q", "u_link_control.link_up", "u_rx_buffer.empty_q"]
reason = "the settings handshake's toggles and the link-up and queues-empty status bits are single level signals, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_settings_sync.hold_q"]
to = ["u_settings_sync.settings_q"]
reason = "the link settings are held in the host domain from the request toggle until its acknowledgment returns, and the link domain loads them when the synchronized toggle differs from the last one seen"

[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_host_n"]
to = ["u_link_reset.u_stage1", "u_link_reset.u_stage2", "u_host_reset.u_stage1", "u_host_reset.u_stage2", "u_link_cross_reset.u_stage1", "u_link_cross_reset.u_stage2", "u_host_cross_reset.u_stage1", "u_host_cross_reset.u_stage2"]
modes = ["func"]
reason = "each reset port is asserted asynchronously into the two-flop reset synchronizers of its domain and of the crossing reset in both domains, and released through them"

[[crossing]]
scheme = "reset"
from = ["restart_request_q"]
to = ["u_host_cross_reset.u_stage1", "u_host_cross_reset.u_stage2"]
modes = ["func"]
reason = "a link restart asserts the crossing reset in both domains through the same reset synchronizers as the ports (interface, Link initialization); in the host domain that is a crossing from clk_link"

[[crossing]]
scheme = "synchroniser"
from = ["scan_capture_host"]
to = ["u_link_clock.u_capture_sync.stage1_q", "u_host_clock.u_capture_sync.stage1_q"]
modes = ["capture"]
reason = "the tester sets scan_capture_host before a pattern and holds it; each clock controller takes it through its capture synchronizer"

# Release 1.2's targets for power, clock power and static IR drop on the workload run at the slow corner. All three
# rest on the SRAMs' assumed power, so they are estimates, and the IR bound is tighter than the 2.5% limit.
[[goal]]
figure = "power_mw"
max = 71.5

[[goal]]
figure = "clock_power_mw"
max = 8.0

[[goal]]
figure = "ir_drop_pct"
max = 2.0
