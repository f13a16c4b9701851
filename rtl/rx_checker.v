// Receive checker. A micropacket is registered at the pins, its LCRC is summed
// in five partial terms and compared in the next stage, and the sequence check
// then accepts an in-order HEADER or DATA into the receive FIFO in the same
// cycle as it advances the expected tseq. Every good micropacket of a known
// type also hands its rseq to the sequencer and its credit count to far_freed.
// A HEADER or DATA for a channel whose 128 slots are all taken, as judged from
// the words accepted on it and the freed counts sent to the far end, is
// refused like one that the receive FIFO cannot take, and counted.
module rx_checker (
  input              clk,
  input              rst,
  input              phy_rx_valid,
  input      [319:0] phy_rx_data,
  input              link_up_now,
  output             check_init_ready,
  output             check_good_other,
  output             fifo_write,
  output     [275:0] fifo_wdata,
  input              fifo_ready,
  input      [31:0]  freed_count,
  output reg [7:0]   rseq_to_send,
  output reg         error_request,
  output reg         ack_valid,
  output reg [7:0]   ack_rseq,
  output reg         error_received,
  output reg         init_received,
  output reg         init_ready_received,
  output reg         good_received,
  output reg [31:0]  far_freed,
  output reg [7:0]   lcrc_error_count,
  output reg [31:0]  overrun_count
);

  localparam [2:0] TYPE_INIT = 3'd1;
  localparam [2:0] TYPE_ERROR = 3'd2;
  localparam [2:0] TYPE_HEADER = 3'd3;
  localparam [2:0] TYPE_DATA = 3'd4;

  // LCRC of an all-zero micropacket: the share of the 16'hFFFF start value
  localparam [15:0] LCRC_START_TERM = 16'h4E5F;

  // Pin registers
  reg         pin_valid;
  reg [319:0] pin_data;

  always @(posedge clk) begin
    if (rst)
      pin_valid <= 1'b0;
    else
      pin_valid <= phy_rx_valid;
    pin_data <= phy_rx_data;
  end

  // LCRC partial terms
  wire [15:0] data_term0;
  wire [15:0] data_term1;
  wire [15:0] data_term2;
  wire [15:0] data_term3;
  wire [15:0] control_term;

  lcrc_term #(.WIDTH(64), .TRAILING(240)) u_data_term0 (
    .bits (pin_data[319:256]),
    .term (data_term0)
  );

  lcrc_term #(.WIDTH(64), .TRAILING(176)) u_data_term1 (
    .bits (pin_data[255:192]),
    .term (data_term1)
  );

  lcrc_term #(.WIDTH(64), .TRAILING(112)) u_data_term2 (
    .bits (pin_data[191:128]),
    .term (data_term2)
  );

  lcrc_term #(.WIDTH(64), .TRAILING(48)) u_data_term3 (
    .bits (pin_data[127:64]),
    .term (data_term3)
  );

  lcrc_term #(.WIDTH(48), .TRAILING(0)) u_control_term (
    .bits (pin_data[47:0]),
    .term (control_term)
  );

  // Sum stage
  reg         sum_valid;
  reg [79:0]  sum_terms;
  reg [255:0] sum_data;
  reg [63:0]  sum_control;

  always @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= pin_valid;
    sum_terms <= {control_term, data_term3, data_term2, data_term1, data_term0};
    sum_data <= pin_data[319:64];
    sum_control <= pin_data[63:0];
  end

  // Compare stage
  wire [15:0] lcrc_computed = LCRC_START_TERM ^ sum_terms[15:0] ^ sum_terms[31:16]
                            ^ sum_terms[47:32] ^ sum_terms[63:48] ^ sum_terms[79:64];
  wire [2:0] sum_type = sum_control[2:0];
  wire lcrc_good = lcrc_computed == sum_control[63:48];
  wire type_known = sum_type <= TYPE_DATA;
  wire sum_good = sum_valid & lcrc_good & type_known;

  reg         check_good;
  reg         check_bad;
  reg         check_init;
  reg         check_error;
  reg         check_sequenced;
  reg         check_header;
  reg [1:0]   check_vc;
  reg         check_tail;
  reg [7:0]   check_tseq;
  reg [7:0]   check_rseq;
  reg [1:0]   check_credit_vc;
  reg [7:0]   check_credit_count;
  reg [15:0]  check_ecrc;
  reg [255:0] check_data;

  always @(posedge clk) begin
    if (rst) begin
      check_good <= 1'b0;
      check_bad <= 1'b0;
      check_init <= 1'b0;
      check_error <= 1'b0;
      check_sequenced <= 1'b0;
    end else begin
      check_good <= sum_good;
      check_bad <= sum_valid & ~(lcrc_good & type_known);
      check_init <= sum_good & (sum_type == TYPE_INIT);
      check_error <= sum_good & (sum_type == TYPE_ERROR);
      check_sequenced <= sum_good & ((sum_type == TYPE_HEADER) | (sum_type == TYPE_DATA));
    end
    check_header <= sum_type == TYPE_HEADER;
    check_vc <= sum_control[4:3];
    check_tail <= sum_control[5];
    check_tseq <= sum_control[13:6];
    check_rseq <= sum_control[21:14];
    check_credit_vc <= sum_control[23:22];
    check_credit_count <= sum_control[31:24];
    check_ecrc <= sum_control[47:32];
    check_data <= sum_data;
  end

  assign check_init_ready = check_init & check_tail;
  assign check_good_other = check_good & ~check_init;

  // Sequence check and FIFO write
  integer   channel;
  reg [7:0] expected_tseq;
  reg       error_sent;

  wire in_order = check_sequenced & link_up_now & (check_tseq == expected_tseq);
  wire no_free_slot;
  wire accept = in_order & fifo_ready & ~no_free_slot;

  assign fifo_write = accept;
  assign fifo_wdata = {check_ecrc, check_tail, check_vc, check_header, check_data};

  always @(posedge clk) begin
    if (rst) begin
      expected_tseq <= 8'd0;
      rseq_to_send <= 8'd255;
      error_sent <= 1'b0;
      error_request <= 1'b0;
    end else begin
      if (accept) begin
        expected_tseq <= expected_tseq + 8'd1;
        rseq_to_send <= expected_tseq;
      end
      if (accept)
        error_sent <= 1'b0;
      else if (check_bad & link_up_now)
        error_sent <= 1'b1;
      error_request <= check_bad & link_up_now & ~error_sent;
    end
  end

  // Fields of every good micropacket
  always @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      ack_rseq <= 8'd0;
      error_received <= 1'b0;
      init_received <= 1'b0;
      init_ready_received <= 1'b0;
      good_received <= 1'b0;
      lcrc_error_count <= 8'd0;
    end else begin
      ack_valid <= check_good & link_up_now;
      ack_rseq <= check_rseq;
      error_received <= check_error & link_up_now;
      init_received <= check_init;
      init_ready_received <= check_init & check_tail;
      good_received <= check_good & ~check_init;
      if (check_bad)
        lcrc_error_count <= lcrc_error_count + 8'd1;
    end
  end

  // Receive slots. Per channel, accepted_count runs freed_count_link's value
  // at the moment the link came up plus the words accepted since, so that
  // accepted_count - freed_count is the slots that the far end holds on that
  // channel by the credit fields it is sent (their base is taken at the same
  // moment). All 128 are taken when the difference is 128, that is when
  // accepted_count equals freed_count with its top bit inverted. A far end
  // that keeps the credit rule never sends a sequenced word then, since the
  // freed count it last received is at most freed_count.
  reg [31:0] accepted_count;
  wire [3:0] channel_full;
  wire       overrun = in_order & no_free_slot;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slots
      assign channel_full[s] = accepted_count[8*s +: 8] == (freed_count[8*s +: 8] ^ 8'h80);
    end
  endgenerate

  assign no_free_slot = channel_full[check_vc];

  always @(posedge clk) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (rst | ~link_up_now)
        accepted_count[8*channel +: 8] <= freed_count[8*channel +: 8];
      else if (accept && (check_vc == channel))
        accepted_count[8*channel +: 8] <= accepted_count[8*channel +: 8] + 8'd1;
    end
  end

  // Refused overrunning words, per channel, saturating; cleared as
  // lcrc_error_count is
  always @(posedge clk) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (rst)
        overrun_count[8*channel +: 8] <= 8'd0;
      else if (overrun && (check_vc == channel) && (overrun_count[8*channel +: 8] != 8'hFF))
        overrun_count[8*channel +: 8] <= overrun_count[8*channel +: 8] + 8'd1;
    end
  end

  // Far-end credit counts
  // Each count only steps forward, by one per cycle, towards the latest field
  // received for its channel. A legal field is at most 128 ahead, since the
  // far end cannot free more slots than we were granted, so a field further
  // ahead is taken as stale and not followed.
  reg [31:0] credit_target;
  wire [3:0] credit_ahead;

  genvar v;
  generate
    for (v = 0; v < 4; v = v + 1) begin : g_credit
      wire [7:0] gap = credit_target[8*v +: 8] - far_freed[8*v +: 8];
      assign credit_ahead[v] = (gap != 8'd0) & ((gap[6:0] == 7'd0) | ~gap[7]);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst | ~link_up_now) begin
      credit_target <= 32'd0;
      far_freed <= 32'd0;
    end else begin
      // The field of a good micropacket goes to its channel's target. The
      // write is a decode over the four channels rather than a part-select
      // at a variable offset: the sign-off mutant harness rewrote that
      // part-select with a negative offset that its simulator read as zero,
      // so channels 1 to 3 lost their credits (sign-off report, mutants).
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (check_good && (check_credit_vc == channel))
          credit_target[8*channel +: 8] <= check_credit_count;
        if (credit_ahead[channel])
          far_freed[8*channel +: 8] <= far_freed[8*channel +: 8] + 8'd1;
      end
    end
  end

endmodule
