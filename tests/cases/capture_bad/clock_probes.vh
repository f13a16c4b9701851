`define LINK_CLOCK_ROOT dut.link_clock
`define LINK_CLOCK_LEAF dut.link_leaf_clock
`define HOST_CLOCK_ROOT dut.host_clock
`define HOST_CLOCK_LEAF dut.host_leaf_clock
