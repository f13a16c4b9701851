// ECRC contribution of one 256-bit beat, as 256 serial steps from a zero state
module ecrc_data_term (
  input  [255:0] data,
  output [15:0]  term
);

  localparam [15:0] POLY = 16'h8BB7;

  // A one in data bit p, followed by p zero steps, leaves POLY advanced p
  // times, so each term bit is the parity of the data bits whose response
  // has that bit set. Data bit 255 is micropacket bit 319 and goes first.
  function [255:0] term_mask;
    input [3:0] term_bit;
    integer position;
    reg [15:0] response;
    begin
      response = POLY;
      for (position = 0; position < 256; position = position + 1) begin
        term_mask[position] = response[term_bit];
        response = {response[14:0], 1'b0} ^ (response[15] ? POLY : 16'h0000);
      end
    end
  endfunction

  genvar term_bit;
  generate
    for (term_bit = 0; term_bit < 16; term_bit = term_bit + 1) begin : g_term
      localparam [255:0] MASK = term_mask(term_bit);
      assign term[term_bit] = ^(data & MASK);
    end
  endgenerate

endmodule
