// Netlist that the SLVT check must reject: two of its five counted cells are SLVT (40%), and the tap is not counted
module vt_mix (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  TAPCELL_ASAP7_75t_R tap_0 ();
  INVx1_ASAP7_75t_L input_inverter (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL fast_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_R middle_buffer (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_SL fast_inverter (.A(n3), .Y(n4));
  BUFx4_ASAP7_75t_R output_buffer (.A(n4), .Y(y));

endmodule
