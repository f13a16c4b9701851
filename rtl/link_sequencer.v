// Transmit sequencer and replay. Each link cycle the body stage takes one
// micropacket: a replayed entry, an ERROR, INIT while the link is down, a new
// FIFO word with the next tseq, or IDLE. The merge stage adds the current rseq
// and credit fields, and the output stage adds the LCRC next to the pins. A new
// word is written into the single-port retransmit buffer in the cycle after it
// enters, and replay reads wait for that write.
module link_sequencer (
  input              clk,
  input              rst,
  input              link_rst,
  input              link_up,
  input              send_init_ready,
  input              fifo_valid,
  input      [275:0] fifo_rdata,
  output             fifo_read,
  input      [7:0]   rseq_to_send,
  input              error_request,
  input              ack_valid,
  input      [7:0]   ack_rseq,
  input              error_received,
  input      [31:0]  freed_count,
  input      [15:0]  replay_timeout,
  output reg         phy_tx_valid,
  output reg [319:0] phy_tx_data,
  output reg [7:0]   replay_count
);

  localparam [2:0] TYPE_IDLE = 3'd0;
  localparam [2:0] TYPE_INIT = 3'd1;
  localparam [2:0] TYPE_ERROR = 3'd2;
  localparam [2:0] TYPE_HEADER = 3'd3;
  localparam [2:0] TYPE_DATA = 3'd4;

  // LCRC of an all-zero micropacket: the share of the 16'hFFFF start value
  localparam [15:0] LCRC_START_TERM = 16'h4E5F;

  // Window and replay state
  reg [7:0]  next_tseq;
  reg [7:0]  oldest;
  reg [7:0]  unacked;
  reg        replay_active;
  reg [7:0]  replay_pointer;
  reg        window_full;
  reg        read_issued;
  reg        error_pending;
  reg [15:0] timer;
  reg        timer_expired;

  // Body stage
  reg         body_new;
  reg [2:0]   body_type;
  reg [1:0]   body_vc;
  reg         body_tail;
  reg [7:0]   body_tseq;
  reg [15:0]  body_ecrc;
  reg [255:0] body_data;

  wire [319:0] retx_read;

  // Acknowledgment
  wire [7:0] ack_offset = ack_rseq - oldest;
  wire       ack_frees = ack_valid & (ack_offset < unacked);
  wire [7:0] oldest_after_ack = ack_frees ? ack_rseq + 8'd1 : oldest;
  wire [7:0] unacked_after_ack = ack_frees ? unacked - ack_offset - 8'd1 : unacked;

  // Replay timer
  wire [15:0] timeout_cycles = (replay_timeout == 16'd0) ? 16'd1 : replay_timeout;
  wire        replay_trigger = error_received | timer_expired;
  wire        replay_start = replay_trigger & (unacked_after_ack != 8'd0);
  wire        timer_reload = replay_start | ack_frees | (unacked_after_ack == 8'd0);
  wire [15:0] timer_next = timer_reload ? timeout_cycles : timer - 16'd1;

  // Slot choice
  wire read_now = link_up & replay_active & ~body_new & ~(error_pending & read_issued);
  wire send_replay = link_up & read_issued;
  wire send_error = link_up & ~read_issued & error_pending;
  wire new_allowed = ~rst & link_up & ~read_issued & ~error_pending & ~replay_active
                   & ~replay_trigger & ~window_full;
  wire take_new = new_allowed & fifo_valid;

  assign fifo_read = take_new;

  // Replay pointer, moved past entries that an acknowledgment frees
  wire [7:0] pointer_after_read = replay_pointer + {7'd0, read_now};
  wire [7:0] pointer_offset = pointer_after_read - oldest;
  wire       pointer_freed = ack_frees & (pointer_offset <= ack_offset);

  // The full and expired flags are registered ahead, because new_allowed
  // selects the whole body stage and must come straight from registers.
  always @(posedge clk) begin
    if (rst) begin
      next_tseq <= 8'd0;
      oldest <= 8'd0;
      unacked <= 8'd0;
      window_full <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      if (take_new)
        next_tseq <= next_tseq + 8'd1;
      oldest <= oldest_after_ack;
      unacked <= unacked_after_ack + {7'd0, take_new};
      window_full <= (unacked_after_ack == 8'd255) | ((unacked_after_ack == 8'd254) & take_new);
      read_issued <= read_now;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      replay_active <= 1'b0;
      replay_pointer <= 8'd0;
    end else if (replay_trigger) begin
      replay_active <= replay_start;
      replay_pointer <= oldest_after_ack;
    end else if (replay_active) begin
      if (pointer_freed) begin
        replay_active <= unacked_after_ack != 8'd0;
        replay_pointer <= oldest_after_ack;
      end else begin
        replay_active <= pointer_after_read != next_tseq;
        replay_pointer <= pointer_after_read;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      timer <= 16'd1;
      timer_expired <= 1'b0;
      replay_count <= 8'd0;
      error_pending <= 1'b0;
    end else begin
      timer <= timer_next;
      timer_expired <= ((unacked_after_ack != 8'd0) | take_new) & (timer_next[15:1] == 15'd0);
      if (replay_start)
        replay_count <= replay_count + 8'd1;
      if (error_request)
        error_pending <= 1'b1;
      else if (send_error | ~link_up)
        error_pending <= 1'b0;
    end
  end

  // Body stage
  always @(posedge clk) begin
    if (rst)
      body_new <= 1'b0;
    else
      body_new <= take_new;
    if (rst | ~link_up) begin
      body_type <= TYPE_INIT;
      body_vc <= 2'd0;
      body_tail <= send_init_ready & ~rst;
      body_tseq <= 8'd0;
      body_ecrc <= 16'd0;
      body_data <= 256'd0;
    end else if (send_replay) begin
      body_type <= retx_read[283] ? TYPE_HEADER : TYPE_DATA;
      body_vc <= retx_read[282:281];
      body_tail <= retx_read[280];
      body_tseq <= retx_read[279:272];
      body_ecrc <= retx_read[271:256];
      body_data <= retx_read[255:0];
    end else if (send_error) begin
      body_type <= TYPE_ERROR;
      body_vc <= 2'd0;
      body_tail <= 1'b0;
      body_tseq <= 8'd0;
      body_ecrc <= 16'd0;
      body_data <= 256'd0;
    end else if (take_new) begin
      body_type <= fifo_rdata[256] ? TYPE_HEADER : TYPE_DATA;
      body_vc <= fifo_rdata[258:257];
      body_tail <= fifo_rdata[259];
      body_tseq <= next_tseq;
      body_ecrc <= fifo_rdata[275:260] & {16{fifo_rdata[259]}};
      body_data <= fifo_rdata[255:0];
    end else begin
      body_type <= TYPE_IDLE;
      body_vc <= 2'd0;
      body_tail <= 1'b0;
      body_tseq <= 8'd0;
      body_ecrc <= 16'd0;
      body_data <= 256'd0;
    end
  end

  // Retransmit buffer
  wire [319:0] retx_write = {36'd0, body_type == TYPE_HEADER, body_vc, body_tail, body_tseq,
                             body_ecrc, body_data};
  wire         retx_enable = body_new | read_now;
  wire [7:0]   retx_address = body_new ? body_tseq : replay_pointer;

  sram_256x64 u_retx_ram0 (
    .clk          (clk),
    .enable       (retx_enable),
    .write_enable (body_new),
    .address      (retx_address),
    .write_data   (retx_write[63:0]),
    .read_data    (retx_read[63:0])
  );

  sram_256x64 u_retx_ram1 (
    .clk          (clk),
    .enable       (retx_enable),
    .write_enable (body_new),
    .address      (retx_address),
    .write_data   (retx_write[127:64]),
    .read_data    (retx_read[127:64])
  );

  sram_256x64 u_retx_ram2 (
    .clk          (clk),
    .enable       (retx_enable),
    .write_enable (body_new),
    .address      (retx_address),
    .write_data   (retx_write[191:128]),
    .read_data    (retx_read[191:128])
  );

  sram_256x64 u_retx_ram3 (
    .clk          (clk),
    .enable       (retx_enable),
    .write_enable (body_new),
    .address      (retx_address),
    .write_data   (retx_write[255:192]),
    .read_data    (retx_read[255:192])
  );

  sram_256x64 u_retx_ram4 (
    .clk          (clk),
    .enable       (retx_enable),
    .write_enable (body_new),
    .address      (retx_address),
    .write_data   (retx_write[319:256]),
    .read_data    (retx_read[319:256])
  );

  // Credit field, looked up one cycle ahead of the merge
  // Counts are sent relative to the freed counts at the moment the link came
  // up, because slots drained after the crossing reset but before then are
  // not credits that the far end has used.
  reg  [1:0]  credit_vc;
  reg  [7:0]  credit_count;
  reg  [31:0] credit_base;
  wire [1:0]  credit_vc_following = credit_vc + 2'd1;
  wire [7:0]  freed_following = freed_count[8*credit_vc_following +: 8]
                              - credit_base[8*credit_vc_following +: 8];

  // credit_vc keeps turning through a crossing reset, while INIT is still
  // sent, and is cleared only by the link reset, as the output stage is.
  always @(posedge clk) begin
    if (link_rst)
      credit_vc <= 2'd0;
    else
      credit_vc <= credit_vc_following;
    if (rst | ~link_up)
      credit_count <= 8'd0;
    else
      credit_count <= freed_following;
    if (~link_up)
      credit_base <= freed_count;
  end

  // Merge stage
  wire [15:0] data_term0;
  wire [15:0] data_term1;
  wire [15:0] data_term2;
  wire [15:0] data_term3;

  lcrc_term #(.WIDTH(64), .TRAILING(240)) u_data_term0 (
    .bits (body_data[255:192]),
    .term (data_term0)
  );

  lcrc_term #(.WIDTH(64), .TRAILING(176)) u_data_term1 (
    .bits (body_data[191:128]),
    .term (data_term1)
  );

  lcrc_term #(.WIDTH(64), .TRAILING(112)) u_data_term2 (
    .bits (body_data[127:64]),
    .term (data_term2)
  );

  lcrc_term #(.WIDTH(64), .TRAILING(48)) u_data_term3 (
    .bits (body_data[63:0]),
    .term (data_term3)
  );

  reg [255:0] merge_data;
  reg [47:0]  merge_control;
  reg [63:0]  merge_terms;

  // Two micropackets enter the merge stage while the link reset holds
  // credit_vc at 0, so the first, sent as the reset ends, gets channel 3.
  wire [1:0] merge_credit_vc = link_rst ? 2'd3 : credit_vc;

  always @(posedge clk) begin
    merge_data <= body_data;
    merge_control <= {body_ecrc, credit_count, merge_credit_vc, rseq_to_send, body_tseq, body_tail,
                      body_vc, body_type};
    merge_terms <= {data_term3, data_term2, data_term1, data_term0};
  end

  // Output stage
  wire [15:0] control_term;

  lcrc_term #(.WIDTH(48), .TRAILING(0)) u_control_term (
    .bits (merge_control),
    .term (control_term)
  );

  wire [15:0] lcrc = LCRC_START_TERM ^ merge_terms[15:0] ^ merge_terms[31:16]
                   ^ merge_terms[47:32] ^ merge_terms[63:48] ^ control_term;

  always @(posedge clk) begin
    if (link_rst)
      phy_tx_valid <= 1'b0;
    else
      phy_tx_valid <= 1'b1;
    phy_tx_data <= {merge_data, lcrc, merge_control};
  end

endmodule
