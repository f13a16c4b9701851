// Four-state run from an unknown start: both resets, then the link reset alone and the host reset alone.
// Every control output must be known from the first release on, in reset and out of it.
`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam integer LINK_PERIOD = 1000;
  localparam integer HOST_PERIOD = 952;
  localparam integer HOLD_CYCLES = 8;
  localparam integer RUN_CYCLES = 200;

  reg          clk_link = 1'b0;
  reg          clk_host = 1'b0;
  reg          rst_link_n = 1'b0;
  reg          rst_host_n = 1'b0;

  // test controls off, the host taking every word
  wire         clk_scan = 1'b0;
  wire         scan_en = 1'b0;
  wire         scan_mode = 1'b0;
  wire         scan_capture_host = 1'b0;
  wire [15:0]  scan_in = 16'd0;
  wire         host_rx_ready = 1'b1;
  wire         host_wa_ready = 1'b1;

  `include "risle_ll_instance.vh"

  always #(LINK_PERIOD / 2) clk_link = ~clk_link;
  always #(HOST_PERIOD / 2) clk_host = ~clk_host;

  // checks armed at the first release of each domain's reset
  reg     link_armed = 1'b0;
  reg     host_armed = 1'b0;
  string  phase = "both resets";
  integer unknown_samples = 0;
  integer link_samples = 0;
  integer host_samples = 0;

  integer unknown_by_output [string];

  // the first unknown sample of each output is reported, and the count of all at the end
  task automatic report_unknown(input string name, input integer bits);
    unknown_samples = unknown_samples + 1;
    if (!unknown_by_output.exists(name)) begin
      unknown_by_output[name] = 0;
      $display("FAIL %0t ps, %0s: %0s has %0d unknown bits", $time, phase, name, bits);
    end
    unknown_by_output[name] = unknown_by_output[name] + 1;
  endtask

  function automatic integer unknown_bits(input logic [63:0] value, input integer width);
    integer index;
    unknown_bits = 0;
    for (index = 0; index < width; index = index + 1) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        unknown_bits = unknown_bits + 1;
      end
    end
  endfunction

  // outputs are sampled half a cycle after their clock's rising edge
  always @(negedge clk_link) begin
    if (link_armed) begin
      link_samples = link_samples + 1;
      if (unknown_bits(phy_tx_valid, 1) > 0) report_unknown("phy_tx_valid", 1);
      if (unknown_bits(phy_tx_data[63:0], 64) > 0) report_unknown("phy_tx_data[63:0]", unknown_bits(phy_tx_data[63:0], 64));
    end
  end

  always @(negedge clk_host) begin
    if (host_armed) begin
      host_samples = host_samples + 1;
      if (unknown_bits(host_tx_ready, 4) > 0) report_unknown("host_tx_ready", unknown_bits(host_tx_ready, 4));
      if (unknown_bits(host_rx_valid, 1) > 0) report_unknown("host_rx_valid", 1);
      if (unknown_bits(host_wa_valid, 1) > 0) report_unknown("host_wa_valid", 1);
      if (unknown_bits(reg_ack, 1) > 0) report_unknown("reg_ack", 1);
      if (unknown_bits(scan_out, 16) > 0) report_unknown("scan_out", unknown_bits(scan_out, 16));
    end
  end

  initial begin
    // both ports from the start, released between clock edges
    repeat (HOLD_CYCLES) @(posedge clk_host);
    #(HOST_PERIOD / 4);
    rst_link_n = 1'b1;
    rst_host_n = 1'b1;
    link_armed = 1'b1;
    host_armed = 1'b1;
    phase = "after both resets";
    repeat (RUN_CYCLES) @(posedge clk_host);

    // link domain alone
    phase = "link reset";
    #(LINK_PERIOD / 3);
    rst_link_n = 1'b0;
    repeat (HOLD_CYCLES) @(posedge clk_link);
    #(LINK_PERIOD / 3);
    rst_link_n = 1'b1;
    phase = "after the link reset";
    repeat (RUN_CYCLES) @(posedge clk_link);

    // host domain alone
    phase = "host reset";
    #(HOST_PERIOD / 3);
    rst_host_n = 1'b0;
    repeat (HOLD_CYCLES) @(posedge clk_host);
    #(HOST_PERIOD / 3);
    rst_host_n = 1'b1;
    phase = "after the host reset";
    repeat (RUN_CYCLES) @(posedge clk_host);

    if (link_samples == 0 || host_samples == 0) begin
      $error("FAIL reset-xcheck: no samples taken");
    end else if (unknown_samples > 0) begin
      foreach (unknown_by_output[name]) begin
        $display("%0s unknown in %0d samples", name, unknown_by_output[name]);
      end
      $error("FAIL reset-xcheck: %0d unknown control outputs after reset", unknown_samples);
    end else begin
      $display("PASS reset-xcheck: control outputs known in %0d link and %0d host cycles after three resets",
               link_samples, host_samples);
    end
    $finish;
  end

endmodule
