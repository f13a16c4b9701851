// Reset behaviour that the four-state check must reject: reg_ack and the type field of phy_tx_data come from
// registers that no reset clears.
module risle_ll (
  input          phy_rx_valid,
  input  [319:0] phy_rx_data,
  output         phy_tx_valid,
  output [319:0] phy_tx_data,
  input          clk_link,
  input          rst_link_n,
  input          host_tx_valid,
  input  [255:0] host_tx_data,
  input  [23:0]  host_tx_side,
  output [3:0]   host_tx_ready,
  output         host_rx_valid,
  output [255:0] host_rx_data,
  output [23:0]  host_rx_side,
  input          host_rx_ready,
  input          host_wa_ready,
  output         host_wa_valid,
  output [63:0]  host_wa_addr,
  input          clk_host,
  input          rst_host_n,
  input          reg_req,
  input          reg_write,
  input  [9:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  input          clk_scan,
  input          scan_en,
  input          scan_mode,
  input          scan_capture_host,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  reg       link_valid_q;
  reg [2:0] link_type_q;
  reg       host_ready_q;
  reg       host_ack_q;

  // link side: the type field holds its own value
  always @(posedge clk_link) begin
    link_valid_q <= rst_link_n;
    link_type_q  <= link_type_q;
  end

  // host side: the acknowledgment holds once set
  always @(posedge clk_host) begin
    host_ready_q <= 1'b0;
    host_ack_q   <= host_ack_q | reg_req;
  end

  assign phy_tx_valid = link_valid_q;
  assign phy_tx_data = {317'd0, link_type_q};
  assign host_tx_ready = {4{host_ready_q}};
  assign host_rx_valid = 1'b0;
  assign host_rx_data = 256'd0;
  assign host_rx_side = 24'd0;
  assign host_wa_valid = 1'b0;
  assign host_wa_addr = 64'd0;
  assign reg_ack = host_ack_q;
  assign reg_rdata = 32'd0;
  assign scan_out = 16'd0;

endmodule
