// Hold cells that the hold-class report must reject: hold1 pads a scan path and u_delay (a delay cell that
// repair did not name) a port path, but hold2 feeds nothing, so it has no class.
module risle_ll(clk_link, scan_en, scan_in, d, q);
  input clk_link;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire d_late, qa, qa_late, qb, dangling;
  HB2xp67_ASAP7_75t_R u_delay (.A(d), .Y(d_late));
  SDFHx1_ASAP7_75t_R u_a (.CLK(clk_link), .D(d_late), .SE(scan_en), .SI(scan_in), .QN(qa));
  HB1xp67_ASAP7_75t_R hold1 (.A(qa), .Y(qa_late));
  SDFHx1_ASAP7_75t_R u_b (.CLK(clk_link), .D(d), .SE(scan_en), .SI(qa_late), .QN(qb));
  HB1xp67_ASAP7_75t_R hold2 (.A(qb), .Y(dangling));
  BUFx2_ASAP7_75t_R u_q (.A(qb), .Y(q));
endmodule
