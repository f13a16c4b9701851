// Receive buffer of 512 slots, 128 per channel kept as a circular queue, with
// slot n of a channel in bank n mod 2. A word from the receive FIFO is written
// in the cycle after it is popped and always wins its bank; the drain reads,
// round-robin, a ready channel whose next slot lies in the other bank, and
// checks the running ECRC of each channel on the way out. Drained slots are
// offered to st_unit, which either takes a slot (drain_accept, which frees it)
// or has its channel read again from the oldest slot not taken (drain_rewind).
// The transfer-ID field of the slot behind the offered one is shown early
// (drain_next_tid) so that st_unit can match a parameter micropacket ahead.
module rx_buffer (
  input          clk,
  input          rst,
  input          xrst,
  input          fifo_valid,
  input  [275:0] fifo_rdata,
  output         fifo_read,
  output [31:0]  freed_count,
  output         queues_empty,
  output         drain_valid,
  output [1:0]   drain_vc,
  output         drain_first,
  output         drain_last,
  output         drain_ecrc_error,
  output [255:0] drain_data,
  output [31:0]  drain_next_tid,
  output [3:0]   drain_cut,
  input  [3:0]   channel_ready,
  input          drain_accept,
  input  [3:0]   drain_rewind
);

  localparam [15:0] ECRC_START = 16'hFFFF;

  // per-channel pointers, 7-bit slot index plus a wrap bit
  reg  [7:0]   tail_q [0:3];
  reg  [7:0]   head_q [0:3];
  reg  [7:0]   issue_q [0:3];
  reg  [7:0]   partial_q [0:3];
  reg  [7:0]   old_q [0:3];
  reg  [7:0]   freed_q [0:3];
  reg  [15:0]  crc_speculative_q [0:3];
  reg  [15:0]  crc_taken_q [0:3];
  reg  [7:0]   drop_q [0:3];
  reg  [3:0]   cut_q;
  reg          xrst_q;
  reg          empty_q;
  reg  [1:0]   grant_q;

  // write stage
  reg          write_valid_q;
  reg  [275:0] write_word_q;
  wire [1:0]   write_vc;
  wire [7:0]   write_pointer;
  wire [7:0]   write_occupancy;
  wire         write_full;
  wire         write_go;
  wire         write_bank;
  wire [7:0]   write_address;
  wire [31:0]  write_side;

  // drain issue
  reg  [3:0]   eligible;
  reg  [1:0]   read_vc;
  reg          read_found;
  reg  [1:0]   candidate;
  wire         read_go;
  wire [6:0]   read_pointer;
  wire [7:0]   read_address;
  wire [3:0]   kill;

  // drain pipeline: read, data, term (offered)
  reg          read_valid_q;
  reg  [1:0]   read_vc_q;
  reg          read_bank_q;
  reg          data_valid_q;
  reg  [1:0]   data_vc_q;
  reg  [255:0] data_q;
  reg  [17:0]  data_side_q;
  reg          term_valid_q;
  reg  [1:0]   term_vc_q;
  reg  [255:0] term_data_q;
  reg  [17:0]  term_side_q;
  reg  [15:0]  term_q;
  wire         offer_error;

  wire [15:0]  data_term;
  wire [15:0]  crc_before;
  wire [15:0]  crc_advanced;
  wire [15:0]  crc_next;
  wire         take;

  // bank ports
  wire         bank0_write;
  wire         bank1_write;
  wire         bank0_enable;
  wire         bank1_enable;
  wire [7:0]   bank0_address;
  wire [7:0]   bank1_address;
  wire [255:0] bank0_data;
  wire [255:0] bank1_data;
  wire [31:0]  bank0_side;
  wire [31:0]  bank1_side;
  wire [255:0] read_data;
  wire [31:0]  read_side;

  integer      channel;
  integer      step;

  // every valid FIFO word is taken, so the FIFO never backs up into the link
  assign fifo_read = ~rst & ~xrst;

  always @(posedge clk) begin
    if (rst || xrst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= fifo_valid;
    end
  end

  always @(posedge clk) begin
    if (fifo_valid) begin
      write_word_q <= fifo_rdata;
    end
  end

  // slot write; a word that finds its queue full is dropped, which the
  // credits rule out
  assign write_vc = write_word_q[258:257];
  assign write_pointer = tail_q[write_vc];
  assign write_occupancy = write_pointer - head_q[write_vc];
  assign write_full = write_occupancy == 8'd128;
  assign write_go = write_valid_q & ~write_full & ~xrst;
  assign write_bank = write_pointer[0];
  assign write_address = {write_vc, write_pointer[6:1]};
  assign write_side = {14'd0, write_word_q[275:260], write_word_q[259], write_word_q[256]};

  always @(posedge clk) begin
    if (!rst && !xrst) begin
      queue_overflow : assert (!(write_valid_q && write_full));
    end
  end

  // drain choice: a channel with a written slot, allowed by st_unit, whose
  // slot is not in the bank being written
  always @(*) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      eligible[channel] = (issue_q[channel] != tail_q[channel])
                        & channel_ready[channel]
                        & ~drain_rewind[channel]
                        & ~(write_valid_q & (write_bank == issue_q[channel][0]));
    end
  end

  always @(*) begin
    read_vc = grant_q;
    read_found = 1'b0;
    for (step = 1; step <= 4; step = step + 1) begin
      candidate = grant_q + step[1:0];
      if (!read_found && eligible[candidate]) begin
        read_vc = candidate;
        read_found = 1'b1;
      end
    end
  end

  assign read_go = read_found & ~rst & ~xrst;
  assign read_pointer = issue_q[read_vc][6:0];
  assign read_address = {read_vc, read_pointer[6:1]};

  // the write owns its bank, so the address follows the write whenever one is pending
  assign bank0_write = write_go & ~write_bank;
  assign bank1_write = write_go & write_bank;
  assign bank0_enable = bank0_write | (read_go & ~read_pointer[0]);
  assign bank1_enable = bank1_write | (read_go & read_pointer[0]);
  assign bank0_address = (write_valid_q & ~write_bank) ? write_address : read_address;
  assign bank1_address = (write_valid_q & write_bank) ? write_address : read_address;

  sram_256x128 u_bank0_lo (
    .clk          (clk),
    .enable       (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (write_word_q[127:0]),
    .read_data    (bank0_data[127:0])
  );

  sram_256x128 u_bank0_hi (
    .clk          (clk),
    .enable       (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (write_word_q[255:128]),
    .read_data    (bank0_data[255:128])
  );

  sram_256x32 u_bank0_side (
    .clk          (clk),
    .enable       (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (write_side),
    .read_data    (bank0_side)
  );

  sram_256x128 u_bank1_lo (
    .clk          (clk),
    .enable       (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (write_word_q[127:0]),
    .read_data    (bank1_data[127:0])
  );

  sram_256x128 u_bank1_hi (
    .clk          (clk),
    .enable       (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (write_word_q[255:128]),
    .read_data    (bank1_data[255:128])
  );

  sram_256x32 u_bank1_side (
    .clk          (clk),
    .enable       (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (write_side),
    .read_data    (bank1_side)
  );

  // a rewind or a crossing reset drops everything in flight for the channel
  assign kill = drain_rewind | {4{xrst}};

  // read stage
  always @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      grant_q      <= 2'd0;
    end else begin
      read_valid_q <= read_go;
      if (read_go) begin
        grant_q <= read_vc;
      end
    end
  end

  always @(posedge clk) begin
    read_vc_q   <= read_vc;
    read_bank_q <= read_pointer[0];
  end

  // data stage: the macro output is registered before the ECRC tree
  assign read_data = read_bank_q ? bank1_data : bank0_data;
  assign read_side = read_bank_q ? bank1_side : bank0_side;

  always @(posedge clk) begin
    if (rst) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= read_valid_q & ~kill[read_vc_q];
    end
  end

  always @(posedge clk) begin
    data_vc_q   <= read_vc_q;
    data_q      <= read_data;
    data_side_q <= read_side[17:0];
  end

  // term stage
  ecrc_data_term u_ecrc_term (
    .data (data_q),
    .term (data_term)
  );

  always @(posedge clk) begin
    if (rst) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= data_valid_q & ~kill[data_vc_q];
    end
  end

  always @(posedge clk) begin
    term_vc_q   <= data_vc_q;
    term_data_q <= data_q;
    term_side_q <= data_side_q;
    term_q      <= data_term;
  end

  // running ECRC, restarted at every header
  assign crc_before = term_side_q[0] ? ECRC_START : crc_speculative_q[term_vc_q];

  ecrc_advance u_ecrc_advance (
    .state (crc_before),
    .next  (crc_advanced)
  );

  assign crc_next = crc_advanced ^ term_q;

  // the term stage is the slot offered to st_unit
  assign offer_error = term_side_q[1] & (crc_next != term_side_q[17:2]);

  assign take = term_valid_q & ~xrst & drain_accept;

  // queue state per channel
  always @(posedge clk) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (rst) begin
        tail_q[channel]      <= 8'd0;
        head_q[channel]      <= 8'd0;
        issue_q[channel]     <= 8'd0;
        partial_q[channel]   <= 8'd0;
        old_q[channel]       <= 8'd0;
        freed_q[channel]     <= 8'd0;
        crc_speculative_q[channel]  <= ECRC_START;
        crc_taken_q[channel] <= ECRC_START;
      end else if (xrst) begin
        // The partial message is cut: its slots not yet taken are dropped,
        // complete messages stay and are drained without being counted as
        // freed. The amount was registered a cycle earlier; nothing moves
        // while the crossing reset lasts, which is several cycles.
        if (xrst_q) begin
          tail_q[channel]    <= tail_q[channel] - drop_q[channel];
          old_q[channel]     <= tail_q[channel] - head_q[channel] - drop_q[channel];
          partial_q[channel] <= 8'd0;
        end
        freed_q[channel]    <= 8'd0;
        issue_q[channel]    <= head_q[channel];
        crc_speculative_q[channel] <= crc_taken_q[channel];
      end else begin
        // write
        if (write_go && write_vc == channel[1:0]) begin
          tail_q[channel] <= tail_q[channel] + 8'd1;
          if (write_word_q[259]) begin
            partial_q[channel] <= 8'd0;
          end else if (!partial_q[channel][7]) begin
            partial_q[channel] <= partial_q[channel] + 8'd1;
          end
        end

        // slot taken by st_unit
        if (take && term_vc_q == channel[1:0]) begin
          head_q[channel]      <= head_q[channel] + 8'd1;
          crc_taken_q[channel] <= crc_next;
          if (old_q[channel] != 8'd0) begin
            old_q[channel] <= old_q[channel] - 8'd1;
          end else begin
            freed_q[channel] <= freed_q[channel] + 8'd1;
          end
        end

        // issue pointer and speculative ECRC, or both wound back
        if (drain_rewind[channel]) begin
          issue_q[channel]    <= head_q[channel];
          crc_speculative_q[channel] <= crc_taken_q[channel];
        end else begin
          if (read_go && read_vc == channel[1:0]) begin
            issue_q[channel] <= issue_q[channel] + 8'd1;
          end
          if (term_valid_q && term_vc_q == channel[1:0]) begin
            crc_speculative_q[channel] <= crc_next;
          end
        end
      end
    end
  end

  // slots of the open message that a crossing reset would drop
  always @(posedge clk) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (xrst_q) begin
        drop_q[channel] <= 8'd0;
      end else if (partial_q[channel] < tail_q[channel] - head_q[channel]) begin
        drop_q[channel] <= partial_q[channel];
      end else begin
        drop_q[channel] <= tail_q[channel] - head_q[channel];
      end
    end
  end

  // Channels whose queue holds no tail. If st_unit has taken the start of a
  // message on such a channel, that message is cut, and the beats of it that
  // st_unit still holds must go too. Told once, in the second cycle of a
  // crossing reset, when nothing has moved since it began.
  always @(posedge clk) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (xrst_q) begin
        cut_q[channel] <= 1'b0;
      end else begin
        cut_q[channel] <= partial_q[channel] >= tail_q[channel] - head_q[channel];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      xrst_q <= 1'b0;
    end else begin
      xrst_q <= xrst;
    end
  end

  // nothing waits in any queue
  always @(posedge clk) begin
    if (rst) begin
      empty_q <= 1'b1;
    end else begin
      empty_q <= ~write_valid_q
               & (tail_q[0] == head_q[0])
               & (tail_q[1] == head_q[1])
               & (tail_q[2] == head_q[2])
               & (tail_q[3] == head_q[3]);
    end
  end

  assign freed_count = {freed_q[3], freed_q[2], freed_q[1], freed_q[0]};
  assign queues_empty = empty_q;
  assign drain_valid = term_valid_q & ~xrst;
  assign drain_vc = term_vc_q;
  assign drain_first = term_side_q[0];
  assign drain_last = term_side_q[1];
  assign drain_ecrc_error = offer_error;
  assign drain_data = term_data_q;
  assign drain_next_tid = data_q[159:128];
  assign drain_cut = cut_q & {4{xrst & xrst_q}};

endmodule
