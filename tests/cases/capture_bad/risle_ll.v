// Clocking that the capture check must reject: the link controller opens its gate for three cycles, and the
// host clock is switched on scan_en alone, so it clips a pulse and runs through the whole capture.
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

  reg  [1:0] link_sync_q;
  reg  [3:0] link_count_q;
  reg        link_enable_q;
  reg        link_gate_open;
  reg        link_leaf_q;
  reg        host_leaf_q;
  wire       shift;
  wire       link_clock;
  wire       host_clock;
  wire       link_leaf_clock;
  wire       host_leaf_clock;

  assign shift = scan_mode & scan_en;

  // link controller, open for counts 7 to 9
  always @(posedge clk_link) begin
    link_sync_q <= {link_sync_q[0], scan_mode & ~scan_en & ~scan_capture_host};
    if (!link_sync_q[1]) begin
      link_count_q  <= 4'd0;
      link_enable_q <= 1'b0;
    end else begin
      if (link_count_q != 4'd10) begin
        link_count_q <= link_count_q + 4'd1;
      end
      link_enable_q <= (link_count_q >= 4'd7) & (link_count_q <= 4'd9);
    end
  end

  always @(*) begin
    if (!clk_link) begin
      link_gate_open = ~scan_mode | link_enable_q;
    end
  end

  assign link_clock = shift ? clk_scan : clk_link & link_gate_open;

  // host clock without a controller
  assign host_clock = shift ? clk_scan : clk_host;

  // one leaf in each domain
  assign link_leaf_clock = link_clock;
  assign host_leaf_clock = host_clock;

  always @(posedge link_leaf_clock) begin
    link_leaf_q <= scan_in[0];
  end

  always @(posedge host_leaf_clock) begin
    host_leaf_q <= scan_in[1];
  end

  assign scan_out = {14'd0, host_leaf_q, link_leaf_q} & {16{scan_en}};
  assign phy_tx_valid = 1'b0;
  assign phy_tx_data = 320'd0;
  assign host_tx_ready = 4'd0;
  assign host_rx_valid = 1'b0;
  assign host_rx_data = 256'd0;
  assign host_rx_side = 24'd0;
  assign host_wa_valid = 1'b0;
  assign host_wa_addr = 64'd0;
  assign reg_ack = 1'b0;
  assign reg_rdata = 32'd0;

endmodule
