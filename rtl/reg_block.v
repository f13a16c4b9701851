// Register block behind the asynchronous four-phase register port. We
// synchronize reg_req and let the sample registers follow the pins while it
// reads low, so their last load is the edge at which the synchronized request
// rises. The access is then performed, reg_rdata is loaded, and reg_ack rises
// a cycle later and falls once the request is seen low again.
module reg_block (
  input          clk,
  input          rst,
  input          xrst,
  input          reg_req,
  input          reg_write,
  input  [9:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  output         link_enable,
  output [15:0]  replay_timeout,
  output         settings_send,
  output         context_request,
  output         context_write,
  output [5:0]   context_row,
  output [2:0]   context_word,
  output [255:0] context_wdata,
  input          context_done,
  input  [31:0]  context_rdata,
  input          link_up,
  input          queues_empty,
  input  [7:0]   replay_count,
  input  [7:0]   lcrc_error_count,
  input  [31:0]  credits_available,
  input  [31:0]  overrun_count,
  input          ecrc_error_event,
  input          st_error_event
);

  localparam [1:0] STATE_IDLE    = 2'd0;
  localparam [1:0] STATE_CONTEXT = 2'd1;
  localparam [1:0] STATE_ANSWER  = 2'd2;
  localparam [1:0] STATE_ACK     = 2'd3;

  localparam [9:0] ADDRESS_ID             = 10'h000;
  localparam [9:0] ADDRESS_CONTROL        = 10'h001;
  localparam [9:0] ADDRESS_REPLAY_TIMEOUT = 10'h002;
  localparam [9:0] ADDRESS_STATUS         = 10'h003;
  localparam [9:0] ADDRESS_ERRORS         = 10'h004;
  localparam [9:0] ADDRESS_CREDITS        = 10'h005;
  localparam [9:0] ADDRESS_OVERRUNS       = 10'h006;
  localparam [9:0] ADDRESS_CONTEXT_COMMIT = 10'h018;

  localparam [31:0] IDENTIFIER = 32'h524C_0100;

  wire        request_sync;
  reg         armed_q;
  reg  [1:0]  state_q;
  reg         sample_write_q;
  reg  [9:0]  sample_address_q;
  reg  [31:0] sample_wdata_q;
  reg         reg_ack_q;
  reg  [31:0] reg_rdata_q;

  reg         link_enable_q;
  reg  [15:0] replay_timeout_q;
  reg  [31:0] stage_q [0:7];
  reg  [15:0] ecrc_errors_q;
  reg  [15:0] st_errors_q;
  reg  [7:0]  link_restarts_q;
  reg         xrst_q;
  reg         settings_send_q;

  reg         context_request_q;
  reg         context_write_q;
  reg  [5:0]  context_row_q;
  reg  [2:0]  context_word_q;

  wire        start;
  wire        stage_access;
  wire        context_commit;
  wire        context_read;
  wire        settings_write;
  reg  [31:0] read_value;

  // the request synchronizer keeps sampling through a host reset, so a request
  // held high across the reset is not taken for a new one
  sync_cell u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (reg_req),
    .data_out (request_sync)
  );

  // the last load before the request is seen high is the sampling edge
  always @(posedge clk) begin
    if (!request_sync) begin
      sample_write_q   <= reg_write;
      sample_address_q <= reg_addr;
      sample_wdata_q   <= reg_wdata;
    end
  end

  // access decode
  assign start = (state_q == STATE_IDLE) & armed_q & request_sync;
  assign stage_access = sample_address_q[9:3] == 7'b0000010;
  assign context_commit = sample_write_q & (sample_address_q == ADDRESS_CONTEXT_COMMIT);
  assign context_read = ~sample_write_q & sample_address_q[9];
  assign settings_write = sample_write_q & ((sample_address_q == ADDRESS_CONTROL) | (sample_address_q == ADDRESS_REPLAY_TIMEOUT));

  always @(*) begin
    read_value = 32'd0;
    if (stage_access) begin
      read_value = stage_q[sample_address_q[2:0]];
    end else begin
      case (sample_address_q)
        ADDRESS_ID:             read_value = IDENTIFIER;
        ADDRESS_CONTROL:        read_value = {31'd0, link_enable_q};
        ADDRESS_REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout_q};
        ADDRESS_STATUS:         read_value = {lcrc_error_count, replay_count, link_restarts_q, 6'd0, queues_empty, link_up};
        ADDRESS_ERRORS:         read_value = {st_errors_q, ecrc_errors_q};
        ADDRESS_CREDITS:        read_value = credits_available;
        ADDRESS_OVERRUNS:       read_value = overrun_count;
        default:                read_value = 32'd0;
      endcase
    end
  end

  // A request that rises just after the reset port is released must still be
  // answered, so a low request is already noted while the reset is held.
  always @(posedge clk) begin
    if (rst) begin
      armed_q <= ~request_sync;
    end else if (!request_sync) begin
      armed_q <= 1'b1;
    end
  end

  // handshake sequence
  always @(posedge clk) begin
    if (rst) begin
      state_q           <= STATE_IDLE;
      reg_ack_q         <= 1'b0;
      reg_rdata_q       <= 32'd0;
      context_request_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            if (context_commit || context_read) begin
              context_request_q <= 1'b1;
              state_q           <= STATE_CONTEXT;
            end else begin
              if (!sample_write_q) begin
                reg_rdata_q <= read_value;
              end
              state_q <= STATE_ANSWER;
            end
          end
        end
        STATE_CONTEXT: begin
          if (context_done) begin
            context_request_q <= 1'b0;
            if (!context_write_q) begin
              reg_rdata_q <= context_rdata;
            end
            state_q <= STATE_ANSWER;
          end
        end
        STATE_ANSWER: begin
          reg_ack_q <= 1'b1;
          state_q   <= STATE_ACK;
        end
        default: begin
          if (!request_sync) begin
            reg_ack_q <= 1'b0;
            state_q   <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // context request fields
  always @(posedge clk) begin
    if (rst) begin
      context_write_q <= 1'b0;
      context_row_q   <= 6'd0;
      context_word_q  <= 3'd0;
    end else if (start) begin
      context_write_q <= context_commit;
      context_row_q   <= context_commit ? sample_wdata_q[5:0] : sample_address_q[8:3];
      context_word_q  <= sample_address_q[2:0];
    end
  end

  // writable registers
  integer word;

  always @(posedge clk) begin
    if (rst) begin
      link_enable_q    <= 1'b0;
      replay_timeout_q <= 16'd1024;
      for (word = 0; word < 8; word = word + 1) begin
        stage_q[word] <= 32'd0;
      end
    end else if (start && sample_write_q) begin
      if (sample_address_q == ADDRESS_CONTROL) begin
        link_enable_q <= sample_wdata_q[0];
      end
      if (sample_address_q == ADDRESS_REPLAY_TIMEOUT) begin
        replay_timeout_q <= sample_wdata_q[15:0];
      end
      if (stage_access) begin
        stage_q[sample_address_q[2:0]] <= sample_wdata_q;
      end
    end
  end

  // settings go across after a write and after every crossing reset
  always @(posedge clk) begin
    if (rst) begin
      xrst_q          <= 1'b1;
      settings_send_q <= 1'b0;
      link_restarts_q <= 8'd0;
    end else begin
      xrst_q          <= xrst;
      settings_send_q <= (start & settings_write) | (xrst_q & ~xrst);
      if (xrst && !xrst_q) begin
        link_restarts_q <= link_restarts_q + 8'd1;
      end
    end
  end

  // error counters saturate
  always @(posedge clk) begin
    if (rst) begin
      ecrc_errors_q <= 16'd0;
      st_errors_q   <= 16'd0;
    end else begin
      if (ecrc_error_event && ecrc_errors_q != 16'hFFFF) begin
        ecrc_errors_q <= ecrc_errors_q + 16'd1;
      end
      if (st_error_event && st_errors_q != 16'hFFFF) begin
        st_errors_q <= st_errors_q + 16'd1;
      end
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign link_enable = link_enable_q;
  assign replay_timeout = (replay_timeout_q == 16'd0) ? 16'd1 : replay_timeout_q;
  assign settings_send = settings_send_q;
  assign context_request = context_request_q;
  assign context_write = context_write_q;
  assign context_row = context_row_q;
  assign context_word = context_word_q;
  assign context_wdata = {stage_q[7], stage_q[6], stage_q[5], stage_q[4], stage_q[3], stage_q[2], stage_q[1], stage_q[0]};

endmodule
