# Crossings between clk_link and clk_host
#
# Every path between the domains ends in one of these: a two-flop synchronizer's first stage (Gray pointers and
# counts, the settings toggles, single status bits), the held settings value that a synchronized toggle loads,
# or the crossing reset synchronizers, which either domain's reset or a link restart sets. The bound is taken on
# the data and asynchronous pins of those flops that the other clock captures. The FIFO macros are left out,
# since each of their pins belongs to one side.

proc crossing_registers {capture_clock} {
    set found {}
    foreach pin [concat [all_registers -data_pins -clock $capture_clock] [all_registers -async_pins -clock $capture_clock]] {
        set name [get_full_name $pin]
        if {[string match *.u_macro/* $name]} continue
        if {[regexp {\.stage1_q(\$[^/]*)?/} $name]
            || [regexp {^u_(tx_fifo|rx_fifo|credit_sync|freed_sync|settings_sync|status_sync|link_cross_reset|host_cross_reset)[./]} $name]} {
            lappend found $pin
        }
    }
    return $found
}
set host_crossing_registers [crossing_registers clk_host]
set link_crossing_registers [crossing_registers clk_link]

# One host period from the launching register, whatever the two trees add, keeps a Gray count to one step per
# sample, the held settings value settled before its enable arrives and a restart inside the reset's release.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_link] -to $host_crossing_registers
# Same bound, host to link.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_host] -to $link_crossing_registers
