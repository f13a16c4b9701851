// Formats, CRCs, scoreboard and scheduled-transfer model of the Risle-LL testbench
`timescale 1ns/1ps

package risle_ll_tb_pkg;

  // Micropacket types and receive kinds
  localparam logic [2:0] TYPE_IDLE = 3'd0;
  localparam logic [2:0] TYPE_INIT = 3'd1;
  localparam logic [2:0] TYPE_ERROR = 3'd2;
  localparam logic [2:0] TYPE_HEADER = 3'd3;
  localparam logic [2:0] TYPE_DATA = 3'd4;

  localparam logic [1:0] KIND_MESSAGE = 2'd0;
  localparam logic [1:0] KIND_PARAMETER = 2'd1;
  localparam logic [1:0] KIND_ST_DATA = 2'd2;
  localparam logic [1:0] KIND_COMPLETION = 2'd3;

  localparam int SLOTS = 128;
  localparam int MATCH_ENTRIES = 16;

  // Registers
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_REPLAY_TIMEOUT = 10'h002;
  localparam logic [9:0] REG_STATUS = 10'h003;
  localparam logic [9:0] REG_ERRORS = 10'h004;
  localparam logic [9:0] REG_CREDITS = 10'h005;
  localparam logic [9:0] REG_OVERRUNS = 10'h006;
  localparam logic [9:0] REG_CONTEXT_STAGE = 10'h010;
  localparam logic [9:0] REG_CONTEXT_COMMIT = 10'h018;
  localparam logic [9:0] REG_CONTEXT = 10'h200;
  localparam logic [31:0] ID_VALUE = 32'h524C_0100;

  // Far-end link states
  localparam int LINK_DOWN = 0;
  localparam int LINK_READY = 1;
  localparam int LINK_UP = 2;

  // CRCs

  // Kept out of line, because the simulator otherwise copies the loop into every caller.
  class crc16;
    static function logic [15:0] bits(input logic [15:0] crc, input logic [255:0] value,
                                      input int width, input logic [15:0] poly);
      for (int position = width - 1; position >= 0; position--) begin
        logic feedback;
        feedback = crc[15] ^ value[position];
        crc = {crc[14:0], 1'b0};
        if (feedback)
          crc = crc ^ poly;
      end
      return crc;
    endfunction
  endclass

  function automatic logic [15:0] lcrc(input logic [319:0] mpkt);
    logic [15:0] crc;
    crc = crc16::bits(16'hFFFF, mpkt[319:64], 256, 16'h1021);
    return crc16::bits(crc, {208'd0, mpkt[47:0]}, 48, 16'h1021);
  endfunction

  function automatic logic [15:0] ecrc_step(input logic [15:0] crc, input logic [255:0] data);
    return crc16::bits(crc, data, 256, 16'h8BB7);
  endfunction

  function automatic logic [319:0] seal(input logic [319:0] mpkt);
    mpkt[63:48] = lcrc(mpkt);
    return mpkt;
  endfunction

  function automatic logic [319:0] make_mpkt(input logic [2:0] kind, input logic [1:0] vc,
                                             input logic tail, input logic [7:0] tseq,
                                             input logic [7:0] rseq, input logic [1:0] credit_vc,
                                             input logic [7:0] credit_count,
                                             input logic [15:0] ecrc, input logic [255:0] data);
    return seal({data, 16'd0, ecrc, credit_count, credit_vc, rseq, tseq, tail, vc, kind});
  endfunction

  function automatic logic [23:0] rx_side(input logic [1:0] vc, input logic first,
                                          input logic last, input logic [1:0] kind,
                                          input logic ecrc_error, input logic st_error,
                                          input logic [5:0] context_index);
    return {10'd0, context_index, st_error, ecrc_error, kind, last, first, vc};
  endfunction

  function automatic logic [7:0] seq_distance(input logic [7:0] later, input logic [7:0] earlier);
    return later - earlier;
  endfunction

  // Reporting

  int errors = 0;
  longint link_cycle = 0;
  longint host_cycle = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns (link cycle %0d, host cycle %0d): %s",
               $realtime, link_cycle, host_cycle, text);
  endfunction

  function automatic void note(input string text);
    $display("%0.3f ns (link %0d): %s", $realtime, link_cycle, text);
  endfunction

  // Scoreboard records

  typedef struct {
    logic [255:0] data;
    logic [23:0] side;
    logic [23:0] side_mask;
    logic [15:0] ecrc;
    logic [63:0] address;
    bit has_address;
    bit droppable;
    bit before_host_reset;
  } beat_t;

  typedef struct {
    logic [255:0] data;
    logic first;
    logic last;
    int index;
    logic [15:0] ecrc;
    beat_t expect_beat;
    bit has_completion;
    beat_t completion;
  } far_beat_t;

  // Host transmit queues, offered on host_tx
  beat_t host_queue[4][$];
  // Beats taken on host_tx, awaited at the far end
  beat_t tx_expect[4][$];
  // Far-end transmit queues
  far_beat_t far_queue[4][$];
  // Beats sent by the far end, awaited on host_rx
  beat_t rx_expect[4][$];
  // Host addresses awaited and seen on host_wa
  logic [63:0] wa_expect[$];
  logic [63:0] wa_seen[$];

  // Counters
  int unsigned serial = 1;
  int unsigned tx_taken[4] = '{default: '0};
  int unsigned tx_received[4] = '{default: '0};
  int unsigned rx_sent[4] = '{default: '0};
  int unsigned rx_delivered[4] = '{default: '0};
  int unsigned rx_dropped = 0;
  int unsigned tx_dropped = 0;
  int unsigned completions = 0;
  int unsigned wa_delivered = 0;
  int unsigned ecrc_errors_sent = 0;
  int unsigned rx_forbidden_sent = 0;
  int tx_streak[4] = '{default: '0};
  int tx_streak_max[4] = '{default: '0};
  int unsigned st_misses_sent = 0;
  int unsigned st_error_messages_sent = 0;

  // Epoch state for resets and restarts
  bit tx_transition = 0;
  bit rx_forbidden = 0;
  bit host_message_cut[4] = '{default: '0};
  bit host_message_droppable[4] = '{default: '0};

  // Last reset or restart, after which offered beats may be withdrawn
  realtime disturbance_time = 0;

  // Test controls read by the agents
  bit monitors_off = 0;
  bit far_tx_enable = 1;
  int far_pause_after[4] = '{-1, -1, -1, -1};
  bit far_drain_stall[4] = '{default: '0};
  bit far_ack_freeze = 0;
  int far_timeout = 200;
  int far_ready_delay = 0;
  int far_gap_percent = 0;
  int far_corrupt_to_dut = 0;
  int far_corrupt_to_dut_kind = 0;
  int far_corrupt_from_dut = 0;
  int far_corrupt_from_dut_kind = 0;
  bit far_restart_request = 0;
  bit host_tx_enable[4] = '{1, 1, 1, 1};
  int host_tx_only = -1;
  bit host_tx_offer_blocked = 0;
  int host_rx_ready_percent = 100;
  int host_wa_ready_percent = 100;
  bit host_rx_hold = 0;
  // beats the host still takes while host_rx_hold is set
  int host_rx_take = 0;
  bit host_wa_hold = 0;
  // words the far end may send on a channel beyond its credits
  int far_overrun[4] = '{default: 0};
  // link cycles after a restart in which the far end ignores every INIT (its discard time)
  int far_discard = 0;
  // ready INITs, then IDLEs, that the far end sends first once it is up
  int far_lead_inits = 0;
  int far_lead_idles = 0;
  // the next few micropackets carry this rseq instead of the far end's own
  int far_rseq_inject = 0;
  logic [7:0] far_rseq_value = 0;

  // Far-end status read by the tests
  int far_state = LINK_DOWN;
  int dut_ready_inits = 0;
  longint dut_unacked_max = 0;
  int far_restarts = 0;
  int far_replays = 0;
  int far_errors_sent = 0;
  int far_unacked = 0;
  logic [7:0] far_next_tseq = 0;
  logic [7:0] dut_last_tseq = 0;
  int far_outstanding[4] = '{default: '0};
  int far_slots[4] = '{default: '0};
  int dut_errors_seen = 0;
  int dut_replays_seen = 0;
  int episodes = 0;
  bit episode_open = 0;
  int episode_errors = 0;
  logic [7:0] far_acked_count[4] = '{default: '0};
  logic [7:0] dut_freed_seen[4] = '{default: '0};
  longint last_ack_advance_cycle = 0;
  longint first_duplicate_cycle = -1;
  longint dut_replay_starts[$];
  longint dut_replay_first[$];
  int dut_replay_length[$];
  int dut_replay_gaps = 0;
  longint far_up_cycle = -1;
  // link cycle in which the far end last sent each tseq as new, and in which the block acknowledged it
  longint far_sent_at[256] = '{default: -1};
  longint far_acked_at[256] = '{default: -1};

  // Far-end words sent beyond the credits, and the replays that its timeout
  // started, by the channel of the first word resent. Both replay counts
  // start again at every far-end restart, as OVERRUNS does in the block.
  int far_overrun_index[4] = '{-1, -1, -1, -1};
  int far_timeout_replays[4] = '{default: 0};
  int far_overrun_replays[4] = '{default: 0};
  int far_overrun_words[4] = '{default: 0};
  int far_available[4] = '{default: 0};

  // Round-robin drain: beats of other channels delivered while a channel has
  // a backlog. More beats outstanding than the receive FIFO and the pipeline
  // can hold means that slots of the channel wait in the buffer.
  localparam int DRAIN_BACKLOG = 48;
  int drain_wait[4] = '{default: 0};
  int drain_wait_limit = -1;

  // Register requests, served one at a time by the register controller
  typedef struct {
    bit write;
    logic [9:0] address;
    logic [31:0] data;
    int start_ps;
  } register_request_t;

  register_request_t register_requests[$];
  int unsigned register_issued = 0;
  int unsigned register_done = 0;
  logic [31:0] register_rdata = 0;
  event register_kick;
  int register_gap_ps = 1500;

  // Beats taken on host_rx of the watched channels and every address taken on host_wa while any is watched
  bit [3:0] rx_watch = 0;
  beat_t rx_watched[4][$];
  logic [63:0] wa_watched[$];

  // Workload measurement
  longint measure_start = -1;
  longint measure_end = -1;
  int unsigned measured_tx = 0;
  int unsigned measured_rx = 0;
  int ack_latency_max = -1;
  int unsigned ack_latency_samples = 0;

  // Scheduled-transfer model: the context table as the block must hold it
  logic [7:0][31:0] st_table[64] = '{default: '0};
  logic [63:0] st_next_address[4] = '{default: '0};
  int st_context[4] = '{default: '0};
  bit st_miss[4] = '{default: '0};

  // Scoreboard and message builders, kept out of line for the same reason.
  class scoreboard;

    // Beat records

    static function logic [255:0] unique_data(input bit clear_flag);
      logic [255:0] data;
      for (int word = 0; word < 8; word++)
        data[word*32 +: 32] = $urandom;
      data[255:224] = serial;
      serial++;
      if (clear_flag)
        data[0] = 1'b0;
      return data;
    endfunction

    static function void host_send(input int vc, input logic [255:0] beats[$]);
      logic [15:0] crc;
      crc = 16'hFFFF;
      foreach (beats[index])
        crc = ecrc_step(crc, beats[index]);
      foreach (beats[index]) begin
        beat_t beat;
        beat = '{default: '0};
        beat.data = beats[index];
        beat.side = {20'd0, index == beats.size() - 1, index == 0, vc[1:0]};
        beat.ecrc = crc;
        host_queue[vc].push_back(beat);
      end
    endfunction

    static function void host_message(input int vc, input int length);
      logic [255:0] beats[$];
      for (int index = 0; index < length; index++)
        beats.push_back(unique_data(0));
      host_send(vc, beats);
    endfunction

    static function logic [63:0] first_address(input logic [63:0] base, input logic [4:0] buffer_shift,
                                                  input logic [4:0] block_shift, input logic [31:0] bufx,
                                                  input logic [31:0] offset, input logic [31:0] b_num);
      return base + (64'(bufx) << buffer_shift) + 64'(offset) + (64'(b_num) << block_shift);
    endfunction

    static function logic [7:0][31:0] context_words(input logic [31:0] tid, input logic valid,
                                                       input logic [4:0] buffer_shift,
                                                       input logic [4:0] block_shift,
                                                       input logic [63:0] base, input logic [31:0] bytes_left);
      logic [7:0][31:0] words;
      words[0] = tid;
      words[1] = {11'd0, block_shift, 3'd0, buffer_shift, 7'd0, valid};
      words[2] = base[31:0];
      words[3] = base[63:32];
      words[4] = bytes_left;
      words[5] = 0;
      words[6] = $urandom;
      words[7] = $urandom;
      return words;
    endfunction

    // Builds the far end's beats of one message with the host beats that
    // each must produce, following the scheduled-transfer rules.
    static function void far_send(input int vc, input logic [255:0] beats[$], input bit bad_ecrc);
      logic [15:0] crc;
      bit scheduled;
      bit st_error_counted;
      crc = 16'hFFFF;
      foreach (beats[index])
        crc = ecrc_step(crc, beats[index]);
      scheduled = vc != 0 && beats[0][0] && beats.size() > 1;
      // a transfer-ID miss marks every beat of the message, its HEADER too
      if (scheduled) begin
        logic [31:0] tid;
        tid = beats[1][159:128];
        st_miss[vc] = !(st_table[tid[5:0]][1][0] && st_table[tid[5:0]][0] == tid);
      end
      if (bad_ecrc)
        ecrc_errors_sent++;
      st_error_counted = 0;
      foreach (beats[index]) begin
        far_beat_t item;
        beat_t beat;
        logic first;
        logic last;
        logic [1:0] kind;
        logic st_error;
        logic [5:0] row;
        item = '{default: '0};
        beat = '{default: '0};
        first = index == 0;
        last = index == beats.size() - 1;
        kind = KIND_MESSAGE;
        st_error = 0;
        row = 0;
        if (scheduled && index == 0)
          st_error = st_miss[vc];
        else if (scheduled && index == 1) begin
          logic [31:0] tid;
          tid = beats[1][159:128];
          row = tid[5:0];
          st_context[vc] = row;
          if (st_miss[vc]) begin
            st_error = 1;
            st_misses_sent++;
          end else begin
            logic [63:0] base;
            base = {st_table[row][3], st_table[row][2]};
            kind = KIND_PARAMETER;
            st_next_address[vc] = first_address(base, st_table[row][1][12:8], st_table[row][1][20:16],
                                                beats[1][127:96], beats[1][95:64], beats[1][31:0]);
          end
        end else if (scheduled && index > 1) begin
          row = st_context[vc];
          if (st_miss[vc] || st_table[row][4] == 0) begin
            st_error = 1;
          end else begin
            kind = KIND_ST_DATA;
            beat.has_address = 1;
            beat.address = st_next_address[vc];
            st_next_address[vc] += 64'd32;
            st_table[row][4] -= 32;
            st_table[row][5] += 1;
            if (st_table[row][4] == 0) begin
              item.has_completion = 1;
              item.completion = '{default: '0};
              item.completion.data = {st_table[row][0], st_table[row][5], 192'd0};
              item.completion.side = rx_side(vc, 1, 1, KIND_COMPLETION, 0, 0, row);
              item.completion.side_mask = '1;
            end
          end
        end
        // ERRORS counts a message once, however many of its beats are marked
        if (st_error && !st_error_counted) begin
          st_error_messages_sent++;
          st_error_counted = 1;
        end
        beat.data = beats[index];
        beat.side = rx_side(vc, first, last, kind, last && bad_ecrc, st_error, row);
        // The context field is defined only on kinds 1, 2 and 3.
        beat.side_mask = kind == KIND_MESSAGE ? 24'hFFC0FF : 24'hFFFFFF;
        item.data = beats[index];
        item.first = first;
        item.last = last;
        item.index = index;
        item.ecrc = last ? (bad_ecrc ? crc ^ 16'h0101 : crc) : 16'h0000;
        item.expect_beat = beat;
        far_queue[vc].push_back(item);
      end
    endfunction

    static function void far_message(input int vc, input int length, input bit bad_ecrc);
      logic [255:0] beats[$];
      for (int index = 0; index < length; index++)
        beats.push_back(unique_data(index == 0));
      far_send(vc, beats, bad_ecrc);
    endfunction

    static function logic [255:0] parameter_data(input logic [31:0] tid, input logic [31:0] bufx,
                                                    input logic [31:0] offset, input logic [31:0] b_num,
                                                    input logic [31:0] t_len);
      logic [31:0] key;
      key = $urandom;
      return {16'h0004, 16'h0001, 16'h0100, 16'h0200, key, tid, bufx, offset, t_len, b_num};
    endfunction

    static function void far_st_message(input int vc, input logic [31:0] tid, input logic [31:0] bufx,
                                           input logic [31:0] offset, input logic [31:0] b_num,
                                           input int data_beats, input bit bad_ecrc);
      logic [255:0] beats[$];
      logic [255:0] header;
      header = unique_data(0);
      header[0] = 1'b1;
      beats.push_back(header);
      beats.push_back(parameter_data(tid, bufx, offset, b_num, data_beats * 32));
      for (int index = 0; index < data_beats; index++)
        beats.push_back(unique_data(0));
      far_send(vc, beats, bad_ecrc);
    endfunction

    // Scoreboard checks

    // Finds an observed beat in a queue of expected beats. Beats may be
    // skipped only where a reset or restart allows it, and only up to the
    // start of a message.
    static function beat_t expected_at(input bit receive_side, input int vc, input int index);
      return receive_side ? rx_expect[vc][index] : tx_expect[vc][index];
    endfunction

    static function int expected_size(input bit receive_side, input int vc);
      return receive_side ? rx_expect[vc].size() : tx_expect[vc].size();
    endfunction

    static function int match_beat(input bit receive_side, input int vc, input logic [255:0] data,
                                      input logic first, input string where);
      int found;
      int size;
      size = expected_size(receive_side, vc);
      found = -1;
      for (int index = 0; index < size && found < 0; index++)
        if (expected_at(receive_side, vc, index).data == data)
          found = index;
      if (found < 0) begin
        if (size == 0)
          fail($sformatf("%s: beat %h was never given since the last reset", where, data));
        else
          fail($sformatf("%s: beat %h was never given; expected %h (side %h)",
                         where, data, expected_at(receive_side, vc, 0).data, expected_at(receive_side, vc, 0).side));
        return -1;
      end
      for (int index = 0; index < found; index++)
        if (!expected_at(receive_side, vc, index).droppable) begin
          fail($sformatf("%s: beat %h (side %h) lost before beat %h", where, expected_at(receive_side, vc, index).data,
                         expected_at(receive_side, vc, index).side, data));
          break;
        end
      if (found > 0 && !first)
        fail($sformatf("%s: beat %h delivered without its message start after a reset", where, data));
      return found;
    endfunction

    static function void far_accepted(input logic [1:0] vc, input logic header, input logic tail,
                                         input logic [15:0] ecrc_field, input logic [255:0] data);
      int found;
      beat_t beat;
      found = match_beat(0, vc, data, header, $sformatf("far end, channel %0d", vc));
      if (found < 0)
        return;
      tx_dropped += found;
      repeat (found) void'(tx_expect[vc].pop_front());
      beat = tx_expect[vc].pop_front();
      if (header !== beat.side[2] || tail !== beat.side[3])
        fail($sformatf("far end, channel %0d: beat %h came as %s tail %0d, given with first %0d last %0d",
                       vc, data, header ? "HEADER" : "DATA", tail, beat.side[2], beat.side[3]));
      if (tail && ecrc_field !== beat.ecrc)
        fail($sformatf("far end, channel %0d: ECRC %h on the tail, expected %h", vc, ecrc_field, beat.ecrc));
      tx_received[vc]++;
      if (measure_start >= 0 && link_cycle >= measure_start && link_cycle < measure_end)
        measured_tx++;
    endfunction

    static function void host_rx_delivered(input logic [255:0] data, input logic [23:0] side);
      int found;
      int vc;
      beat_t beat;
      vc = side[1:0];
      if (rx_watch[vc]) begin
        beat = '{default: '0};
        beat.data = data;
        beat.side = side;
        rx_watched[vc].push_back(beat);
      end
      found = match_beat(1, vc, data, side[2], $sformatf("host_rx, channel %0d", vc));
      if (found < 0)
        return;
      rx_dropped += found;
      repeat (found) void'(rx_expect[vc].pop_front());
      beat = rx_expect[vc].pop_front();
      if ((side & beat.side_mask) !== (beat.side & beat.side_mask))
        fail($sformatf("host_rx, channel %0d: beat %h with sideband %h, expected %h (mask %h)",
                       vc, data, side, beat.side, beat.side_mask));
      if (beat.has_address)
        wa_expect.push_back(beat.address);
      if (side[5:4] == KIND_COMPLETION)
        completions++;
      else begin
        rx_delivered[vc]++;
        drain_turn(vc);
      end
      compare_addresses();
    endfunction

    // A limit of -1 stops the check.
    static function void watch_drain(input int limit);
      drain_wait_limit = limit;
      for (int vc = 0; vc < 4; vc++)
        drain_wait[vc] = 0;
    endfunction

    static function void drain_turn(input int vc);
      drain_wait[vc] = 0;
      for (int other = 0; other < 4; other++)
        if (other != vc) begin
          drain_wait[other] = rx_expect[other].size() >= DRAIN_BACKLOG ? drain_wait[other] + 1 : 0;
          if (drain_wait_limit >= 0 && drain_wait[other] == drain_wait_limit + 1)
            fail($sformatf("host_rx: channel %0d waited %0d beats of other channels with %0d beats outstanding",
                           other, drain_wait[other], rx_expect[other].size()));
        end
    endfunction

    static function void host_wa_delivered(input logic [63:0] address);
      if (rx_watch != 0)
        wa_watched.push_back(address);
      wa_seen.push_back(address);
      wa_delivered++;
      compare_addresses();
    endfunction

    static function void compare_addresses();
      while (wa_expect.size() > 0 && wa_seen.size() > 0) begin
        logic [63:0] expected;
        logic [63:0] seen;
        expected = wa_expect.pop_front();
        seen = wa_seen.pop_front();
        if (seen !== expected)
          fail($sformatf("host_wa address %h, expected %h", seen, expected));
      end
      if (wa_seen.size() > 8)
        fail($sformatf("host_wa gave %0d addresses ahead of their data beats", wa_seen.size()));
    endfunction

    static function void host_tx_accepted(input beat_t beat);
      int vc;
      vc = beat.side[1:0];
      if (beat.side[2]) begin
        host_message_cut[vc] = 0;
        host_message_droppable[vc] = tx_transition;
      end
      beat.droppable = host_message_droppable[vc] || host_message_cut[vc] || tx_transition;
      tx_expect[vc].push_back(beat);
      tx_taken[vc]++;
    endfunction

    // Epochs

    static function void mark_droppable(input int vc);
      for (int index = 0; index < tx_expect[vc].size(); index++)
        tx_expect[vc][index].droppable = 1;
      for (int index = 0; index < rx_expect[vc].size(); index++)
        rx_expect[vc][index].droppable = 1;
    endfunction

    static function void epoch_link_reset();
      for (int vc = 0; vc < 4; vc++) begin
        mark_droppable(vc);
        host_message_cut[vc] = 1;
      end
      tx_transition = 1;
      rx_forbidden = 1;
    endfunction

    static function void epoch_host_reset();
      for (int vc = 0; vc < 4; vc++) begin
        for (int index = 0; index < tx_expect[vc].size(); index++) begin
          tx_expect[vc][index].droppable = 1;
          tx_expect[vc][index].before_host_reset = 1;
        end
        rx_dropped += rx_expect[vc].size();
        rx_expect[vc].delete();
        host_message_cut[vc] = 1;
      end
      wa_expect.delete();
      wa_seen.delete();
      tx_transition = 1;
      rx_forbidden = 1;
    endfunction

    static function void epoch_far_restart();
      for (int vc = 0; vc < 4; vc++) begin
        beat_t kept[$];
        for (int index = 0; index < tx_expect[vc].size(); index++)
          if (!tx_expect[vc][index].before_host_reset)
            kept.push_back(tx_expect[vc][index]);
        tx_dropped += tx_expect[vc].size() - kept.size();
        tx_expect[vc] = kept;
        mark_droppable(vc);
        host_message_cut[vc] = 1;
      end
      tx_transition = 1;
      rx_forbidden = 0;
    endfunction

    static function void epoch_link_up();
      tx_transition = 0;
    endfunction

    static function void keep_rx_strict();
      for (int vc = 0; vc < 4; vc++)
        for (int index = 0; index < rx_expect[vc].size(); index++)
          rx_expect[vc][index].droppable = 0;
    endfunction

    static function int undelivered(input bit receive_side, input int vc);
      int count;
      count = 0;
      if (receive_side) begin
        for (int index = 0; index < rx_expect[vc].size(); index++)
          count += !rx_expect[vc][index].droppable;
      end else begin
        for (int index = 0; index < tx_expect[vc].size(); index++)
          count += !tx_expect[vc][index].droppable;
      end
      return count;
    endfunction

    static function int outstanding_rx();
      int count;
      count = 0;
      for (int vc = 0; vc < 4; vc++)
        count += far_queue[vc].size() + undelivered(1, vc);
      return count;
    endfunction

    static function bit credits_settled();
      for (int vc = 0; vc < 4; vc++)
        if (dut_freed_seen[vc] != far_acked_count[vc] || far_slots[vc] != 0)
          return 0;
      return 1;
    endfunction

    static function bit quiet();
      return outstanding_tx() == 0 && outstanding_rx() == 0 && wa_expect.size() == 0 && wa_seen.size() == 0
             && far_unacked == 0 && credits_settled();
    endfunction

    static function void report_not_quiet(input string what, input int limit);
      fail($sformatf("%s: not quiet after %0d link cycles: %0d host beats and %0d far-end beats outstanding, %0d addresses awaited, %0d seen, %0d unacknowledged at the far end",
                     what, limit, outstanding_tx(), outstanding_rx(), wa_expect.size(), wa_seen.size(),
                     far_unacked));
      for (int vc = 0; vc < 4; vc++) begin
        if (host_queue[vc].size() > 0 || undelivered(0, vc) > 0)
          note($sformatf("channel %0d: %0d beats queued at the host, %0d taken and not received",
                         vc, host_queue[vc].size(), undelivered(0, vc)));
        if (far_queue[vc].size() > 0 || undelivered(1, vc) > 0)
          note($sformatf("channel %0d: %0d beats queued at the far end, %0d sent and not delivered%s",
                         vc, far_queue[vc].size(), undelivered(1, vc),
                         rx_expect[vc].size() > 0 ? $sformatf(", next %h side %h", rx_expect[vc][0].data,
                                                              rx_expect[vc][0].side) : ""));
        if (dut_freed_seen[vc] != far_acked_count[vc])
          note($sformatf("channel %0d: block reports %0d slots freed, %0d accepted", vc,
                         dut_freed_seen[vc], far_acked_count[vc]));
      end
    endfunction

    static function int outstanding_tx();
      int count;
      count = 0;
      for (int vc = 0; vc < 4; vc++)
        count += host_queue[vc].size() + undelivered(0, vc);
      return count;
    endfunction

  endclass

  // Checks of messages cut by a reset, kept out of line for the same reason
  class cut_watch;

    static function string beat_name(input beat_t beat);
      case (beat.side[5:4])
        KIND_PARAMETER: return "parameter micropacket";
        KIND_ST_DATA: return "data micropacket";
        KIND_COMPLETION: return $sformatf("completion record (count %0d)", beat.data[223:192]);
        default: return beat.side[2] ? "HEADER" : (beat.side[7] ? "DATA with st_error" : "DATA");
      endcase
    endfunction

    static function int find_beat(input beat_t beats[$], input logic [255:0] data);
      foreach (beats[index])
        if (beats[index].data == data)
          return index;
      return -1;
    endfunction

    // The beats taken on the channel and the addresses taken while it was watched. A beat of the cut message
    // may appear only where it is expected (one that the block keeps), and the beats and addresses taken
    // must be exactly those expected.
    static function void check(input int vc, input beat_t expected[$], input logic [63:0] addresses[$],
                               input beat_t cut[$], input string what);
      string leaked;
      int count;
      beat_t others[$];

      // beats of the cut message
      leaked = "";
      count = 0;
      for (int index = 0; index < rx_watched[vc].size(); index++)
        if (find_beat(cut, rx_watched[vc][index].data) >= 0 && find_beat(expected, rx_watched[vc][index].data) < 0) begin
          leaked = {leaked, count > 0 ? ", " : "", $sformatf("micropacket %0d as %s",
                                                           find_beat(cut, rx_watched[vc][index].data),
                                                           beat_name(rx_watched[vc][index]))};
          count++;
        end
      if (count > 0)
        fail($sformatf("%s: %0d beats of the cut message reached host_rx: %s", what, count, leaked));

      // exact sequence of the rest
      for (int index = 0; index < rx_watched[vc].size(); index++)
        if (find_beat(cut, rx_watched[vc][index].data) < 0 || find_beat(expected, rx_watched[vc][index].data) >= 0)
          others.push_back(rx_watched[vc][index]);
      for (int index = 0; index < expected.size() || index < others.size(); index++) begin
        if (index >= others.size()) begin
          fail($sformatf("%s: host_rx gave %0d other beats on channel %0d, expected %0d, the next a %s %h", what,
                         others.size(), vc, expected.size(), beat_name(expected[index]), expected[index].data));
          break;
        end
        if (index >= expected.size()) begin
          fail($sformatf("%s: host_rx gave %0d other beats on channel %0d, expected %0d; beat %0d is a %s %h", what,
                         others.size(), vc, expected.size(), index, beat_name(others[index]), others[index].data));
          break;
        end
        if (others[index].data !== expected[index].data
            || (others[index].side & expected[index].side_mask) !== (expected[index].side & expected[index].side_mask)) begin
          fail($sformatf("%s: beat %0d on channel %0d is a %s %h (side %h), expected a %s %h (side %h)", what, index,
                         vc, beat_name(others[index]), others[index].data, others[index].side,
                         beat_name(expected[index]), expected[index].data, expected[index].side));
          break;
        end
      end

      // addresses
      foreach (wa_watched[index]) begin
        bit cut_address;
        cut_address = 0;
        foreach (cut[position])
          cut_address |= cut[position].has_address && cut[position].address == wa_watched[index];
        if (index >= addresses.size() || wa_watched[index] !== addresses[index]) begin
          fail($sformatf("%s: host_wa address %0d is %h%s, expected %s", what, index, wa_watched[index],
                         cut_address ? " of the cut message" : "",
                         index < addresses.size() ? $sformatf("%h", addresses[index]) : "none"));
          break;
        end
      end
      if (wa_watched.size() < addresses.size())
        fail($sformatf("%s: host_wa gave %0d addresses, expected %0d", what, wa_watched.size(), addresses.size()));
    endfunction

    static function void add_addresses(input beat_t beats[$], inout logic [63:0] addresses[$]);
      foreach (beats[index])
        if (beats[index].has_address)
          addresses.push_back(beats[index].address);
    endfunction

    // Whether a beat of the cut message with st_error is among the beats taken
    static function bit st_error_taken(input beat_t taken[$], input beat_t cut[$]);
      foreach (taken[index])
        if (taken[index].side[7] && find_beat(cut, taken[index].data) >= 0)
          return 1;
      return 0;
    endfunction

    // The far end's queue of the channel as the beats the host must get, completion records included
    static function void far_expected(input int vc, inout beat_t beats[$]);
      for (int index = 0; index < far_queue[vc].size(); index++) begin
        beats.push_back(far_queue[vc][index].expect_beat);
        if (far_queue[vc][index].has_completion)
          beats.push_back(far_queue[vc][index].completion);
      end
    endfunction

    // Data micropackets of the row among the beats
    static function int data_beats(input beat_t beats[$], input int row);
      int count;
      count = 0;
      foreach (beats[index])
        count += beats[index].side[5:4] == KIND_ST_DATA && beats[index].side[13:8] == row;
      return count;
    endfunction

  endclass

endpackage
