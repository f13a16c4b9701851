// Scheduled-transfer unit: classifies the slots drained from the receive
// buffer, keeps the transfer-ID match entries coherent with the context table,
// and drives host_rx and host_wa. A scheduled-transfer header is held until its
// parameter micropacket has been matched (one cycle, from the transfer ID shown
// a stage ahead), so both leave together with the outcome known; on a miss the
// parameter micropacket is refused, its context fetched, and the channel read
// again from it. Any slot that cannot be delivered when offered is refused the
// same way, so a channel waiting for a fetch or for host_wa_ready never blocks
// the others. A message cut by a crossing reset loses the beats of it still
// held here, with their addresses and their place in the transfer's counts.
module st_unit #(
  parameter MATCH_ENTRIES = 8
) (
  input          clk,
  input          rst,
  input          xrst,
  input          drain_valid,
  input  [1:0]   drain_vc,
  input          drain_first,
  input          drain_last,
  input          drain_ecrc_error,
  input  [255:0] drain_data,
  input  [31:0]  drain_next_tid,
  input  [3:0]   drain_cut,
  output         drain_accept,
  output [3:0]   drain_rewind,
  output [3:0]   channel_ready,
  output         host_rx_valid,
  output [255:0] host_rx_data,
  output [23:0]  host_rx_side,
  input          host_rx_ready,
  output         host_wa_valid,
  output [63:0]  host_wa_addr,
  input          host_wa_ready,
  input          context_request,
  input          context_write,
  input  [5:0]   context_row,
  input  [2:0]   context_word,
  input  [255:0] context_wdata,
  output         context_done,
  output [31:0]  context_rdata,
  output         ecrc_error_event,
  output         st_error_event
);

  localparam INDEX_BITS = (MATCH_ENTRIES > 16) ? 5 : ((MATCH_ENTRIES > 8) ? 4 : 3);

  localparam [2:0] CHANNEL_IDLE   = 3'd0;
  localparam [2:0] CHANNEL_PLAIN  = 3'd1;
  localparam [2:0] CHANNEL_HELD   = 3'd2;
  localparam [2:0] CHANNEL_FETCH  = 3'd3;
  localparam [2:0] CHANNEL_MISSED = 3'd4;
  localparam [2:0] CHANNEL_DATA   = 3'd5;
  localparam [2:0] CHANNEL_ERROR  = 3'd6;

  localparam [3:0] ENGINE_CLEAR          = 4'd0;
  localparam [3:0] ENGINE_IDLE           = 4'd1;
  localparam [3:0] ENGINE_FETCH_READ     = 4'd2;
  localparam [3:0] ENGINE_FETCH_WAIT     = 4'd3;
  localparam [3:0] ENGINE_FETCH_CHECK    = 4'd4;
  localparam [3:0] ENGINE_WRITEBACK_READ = 4'd5;
  localparam [3:0] ENGINE_WRITEBACK_WAIT = 4'd6;
  localparam [3:0] ENGINE_WRITEBACK      = 4'd7;
  localparam [3:0] ENGINE_COMMIT         = 4'd8;
  localparam [3:0] ENGINE_READ           = 4'd9;
  localparam [3:0] ENGINE_READ_WAIT      = 4'd10;
  localparam [3:0] ENGINE_READ_ANSWER    = 4'd11;

  localparam [1:0] KIND_MESSAGE    = 2'd0;
  localparam [1:0] KIND_PARAMETER  = 2'd1;
  localparam [1:0] KIND_DATA       = 2'd2;
  localparam [1:0] KIND_COMPLETION = 2'd3;

  // match entries
  reg  [MATCH_ENTRIES-1:0] entry_valid_q;
  reg  [MATCH_ENTRIES-1:0] entry_pending_q;
  reg  [MATCH_ENTRIES-1:0] entry_loaded_q;
  reg  [MATCH_ENTRIES-1:0] entry_zero_q;
  reg  [MATCH_ENTRIES-1:0] entry_one_q;
  reg  [MATCH_ENTRIES-1:0] entry_two_q;
  reg  [31:0]              entry_tid_q [0:MATCH_ENTRIES-1];
  reg  [63:0]              entry_base_q [0:MATCH_ENTRIES-1];
  reg  [4:0]               entry_buffer_shift_q [0:MATCH_ENTRIES-1];
  reg  [4:0]               entry_block_shift_q [0:MATCH_ENTRIES-1];
  reg  [31:0]              entry_bytes_q [0:MATCH_ENTRIES-1];
  reg  [31:0]              entry_delivered_q [0:MATCH_ENTRIES-1];
  reg  [MATCH_ENTRIES-1:0] match_q;
  reg  [63:0]              row_valid_q;
  reg                      row_invalid_q;

  // newer_q[i*MATCH_ENTRIES+j], i < j: entry i was used after entry j
  reg  [MATCH_ENTRIES*MATCH_ENTRIES-1:0] newer_q;

  // channels
  reg  [2:0]            channel_state_q [0:3];
  reg  [INDEX_BITS-1:0] channel_entry_q [0:3];
  reg  [5:0]            channel_row_q [0:3];
  reg  [3:0]            channel_fetched_q;
  reg  [3:0]            channel_lost_q;
  reg  [3:0]            channel_retry_q;
  reg  [3:0]            channel_rewind_q;
  reg  [3:0]            channel_ready_q;
  reg  [255:0]          channel_header_q [1:3];
  reg  [63:0]           channel_address_q [1:3];
  reg  [2:0]            channel_next [0:3];

  // offered slot
  wire [1:0]               vc;
  wire [2:0]               state;
  wire [INDEX_BITS-1:0]    entry;
  wire                     offered;
  wire                     st_header;
  wire [MATCH_ENTRIES-1:0] hit_vector;
  wire                     hit;
  reg  [INDEX_BITS-1:0]    hit_index;
  wire                     bytes_zero;
  wire                     bytes_last;
  wire                     entry_counting;
  wire [26:0]              entry_beats;

  // counting stage
  reg                      count_valid_q;
  reg  [INDEX_BITS-1:0]    count_entry_q;
  wire [31:0]              count_bytes;
  wire [31:0]              count_delivered;
  wire                     fetch_free;
  reg  [255:0]             held_header;

  reg                   accept;
  reg                   decline;
  reg                   hold_header;
  reg                   request_fetch;
  reg                   start_transfer;
  reg                   set_state;
  reg  [2:0]            state_next;
  reg  [1:0]            push_count;
  wire [255:0]          push0_data;
  reg  [23:0]           push0_side;
  wire [255:0]          push1_data;
  reg  [23:0]           push1_side;
  reg                   push_address;
  reg                   update;
  reg                   completes;

  // first address and host_wa pipeline
  reg                      sum_valid_q;
  reg  [1:0]               sum_vc_q;
  reg  [63:0]              sum_base_q;
  reg  [63:0]              sum_buffer_q;
  reg  [31:0]              sum_offset_q;
  reg  [63:0]              sum_block_q;
  reg  [63:0]              selected_base;
  reg  [4:0]               selected_buffer_shift;
  reg  [4:0]               selected_block_shift;
  wire [63:0]              first_address;
  reg                      address_valid_q;
  reg  [1:0]               address_vc_q;
  reg  [63:0]              address;
  reg  [63:0]              wa_fifo_q [0:1];
  reg  [1:0]               wa_write_q;
  reg  [1:0]               wa_read_q;
  reg  [1:0]               wa_reserved_q;
  wire                     wa_fifo_empty;
  wire                     wa_pop;
  wire                     wa_room;

  // one extra host_rx register, so that two slots can be pushed in one cycle
  reg                   extra_full_q;
  reg                   extra_fill_q;
  wire [255:0]          completion_data;
  reg  [255:0]          extra_data_q;
  reg  [23:0]           extra_side_q;
  wire [1:0]            queue_room;
  wire                  rx_push;
  wire [255:0]          rx_push_data;
  wire [23:0]           rx_push_side;

  // fetch request
  reg                   fetch_valid_q;
  reg  [1:0]            fetch_vc_q;
  reg  [31:0]           fetch_tid_q;

  // context engine
  reg  [3:0]               engine_q;
  reg  [3:0]               engine_next;
  reg  [5:0]               clear_row_q;
  reg  [INDEX_BITS-1:0]    writeback_entry_q;
  reg                      fetch_after_q;
  reg  [255:0]             context_q;
  reg                      context_done_q;
  reg  [31:0]              context_rdata_q;
  reg  [MATCH_ENTRIES-1:0] held;
  reg  [MATCH_ENTRIES-1:0] candidate;
  reg  [MATCH_ENTRIES-1:0] oldest;
  reg  [MATCH_ENTRIES-1:0] holder;
  reg  [INDEX_BITS-1:0]    free_index;
  reg                      free_found;
  reg  [INDEX_BITS-1:0]    oldest_index;
  reg  [INDEX_BITS-1:0]    pending_index;
  reg  [INDEX_BITS-1:0]    holder_index;
  reg                      holder_found;
  reg  [INDEX_BITS-1:0]    holder_index_q;
  reg                      holder_found_q;
  reg  [31:0]              read_word;
  wire [INDEX_BITS-1:0]    engine_entry;
  wire [31:0]              engine_bytes;
  wire [31:0]              engine_delivered;
  reg                      ram_enable;
  reg                      ram_write;
  reg  [5:0]               ram_address;
  reg  [255:0]             ram_wdata;
  wire [255:0]             ram_rdata;
  reg  [INDEX_BITS-1:0]    victim_q;
  reg                      victim_free_q;
  reg  [INDEX_BITS-1:0]    oldest_q;
  wire                     fetch_ok;
  wire                     fetch_load;
  wire                     fetch_evict;
  wire                     fetch_resolve;
  wire                     start_context;

  // host_rx and host_wa output and skid registers
  reg                   rx_out_full_q;
  reg                   rx_out_valid_q;
  reg  [255:0]          rx_out_data_q;
  reg  [23:0]           rx_out_side_q;
  reg                   rx_skid_full_q;
  reg  [255:0]          rx_skid_data_q;
  reg  [23:0]           rx_skid_side_q;
  wire                  rx_take;
  wire                  rx_out_free;
  reg                   wa_out_full_q;
  reg                   wa_out_valid_q;
  reg  [63:0]           wa_out_addr_q;
  reg                   wa_skid_full_q;
  reg  [63:0]           wa_skid_addr_q;
  wire                  wa_take;
  wire                  wa_out_free;

  reg                   ecrc_event_q;
  reg                   st_event_q;
  reg  [3:0]            st_reported_q;
  wire                  rx_taken;
  wire                  rx_take_first;

  // messages cut by a crossing reset
  reg  [1:0]            message_tag_q [0:3];
  reg  [1:0]            beat_serial_q;
  wire [1:0]            push_tag;
  reg  [3:0]            cut_open;
  reg  [1:0]            extra_tag_q;
  reg  [1:0]            extra_serial_q;
  reg                   extra_dead_q;
  reg  [1:0]            rx_skid_tag_q;
  reg  [1:0]            rx_skid_serial_q;
  reg                   rx_skid_dead_q;
  reg  [1:0]            rx_out_tag_q;
  reg  [1:0]            rx_out_serial_q;
  wire [1:0]            rx_push_tag;
  wire [1:0]            rx_push_serial;
  wire                  rx_push_dead;
  reg  [1:0]            address_serial_q;
  reg  [1:0]            wa_fifo_serial_q [0:1];
  reg  [1:0]            wa_fifo_dead_q;
  wire [1:0]            wa_fifo_used;
  wire                  wa_head_dead;
  wire                  wa_head_waiting;
  wire                  wa_discard;
  wire                  out_address_pending;
  wire                  out_match;
  wire                  skid_match;
  wire                  extra_match;
  wire                  out_data_dead;
  wire                  skid_data_dead;
  wire                  extra_data_dead;
  reg  [3:0]            data_cut;
  wire                  out_dead;
  wire                  skid_dead;
  wire                  extra_dead;
  wire                  skid_dead_now;
  wire                  extra_dead_now;
  reg  [3:0]            rollback;
  reg  [1:0]            cut_beats [0:3];
  reg  [3:0]            cut_completion;
  reg  [3:0]            rollback_pending_q;
  reg  [1:0]            rollback_beats_q [0:3];
  reg  [3:0]            rollback_revive_q;
  wire                  rollback_go;
  reg  [1:0]            rollback_channel;
  reg                   count_rollback_q;
  reg  [1:0]            count_channel_q;
  reg  [1:0]            count_beats_q;
  reg                   count_revive_q;
  wire [31:0]           restored_bytes;
  wire [31:0]           restored_delivered;

  integer               index;
  integer               other;
  integer               channel;

  // ------------------------------------------------------------------
  // Offered slot
  // ------------------------------------------------------------------

  assign vc = drain_vc;
  assign state = channel_state_q[vc];
  assign entry = channel_entry_q[vc];
  assign offered = drain_valid & ~channel_rewind_q[vc];
  assign st_header = drain_first & (vc != 2'd0) & drain_data[0] & ~drain_last;

  always @(*) begin
    case (vc)
      2'd2:    held_header = channel_header_q[2];
      2'd3:    held_header = channel_header_q[3];
      default: held_header = channel_header_q[1];
    endcase
  end
  // A miss in the cycle after a load may only be the load guard, and a fetch
  // then would load the transfer twice, so it waits for the next try.
  assign fetch_free = ~fetch_valid_q & ~(|entry_loaded_q);

  // matched a stage ahead; an entry loaded since then is left for the next try
  assign hit_vector = match_q & entry_valid_q & ~entry_loaded_q;
  assign hit = |hit_vector;

  always @(*) begin
    hit_index = {INDEX_BITS{1'b0}};
    for (index = MATCH_ENTRIES - 1; index >= 0; index = index - 1) begin
      if (hit_vector[index]) begin
        hit_index = index[INDEX_BITS-1:0];
      end
    end
  end

  // The entry of the offered channel. Its flags are exact; its counts lag
  // by the one data micropacket that may still be in the counting stage.
  assign entry_beats = entry_bytes_q[entry][31:5];
  assign entry_counting = count_valid_q & (count_entry_q == entry);
  assign bytes_zero = entry_zero_q[entry];
  assign bytes_last = entry_one_q[entry];

  // The first slot pushed is the held header or the offered slot; a completion
  // record, always the second, gets its data from the counting stage.
  assign push0_data = ((state == CHANNEL_HELD || state == CHANNEL_MISSED) && !drain_first) ? held_header : drain_data;
  assign push1_data = drain_data;

  always @(*) begin
    accept = 1'b0;
    decline = 1'b0;
    hold_header = 1'b0;
    request_fetch = 1'b0;
    start_transfer = 1'b0;
    set_state = 1'b0;
    state_next = state;
    push_count = 2'd0;
    push0_side = {10'd0, 6'd0, 1'b0, drain_last & drain_ecrc_error, KIND_MESSAGE, drain_last, drain_first, vc};
    push1_side = push0_side;
    push_address = 1'b0;
    update = 1'b0;
    completes = 1'b0;

    if (offered) begin
      if (drain_first) begin
        if (st_header) begin
          // held back until its parameter micropacket is matched
          accept = 1'b1;
          hold_header = 1'b1;
          set_state = 1'b1;
          state_next = CHANNEL_HELD;
        end else if (queue_room != 2'd0) begin
          accept = 1'b1;
          push_count = 2'd1;
          set_state = 1'b1;
          state_next = drain_last ? CHANNEL_IDLE : CHANNEL_PLAIN;
        end else begin
          decline = 1'b1;
        end
      end else begin
        case (state)
          CHANNEL_HELD: begin
            push0_side = {10'd0, 6'd0, 1'b0, 1'b0, KIND_MESSAGE, 1'b0, 1'b1, vc};
            push1_side = {10'd0, drain_data[133:128], 1'b0, drain_last & drain_ecrc_error, KIND_PARAMETER, drain_last, 1'b0, vc};
            if (hit) begin
              // no transfer starts while a fetch picks its victim and evicts it
              if (queue_room == 2'd2 && engine_q != ENGINE_FETCH_WAIT && engine_q != ENGINE_FETCH_CHECK) begin
                accept = 1'b1;
                push_count = 2'd2;
                start_transfer = 1'b1;
                set_state = 1'b1;
                state_next = drain_last ? CHANNEL_IDLE : CHANNEL_DATA;
              end else begin
                decline = 1'b1;
              end
            end else if (row_invalid_q) begin
              // the row holds no valid context, so the miss needs no fetch
              push0_side = {10'd0, 6'd0, 1'b1, 1'b0, KIND_MESSAGE, 1'b0, 1'b1, vc};
              push1_side = {10'd0, 6'd0, 1'b1, drain_last & drain_ecrc_error, KIND_MESSAGE, drain_last, 1'b0, vc};
              if (queue_room == 2'd2) begin
                accept = 1'b1;
                push_count = 2'd2;
                set_state = 1'b1;
                state_next = drain_last ? CHANNEL_IDLE : CHANNEL_ERROR;
              end else begin
                decline = 1'b1;
              end
            end else begin
              decline = 1'b1;
              if (fetch_free) begin
                request_fetch = 1'b1;
                set_state = 1'b1;
                state_next = CHANNEL_FETCH;
              end
            end
          end
          CHANNEL_MISSED: begin
            // no valid context: the whole message goes out as kind 0 with st_error
            push0_side = {10'd0, 6'd0, 1'b1, 1'b0, KIND_MESSAGE, 1'b0, 1'b1, vc};
            push1_side = {10'd0, 6'd0, 1'b1, drain_last & drain_ecrc_error, KIND_MESSAGE, drain_last, 1'b0, vc};
            if (queue_room == 2'd2) begin
              accept = 1'b1;
              push_count = 2'd2;
              set_state = 1'b1;
              state_next = drain_last ? CHANNEL_IDLE : CHANNEL_ERROR;
            end else begin
              decline = 1'b1;
            end
          end
          CHANNEL_FETCH: begin
            decline = 1'b1;
          end
          CHANNEL_DATA: begin
            push1_side = {10'd0, channel_row_q[vc], 1'b0, 1'b0, KIND_COMPLETION, 1'b1, 1'b1, vc};
            if (!channel_lost_q[vc] && !bytes_zero) begin
              push0_side = {10'd0, channel_row_q[vc], 1'b0, drain_last & drain_ecrc_error, KIND_DATA, drain_last, 1'b0, vc};
              if (wa_room && queue_room >= (bytes_last ? 2'd2 : 2'd1)) begin
                accept = 1'b1;
                push_count = bytes_last ? 2'd2 : 2'd1;
                push_address = 1'b1;
                update = 1'b1;
                completes = bytes_last;
              end else begin
                decline = 1'b1;
              end
            end else begin
              push0_side = {10'd0, 6'd0, 1'b1, drain_last & drain_ecrc_error, KIND_MESSAGE, drain_last, 1'b0, vc};
              if (queue_room != 2'd0) begin
                accept = 1'b1;
                push_count = 2'd1;
              end else begin
                decline = 1'b1;
              end
            end
            if (accept && drain_last) begin
              set_state = 1'b1;
              state_next = CHANNEL_IDLE;
            end
          end
          CHANNEL_ERROR: begin
            push0_side = {10'd0, 6'd0, 1'b1, drain_last & drain_ecrc_error, KIND_MESSAGE, drain_last, 1'b0, vc};
            if (queue_room != 2'd0) begin
              accept = 1'b1;
              push_count = 2'd1;
              if (drain_last) begin
                set_state = 1'b1;
                state_next = CHANNEL_IDLE;
              end
            end else begin
              decline = 1'b1;
            end
          end
          default: begin
            if (queue_room != 2'd0) begin
              accept = 1'b1;
              push_count = 2'd1;
              set_state = 1'b1;
              state_next = drain_last ? CHANNEL_IDLE : CHANNEL_PLAIN;
            end else begin
              decline = 1'b1;
            end
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // Channel state
  // ------------------------------------------------------------------

  assign fetch_resolve = (engine_q == ENGINE_FETCH_CHECK) & (~fetch_ok | ~fetch_evict);

  always @(*) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      channel_next[channel] = channel_state_q[channel];
      if (set_state && vc == channel[1:0]) begin
        channel_next[channel] = state_next;
      end
      if (fetch_resolve && fetch_vc_q == channel[1:0] && channel_state_q[channel] == CHANNEL_FETCH) begin
        channel_next[channel] = fetch_ok ? CHANNEL_HELD : CHANNEL_MISSED;
      end
      if (cut_open[channel] && !(rollback[channel] && cut_beats[channel] != 2'd0)) begin
        channel_next[channel] = CHANNEL_IDLE;
      end
      if (count_rollback_q && count_channel_q == channel[1:0]) begin
        channel_next[channel] = CHANNEL_IDLE;
      end
    end
  end

  always @(posedge clk) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (rst) begin
        channel_state_q[channel]    <= CHANNEL_IDLE;
        channel_entry_q[channel]    <= {INDEX_BITS{1'b0}};
        channel_row_q[channel]      <= 6'd0;
        channel_fetched_q[channel]  <= 1'b0;
        channel_lost_q[channel]     <= 1'b0;
        channel_retry_q[channel]    <= 1'b0;
        channel_rewind_q[channel]   <= 1'b0;
      end else begin
        channel_state_q[channel]  <= channel_next[channel];
        channel_rewind_q[channel] <= decline && vc == channel[1:0];

        if (offered && vc == channel[1:0]) begin
          // a parameter micropacket refused while the fetch slot is taken
          channel_retry_q[channel] <= (state == CHANNEL_HELD) & ~hit & ~fetch_free;
        end

        if (accept && drain_first && vc == channel[1:0]) begin
          channel_fetched_q[channel] <= 1'b0;
        end

        // the entry of a fetch is held until its parameter micropacket is taken
        if (fetch_resolve && fetch_ok && fetch_vc_q == channel[1:0] && channel_state_q[channel] == CHANNEL_FETCH) begin
          channel_fetched_q[channel] <= 1'b1;
          channel_entry_q[channel]   <= victim_q;
          channel_row_q[channel]     <= fetch_tid_q[5:0];
        end

        // A commit replaces the context under a message in progress, whose
        // later beats then find no entry.
        if (engine_q == ENGINE_COMMIT && channel_row_q[channel] == context_row) begin
          channel_lost_q[channel]    <= 1'b1;
          channel_fetched_q[channel] <= 1'b0;
        end

        if (start_transfer && vc == channel[1:0]) begin
          channel_entry_q[channel]   <= hit_index;
          channel_row_q[channel]     <= drain_data[133:128];
          channel_fetched_q[channel] <= 1'b0;
          channel_lost_q[channel]    <= (engine_q == ENGINE_COMMIT) & (drain_data[133:128] == context_row);
        end
      end
    end
  end

  always @(posedge clk) begin
    for (channel = 1; channel < 4; channel = channel + 1) begin
      if (hold_header && vc == channel[1:0]) begin
        channel_header_q[channel] <= drain_data;
      end
    end
  end

  // entries held by a channel whose message is unfinished
  always @(*) begin
    held = {MATCH_ENTRIES{1'b0}};
    for (channel = 1; channel < 4; channel = channel + 1) begin
      if (channel_state_q[channel] == CHANNEL_DATA
          || (channel_state_q[channel] == CHANNEL_HELD && channel_fetched_q[channel])) begin
        held[channel_entry_q[channel]] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (rst) begin
        channel_ready_q[channel] <= 1'b0;
      end else begin
        case (channel_state_q[channel])
          CHANNEL_HELD:  channel_ready_q[channel] <= ~channel_retry_q[channel] | fetch_free;
          CHANNEL_FETCH: channel_ready_q[channel] <= 1'b0;
          CHANNEL_DATA:  channel_ready_q[channel] <= ~wa_skid_full_q;
          default:       channel_ready_q[channel] <= 1'b1;
        endcase
        if (xrst || rx_skid_full_q) begin
          channel_ready_q[channel] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Host addresses: the first one a stage after the parameter micropacket,
  // then 32 bytes further on for every data micropacket
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= start_transfer;
    end
  end

  // entry fields and shifts in the cycle of the parameter micropacket, sum in the next
  always @(*) begin
    selected_base = 64'd0;
    selected_buffer_shift = 5'd0;
    selected_block_shift = 5'd0;
    for (index = 0; index < MATCH_ENTRIES; index = index + 1) begin
      if (hit_vector[index]) begin
        selected_base = selected_base | entry_base_q[index];
        selected_buffer_shift = selected_buffer_shift | entry_buffer_shift_q[index];
        selected_block_shift = selected_block_shift | entry_block_shift_q[index];
      end
    end
  end

  always @(posedge clk) begin
    sum_vc_q     <= vc;
    sum_base_q   <= selected_base;
    sum_buffer_q <= {32'd0, drain_data[127:96]} << selected_buffer_shift;
    sum_offset_q <= drain_data[95:64];
    sum_block_q  <= {32'd0, drain_data[31:0]} << selected_block_shift;
  end

  assign first_address = sum_base_q + sum_buffer_q + {32'd0, sum_offset_q} + sum_block_q;

  // The address of a data micropacket is taken a cycle after the slot, when
  // the first address of its message is ready.
  always @(posedge clk) begin
    if (rst) begin
      address_valid_q <= 1'b0;
    end else begin
      address_valid_q <= push_address;
    end
  end

  always @(posedge clk) begin
    address_vc_q     <= vc;
    address_serial_q <= beat_serial_q;
  end

  always @(*) begin
    case (address_vc_q)
      2'd2:    address = channel_address_q[2];
      2'd3:    address = channel_address_q[3];
      default: address = channel_address_q[1];
    endcase
  end

  always @(posedge clk) begin
    for (channel = 1; channel < 4; channel = channel + 1) begin
      if (sum_valid_q && sum_vc_q == channel[1:0]) begin
        channel_address_q[channel] <= first_address;
      end else if (address_valid_q && address_vc_q == channel[1:0]) begin
        channel_address_q[channel] <= address + 64'd32;
      end
    end
  end

  // addresses waiting for the host_wa skid, counted from the slot on
  // An address leaves only once its data beat has reached the host_rx output
  // register, so that a beat dropped with its cut message takes its address
  // with it. The serial number pairs them; a dropped address is discarded.
  assign wa_fifo_empty = wa_write_q == wa_read_q;
  assign wa_fifo_used[0] = (wa_write_q - wa_read_q == 2'd2) | (~wa_fifo_empty & ~wa_read_q[0]);
  assign wa_fifo_used[1] = (wa_write_q - wa_read_q == 2'd2) | (~wa_fifo_empty & wa_read_q[0]);
  assign wa_head_dead = wa_fifo_dead_q[wa_read_q[0]];
  assign wa_head_waiting = (rx_skid_full_q & ~rx_skid_dead_q & (rx_skid_side_q[5:4] == KIND_DATA)
                            & (rx_skid_serial_q == wa_fifo_serial_q[wa_read_q[0]]))
                         | (extra_full_q & ~extra_dead_q & (extra_side_q[5:4] == KIND_DATA)
                            & (extra_serial_q == wa_fifo_serial_q[wa_read_q[0]]));
  assign wa_discard = ~wa_fifo_empty & wa_head_dead;
  assign wa_pop = ~wa_fifo_empty & ~wa_head_dead & ~wa_head_waiting & ~wa_skid_full_q & ~(|drain_cut);
  assign wa_room = (wa_reserved_q < 2'd2) | wa_pop | wa_discard;

  always @(posedge clk) begin
    if (rst) begin
      wa_write_q    <= 2'd0;
      wa_read_q     <= 2'd0;
      wa_reserved_q <= 2'd0;
    end else begin
      if (address_valid_q) begin
        wa_write_q <= wa_write_q + 2'd1;
      end
      if (wa_pop | wa_discard) begin
        wa_read_q <= wa_read_q + 2'd1;
      end
      wa_reserved_q <= wa_reserved_q + {1'b0, push_address} - {1'b0, wa_pop | wa_discard};
    end
  end

  always @(posedge clk) begin
    if (address_valid_q) begin
      wa_fifo_q[wa_write_q[0]] <= address;
      wa_fifo_serial_q[wa_write_q[0]] <= address_serial_q;
    end
  end

  always @(posedge clk) begin
    for (index = 0; index < 2; index = index + 1) begin
      if (rst) begin
        wa_fifo_dead_q[index] <= 1'b0;
      end else if (address_valid_q && wa_write_q[0] == index[0]) begin
        wa_fifo_dead_q[index] <= 1'b0;
      end else if (wa_fifo_used[index]
                   && ((out_data_dead && wa_fifo_serial_q[index] == rx_out_serial_q)
                       || (skid_data_dead && wa_fifo_serial_q[index] == rx_skid_serial_q)
                       || (extra_data_dead && wa_fifo_serial_q[index] == extra_serial_q))) begin
        wa_fifo_dead_q[index] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Counting stage
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      count_valid_q <= 1'b0;
    end else begin
      count_valid_q <= update | rollback_go;
    end
  end

  // A rollback of a cut message's data beats borrows the stage, which is
  // idle then because nothing is drained during a crossing reset.
  always @(posedge clk) begin
    if (rst) begin
      count_rollback_q <= 1'b0;
    end else begin
      count_rollback_q <= rollback_go;
    end
    count_entry_q   <= rollback_go ? channel_entry_q[rollback_channel] : entry;
    count_channel_q <= rollback_channel;
    count_beats_q   <= rollback_beats_q[rollback_channel];
    count_revive_q  <= rollback_revive_q[rollback_channel];
  end

  assign count_bytes = {entry_bytes_q[count_entry_q][31:5] - 27'd1, entry_bytes_q[count_entry_q][4:0]};
  assign count_delivered = entry_delivered_q[count_entry_q] + 32'd1;

  // kept apart from the counts above, which feed the completion record
  assign restored_bytes = {entry_bytes_q[count_entry_q][31:5] + {25'd0, count_beats_q}, entry_bytes_q[count_entry_q][4:0]};
  assign restored_delivered = entry_delivered_q[count_entry_q] - {30'd0, count_beats_q};

  // ------------------------------------------------------------------
  // Extra register in front of the host_rx skid: the skid takes one slot a
  // cycle, from the extra register first
  // ------------------------------------------------------------------

  assign queue_room = rx_skid_full_q ? {1'b0, ~extra_full_q} : (extra_full_q ? 2'd1 : 2'd2);
  assign rx_push = ~rx_skid_full_q & (extra_full_q | (push_count != 2'd0));
  assign completion_data = {entry_tid_q[count_entry_q], count_delivered, 192'd0};
  assign rx_push_data = extra_full_q ? (extra_fill_q ? completion_data : extra_data_q) : push0_data;
  assign rx_push_side = extra_full_q ? extra_side_q : push0_side;
  assign rx_push_tag = extra_full_q ? extra_tag_q : push_tag;
  assign rx_push_serial = extra_full_q ? extra_serial_q : beat_serial_q;
  assign rx_push_dead = extra_full_q & extra_dead_now;

  always @(posedge clk) begin
    if (rst) begin
      extra_full_q <= 1'b0;
      extra_fill_q <= 1'b0;
    end else begin
      if (extra_full_q) begin
        extra_full_q <= rx_skid_full_q | (push_count != 2'd0);
      end else begin
        extra_full_q <= rx_skid_full_q ? (push_count != 2'd0) : (push_count == 2'd2);
      end
      extra_fill_q <= ~extra_full_q & ~rx_skid_full_q & accept & completes;
    end
  end

  // the extra register stays put only while the skid is full
  always @(posedge clk) begin
    if (rst) begin
      extra_dead_q <= 1'b0;
    end else begin
      extra_dead_q <= extra_full_q & rx_skid_full_q & extra_dead_now;
    end
  end

  always @(posedge clk) begin
    if (extra_full_q) begin
      if (!rx_skid_full_q) begin
        extra_data_q   <= push0_data;
        extra_side_q   <= push0_side;
        extra_tag_q    <= push_tag;
        extra_serial_q <= beat_serial_q;
      end else if (extra_fill_q) begin
        extra_data_q <= completion_data;
      end
    end else if (!rx_skid_full_q) begin
      extra_data_q   <= push1_data;
      extra_side_q   <= push1_side;
      extra_tag_q    <= push_tag;
      extra_serial_q <= beat_serial_q;
    end else begin
      extra_data_q   <= push0_data;
      extra_side_q   <= push0_side;
      extra_tag_q    <= push_tag;
      extra_serial_q <= beat_serial_q;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      extra_overrun : assert (push_count <= queue_room);
    end
  end

  // ------------------------------------------------------------------
  // Context engine: fetch, write-back, register reads and commits
  // ------------------------------------------------------------------

  assign start_context = context_request & ~context_done_q;
  assign fetch_ok = context_q[32] & (context_q[31:0] == fetch_tid_q);
  assign fetch_evict = ~victim_free_q;
  assign fetch_load = (engine_q == ENGINE_FETCH_CHECK) & fetch_ok & victim_free_q;

  // replacement candidates: free first, else the least recently used
  always @(*) begin
    candidate = ~(held | entry_pending_q);
    free_index = {INDEX_BITS{1'b0}};
    free_found = 1'b0;
    oldest_index = {INDEX_BITS{1'b0}};
    pending_index = {INDEX_BITS{1'b0}};
    for (index = MATCH_ENTRIES - 1; index >= 0; index = index - 1) begin
      if (candidate[index] && !entry_valid_q[index]) begin
        free_index = index[INDEX_BITS-1:0];
        free_found = 1'b1;
      end
      if (entry_pending_q[index]) begin
        pending_index = index[INDEX_BITS-1:0];
      end
    end
    for (index = 0; index < MATCH_ENTRIES; index = index + 1) begin
      oldest[index] = candidate[index] & entry_valid_q[index];
      for (other = 0; other < MATCH_ENTRIES; other = other + 1) begin
        if (other < index) begin
          if (candidate[other] && entry_valid_q[other] && !newer_q[other*MATCH_ENTRIES+index]) begin
            oldest[index] = 1'b0;
          end
        end else if (other > index) begin
          if (candidate[other] && entry_valid_q[other] && newer_q[index*MATCH_ENTRIES+other]) begin
            oldest[index] = 1'b0;
          end
        end
      end
    end
    for (index = MATCH_ENTRIES - 1; index >= 0; index = index - 1) begin
      if (oldest[index]) begin
        oldest_index = index[INDEX_BITS-1:0];
      end
    end
  end

  // one entry port for write-back and register reads
  assign engine_entry = (engine_q == ENGINE_READ_ANSWER) ? holder_index_q : writeback_entry_q;
  assign engine_bytes = entry_bytes_q[engine_entry];
  assign engine_delivered = entry_delivered_q[engine_entry];

  // a register read is served from the entry holding the row, if any
  always @(*) begin
    holder_index = {INDEX_BITS{1'b0}};
    holder_found = 1'b0;
    for (index = 0; index < MATCH_ENTRIES; index = index + 1) begin
      holder[index] = (entry_valid_q[index] | entry_pending_q[index]) & (entry_tid_q[index][5:0] == context_row);
    end
    for (index = MATCH_ENTRIES - 1; index >= 0; index = index - 1) begin
      if (holder[index]) begin
        holder_index = index[INDEX_BITS-1:0];
        holder_found = 1'b1;
      end
    end
  end

  always @(*) begin
    case (context_word)
      3'd0:    read_word = context_q[31:0];
      3'd1:    read_word = context_q[63:32];
      3'd2:    read_word = context_q[95:64];
      3'd3:    read_word = context_q[127:96];
      3'd4:    read_word = holder_found_q ? engine_bytes : context_q[159:128];
      3'd5:    read_word = holder_found_q ? engine_delivered : context_q[191:160];
      3'd6:    read_word = context_q[223:192];
      default: read_word = context_q[255:224];
    endcase
  end

  always @(*) begin
    engine_next = engine_q;
    case (engine_q)
      ENGINE_CLEAR: begin
        if (clear_row_q == 6'd63) begin
          engine_next = ENGINE_IDLE;
        end
      end
      ENGINE_IDLE: begin
        if (|entry_pending_q) begin
          engine_next = ENGINE_WRITEBACK_READ;
        end else if (start_context) begin
          engine_next = context_write ? ENGINE_COMMIT : ENGINE_READ;
        end else if (fetch_valid_q) begin
          engine_next = ENGINE_FETCH_READ;
        end
      end
      ENGINE_FETCH_READ:     engine_next = ENGINE_FETCH_WAIT;
      ENGINE_FETCH_WAIT:     engine_next = ENGINE_FETCH_CHECK;
      ENGINE_FETCH_CHECK:    engine_next = (fetch_ok && fetch_evict) ? ENGINE_WRITEBACK_READ : ENGINE_IDLE;
      ENGINE_WRITEBACK_READ: engine_next = ENGINE_WRITEBACK_WAIT;
      ENGINE_WRITEBACK_WAIT: engine_next = ENGINE_WRITEBACK;
      ENGINE_WRITEBACK:      engine_next = fetch_after_q ? ENGINE_FETCH_READ : ENGINE_IDLE;
      ENGINE_READ:           engine_next = ENGINE_READ_WAIT;
      ENGINE_READ_WAIT:      engine_next = ENGINE_READ_ANSWER;
      default:               engine_next = ENGINE_IDLE;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      engine_q       <= ENGINE_CLEAR;
      clear_row_q    <= 6'd0;
      fetch_after_q  <= 1'b0;
      context_done_q <= 1'b0;
    end else begin
      engine_q       <= engine_next;
      context_done_q <= (engine_q == ENGINE_COMMIT) | (engine_q == ENGINE_READ_ANSWER);
      if (engine_q == ENGINE_CLEAR) begin
        clear_row_q <= clear_row_q + 6'd1;
      end
      if (engine_q == ENGINE_IDLE) begin
        fetch_after_q <= 1'b0;
      end else if (engine_q == ENGINE_FETCH_CHECK) begin
        fetch_after_q <= fetch_ok & fetch_evict;
      end
    end
  end

  always @(posedge clk) begin
    if (engine_q == ENGINE_IDLE) begin
      writeback_entry_q <= pending_index;
    end else if (engine_q == ENGINE_FETCH_CHECK) begin
      writeback_entry_q <= oldest_q;
    end
    // The victim is chosen while the row is read. No entry stops being free in
    // the meantime, and no transfer starts on one until it is evicted.
    if (engine_q == ENGINE_FETCH_WAIT) begin
      victim_q      <= free_index;
      victim_free_q <= free_found;
      oldest_q      <= oldest_index;
    end
    if (engine_q == ENGINE_WRITEBACK_WAIT || engine_q == ENGINE_FETCH_WAIT || engine_q == ENGINE_READ_WAIT) begin
      context_q <= ram_rdata;
    end
    if (engine_q == ENGINE_READ_WAIT) begin
      holder_index_q <= holder_index;
      holder_found_q <= holder_found;
    end
    if (engine_q == ENGINE_READ_ANSWER) begin
      context_rdata_q <= read_word;
    end
  end

  // one fetch at a time
  always @(posedge clk) begin
    if (rst) begin
      fetch_valid_q <= 1'b0;
    end else if (fetch_resolve) begin
      fetch_valid_q <= 1'b0;
    end else if (request_fetch) begin
      fetch_valid_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (request_fetch) begin
      fetch_vc_q  <= vc;
      fetch_tid_q <= drain_data[159:128];
    end
  end

  // context table port
  always @(*) begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = context_q[5:0];
    ram_wdata = {context_q[255:192], engine_delivered, engine_bytes, context_q[127:0]};
    case (engine_q)
      ENGINE_CLEAR: begin
        ram_enable = 1'b1;
        ram_write = 1'b1;
        ram_address = clear_row_q;
        ram_wdata = 256'd0;
      end
      ENGINE_WRITEBACK_READ: begin
        ram_enable = 1'b1;
        ram_address = entry_tid_q[writeback_entry_q][5:0];
      end
      ENGINE_WRITEBACK: begin
        ram_enable = 1'b1;
        ram_write = 1'b1;
      end
      ENGINE_FETCH_READ: begin
        ram_enable = 1'b1;
        ram_address = fetch_tid_q[5:0];
      end
      ENGINE_COMMIT: begin
        ram_enable = 1'b1;
        ram_write = 1'b1;
        ram_address = context_row;
        ram_wdata = context_wdata;
      end
      ENGINE_READ: begin
        ram_enable = 1'b1;
        ram_address = context_row;
      end
      default: begin
        ram_enable = 1'b0;
      end
    endcase
  end

  sram_64x256 u_context_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_wdata),
    .read_data    (ram_rdata)
  );

  // ------------------------------------------------------------------
  // Match entries and their replacement order
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    for (index = 0; index < MATCH_ENTRIES; index = index + 1) begin
      match_q[index] <= entry_tid_q[index] == drain_next_tid;
    end
  end

  // valid bits of the table rows, read a stage ahead like the match; a commit
  // in flight leaves the row unknown
  always @(posedge clk) begin
    if (rst) begin
      row_valid_q   <= 64'd0;
      row_invalid_q <= 1'b0;
    end else begin
      if (engine_q == ENGINE_COMMIT) begin
        row_valid_q[context_row] <= context_wdata[32];
      end
      row_invalid_q <= ~row_valid_q[drain_next_tid[5:0]] & (engine_q != ENGINE_COMMIT);
    end
  end

  always @(posedge clk) begin
    for (index = 0; index < MATCH_ENTRIES; index = index + 1) begin
      if (rst) begin
        entry_valid_q[index]   <= 1'b0;
        entry_pending_q[index] <= 1'b0;
        entry_loaded_q[index]  <= 1'b0;
      end else begin
        entry_loaded_q[index] <= fetch_load && victim_q == index[INDEX_BITS-1:0];

        // count one data micropacket: flags now, counts a cycle later; the
        // last one frees the entry
        if (update && entry == index[INDEX_BITS-1:0]) begin
          entry_zero_q[index] <= entry_one_q[index];
          entry_one_q[index]  <= entry_two_q[index];
          entry_two_q[index]  <= entry_counting ? (entry_beats == 27'd4) : (entry_beats == 27'd3);
          if (completes) begin
            entry_valid_q[index]   <= 1'b0;
            entry_pending_q[index] <= 1'b1;
          end
        end
        if (count_valid_q && count_entry_q == index[INDEX_BITS-1:0]) begin
          entry_bytes_q[index]     <= count_rollback_q ? restored_bytes : count_bytes;
          entry_delivered_q[index] <= count_rollback_q ? restored_delivered : count_delivered;
        end

        // A rollback moves the flags up by the beats given back, from 1 to 3.
        // A completion dropped with the beats opens the transfer again; the
        // entry is still the channel's, since a channel in CHANNEL_DATA
        // holds it.
        if (count_rollback_q && count_entry_q == index[INDEX_BITS-1:0]) begin
          entry_zero_q[index] <= 1'b0;
          entry_one_q[index]  <= entry_zero_q[index] & (count_beats_q == 2'd1);
          entry_two_q[index]  <= (entry_zero_q[index] & (count_beats_q == 2'd2))
                               | (entry_one_q[index] & (count_beats_q == 2'd1));
          if (count_revive_q && !channel_lost_q[count_channel_q]) begin
            entry_valid_q[index]   <= 1'b1;
            entry_pending_q[index] <= 1'b0;
          end
        end

        // evicted for a fetch, written back, then free
        if (engine_q == ENGINE_FETCH_CHECK && fetch_ok && fetch_evict && oldest_q == index[INDEX_BITS-1:0]) begin
          entry_valid_q[index]   <= 1'b0;
          entry_pending_q[index] <= 1'b1;
        end
        if (engine_q == ENGINE_WRITEBACK && writeback_entry_q == index[INDEX_BITS-1:0]) begin
          entry_pending_q[index] <= 1'b0;
        end

        // loaded from the table
        if (fetch_load && victim_q == index[INDEX_BITS-1:0]) begin
          entry_valid_q[index]        <= 1'b1;
          entry_tid_q[index]          <= context_q[31:0];
          entry_buffer_shift_q[index] <= context_q[44:40];
          entry_block_shift_q[index]  <= context_q[52:48];
          entry_base_q[index]         <= context_q[127:64];
          entry_bytes_q[index]        <= context_q[159:128];
          entry_delivered_q[index]    <= context_q[191:160];
          entry_zero_q[index]         <= context_q[159:133] == 27'd0;
          entry_one_q[index]          <= context_q[159:133] == 27'd1;
          entry_two_q[index]          <= context_q[159:133] == 27'd2;
        end

        // a commit replaces the row, so its entry is dropped without write-back
        if (engine_q == ENGINE_COMMIT && entry_tid_q[index][5:0] == context_row) begin
          entry_valid_q[index]   <= 1'b0;
          entry_pending_q[index] <= 1'b0;
        end
      end
    end
  end

  // a transfer starting on an entry makes it the most recently used
  always @(posedge clk) begin
    for (index = 0; index < MATCH_ENTRIES; index = index + 1) begin
      for (other = index + 1; other < MATCH_ENTRIES; other = other + 1) begin
        if (rst) begin
          newer_q[index*MATCH_ENTRIES+other] <= 1'b0;
        end else if (start_transfer && hit_vector[index]) begin
          newer_q[index*MATCH_ENTRIES+other] <= 1'b1;
        end else if (start_transfer && hit_vector[other]) begin
          newer_q[index*MATCH_ENTRIES+other] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // host_rx and host_wa: the ready inputs load only the output and skid
  // registers
  // ------------------------------------------------------------------

  assign rx_take = rx_out_valid_q & host_rx_ready;
  assign rx_out_free = ~rx_out_full_q | rx_take;

  always @(posedge clk) begin
    if (rst) begin
      rx_out_full_q  <= 1'b0;
      rx_out_valid_q <= 1'b0;
      rx_skid_full_q <= 1'b0;
      rx_skid_dead_q <= 1'b0;
      rx_out_side_q  <= 24'd0;
    end else begin
      // a dropped beat is let go as it would enter the output register
      if (rx_out_free) begin
        if (rx_skid_full_q) begin
          rx_out_side_q  <= rx_skid_side_q;
          rx_skid_full_q <= 1'b0;
        end else if (rx_push) begin
          rx_out_side_q <= rx_push_side;
        end
        rx_out_full_q  <= rx_skid_full_q ? ~skid_dead_now : rx_push & ~rx_push_dead;
        rx_out_valid_q <= (rx_skid_full_q ? ~skid_dead_now : rx_push & ~rx_push_dead) & ~xrst;
      end else begin
        if (rx_push) begin
          rx_skid_full_q <= 1'b1;
        end
        if (out_dead) begin
          rx_out_full_q <= 1'b0;
        end
        rx_out_valid_q <= ~xrst & ~out_dead;
      end

      if (!rx_out_free && rx_push) begin
        rx_skid_dead_q <= rx_push_dead;
      end else if (skid_dead) begin
        rx_skid_dead_q <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rx_out_free) begin
      if (rx_skid_full_q) begin
        rx_out_data_q   <= rx_skid_data_q;
        rx_out_tag_q    <= rx_skid_tag_q;
        rx_out_serial_q <= rx_skid_serial_q;
      end else if (rx_push) begin
        rx_out_data_q   <= rx_push_data;
        rx_out_tag_q    <= rx_push_tag;
        rx_out_serial_q <= rx_push_serial;
      end
    end else if (rx_push) begin
      rx_skid_data_q   <= rx_push_data;
      rx_skid_side_q   <= rx_push_side;
      rx_skid_tag_q    <= rx_push_tag;
      rx_skid_serial_q <= rx_push_serial;
    end
  end

  assign wa_take = wa_out_valid_q & host_wa_ready;
  assign wa_out_free = ~wa_out_full_q | wa_take;

  always @(posedge clk) begin
    if (rst) begin
      wa_out_full_q  <= 1'b0;
      wa_out_valid_q <= 1'b0;
      wa_skid_full_q <= 1'b0;
    end else begin
      if (wa_out_free) begin
        if (wa_skid_full_q) begin
          wa_skid_full_q <= 1'b0;
        end
        wa_out_full_q  <= wa_skid_full_q | wa_pop;
        wa_out_valid_q <= (wa_skid_full_q | wa_pop) & ~xrst;
      end else begin
        if (wa_pop) begin
          wa_skid_full_q <= 1'b1;
        end
        wa_out_valid_q <= ~xrst;
      end
    end
  end

  always @(posedge clk) begin
    if (wa_out_free) begin
      if (wa_skid_full_q) begin
        wa_out_addr_q <= wa_skid_addr_q;
      end else if (wa_pop) begin
        wa_out_addr_q <= wa_fifo_q[wa_read_q[0]];
      end
    end else if (wa_pop) begin
      wa_skid_addr_q <= wa_fifo_q[wa_read_q[0]];
    end
  end

  // ------------------------------------------------------------------
  // Messages cut by a crossing reset. Every beat pushed carries its message's
  // tag, and every data beat a serial number shared with its address. When
  // rx_buffer reports a channel cut, the beats still held here that belong to
  // the open message on it are dropped, with their addresses. A data beat in
  // the output register whose address has left stays, and so does a
  // completion record whose last data beat has.
  // ------------------------------------------------------------------

  assign push_tag = message_tag_q[vc] + {1'b0, drain_first};

  always @(posedge clk) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (rst) begin
        message_tag_q[channel] <= 2'd0;
      end else if (accept && drain_first && vc == channel[1:0]) begin
        message_tag_q[channel] <= message_tag_q[channel] + 2'd1;
      end
    end
    if (rst) begin
      beat_serial_q <= 2'd0;
    end else if (push_address) begin
      beat_serial_q <= beat_serial_q + 2'd1;
    end
  end

  always @(*) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      cut_open[channel] = drain_cut[channel] & (channel_state_q[channel] != CHANNEL_IDLE);
    end
  end

  assign out_match = rx_out_full_q & cut_open[rx_out_side_q[1:0]]
                   & (rx_out_tag_q == message_tag_q[rx_out_side_q[1:0]]);
  assign skid_match = rx_skid_full_q & ~rx_skid_dead_q & cut_open[rx_skid_side_q[1:0]]
                    & (rx_skid_tag_q == message_tag_q[rx_skid_side_q[1:0]]);
  assign extra_match = extra_full_q & ~extra_dead_q & cut_open[extra_side_q[1:0]]
                     & (extra_tag_q == message_tag_q[extra_side_q[1:0]]);

  assign out_address_pending = (wa_fifo_used[0] & ~wa_fifo_dead_q[0] & (wa_fifo_serial_q[0] == rx_out_serial_q))
                             | (wa_fifo_used[1] & ~wa_fifo_dead_q[1] & (wa_fifo_serial_q[1] == rx_out_serial_q));

  assign out_data_dead = out_match & (rx_out_side_q[5:4] == KIND_DATA) & out_address_pending;
  assign skid_data_dead = skid_match & (rx_skid_side_q[5:4] == KIND_DATA);
  assign extra_data_dead = extra_match & (extra_side_q[5:4] == KIND_DATA);

  always @(*) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      data_cut[channel] = (out_data_dead & (rx_out_side_q[1:0] == channel[1:0]))
                        | (skid_data_dead & (rx_skid_side_q[1:0] == channel[1:0]))
                        | (extra_data_dead & (extra_side_q[1:0] == channel[1:0]));
    end
  end

  assign out_dead = out_match & ((rx_out_side_q[5:4] == KIND_DATA) ? out_address_pending
                               : (rx_out_side_q[5:4] != KIND_COMPLETION) | data_cut[rx_out_side_q[1:0]]);
  assign skid_dead = skid_match & ((rx_skid_side_q[5:4] != KIND_COMPLETION) | data_cut[rx_skid_side_q[1:0]]);
  assign extra_dead = extra_match & ((extra_side_q[5:4] != KIND_COMPLETION) | data_cut[extra_side_q[1:0]]);
  assign skid_dead_now = rx_skid_dead_q | skid_dead;
  assign extra_dead_now = extra_dead_q | extra_dead;

  // data beats to take off the counts, per channel, done one channel a cycle
  // through the counting stage
  always @(*) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      rollback[channel] = cut_open[channel] & (channel_state_q[channel] == CHANNEL_DATA) & ~channel_lost_q[channel];
      cut_beats[channel] = {1'b0, out_data_dead & (rx_out_side_q[1:0] == channel[1:0])}
                         + {1'b0, skid_data_dead & (rx_skid_side_q[1:0] == channel[1:0])}
                         + {1'b0, extra_data_dead & (extra_side_q[1:0] == channel[1:0])};
      cut_completion[channel] = (out_dead & (rx_out_side_q[5:4] == KIND_COMPLETION) & (rx_out_side_q[1:0] == channel[1:0]))
                              | (skid_dead & (rx_skid_side_q[5:4] == KIND_COMPLETION) & (rx_skid_side_q[1:0] == channel[1:0]))
                              | (extra_dead & (extra_side_q[5:4] == KIND_COMPLETION) & (extra_side_q[1:0] == channel[1:0]));
    end
    rollback_channel = 2'd0;
    for (channel = 3; channel >= 0; channel = channel - 1) begin
      if (rollback_pending_q[channel]) begin
        rollback_channel = channel[1:0];
      end
    end
  end

  assign rollback_go = (rollback_pending_q != 4'd0) & ~update;

  always @(posedge clk) begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (rst) begin
        rollback_pending_q[channel] <= 1'b0;
      end else if (rollback[channel] && cut_beats[channel] != 2'd0) begin
        rollback_pending_q[channel] <= 1'b1;
      end else if (rollback_go && rollback_channel == channel[1:0]) begin
        rollback_pending_q[channel] <= 1'b0;
      end
      if (cut_open[channel]) begin
        rollback_beats_q[channel]  <= cut_beats[channel];
        rollback_revive_q[channel] <= cut_completion[channel];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && (rollback_pending_q != 4'd0 || count_rollback_q)) begin
      rollback_quiet : assert (!update);
    end
  end

  // nothing is taken, counted or addressed in the cycle of a cut
  always @(posedge clk) begin
    if (!rst && drain_cut != 4'd0) begin
      cut_settled : assert (!accept && !count_valid_q && !address_valid_q);
    end
  end

  // Event pulses for the error counters. A message with st_error counts
  // when the host takes its first beat with st_error, since a crossing reset
  // may still drop the beats held here. The take is read from the output
  // register's load enable, which equals rx_take while the register is valid,
  // so that host_rx_ready reaches no new gate ahead of that enable.
  assign rx_taken = rx_out_free & rx_out_valid_q;
  assign rx_take_first = rx_out_side_q[2] & (rx_out_side_q[5:4] != KIND_COMPLETION);

  always @(posedge clk) begin
    if (rst) begin
      ecrc_event_q  <= 1'b0;
      st_event_q    <= 1'b0;
      st_reported_q <= 4'd0;
    end else begin
      ecrc_event_q <= accept & drain_last & drain_ecrc_error;
      st_event_q   <= rx_taken & rx_out_side_q[7] & (rx_take_first | ~st_reported_q[rx_out_side_q[1:0]]);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (rx_taken && rx_out_side_q[1:0] == channel[1:0]) begin
          st_reported_q[channel] <= rx_out_side_q[7] | (st_reported_q[channel] & ~rx_take_first);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      rx_valid_full : assert (!rx_out_valid_q || rx_out_full_q);
    end
  end

  assign drain_accept = accept;
  assign drain_rewind = channel_rewind_q;
  assign channel_ready = channel_ready_q;
  assign host_rx_valid = rx_out_valid_q;
  assign host_rx_data = rx_out_data_q;
  assign host_rx_side = rx_out_side_q;
  assign host_wa_valid = wa_out_valid_q;
  assign host_wa_addr = wa_out_addr_q;
  assign context_done = context_done_q;
  assign context_rdata = context_rdata_q;
  assign ecrc_error_event = ecrc_event_q;
  assign st_error_event = st_event_q;

endmodule
