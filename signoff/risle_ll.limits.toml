# Risle-LL: the specification's limits for the top level (flat block).
# Slow corner SS 0.63 V 100 C, fast corner FF, typical TT; 5% OCV is the tool's floor.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling of twice that.
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Register port: two host periods (2 x 952 ps), the longest bound in the design.
max_delay_ns = 1.904

# Functional and at-speed capture clocks. Setup uncertainty is 3% of the period, hold 10 ps.
[[timing.clock]]
name = "clk_link"
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]
modes = ["func", "capture"]

[[timing.clock]]
name = "clk_host"
period_ns = 0.952
uncertainty_ns = [0.010, 0.029]
modes = ["func", "capture"]

# Scan shift clock from the tester.
[[timing.clock]]
name = "clk_scan"
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
modes = ["shift"]

# PHY interface, west edge.
[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
modes = ["func", "capture"]

# Host interface, east edge.
[[timing.port]]
name = "host_*"
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
modes = ["func", "capture"]

# Scan data ports, south edge, against the scan clock.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]
modes = ["shift"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]
modes = ["shift"]

# Any other port that is timed in shift mode is held to the tester's same budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["shift"]

# Power and static IR drop are judged at the slow corner, where every target holds.
[power]
corner = "SS"

# Assumed power of each SRAM macro instance.
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_64x256 = 2.0
fakeram7_256x32 = 1.0
fakeregfile_32x46 = 0.6

# Throughput: one micropacket per link cycle in each direction, from the bench's sustained workload.
[[goal]]
figure = "bench_tx_mpkt_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rx_mpkt_per_cycle"
min = 1.0

# Outline, fixed at RTL freeze. 52% starting utilization of 20,053 um2 (7,440 um2 of cells with their scan flops
# and 12,613 um2 of macros) in a 1.2:1 die gives about 220 x 183 um; the bounds allow for row and site snapping.
[[goal]]
figure = "die_area_um2"
min = 40000
max = 40500
