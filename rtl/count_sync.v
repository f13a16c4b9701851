// Counts carried across clock domains as Gray codes
module count_sync #(
  parameter COUNT = 4,
  parameter WIDTH = 8
) (
  input                    source_clk,
  input                    source_rst,
  input  [COUNT*WIDTH-1:0] count,
  input                    destination_clk,
  input                    destination_rst,
  output [COUNT*WIDTH-1:0] count_out
);

  function [WIDTH-1:0] gray_to_binary;
    input [WIDTH-1:0] gray;
    integer position;
    begin
      gray_to_binary[WIDTH-1] = gray[WIDTH-1];
      for (position = WIDTH-2; position >= 0; position = position - 1) begin
        gray_to_binary[position] = gray_to_binary[position+1] ^ gray[position];
      end
    end
  endfunction

  wire [COUNT*WIDTH-1:0] gray_sync;

  genvar channel;
  genvar position;
  generate
    for (channel = 0; channel < COUNT; channel = channel + 1) begin : g_channel
      reg [WIDTH-1:0] gray_q;
      reg [WIDTH-1:0] count_q;

      // Gray register, source domain
      always @(posedge source_clk) begin
        if (source_rst) begin
          gray_q <= {WIDTH{1'b0}};
        end else begin
          gray_q <= count[channel*WIDTH +: WIDTH] ^ (count[channel*WIDTH +: WIDTH] >> 1);
        end
      end

      // one synchronizer per bit
      for (position = 0; position < WIDTH; position = position + 1) begin : g_bit
        sync_cell u_sync (
          .clk      (destination_clk),
          .rst      (destination_rst),
          .data_in  (gray_q[position]),
          .data_out (gray_sync[channel*WIDTH+position])
        );
      end

      // binary register, destination domain
      always @(posedge destination_clk) begin
        if (destination_rst) begin
          count_q <= {WIDTH{1'b0}};
        end else begin
          count_q <= gray_to_binary(gray_sync[channel*WIDTH +: WIDTH]);
        end
      end

      assign count_out[channel*WIDTH +: WIDTH] = count_q;
    end
  endgenerate

endmodule
