// Scan netlist that the hand-off scan chain description must reject: chain 5 is cut by a gate between its two
// flops, so it cannot be traced, scan_out[16] is a seventeenth scan_out port that no chain ends in, and so
// 15 chains are traced where 16 are stitched. The other chains hold two flops each in one domain.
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
  output [16:0] scan_out;

  wire shift;
  wire shift_n;
  wire link_clock;
  wire host_clock;
  wire zero;
  wire scan_in_buffered_0;
  wire chain_0_0_qn;
  wire chain_0_1_qn;
  wire scan_in_buffered_1;
  wire chain_1_0_qn;
  wire chain_1_1_qn;
  wire scan_in_buffered_2;
  wire chain_2_0_qn;
  wire chain_2_1_qn;
  wire scan_in_buffered_3;
  wire chain_3_0_qn;
  wire chain_3_1_qn;
  wire scan_in_buffered_4;
  wire chain_4_0_qn;
  wire chain_4_1_qn;
  wire scan_in_buffered_5;
  wire chain_5_0_qn;
  wire chain_5_1_qn;
  wire chain_5_cut;
  wire scan_in_buffered_6;
  wire chain_6_0_qn;
  wire chain_6_1_qn;
  wire scan_in_buffered_7;
  wire chain_7_0_qn;
  wire chain_7_1_qn;
  wire scan_in_buffered_8;
  wire chain_8_0_qn;
  wire chain_8_1_qn;
  wire scan_in_buffered_9;
  wire chain_9_0_qn;
  wire chain_9_1_qn;
  wire scan_in_buffered_10;
  wire chain_10_0_qn;
  wire chain_10_1_qn;
  wire scan_in_buffered_11;
  wire chain_11_0_qn;
  wire chain_11_1_qn;
  wire scan_in_buffered_12;
  wire chain_12_0_qn;
  wire chain_12_1_qn;
  wire scan_in_buffered_13;
  wire chain_13_0_qn;
  wire chain_13_1_qn;
  wire scan_in_buffered_14;
  wire chain_14_0_qn;
  wire chain_14_1_qn;
  wire scan_in_buffered_15;
  wire chain_15_0_qn;
  wire chain_15_1_qn;

  // clock controllers reduced to the shift switch
  AND2x2_ASAP7_75t_R shift_gate (.A(scan_mode), .B(scan_en), .Y(shift));
  INVx1_ASAP7_75t_R shift_inverter (.A(shift), .Y(shift_n));
  AO22x1_ASAP7_75t_R link_clock_switch (.A1(shift), .A2(clk_scan), .B1(shift_n), .B2(clk_link), .Y(link_clock));
  AO22x1_ASAP7_75t_R host_clock_switch (.A1(shift), .A2(clk_scan), .B1(shift_n), .B2(clk_host), .Y(host_clock));
  TIELOx1_ASAP7_75t_R tie_low (.L(zero));

  // chain 0
  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(scan_in_buffered_0));
  SDFHx1_ASAP7_75t_R chain_0_0 (.CLK(link_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_0), .QN(chain_0_0_qn));
  SDFHx1_ASAP7_75t_R chain_0_1 (.CLK(link_clock), .D(zero), .SE(scan_en), .SI(chain_0_0_qn), .QN(chain_0_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(chain_0_1_qn), .B(scan_en), .Y(scan_out[0]));

  // chain 1
  BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]), .Y(scan_in_buffered_1));
  SDFHx1_ASAP7_75t_R chain_1_0 (.CLK(link_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_1), .QN(chain_1_0_qn));
  SDFHx1_ASAP7_75t_R chain_1_1 (.CLK(link_clock), .D(zero), .SE(scan_en), .SI(chain_1_0_qn), .QN(chain_1_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(chain_1_1_qn), .B(scan_en), .Y(scan_out[1]));

  // chain 2
  BUFx2_ASAP7_75t_R scan_in_buffer_2 (.A(scan_in[2]), .Y(scan_in_buffered_2));
  SDFHx1_ASAP7_75t_R chain_2_0 (.CLK(link_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_2), .QN(chain_2_0_qn));
  SDFHx1_ASAP7_75t_R chain_2_1 (.CLK(link_clock), .D(zero), .SE(scan_en), .SI(chain_2_0_qn), .QN(chain_2_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(chain_2_1_qn), .B(scan_en), .Y(scan_out[2]));

  // chain 3
  BUFx2_ASAP7_75t_R scan_in_buffer_3 (.A(scan_in[3]), .Y(scan_in_buffered_3));
  SDFHx1_ASAP7_75t_R chain_3_0 (.CLK(link_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_3), .QN(chain_3_0_qn));
  SDFHx1_ASAP7_75t_R chain_3_1 (.CLK(link_clock), .D(zero), .SE(scan_en), .SI(chain_3_0_qn), .QN(chain_3_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_3 (.A(chain_3_1_qn), .B(scan_en), .Y(scan_out[3]));

  // chain 4
  BUFx2_ASAP7_75t_R scan_in_buffer_4 (.A(scan_in[4]), .Y(scan_in_buffered_4));
  SDFHx1_ASAP7_75t_R chain_4_0 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_4), .QN(chain_4_0_qn));
  SDFHx1_ASAP7_75t_R chain_4_1 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(chain_4_0_qn), .QN(chain_4_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_4 (.A(chain_4_1_qn), .B(scan_en), .Y(scan_out[4]));

  // chain 5, cut by a NAND between its flops
  BUFx2_ASAP7_75t_R scan_in_buffer_5 (.A(scan_in[5]), .Y(scan_in_buffered_5));
  SDFHx1_ASAP7_75t_R chain_5_0 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_5), .QN(chain_5_0_qn));
  NAND2x1_ASAP7_75t_R chain_5_gate (.A(chain_5_0_qn), .B(scan_mode), .Y(chain_5_cut));
  SDFHx1_ASAP7_75t_R chain_5_1 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(chain_5_cut), .QN(chain_5_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_5 (.A(chain_5_1_qn), .B(scan_en), .Y(scan_out[5]));

  // chain 6
  BUFx2_ASAP7_75t_R scan_in_buffer_6 (.A(scan_in[6]), .Y(scan_in_buffered_6));
  SDFHx1_ASAP7_75t_R chain_6_0 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_6), .QN(chain_6_0_qn));
  SDFHx1_ASAP7_75t_R chain_6_1 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(chain_6_0_qn), .QN(chain_6_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_6 (.A(chain_6_1_qn), .B(scan_en), .Y(scan_out[6]));

  // chain 7
  BUFx2_ASAP7_75t_R scan_in_buffer_7 (.A(scan_in[7]), .Y(scan_in_buffered_7));
  SDFHx1_ASAP7_75t_R chain_7_0 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_7), .QN(chain_7_0_qn));
  SDFHx1_ASAP7_75t_R chain_7_1 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(chain_7_0_qn), .QN(chain_7_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_7 (.A(chain_7_1_qn), .B(scan_en), .Y(scan_out[7]));

  // chain 8
  BUFx2_ASAP7_75t_R scan_in_buffer_8 (.A(scan_in[8]), .Y(scan_in_buffered_8));
  SDFHx1_ASAP7_75t_R chain_8_0 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_8), .QN(chain_8_0_qn));
  SDFHx1_ASAP7_75t_R chain_8_1 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(chain_8_0_qn), .QN(chain_8_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_8 (.A(chain_8_1_qn), .B(scan_en), .Y(scan_out[8]));

  // chain 9
  BUFx2_ASAP7_75t_R scan_in_buffer_9 (.A(scan_in[9]), .Y(scan_in_buffered_9));
  SDFHx1_ASAP7_75t_R chain_9_0 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_9), .QN(chain_9_0_qn));
  SDFHx1_ASAP7_75t_R chain_9_1 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(chain_9_0_qn), .QN(chain_9_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_9 (.A(chain_9_1_qn), .B(scan_en), .Y(scan_out[9]));

  // chain 10
  BUFx2_ASAP7_75t_R scan_in_buffer_10 (.A(scan_in[10]), .Y(scan_in_buffered_10));
  SDFHx1_ASAP7_75t_R chain_10_0 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_10), .QN(chain_10_0_qn));
  SDFHx1_ASAP7_75t_R chain_10_1 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(chain_10_0_qn), .QN(chain_10_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_10 (.A(chain_10_1_qn), .B(scan_en), .Y(scan_out[10]));

  // chain 11
  BUFx2_ASAP7_75t_R scan_in_buffer_11 (.A(scan_in[11]), .Y(scan_in_buffered_11));
  SDFHx1_ASAP7_75t_R chain_11_0 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_11), .QN(chain_11_0_qn));
  SDFHx1_ASAP7_75t_R chain_11_1 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(chain_11_0_qn), .QN(chain_11_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_11 (.A(chain_11_1_qn), .B(scan_en), .Y(scan_out[11]));

  // chain 12
  BUFx2_ASAP7_75t_R scan_in_buffer_12 (.A(scan_in[12]), .Y(scan_in_buffered_12));
  SDFHx1_ASAP7_75t_R chain_12_0 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_12), .QN(chain_12_0_qn));
  SDFHx1_ASAP7_75t_R chain_12_1 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(chain_12_0_qn), .QN(chain_12_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_12 (.A(chain_12_1_qn), .B(scan_en), .Y(scan_out[12]));

  // chain 13
  BUFx2_ASAP7_75t_R scan_in_buffer_13 (.A(scan_in[13]), .Y(scan_in_buffered_13));
  SDFHx1_ASAP7_75t_R chain_13_0 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_13), .QN(chain_13_0_qn));
  SDFHx1_ASAP7_75t_R chain_13_1 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(chain_13_0_qn), .QN(chain_13_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_13 (.A(chain_13_1_qn), .B(scan_en), .Y(scan_out[13]));

  // chain 14
  BUFx2_ASAP7_75t_R scan_in_buffer_14 (.A(scan_in[14]), .Y(scan_in_buffered_14));
  SDFHx1_ASAP7_75t_R chain_14_0 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_14), .QN(chain_14_0_qn));
  SDFHx1_ASAP7_75t_R chain_14_1 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(chain_14_0_qn), .QN(chain_14_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_14 (.A(chain_14_1_qn), .B(scan_en), .Y(scan_out[14]));

  // chain 15
  BUFx2_ASAP7_75t_R scan_in_buffer_15 (.A(scan_in[15]), .Y(scan_in_buffered_15));
  SDFHx1_ASAP7_75t_R chain_15_0 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(scan_in_buffered_15), .QN(chain_15_0_qn));
  SDFHx1_ASAP7_75t_R chain_15_1 (.CLK(host_clock), .D(zero), .SE(scan_en), .SI(chain_15_0_qn), .QN(chain_15_1_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_15 (.A(chain_15_1_qn), .B(scan_en), .Y(scan_out[15]));

  // a scan_out port without a chain
  TIELOx1_ASAP7_75t_R scan_out_tie_16 (.L(scan_out[16]));

endmodule
