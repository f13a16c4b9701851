// The block as the gate-level and reset benches drive it: every functional input idle (no traffic, no register
// access), and the clocks, resets, test controls and the two host ready inputs from signals that the including
// bench declares: clk_link, clk_host, clk_scan, rst_link_n, rst_host_n, scan_en, scan_mode, scan_capture_host,
// scan_in[15:0], host_rx_ready and host_wa_ready. The outputs are wires of the same names as the ports.

  wire         phy_tx_valid;
  wire [319:0] phy_tx_data;
  wire [3:0]   host_tx_ready;
  wire         host_rx_valid;
  wire [255:0] host_rx_data;
  wire [23:0]  host_rx_side;
  wire         host_wa_valid;
  wire [63:0]  host_wa_addr;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  risle_ll dut (
    .phy_rx_valid      (1'b0),
    .phy_rx_data       (320'd0),
    .phy_tx_valid      (phy_tx_valid),
    .phy_tx_data       (phy_tx_data),
    .clk_link          (clk_link),
    .rst_link_n        (rst_link_n),
    .host_tx_valid     (1'b0),
    .host_tx_data      (256'd0),
    .host_tx_side      (24'd0),
    .host_tx_ready     (host_tx_ready),
    .host_rx_valid     (host_rx_valid),
    .host_rx_data      (host_rx_data),
    .host_rx_side      (host_rx_side),
    .host_rx_ready     (host_rx_ready),
    .host_wa_ready     (host_wa_ready),
    .host_wa_valid     (host_wa_valid),
    .host_wa_addr      (host_wa_addr),
    .clk_host          (clk_host),
    .rst_host_n        (rst_host_n),
    .reg_req           (1'b0),
    .reg_write         (1'b0),
    .reg_addr          (10'd0),
    .reg_wdata         (32'd0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk_scan          (clk_scan),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_capture_host (scan_capture_host),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
