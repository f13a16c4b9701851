// Far end of the link: a complete link end with error injection and checks
`timescale 1ns/1ps

module far_end (
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic         phy_tx_valid,
  input  logic [319:0] phy_tx_data,
  output logic         phy_rx_valid,
  output logic [319:0] phy_rx_data
);
  import risle_ll_tb_pkg::*;

  typedef struct {
    logic [2:0] kind;
    logic [1:0] vc;
    logic tail;
    logic [7:0] tseq;
    logic [15:0] ecrc;
    logic [255:0] data;
    longint sent_cycle;
    bit replayed;
    bit overrun;
  } sent_t;

  // Transmit side
  logic [7:0] next_tseq;
  sent_t unacked[$];
  int replay_index;
  bit replaying;
  int timer;
  logic [7:0] sent_count[4];
  logic [7:0] dut_freed[4];
  int round_robin;
  logic [1:0] credit_vc;
  logic [7:0] frozen_rseq;
  logic [255:0] last_refused[4];

  // Receive side
  logic [7:0] rseq;
  logic [7:0] last_sent_rseq;
  int error_state;
  bit mid_message[4];
  logic [15:0] running_ecrc[4];
  logic [7:0] freed[4];
  bit gap_allowed;
  longint last_corruption_cycle;

  // The block's own transmit stream, rebuilt from the wire before any corruption
  longint dut_high;
  longint expected_abs;
  longint acked_abs;
  longint acked_history[32];
  longint last_position;
  bit replay_active;
  sent_t dut_sent[256];
  bit dut_sent_valid[256];
  longint dut_sent_cycle[256];
  bit previous_valid;
  bit dut_lost;
  logic [1:0] previous_credit_vc;
  int rst_age;
  longint down_since;

  initial begin
    phy_rx_valid = 0;
    phy_rx_data = '0;
    restart_state();
    far_restarts = 0;
    previous_valid = 0;
    rst_age = 0;
    last_corruption_cycle = -1;
  end

  function automatic void restart_state();
    far_state = LINK_DOWN;
    down_since = link_cycle;
    next_tseq = 0;
    unacked.delete();
    replaying = 0;
    replay_index = 0;
    timer = 0;
    round_robin = 0;
    credit_vc = 0;
    rseq = 8'hFF;
    last_sent_rseq = 8'hFF;
    error_state = 0;
    gap_allowed = 0;
    dut_lost = 0;
    dut_high = -1;
    expected_abs = 0;
    acked_abs = -1;
    last_position = -1;
    replay_active = 0;
    for (int index = 0; index < 32; index++)
      acked_history[index] = -1;
    for (int vc = 0; vc < 4; vc++) begin
      sent_count[vc] = 0;
      dut_freed[vc] = 0;
      freed[vc] = 0;
      far_slots[vc] = 0;
      far_acked_count[vc] = 0;
      far_timeout_replays[vc] = 0;
      far_overrun_replays[vc] = 0;
      dut_freed_seen[vc] = 0;
      mid_message[vc] = 0;
      running_ecrc[vc] = 16'hFFFF;
      // the rest of a message cut by the restart is never sent
      while (far_queue[vc].size() > 0 && !far_queue[vc][0].first)
        void'(far_queue[vc].pop_front());
    end
    for (int index = 0; index < 256; index++)
      dut_sent_valid[index] = 0;
    far_unacked = 0;
    far_restarts++;
  endfunction

  function automatic void restart(input string reason);
    note($sformatf("far end restarts: %s", reason));
    disturbance_time = $realtime;
    restart_state();
    scoreboard::epoch_far_restart();
  endfunction

  function automatic bit same_payload(input sent_t a, input sent_t b);
    return a.kind == b.kind && a.vc == b.vc && a.tail == b.tail && a.ecrc == b.ecrc && a.data == b.data;
  endfunction

  // Checks on every micropacket the block sends

  function automatic void check_format(input logic [319:0] mpkt);
    logic [2:0] kind;
    kind = mpkt[2:0];
    if (mpkt[63:48] !== lcrc(mpkt))
      fail($sformatf("phy_tx_data LCRC %h, expected %h (type %0d)", mpkt[63:48], lcrc(mpkt), kind));
    if (kind > TYPE_DATA)
      fail($sformatf("phy_tx_data type %0d", kind));
    if (kind == TYPE_IDLE || kind == TYPE_INIT || kind == TYPE_ERROR) begin
      if (mpkt[4:3] !== 0 || mpkt[13:6] !== 0 || mpkt[47:32] !== 0)
        fail($sformatf("phy_tx_data type %0d with vc %0d tseq %0d ecrc %h, all must be 0",
                       kind, mpkt[4:3], mpkt[13:6], mpkt[47:32]));
    end else if (!mpkt[5] && mpkt[47:32] !== 0)
      fail($sformatf("phy_tx_data ECRC %h on a micropacket without tail", mpkt[47:32]));
    if (previous_valid && mpkt[23:22] !== previous_credit_vc + 2'd1)
      fail($sformatf("phy_tx_data credit_vc %0d after %0d", mpkt[23:22], previous_credit_vc));
    previous_credit_vc = mpkt[23:22];
  endfunction

  // Classifies a good HEADER or DATA from the block as new or replayed
  // and returns its position in the block's whole stream.
  function automatic longint track_dut_stream(input logic [319:0] mpkt);
    sent_t item;
    logic [7:0] tseq;
    longint position;
    tseq = mpkt[13:6];
    item = '{default: '0};
    item.kind = mpkt[2:0];
    item.vc = mpkt[4:3];
    item.tail = mpkt[5];
    item.tseq = tseq;
    item.ecrc = mpkt[47:32];
    item.data = mpkt[319:64];
    dut_last_tseq = tseq;
    if (tseq == 8'(dut_high + 1)) begin
      // a replay must reach the newest micropacket unless all of it is acknowledged
      if (replay_active && last_position < dut_high && acked_abs < dut_high)
        fail($sformatf("block sent new tseq %0d before its replay had resent tseq %0d",
                       tseq, 8'(last_position + 1)));
      replay_active = 0;
      dut_high++;
      last_position = dut_high;
      if (dut_high - acked_abs > dut_unacked_max)
        dut_unacked_max = dut_high - acked_abs;
      if (dut_high - acked_abs > 255)
        fail($sformatf("block sent tseq %0d with %0d micropackets unacknowledged, at most 255 allowed",
                       tseq, dut_high - acked_abs));
      dut_sent[tseq] = item;
      dut_sent_valid[tseq] = 1;
      dut_sent_cycle[tseq] = link_cycle;
      return dut_high;
    end
    position = dut_high - longint'(seq_distance(8'(dut_high), tseq));
    if (!dut_sent_valid[tseq] || position < 0 || dut_high - position > 254) begin
      fail($sformatf("phy_tx_data tseq %0d out of order after tseq %0d", tseq, 8'(dut_high)));
      return -1;
    end
    if (!same_payload(item, dut_sent[tseq]))
      fail($sformatf("replayed tseq %0d differs from its first transmission", tseq));
    // the block learns of an acknowledgment within 16 cycles and must not resend what it freed
    if (position <= acked_history[(link_cycle + 16) % 32])
      fail($sformatf("block resent tseq %0d, acknowledged more than 16 link cycles before", tseq));
    if (position <= last_position) begin
      replay_active = 1;
      dut_replay_starts.push_back(link_cycle);
      dut_replay_first.push_back(position);
      dut_replay_length.push_back(1);
    end else if (position == last_position + 1 && dut_replay_length.size() > 0)
      dut_replay_length[dut_replay_length.size() - 1]++;
    else
      dut_replay_gaps++;
    if (position == dut_high)
      replay_active = 0;
    last_position = position;
    dut_replays_seen++;
    if (first_duplicate_cycle < 0)
      first_duplicate_cycle = link_cycle;
    return position;
  endfunction

  function automatic void free_acknowledged(input logic [7:0] acknowledged);
    int count;
    logic [7:0] oldest;
    oldest = next_tseq - 8'(unacked.size());
    count = int'(seq_distance(acknowledged, oldest - 8'd1));
    if (count > unacked.size()) begin
      fail($sformatf("block acknowledged tseq %0d, outside the window %0d to %0d",
                     acknowledged, oldest - 8'd1, next_tseq - 8'd1));
      return;
    end
    if (count == 0)
      return;
    for (int index = 0; index < count; index++) begin
      sent_t item;
      item = unacked.pop_front();
      far_acked_count[item.vc]++;
      if (far_acked_at[item.tseq] < 0)
        far_acked_at[item.tseq] = link_cycle;
      // latency of micropackets sent once, with no acknowledgment hidden by corruption
      if (!item.replayed && item.sent_cycle > last_corruption_cycle) begin
        int latency;
        latency = int'(link_cycle - item.sent_cycle) - 1;
        ack_latency_samples++;
        if (latency > ack_latency_max)
          ack_latency_max = latency;
        if (latency > 10)
          fail($sformatf("acknowledgment of tseq %0d took %0d link cycles, limit 10", item.tseq, latency));
      end
    end
    if (replaying)
      replay_index = replay_index > count ? replay_index - count : 0;
    timer = 0;
    far_unacked = unacked.size();
  endfunction

  function automatic void start_replay(input bit timeout);
    if (unacked.size() == 0)
      return;
    if (timeout) begin
      far_timeout_replays[unacked[0].vc]++;
      if (unacked[0].overrun) begin
        far_overrun_replays[unacked[0].vc]++;
        if (unacked[0].data !== last_refused[unacked[0].vc])
          far_overrun_words[unacked[0].vc]++;
        last_refused[unacked[0].vc] = unacked[0].data;
      end
    end
    replaying = 1;
    replay_index = 0;
    timer = 0;
    far_replays++;
  endfunction

  function automatic void receive(input logic [319:0] wire_mpkt, input bit corrupted);
    logic [319:0] mpkt;
    logic [2:0] kind;
    logic [1:0] vc;
    longint position;
    bit good;
    mpkt = wire_mpkt;
    kind = mpkt[2:0];
    vc = mpkt[4:3];
    good = mpkt[63:48] == lcrc(mpkt) && kind <= TYPE_DATA;
    position = -1;

    // after the block dropped phy_tx_valid only its INIT counts
    if (far_state == LINK_UP && dut_lost) begin
      if (good && kind == TYPE_INIT && !mpkt[5])
        restart("INIT from the block after it left reset");
      return;
    end
    // the block's stream is followed as sent, before any corruption on the way here
    if (good && far_state == LINK_UP && (kind == TYPE_HEADER || kind == TYPE_DATA))
      position = track_dut_stream(mpkt);
    good = good && !corrupted;

    // bad LCRC: one ERROR until the expected tseq arrives
    if (!good) begin
      if (far_state == LINK_UP && error_state == 0)
        error_state = 1;
      gap_allowed = 1;
      return;
    end

    // initialization: ready after any INIT, up on a ready INIT or on anything else once ready
    if (far_state != LINK_UP) begin
      if (kind == TYPE_INIT) begin
        if (mpkt[5])
          dut_ready_inits++;
        if (link_cycle - down_since < far_discard)
          return;
        if (mpkt[5])
          link_up("ready INIT");
        else if (link_cycle - down_since >= far_ready_delay)
          far_state = LINK_READY;
        return;
      end
      if (far_state != LINK_READY) begin
        if (link_cycle - down_since > 16)
          fail($sformatf("block sent type %0d while the link was down", kind));
        return;
      end
      link_up($sformatf("type %0d while sending ready INIT", kind));
      if (kind == TYPE_HEADER || kind == TYPE_DATA)
        position = track_dut_stream(mpkt);
    end
    if (kind == TYPE_INIT) begin
      // a ready INIT can still be in flight from the block's own start-up
      if (!mpkt[5])
        restart("INIT from the block on a running link");
      else
        dut_ready_inits++;
      return;
    end

    // acknowledgment and credit fields
    free_acknowledged(mpkt[21:14]);
    if (seq_distance(mpkt[31:24], dut_freed[mpkt[23:22]]) > 8'd128)
      fail($sformatf("credit_count of channel %0d went back from %0d to %0d",
                     mpkt[23:22], dut_freed[mpkt[23:22]], mpkt[31:24]));
    dut_freed[mpkt[23:22]] = mpkt[31:24];
    dut_freed_seen[mpkt[23:22]] = mpkt[31:24];

    if (kind == TYPE_ERROR) begin
      dut_errors_seen++;
      if (!episode_open)
        fail("block sent ERROR without having received a bad micropacket");
      else begin
        episode_errors++;
        if (episode_errors > 1)
          fail($sformatf("block sent ERROR %0d times for one bad micropacket", episode_errors));
      end
      start_replay(0);
      return;
    end
    if (kind == TYPE_IDLE)
      return;

    // HEADER and DATA
    if (position != expected_abs) begin
      if (position > expected_abs && !gap_allowed)
        fail($sformatf("block skipped from tseq %0d to %0d", 8'(expected_abs), mpkt[13:6]));
      return;
    end
    if (far_slots[vc] >= SLOTS)
      fail($sformatf("block sent on channel %0d beyond its 128 credits", vc));
    if (!mid_message[vc] && kind != TYPE_HEADER)
      fail($sformatf("channel %0d: DATA without a HEADER (tseq %0d)", vc, mpkt[13:6]));
    if (mid_message[vc] && kind == TYPE_HEADER)
      fail($sformatf("channel %0d: HEADER inside a message (tseq %0d)", vc, mpkt[13:6]));
    running_ecrc[vc] = ecrc_step(kind == TYPE_HEADER ? 16'hFFFF : running_ecrc[vc], mpkt[319:64]);
    if (mpkt[5] && running_ecrc[vc] !== mpkt[47:32])
      fail($sformatf("channel %0d: tail ECRC %h, computed %h", vc, mpkt[47:32], running_ecrc[vc]));
    mid_message[vc] = !mpkt[5];
    scoreboard::far_accepted(vc, kind == TYPE_HEADER, mpkt[5], mpkt[47:32], mpkt[319:64]);
    far_slots[vc]++;
    expected_abs++;
    rseq = mpkt[13:6];
    gap_allowed = 0;
    if (error_state == 2)
      error_state = 0;
  endfunction

  function automatic void link_up(input string reason);
    far_state = LINK_UP;
    far_up_cycle = link_cycle;
    scoreboard::epoch_link_up();
    note($sformatf("far end link up (%s)", reason));
  endfunction

  // Acknowledges the block's stream up to a position while acknowledgments are frozen
  function automatic void acknowledge_through(input longint position);
    frozen_rseq = 8'(position);
    acked_abs = position;
  endfunction

  function automatic bit credit_available(input int vc);
    return seq_distance(sent_count[vc], dut_freed[vc]) < 8'(SLOTS);
  endfunction

  function automatic logic [319:0] control(input logic [2:0] kind, input logic [1:0] vc,
                                           input logic tail, input logic [7:0] tseq,
                                           input logic [15:0] ecrc, input logic [255:0] data);
    logic [7:0] acknowledge;
    // an injected rseq leaves the far end's own acknowledgment state alone
    if (far_rseq_inject > 0 && kind != TYPE_INIT) begin
      far_rseq_inject--;
      control = make_mpkt(kind, vc, tail, tseq, far_rseq_value, credit_vc, freed[credit_vc], ecrc, data);
      credit_vc++;
      return control;
    end
    acknowledge = far_ack_freeze ? frozen_rseq : rseq;
    if (!far_ack_freeze)
      acked_abs = expected_abs - 1;
    if (kind == TYPE_INIT)
      acknowledge = 8'hFF;
    if (acknowledge != last_sent_rseq) begin
      last_sent_rseq = acknowledge;
      last_ack_advance_cycle = link_cycle;
    end
    control = make_mpkt(kind, vc, tail, tseq, acknowledge, credit_vc, freed[credit_vc], ecrc, data);
    credit_vc++;
  endfunction

  function automatic logic [319:0] transmit(output bit fresh);
    fresh = 0;
    if (far_state != LINK_UP)
      return control(TYPE_INIT, 0, far_state == LINK_READY, 0, 0, scoreboard::unique_data(0));

    // lead-in after going up
    if (far_lead_inits > 0) begin
      far_lead_inits--;
      return control(TYPE_INIT, 0, 1, 0, 0, scoreboard::unique_data(0));
    end
    if (far_lead_idles > 0) begin
      far_lead_idles--;
      return control(TYPE_IDLE, 0, 0, 0, 0, scoreboard::unique_data(0));
    end

    if (error_state == 1) begin
      error_state = 2;
      far_errors_sent++;
      return control(TYPE_ERROR, 0, 0, 0, 0, scoreboard::unique_data(0));
    end
    if (replaying && replay_index < unacked.size()) begin
      sent_t item;
      unacked[replay_index].replayed = 1;
      item = unacked[replay_index];
      replay_index++;
      if (replay_index >= unacked.size())
        replaying = 0;
      return control(item.kind, item.vc, item.tail, item.tseq, item.ecrc, item.data);
    end
    replaying = 0;
    if (far_tx_enable && unacked.size() < 255) begin
      for (int offset = 0; offset < 4; offset++) begin
        int vc;
        vc = (round_robin + offset) % 4;
        if (far_queue[vc].size() > 0 && (credit_available(vc) || far_overrun[vc] > 0)
            && far_pause_after[vc] != 0) begin
          far_beat_t next;
          sent_t item;
          next = far_queue[vc].pop_front();
          item = '{default: '0};
          if (!credit_available(vc)) begin
            far_overrun[vc]--;
            if (far_overrun_index[vc] < 0)
              far_overrun_index[vc] = next.index;
            item.overrun = 1;
          end
          if (far_pause_after[vc] > 0)
            far_pause_after[vc]--;
          item.kind = next.first ? TYPE_HEADER : TYPE_DATA;
          item.vc = vc;
          item.tail = next.last;
          item.tseq = next_tseq;
          item.ecrc = next.ecrc;
          item.data = next.data;
          item.sent_cycle = link_cycle;
          far_sent_at[next_tseq] = link_cycle;
          far_acked_at[next_tseq] = -1;
          unacked.push_back(item);
          far_unacked = unacked.size();
          if (unacked.size() == 1)
            timer = 0;
          next_tseq++;
          sent_count[vc]++;
          round_robin = vc + 1;
          // what the block takes while it must ignore phy_rx_data is never expected on host_rx
          if (rx_forbidden)
            rx_forbidden_sent++;
          else begin
            rx_expect[vc].push_back(next.expect_beat);
            if (next.has_completion)
              rx_expect[vc].push_back(next.completion);
          end
          rx_sent[vc]++;
          fresh = 1;
          return control(item.kind, item.vc, item.tail, item.tseq, item.ecrc, item.data);
        end
      end
    end
    return control(TYPE_IDLE, 0, 0, 0, 0, scoreboard::unique_data(0));
  endfunction

  function automatic bit corrupt_kind_matches(input int wanted, input logic [2:0] kind);
    case (wanted)
      1: return kind == TYPE_HEADER || kind == TYPE_DATA;
      2, 3: return kind == TYPE_IDLE;
      default: return 1;
    endcase
  endfunction

  // Link cycle

  initial forever begin
    @(posedge clk_link);
    #0.1;
    link_cycle++;
    rst_age = rst_link_n ? rst_age + 1 : 0;
    step();
  end

  task automatic step();
    logic [319:0] mpkt;
    bit fresh;
    bit corrupted;

    // receive what the block launched on this edge
    if (monitors_off)
      previous_valid = 0;
    else if (phy_tx_valid === 1'b1 && rst_age > 0) begin
      corrupted = 0;
      check_format(phy_tx_data);
      if (far_corrupt_from_dut > 0 && far_state == LINK_UP
          && corrupt_kind_matches(far_corrupt_from_dut_kind, phy_tx_data[2:0])) begin
        far_corrupt_from_dut--;
        corrupted = 1;
        last_corruption_cycle = link_cycle;
      end
      receive(phy_tx_data, corrupted);
      previous_valid = 1;
    end else begin
      previous_valid = 0;
      if (far_state == LINK_UP && !dut_lost) begin
        dut_lost = 1;
        note("far end sees phy_tx_valid low and waits for the block's INIT");
      end
    end

    if (far_restart_request) begin
      far_restart_request = 0;
      restart("requested by the test");
    end

    far_next_tseq = next_tseq;
    for (int vc = 0; vc < 4; vc++) begin
      far_outstanding[vc] = int'(seq_distance(sent_count[vc], dut_freed[vc]));
      far_available[vc] = int'(8'(dut_freed[vc] + 8'(SLOTS) - sent_count[vc]));
    end

    // replay timer
    if (far_state == LINK_UP && unacked.size() > 0) begin
      timer++;
      if (timer >= far_timeout)
        start_replay(1);
    end

    // drain of the receive slots
    for (int vc = 0; vc < 4; vc++)
      if (far_slots[vc] > 0 && !far_drain_stall[vc]) begin
        far_slots[vc]--;
        freed[vc]++;
      end

    // transmit
    if (far_gap_percent > 0 && $urandom_range(99) < far_gap_percent) begin
      phy_rx_valid = 0;
      phy_rx_data = {scoreboard::unique_data(0), 64'(TYPE_HEADER)};
      return;
    end
    if (!far_ack_freeze)
      frozen_rseq = rseq;
    mpkt = transmit(fresh);
    if (fresh && measure_start >= 0 && link_cycle >= measure_start && link_cycle < measure_end)
      measured_rx++;
    if (far_corrupt_to_dut > 0 && far_state == LINK_UP
        && corrupt_kind_matches(far_corrupt_to_dut_kind, mpkt[2:0])) begin
      far_corrupt_to_dut--;
      if (far_corrupt_to_dut_kind == 3)
        mpkt = seal({mpkt[319:3], 3'(5 + $urandom_range(2))});
      else begin
        int position;
        position = 64 + $urandom_range(255);
        mpkt[position] = !mpkt[position];
      end
      episode_open = 1;
      episode_errors = 0;
      episodes++;
      note($sformatf("far end corrupts a type %0d micropacket (tseq %0d)", mpkt[2:0], mpkt[13:6]));
    end
    phy_rx_valid = 1;
    phy_rx_data = mpkt;
    acked_history[link_cycle % 32] = acked_abs;
  endtask

endmodule
