// Two-clock 32 x 46 register file, write on write_clk, read on read_clk
module sram_2clk_32x46 (
  input         write_clk,
  input         write_enable,
  input  [4:0]  write_address,
  input  [45:0] write_data,
  input         read_clk,
  input         read_enable,
  input  [4:0]  read_address,
  output [45:0] read_data
);

  // whole words only, so every mask bit is set
  fakeregfile_32x46 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
