// Clock trees that the skew check must reject: the link tree has one branch eight buffers deep beside one of a
// single buffer, and the host tree is a string of twenty buffers.
module risle_ll(phy_rx_valid, phy_rx_data, phy_tx_valid, phy_tx_data, clk_link, rst_link_n, host_tx_valid, host_tx_data,
    host_tx_side, host_tx_ready, host_rx_valid, host_rx_data, host_rx_side, host_rx_ready, host_wa_ready, host_wa_valid,
    host_wa_addr, clk_host, rst_host_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, clk_scan, scan_en,
    scan_mode, scan_capture_host, scan_in, scan_out);
  input phy_rx_valid;
  input [319:0] phy_rx_data;
  output phy_tx_valid;
  output [319:0] phy_tx_data;
  input clk_link;
  input rst_link_n;
  input host_tx_valid;
  input [255:0] host_tx_data;
  input [23:0] host_tx_side;
  output [3:0] host_tx_ready;
  output host_rx_valid;
  output [255:0] host_rx_data;
  output [23:0] host_rx_side;
  input host_rx_ready;
  input host_wa_ready;
  output host_wa_valid;
  output [63:0] host_wa_addr;
  input clk_host;
  input rst_host_n;
  input reg_req;
  input reg_write;
  input [9:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input clk_scan;
  input scan_en;
  input scan_mode;
  input scan_capture_host;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire shift;
  wire shift_n;
  wire link_gated;
  wire host_gated;
  wire link_clock;
  wire host_clock;
  wire zero;
  wire scan_mode_n;
  wire gate_enable;
  wire link_branch_0;
  wire link_branch_1;
  wire link_branch_2;
  wire link_branch_3;
  wire link_branch_4;
  wire link_branch_5;
  wire link_branch_6;
  wire link_branch_7;
  wire link_branch_8;
  wire host_branch_0;
  wire host_branch_1;
  wire host_branch_2;
  wire host_branch_3;
  wire host_branch_4;
  wire host_branch_5;
  wire host_branch_6;
  wire host_branch_7;
  wire host_branch_8;
  wire host_branch_9;
  wire host_branch_10;
  wire host_branch_11;
  wire host_branch_12;
  wire host_branch_13;
  wire host_branch_14;
  wire host_branch_15;
  wire host_branch_16;
  wire host_branch_17;
  wire host_branch_18;
  wire host_branch_19;
  wire host_branch_20;

  // controllers: clock gate, open outside test mode, then the shift switch
  TIELOx1_ASAP7_75t_R tie_low (.L(zero));
  INVx1_ASAP7_75t_R scan_mode_inverter (.A(scan_mode), .Y(scan_mode_n));
  OR2x2_ASAP7_75t_R gate_enable_or (.A(scan_mode_n), .B(scan_capture_host), .Y(gate_enable));
  AND2x2_ASAP7_75t_R shift_gate (.A(scan_mode), .B(scan_en), .Y(shift));
  INVx1_ASAP7_75t_R shift_inverter (.A(shift), .Y(shift_n));
  ICGx1_ASAP7_75t_R link_gate (.CLK(clk_link), .ENA(gate_enable), .SE(zero), .GCLK(link_gated));
  AO22x1_ASAP7_75t_R link_clock_switch (.A1(shift), .A2(clk_scan), .B1(shift_n), .B2(link_gated), .Y(link_clock));
  ICGx1_ASAP7_75t_R host_gate (.CLK(clk_host), .ENA(gate_enable), .SE(zero), .GCLK(host_gated));
  AO22x1_ASAP7_75t_R host_clock_switch (.A1(shift), .A2(clk_scan), .B1(shift_n), .B2(host_gated), .Y(host_clock));

  // link tree: a short and a long branch
  BUFx4_ASAP7_75t_R link_short_buffer (.A(link_clock), .Y(link_branch_0));
  BUFx2_ASAP7_75t_R link_long_buffer_1 (.A(link_clock), .Y(link_branch_1));
  BUFx2_ASAP7_75t_R link_long_buffer_2 (.A(link_branch_1), .Y(link_branch_2));
  BUFx2_ASAP7_75t_R link_long_buffer_3 (.A(link_branch_2), .Y(link_branch_3));
  BUFx2_ASAP7_75t_R link_long_buffer_4 (.A(link_branch_3), .Y(link_branch_4));
  BUFx2_ASAP7_75t_R link_long_buffer_5 (.A(link_branch_4), .Y(link_branch_5));
  BUFx2_ASAP7_75t_R link_long_buffer_6 (.A(link_branch_5), .Y(link_branch_6));
  BUFx2_ASAP7_75t_R link_long_buffer_7 (.A(link_branch_6), .Y(link_branch_7));
  BUFx2_ASAP7_75t_R link_long_buffer_8 (.A(link_branch_7), .Y(link_branch_8));
  SDFHx1_ASAP7_75t_R link_flop_0 (.CLK(link_branch_0), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R link_flop_1 (.CLK(link_branch_8), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));

  // host tree: twenty buffers in a row
  BUFx2_ASAP7_75t_R host_buffer_1 (.A(host_clock), .Y(host_branch_1));
  BUFx2_ASAP7_75t_R host_buffer_2 (.A(host_branch_1), .Y(host_branch_2));
  BUFx2_ASAP7_75t_R host_buffer_3 (.A(host_branch_2), .Y(host_branch_3));
  BUFx2_ASAP7_75t_R host_buffer_4 (.A(host_branch_3), .Y(host_branch_4));
  BUFx2_ASAP7_75t_R host_buffer_5 (.A(host_branch_4), .Y(host_branch_5));
  BUFx2_ASAP7_75t_R host_buffer_6 (.A(host_branch_5), .Y(host_branch_6));
  BUFx2_ASAP7_75t_R host_buffer_7 (.A(host_branch_6), .Y(host_branch_7));
  BUFx2_ASAP7_75t_R host_buffer_8 (.A(host_branch_7), .Y(host_branch_8));
  BUFx2_ASAP7_75t_R host_buffer_9 (.A(host_branch_8), .Y(host_branch_9));
  BUFx2_ASAP7_75t_R host_buffer_10 (.A(host_branch_9), .Y(host_branch_10));
  BUFx2_ASAP7_75t_R host_buffer_11 (.A(host_branch_10), .Y(host_branch_11));
  BUFx2_ASAP7_75t_R host_buffer_12 (.A(host_branch_11), .Y(host_branch_12));
  BUFx2_ASAP7_75t_R host_buffer_13 (.A(host_branch_12), .Y(host_branch_13));
  BUFx2_ASAP7_75t_R host_buffer_14 (.A(host_branch_13), .Y(host_branch_14));
  BUFx2_ASAP7_75t_R host_buffer_15 (.A(host_branch_14), .Y(host_branch_15));
  BUFx2_ASAP7_75t_R host_buffer_16 (.A(host_branch_15), .Y(host_branch_16));
  BUFx2_ASAP7_75t_R host_buffer_17 (.A(host_branch_16), .Y(host_branch_17));
  BUFx2_ASAP7_75t_R host_buffer_18 (.A(host_branch_17), .Y(host_branch_18));
  BUFx2_ASAP7_75t_R host_buffer_19 (.A(host_branch_18), .Y(host_branch_19));
  BUFx2_ASAP7_75t_R host_buffer_20 (.A(host_branch_19), .Y(host_branch_20));
  SDFHx1_ASAP7_75t_R host_flop_0 (.CLK(host_branch_20), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R host_flop_1 (.CLK(host_branch_20), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));

endmodule
