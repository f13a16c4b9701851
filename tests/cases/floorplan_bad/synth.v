module risle_ll (phy_rx_valid, host_rx_valid);
  input phy_rx_valid;
  output host_rx_valid;
  fakeram_256x64 \u_link_sequencer.u_retx_ram0.u_macro  (
  );
  DFFHQNx1_ASAP7_75t_R \u_link_sequencer.stage_q  (
  );
endmodule
