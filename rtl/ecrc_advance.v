// ECRC state carried across 256 zero bits
module ecrc_advance (
  input  [15:0] state,
  output [15:0] next
);

  localparam [15:0] POLY = 16'h8BB7;

  // each next bit is the parity of the state bits whose response has it set
  function [15:0] next_mask;
    input [3:0] next_bit;
    integer state_bit;
    integer step;
    reg [15:0] response;
    begin
      for (state_bit = 0; state_bit < 16; state_bit = state_bit + 1) begin
        response = 16'h0001 << state_bit;
        for (step = 0; step < 256; step = step + 1) begin
          response = {response[14:0], 1'b0} ^ (response[15] ? POLY : 16'h0000);
        end
        next_mask[state_bit] = response[next_bit];
      end
    end
  endfunction

  genvar next_bit;
  generate
    for (next_bit = 0; next_bit < 16; next_bit = next_bit + 1) begin : g_next
      localparam [15:0] MASK = next_mask(next_bit);
      assign next[next_bit] = ^(state & MASK);
    end
  endgenerate

endmodule
