// Risle-LL link layer, flat top level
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

  // clocks and resets
  wire         link_clock;
  wire         host_clock;
  wire         link_reset;
  wire         host_reset;
  wire         link_cross_reset;
  wire         host_cross_reset;
  wire         link_domain_reset;
  wire         cross_reset_n;
  reg          restart_request_q;

  // link domain
  wire         link_up;
  wire         link_up_now;
  wire         check_init_ready;
  wire         check_good_other;
  wire         send_init_ready;
  wire         restart_request;
  wire         settings_valid;
  wire [16:0]  link_settings;
  wire         queues_empty_link;
  wire [31:0]  freed_count_link;
  wire [31:0]  far_freed_link;
  wire [7:0]   rseq_to_send;
  wire         error_request;
  wire         ack_valid;
  wire [7:0]   ack_rseq;
  wire         error_received;
  wire         init_received;
  wire         init_ready_received;
  wire         good_received;
  wire [7:0]   replay_count;
  wire [7:0]   lcrc_error_count;
  wire [31:0]  overrun_count;

  // transmit FIFO
  wire         tx_fifo_write;
  wire [275:0] tx_fifo_wdata;
  wire         tx_fifo_ready;
  wire         tx_fifo_read;
  wire         tx_fifo_valid;
  wire [275:0] tx_fifo_rdata;

  // receive FIFO
  wire         rx_fifo_write;
  wire [275:0] rx_fifo_wdata;
  wire         rx_fifo_ready;
  wire         rx_fifo_read;
  wire         rx_fifo_valid;
  wire [275:0] rx_fifo_rdata;

  // host domain
  wire         link_up_host;
  wire [31:0]  far_freed_host;
  wire [31:0]  freed_count_host;
  wire         queues_empty_host;
  wire [31:0]  credits_available;
  wire [7:0]   replay_count_host;
  wire [7:0]   lcrc_error_count_host;
  wire [31:0]  overrun_count_host;
  wire         link_enable;
  wire [15:0]  replay_timeout;
  wire         settings_send;
  wire         drain_valid;
  wire [1:0]   drain_vc;
  wire         drain_first;
  wire         drain_last;
  wire         drain_ecrc_error;
  wire [255:0] drain_data;
  wire [31:0]  drain_next_tid;
  wire [3:0]   channel_ready;
  wire         drain_accept;
  wire [3:0]   drain_rewind;
  wire [3:0]   drain_cut;
  wire         context_request;
  wire         context_write;
  wire [5:0]   context_row;
  wire [2:0]   context_word;
  wire [255:0] context_wdata;
  wire         context_done;
  wire [31:0]  context_rdata;
  wire         ecrc_error_event;
  wire         st_error_event;

  // clock controllers
  clock_controller u_link_clock (
    .clk_func  (clk_link),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .selected  (~scan_capture_host),
    .clk_out   (link_clock)
  );

  clock_controller u_host_clock (
    .clk_func  (clk_host),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .selected  (scan_capture_host),
    .clk_out   (host_clock)
  );

  // domain resets
  reset_sync #(
    .EXTRA_STAGES (0)
  ) u_link_reset (
    .clk       (link_clock),
    .rst_n_in  (rst_link_n),
    .scan_mode (scan_mode),
    .rst       (link_reset)
  );

  reset_sync #(
    .EXTRA_STAGES (0)
  ) u_host_reset (
    .clk       (host_clock),
    .rst_n_in  (rst_host_n),
    .scan_mode (scan_mode),
    .rst       (host_reset)
  );

  // crossing reset, from either port or a link restart
  always @(posedge link_clock) begin
    if (link_reset) begin
      restart_request_q <= 1'b0;
    end else begin
      restart_request_q <= restart_request;
    end
  end

  // in test modes only the ports reset the crossing logic
  assign cross_reset_n = rst_link_n & rst_host_n & ~(restart_request_q & ~scan_mode);

  reset_sync #(
    .EXTRA_STAGES (2)
  ) u_link_cross_reset (
    .clk       (link_clock),
    .rst_n_in  (cross_reset_n),
    .scan_mode (scan_mode),
    .rst       (link_cross_reset)
  );

  reset_sync #(
    .EXTRA_STAGES (2)
  ) u_host_cross_reset (
    .clk       (host_clock),
    .rst_n_in  (cross_reset_n),
    .scan_mode (scan_mode),
    .rst       (host_cross_reset)
  );

  assign link_domain_reset = link_reset | link_cross_reset;

  // transmit path
  tx_scheduler u_tx_scheduler (
    .clk               (host_clock),
    .rst               (host_reset),
    .xrst              (host_cross_reset),
    .link_up           (link_up_host),
    .host_tx_valid     (host_tx_valid),
    .host_tx_data      (host_tx_data),
    .host_tx_side      (host_tx_side),
    .host_tx_ready     (host_tx_ready),
    .far_freed         (far_freed_host),
    .credits_available (credits_available),
    .fifo_write        (tx_fifo_write),
    .fifo_wdata        (tx_fifo_wdata),
    .fifo_ready        (tx_fifo_ready)
  );

  cdc_fifo u_tx_fifo (
    .write_clk    (host_clock),
    .write_rst    (host_cross_reset),
    .write_enable (tx_fifo_write),
    .write_data   (tx_fifo_wdata),
    .write_ready  (tx_fifo_ready),
    .read_clk     (link_clock),
    .read_rst     (link_cross_reset),
    .read_enable  (tx_fifo_read),
    .read_valid   (tx_fifo_valid),
    .read_data    (tx_fifo_rdata)
  );

  link_sequencer u_link_sequencer (
    .clk             (link_clock),
    .rst             (link_domain_reset),
    .link_rst        (link_reset),
    .link_up         (link_up),
    .send_init_ready (send_init_ready),
    .fifo_valid      (tx_fifo_valid),
    .fifo_rdata      (tx_fifo_rdata),
    .fifo_read       (tx_fifo_read),
    .rseq_to_send    (rseq_to_send),
    .error_request   (error_request),
    .ack_valid       (ack_valid),
    .ack_rseq        (ack_rseq),
    .error_received  (error_received),
    .freed_count     (freed_count_link),
    .replay_timeout  (link_settings[15:0]),
    .phy_tx_valid    (phy_tx_valid),
    .phy_tx_data     (phy_tx_data),
    .replay_count    (replay_count)
  );

  // link control and receive path
  link_control u_link_control (
    .clk                 (link_clock),
    .rst                 (link_domain_reset),
    .settings_valid      (settings_valid),
    .link_enable         (link_settings[16]),
    .replay_timeout      (link_settings[15:0]),
    .queues_empty        (queues_empty_link),
    .init_received       (init_received),
    .init_ready_received (init_ready_received),
    .good_received       (good_received),
    .check_init_ready    (check_init_ready),
    .check_good_other    (check_good_other),
    .link_up             (link_up),
    .link_up_now         (link_up_now),
    .send_init_ready     (send_init_ready),
    .restart_request     (restart_request)
  );

  rx_checker u_rx_checker (
    .clk                 (link_clock),
    .rst                 (link_domain_reset),
    .phy_rx_valid        (phy_rx_valid),
    .phy_rx_data         (phy_rx_data),
    .link_up_now         (link_up_now),
    .check_init_ready    (check_init_ready),
    .check_good_other    (check_good_other),
    .fifo_write          (rx_fifo_write),
    .fifo_wdata          (rx_fifo_wdata),
    .fifo_ready          (rx_fifo_ready),
    .freed_count         (freed_count_link),
    .rseq_to_send        (rseq_to_send),
    .error_request       (error_request),
    .ack_valid           (ack_valid),
    .ack_rseq            (ack_rseq),
    .error_received      (error_received),
    .init_received       (init_received),
    .init_ready_received (init_ready_received),
    .good_received       (good_received),
    .far_freed           (far_freed_link),
    .lcrc_error_count    (lcrc_error_count),
    .overrun_count       (overrun_count)
  );

  // rx_checker drops a micropacket that the receive FIFO cannot take, so a full
  // FIFO while the link is up means the drain has fallen behind, which it must
  // never do
  always @(posedge link_clock) begin
    if (!link_domain_reset && link_up) begin
      receive_fifo_open : assert (rx_fifo_ready);
    end
  end

  cdc_fifo u_rx_fifo (
    .write_clk    (link_clock),
    .write_rst    (link_cross_reset),
    .write_enable (rx_fifo_write),
    .write_data   (rx_fifo_wdata),
    .write_ready  (rx_fifo_ready),
    .read_clk     (host_clock),
    .read_rst     (host_cross_reset),
    .read_enable  (rx_fifo_read),
    .read_valid   (rx_fifo_valid),
    .read_data    (rx_fifo_rdata)
  );

  rx_buffer u_rx_buffer (
    .clk              (host_clock),
    .rst              (host_reset),
    .xrst             (host_cross_reset),
    .fifo_valid       (rx_fifo_valid),
    .fifo_rdata       (rx_fifo_rdata),
    .fifo_read        (rx_fifo_read),
    .freed_count      (freed_count_host),
    .queues_empty     (queues_empty_host),
    .drain_valid      (drain_valid),
    .drain_vc         (drain_vc),
    .drain_first      (drain_first),
    .drain_last       (drain_last),
    .drain_ecrc_error (drain_ecrc_error),
    .drain_data       (drain_data),
    .drain_next_tid   (drain_next_tid),
    .drain_cut        (drain_cut),
    .channel_ready    (channel_ready),
    .drain_accept     (drain_accept),
    .drain_rewind     (drain_rewind)
  );

  st_unit u_st_unit (
    .clk              (host_clock),
    .rst              (host_reset),
    .xrst             (host_cross_reset),
    .drain_valid      (drain_valid),
    .drain_vc         (drain_vc),
    .drain_first      (drain_first),
    .drain_last       (drain_last),
    .drain_ecrc_error (drain_ecrc_error),
    .drain_data       (drain_data),
    .drain_next_tid   (drain_next_tid),
    .drain_cut        (drain_cut),
    .drain_accept     (drain_accept),
    .drain_rewind     (drain_rewind),
    .channel_ready    (channel_ready),
    .host_rx_valid    (host_rx_valid),
    .host_rx_data     (host_rx_data),
    .host_rx_side     (host_rx_side),
    .host_rx_ready    (host_rx_ready),
    .host_wa_valid    (host_wa_valid),
    .host_wa_addr     (host_wa_addr),
    .host_wa_ready    (host_wa_ready),
    .context_request  (context_request),
    .context_write    (context_write),
    .context_row      (context_row),
    .context_word     (context_word),
    .context_wdata    (context_wdata),
    .context_done     (context_done),
    .context_rdata    (context_rdata),
    .ecrc_error_event (ecrc_error_event),
    .st_error_event   (st_error_event)
  );

  // register block
  reg_block u_reg_block (
    .clk               (host_clock),
    .rst               (host_reset),
    .xrst              (host_cross_reset),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .link_enable       (link_enable),
    .replay_timeout    (replay_timeout),
    .settings_send     (settings_send),
    .context_request   (context_request),
    .context_write     (context_write),
    .context_row       (context_row),
    .context_word      (context_word),
    .context_wdata     (context_wdata),
    .context_done      (context_done),
    .context_rdata     (context_rdata),
    .link_up           (link_up_host),
    .queues_empty      (queues_empty_host),
    .replay_count      (replay_count_host),
    .lcrc_error_count  (lcrc_error_count_host),
    .credits_available (credits_available),
    .overrun_count     (overrun_count_host),
    .ecrc_error_event  (ecrc_error_event),
    .st_error_event    (st_error_event)
  );

  // domain crossings
  count_sync #(
    .COUNT (4)
  ) u_credit_sync (
    .source_clk      (link_clock),
    .source_rst      (link_cross_reset),
    .count           (far_freed_link),
    .destination_clk (host_clock),
    .destination_rst (host_cross_reset),
    .count_out       (far_freed_host)
  );

  count_sync #(
    .COUNT (4)
  ) u_freed_sync (
    .source_clk      (host_clock),
    .source_rst      (host_cross_reset),
    .count           (freed_count_host),
    .destination_clk (link_clock),
    .destination_rst (link_cross_reset),
    .count_out       (freed_count_link)
  );

  count_sync #(
    .COUNT (2)
  ) u_status_sync (
    .source_clk      (link_clock),
    .source_rst      (link_cross_reset),
    .count           ({lcrc_error_count, replay_count}),
    .destination_clk (host_clock),
    .destination_rst (host_cross_reset),
    .count_out       ({lcrc_error_count_host, replay_count_host})
  );

  count_sync #(
    .COUNT (4)
  ) u_overrun_sync (
    .source_clk      (link_clock),
    .source_rst      (link_cross_reset),
    .count           (overrun_count),
    .destination_clk (host_clock),
    .destination_rst (host_cross_reset),
    .count_out       (overrun_count_host)
  );

  settings_sync u_settings_sync (
    .source_clk      (host_clock),
    .source_rst      (host_cross_reset),
    .settings        ({link_enable, replay_timeout}),
    .send            (settings_send),
    .destination_clk (link_clock),
    .destination_rst (link_cross_reset),
    .settings_out    (link_settings),
    .settings_valid  (settings_valid)
  );

  sync_cell u_link_up_sync (
    .clk      (host_clock),
    .rst      (host_cross_reset),
    .data_in  (link_up),
    .data_out (link_up_host)
  );

  sync_cell u_queues_empty_sync (
    .clk      (link_clock),
    .rst      (link_cross_reset),
    .data_in  (queues_empty_host),
    .data_out (queues_empty_link)
  );

  // chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
