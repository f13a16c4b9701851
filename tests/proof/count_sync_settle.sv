// count_sync as u_overrun_sync: each count, once steady, reaches count_out

module count_sync_settle (
  input         source_clk,
  input         source_rst,
  input  [31:0] count,
  input         destination_clk,
  input         destination_rst,
  output [31:0] count_out
);

  count_sync #(
    .COUNT (4)
  ) u_overrun_sync (
    .source_clk      (source_clk),
    .source_rst      (source_rst),
    .count           (count),
    .destination_clk (destination_clk),
    .destination_rst (destination_rst),
    .count_out       (count_out)
  );

  // Clock edges, seen on the solver's own time steps. A register takes its
  // inputs from the step before its edge. No edge is taken in the first step,
  // whose clock levels have no past.
  reg        first_step = 1'b1;
  reg        source_clk_last;
  reg        destination_clk_last;
  reg        reset_last;
  reg [31:0] count_last;

  always @($global_clock) begin
    first_step           <= 1'b0;
    source_clk_last      <= source_clk;
    destination_clk_last <= destination_clk;
    reset_last           <= source_rst | destination_rst;
    count_last           <= count;
  end

  wire source_edge = ~first_step & source_clk & ~source_clk_last;
  wire destination_edge = ~first_step & destination_clk & ~destination_clk_last;

  // Per count, settle runs from 0 and goes to 1 at a source edge, then up by one
  // at each later destination edge. It drops to 0 in a step where a reset is or
  // was just high or where the count changes, so that a count that moves on an
  // edge starts over.
  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
      reg [2:0] settle = 3'd0;
      wire      steady = ~first_step & (count[8*channel +: 8] == count_last[8*channel +: 8]);

      always @($global_clock) begin
        if (source_rst | destination_rst | reset_last | ~steady) begin
          settle <= 3'd0;
        end else if (settle == 3'd0) begin
          settle <= {2'd0, source_edge};
        end else if (destination_edge && settle != 3'd4) begin
          settle <= settle + 3'd1;
        end
      end

      // three destination edges after the source edge that took the count
      always @(*) begin
        if ((settle == 3'd4) & steady) begin
          assert (count_out[8*channel +: 8] == count[8*channel +: 8]);
        end
        cover ((settle == 3'd4) & steady & (count_out[8*channel +: 8] == 8'hA5));
      end
    end
  endgenerate

endmodule
