// Link CRC contribution of one run of covered bits, with a zero start value
module lcrc_term #(
  parameter WIDTH = 64,
  parameter TRAILING = 0
) (
  input  [WIDTH-1:0] bits,
  output [15:0]      term
);

  localparam [15:0] POLY = 16'h1021;

  // We walk the CRC backwards from the last covered bit: a single one that
  // enters with n bits still to follow leaves poly advanced n steps over zeros.
  // bits[WIDTH-1] enters first and TRAILING covered bits follow bits[0].
  function [WIDTH-1:0] column;
    input [3:0] result_bit;
    reg [15:0] effect;
    integer step;
    integer position;
    begin
      effect = POLY;
      for (step = 0; step < TRAILING; step = step + 1)
        effect = {effect[14:0], 1'b0} ^ (effect[15] ? POLY : 16'h0000);
      for (position = 0; position < WIDTH; position = position + 1) begin
        column[position] = effect[result_bit];
        effect = {effect[14:0], 1'b0} ^ (effect[15] ? POLY : 16'h0000);
      end
    end
  endfunction

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_bit
      localparam [WIDTH-1:0] MASK = column(i);
      assign term[i] = ^(bits & MASK);
    end
  endgenerate

endmodule
