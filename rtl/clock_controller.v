// Clock controller of one fast domain. In functional mode the gate is held open
// and clk_func passes, and in shift the output switches to clk_scan. In capture
// the selected controller synchronizes the fall of scan_en, waits eight
// functional cycles and opens the gate for exactly two, while the other one
// keeps it shut. The gate is shut whenever scan_en changes and the tester
// holds clk_scan low then, so the switch only moves between two low clocks.
module clock_controller (
  input  clk_func,
  input  clk_scan,
  input  scan_mode,
  input  scan_en,
  input  selected,
  output clk_out
);

  wire       capture_request;
  wire       capture_sync;
  reg  [3:0] count_q;
  reg        pulse_enable_q;
  wire       gate_enable;
  wire       gated_clk;
  wire       shift;

  // capture sequencer on the ungated clock
  assign capture_request = scan_mode & ~scan_en & selected;

  // the synchronizer keeps sampling, so it needs no reset of its own
  sync_cell u_capture_sync (
    .clk      (clk_func),
    .rst      (1'b0),
    .data_in  (capture_request),
    .data_out (capture_sync)
  );

  always @(posedge clk_func) begin
    if (!capture_sync) begin
      count_q        <= 4'd0;
      pulse_enable_q <= 1'b0;
    end else begin
      if (count_q != 4'd9) begin
        count_q <= count_q + 4'd1;
      end
      pulse_enable_q <= (count_q == 4'd7) | (count_q == 4'd8);
    end
  end

  // gate and output switch
  assign gate_enable = ~scan_mode | pulse_enable_q;

  clock_gate u_gate (
    .clk         (clk_func),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // The switch and its select are kit cells with fixed names, so that synthesis and timing repair leave the
  // clock path as it is and the shift constraints can hold the select at its pins.
  wire shift_n;

  AND2x2_ASAP7_75t_R u_shift_select (
    .A (scan_mode),
    .B (scan_en),
    .Y (shift)
  );

  INVx1_ASAP7_75t_R u_shift_invert (
    .A (shift),
    .Y (shift_n)
  );

  AO22x2_ASAP7_75t_R u_switch (
    .A1 (shift),
    .A2 (clk_scan),
    .B1 (shift_n),
    .B2 (gated_clk),
    .Y  (clk_out)
  );

endmodule
