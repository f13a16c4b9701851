// Crossing FIFO of 32 words of 276 bits, kept in six two-clock register files.
// Each side keeps a binary pointer and a Gray copy, which is synchronized bit
// by bit into the other domain, so full and empty are both conservative.
// We read the head entry at every read edge, so read_data already holds the
// head word whenever read_valid is high.
module cdc_fifo (
  input          write_clk,
  input          write_rst,
  input          write_enable,
  input  [275:0] write_data,
  output         write_ready,
  input          read_clk,
  input          read_rst,
  input          read_enable,
  output         read_valid,
  output [275:0] read_data
);

  reg  [5:0] write_binary_q;
  reg  [5:0] write_gray_q;
  reg        write_ready_q;
  wire [5:0] read_gray_sync;
  wire [5:0] read_gray_full;
  wire [5:0] write_binary_step;
  wire [5:0] write_gray_step;
  wire       store;

  reg  [5:0] read_binary_q;
  reg  [5:0] read_gray_q;
  reg        read_valid_q;
  wire [5:0] write_gray_sync;
  wire [5:0] read_binary_step;
  wire [5:0] read_gray_step;
  wire [4:0] read_address;
  wire       pop;

  // write side, with both outcomes of store prepared ahead of it
  assign store = write_enable & write_ready_q;
  assign write_binary_step = write_binary_q + 6'd1;
  assign write_gray_step = write_binary_step ^ (write_binary_step >> 1);
  assign read_gray_full = {~read_gray_sync[5:4], read_gray_sync[3:0]};

  always @(posedge write_clk) begin
    if (write_rst) begin
      write_binary_q <= 6'd0;
      write_gray_q   <= 6'd0;
      write_ready_q  <= 1'b0;
    end else if (store) begin
      write_binary_q <= write_binary_step;
      write_gray_q   <= write_gray_step;
      write_ready_q  <= write_gray_step != read_gray_full;
    end else begin
      write_ready_q  <= write_gray_q != read_gray_full;
    end
  end

  // a write while full would lose a word, which the design must never do
  always @(posedge write_clk) begin
    if (!write_rst) begin
      overflow : assert (!(write_enable && !write_ready_q));
    end
  end

  // read side, with both outcomes of pop prepared ahead of it
  assign pop = read_enable & read_valid_q;
  assign read_binary_step = read_binary_q + 6'd1;
  assign read_gray_step = read_binary_step ^ (read_binary_step >> 1);
  assign read_address = pop ? read_binary_step[4:0] : read_binary_q[4:0];

  always @(posedge read_clk) begin
    if (read_rst) begin
      read_binary_q <= 6'd0;
      read_gray_q   <= 6'd0;
      read_valid_q  <= 1'b0;
    end else if (pop) begin
      read_binary_q <= read_binary_step;
      read_gray_q   <= read_gray_step;
      read_valid_q  <= read_gray_step != write_gray_sync;
    end else begin
      read_valid_q  <= read_gray_q != write_gray_sync;
    end
  end

  // pointer synchronizers
  genvar position;
  generate
    for (position = 0; position < 6; position = position + 1) begin : g_pointer
      sync_cell u_read_pointer_sync (
        .clk      (write_clk),
        .rst      (write_rst),
        .data_in  (read_gray_q[position]),
        .data_out (read_gray_sync[position])
      );

      sync_cell u_write_pointer_sync (
        .clk      (read_clk),
        .rst      (read_rst),
        .data_in  (write_gray_q[position]),
        .data_out (write_gray_sync[position])
      );
    end
  endgenerate

  // storage, 46 bits per register file
  sram_2clk_32x46 u_ram0 (
    .write_clk     (write_clk),
    .write_enable  (store),
    .write_address (write_binary_q[4:0]),
    .write_data    (write_data[45:0]),
    .read_clk      (read_clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data[45:0])
  );

  sram_2clk_32x46 u_ram1 (
    .write_clk     (write_clk),
    .write_enable  (store),
    .write_address (write_binary_q[4:0]),
    .write_data    (write_data[91:46]),
    .read_clk      (read_clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data[91:46])
  );

  sram_2clk_32x46 u_ram2 (
    .write_clk     (write_clk),
    .write_enable  (store),
    .write_address (write_binary_q[4:0]),
    .write_data    (write_data[137:92]),
    .read_clk      (read_clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data[137:92])
  );

  sram_2clk_32x46 u_ram3 (
    .write_clk     (write_clk),
    .write_enable  (store),
    .write_address (write_binary_q[4:0]),
    .write_data    (write_data[183:138]),
    .read_clk      (read_clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data[183:138])
  );

  sram_2clk_32x46 u_ram4 (
    .write_clk     (write_clk),
    .write_enable  (store),
    .write_address (write_binary_q[4:0]),
    .write_data    (write_data[229:184]),
    .read_clk      (read_clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data[229:184])
  );

  sram_2clk_32x46 u_ram5 (
    .write_clk     (write_clk),
    .write_enable  (store),
    .write_address (write_binary_q[4:0]),
    .write_data    (write_data[275:230]),
    .read_clk      (read_clk),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data[275:230])
  );

  assign write_ready = write_ready_q;
  assign read_valid = read_valid_q;

endmodule
