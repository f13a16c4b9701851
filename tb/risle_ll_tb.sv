// Self-checking top-level testbench of Risle-LL
`timescale 1ns/1ps

module risle_ll_tb;
  import risle_ll_tb_pkg::*;

  // Clocks
  real link_period_ns = 1.0;
  real host_period_ns = 0.952;
  real scan_period_ns = 10.0;
  logic clk_link = 0;
  logic clk_host = 0;
  logic clk_scan = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", link_period_ns));
    forever #(link_period_ns / 2.0) clk_link = ~clk_link;
  end

  initial begin
    #0.313;
    forever #(host_period_ns / 2.0) clk_host = ~clk_host;
  end

  // Ports
  logic rst_link_n = 0;
  logic rst_host_n = 0;
  logic phy_rx_valid;
  logic [319:0] phy_rx_data;
  logic phy_tx_valid;
  logic [319:0] phy_tx_data;
  logic host_tx_valid;
  logic [255:0] host_tx_data;
  logic [23:0] host_tx_side;
  logic [3:0] host_tx_ready;
  logic host_rx_valid;
  logic [255:0] host_rx_data;
  logic [23:0] host_rx_side;
  logic host_rx_ready;
  logic host_wa_ready;
  logic host_wa_valid;
  logic [63:0] host_wa_addr;
  logic reg_req;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic scan_capture_host = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  risle_ll dut (
    .clk_link          (clk_link),
    .rst_link_n        (rst_link_n),
    .phy_rx_valid      (phy_rx_valid),
    .phy_rx_data       (phy_rx_data),
    .phy_tx_valid      (phy_tx_valid),
    .phy_tx_data       (phy_tx_data),
    .clk_host          (clk_host),
    .rst_host_n        (rst_host_n),
    .host_tx_valid     (host_tx_valid),
    .host_tx_data      (host_tx_data),
    .host_tx_side      (host_tx_side),
    .host_tx_ready     (host_tx_ready),
    .host_rx_valid     (host_rx_valid),
    .host_rx_data      (host_rx_data),
    .host_rx_side      (host_rx_side),
    .host_rx_ready     (host_rx_ready),
    .host_wa_valid     (host_wa_valid),
    .host_wa_addr      (host_wa_addr),
    .host_wa_ready     (host_wa_ready),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk_scan          (clk_scan),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_capture_host (scan_capture_host),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  far_end u_far (
    .clk_link     (clk_link),
    .rst_link_n   (rst_link_n),
    .phy_tx_valid (phy_tx_valid),
    .phy_tx_data  (phy_tx_data),
    .phy_rx_valid (phy_rx_valid),
    .phy_rx_data  (phy_rx_data)
  );

  host_agent u_host (
    .clk_host      (clk_host),
    .rst_host_n    (rst_host_n),
    .host_tx_valid (host_tx_valid),
    .host_tx_data  (host_tx_data),
    .host_tx_side  (host_tx_side),
    .host_tx_ready (host_tx_ready),
    .host_rx_valid (host_rx_valid),
    .host_rx_data  (host_rx_data),
    .host_rx_side  (host_rx_side),
    .host_rx_ready (host_rx_ready),
    .host_wa_valid (host_wa_valid),
    .host_wa_addr  (host_wa_addr),
    .host_wa_ready (host_wa_ready)
  );

  reg_master u_reg (
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // Vectors from the reference model
  logic [319:0] lcrc_vectors [64];
  logic [287:0] ecrc_vectors [48];
  logic [239:0] st_vectors [32];

  task automatic check_vectors();
    logic [15:0] crc;
    for (int index = 0; index < 64; index++)
      lcrc_vectors[index] = '0;
    $readmemh("tests/cases/lcrc_vectors.hex", lcrc_vectors);
    $readmemh("tests/cases/ecrc_vectors.hex", ecrc_vectors);
    $readmemh("tests/cases/st_vectors.hex", st_vectors);
    if (lcrc_vectors[0][63:48] !== 16'h4E5F || ecrc_vectors[0][287:272] !== 16'h832B)
      fail("vector files missing or not the reference model's");
    foreach (lcrc_vectors[index])
      if (lcrc(lcrc_vectors[index]) !== lcrc_vectors[index][63:48])
        fail($sformatf("bench LCRC of vector %0d is %h, the model's %h", index,
                       lcrc(lcrc_vectors[index]), lcrc_vectors[index][63:48]));
    crc = 16'hFFFF;
    foreach (ecrc_vectors[index]) begin
      if (ecrc_vectors[index][256])
        crc = 16'hFFFF;
      crc = ecrc_step(crc, ecrc_vectors[index][255:0]);
      if (ecrc_vectors[index][257] && crc !== ecrc_vectors[index][287:272])
        fail($sformatf("bench ECRC at vector line %0d is %h, the model's %h", index, crc,
                       ecrc_vectors[index][287:272]));
    end
    foreach (st_vectors[index]) begin
      logic [239:0] line;
      line = st_vectors[index];
      if (scoreboard::first_address(line[239:176], line[172:168], line[164:160], line[159:128], line[127:96],
                        line[95:64]) !== line[63:0])
        fail($sformatf("bench address of scheduled-transfer vector %0d differs from the model's", index));
    end
  endtask

  // Test state
  string test = "workload";
  int seed = 1;
  bit host_traffic[4] = '{default: 0};
  bit far_traffic[4] = '{default: 0};
  bit far_traffic_scheduled = 0;
  int message_max = 8;
  int bad_ecrc_percent = 0;
  localparam longint WATCHDOG_NS = 60000;
  int link_low_age = 0;
  int link_high_age = 0;
  int host_low_age = 0;
  int crossing_low_age = 0;

  // Monitors of the reset and scan rules
  initial forever begin
    @(posedge clk_link);
    #0.2;
    link_low_age = rst_link_n === 1'b0 ? link_low_age + 1 : 0;
    link_high_age = rst_link_n === 1'b1 ? link_high_age + 1 : 0;
    if (!monitors_off) begin
      if (link_low_age >= 2 && phy_tx_valid !== 1'b0)
        fail("phy_tx_valid is high while rst_link_n is low");
      if (link_high_age >= 4 && phy_tx_valid !== 1'b1)
        fail($sformatf("phy_tx_valid is %b outside a link reset", phy_tx_valid));
    end
  end

  initial forever begin
    @(posedge clk_host);
    #0.2;
    host_low_age = rst_host_n === 1'b0 ? host_low_age + 1 : 0;
    crossing_low_age = rst_link_n === 1'b0 || rst_host_n === 1'b0 ? crossing_low_age + 1 : 0;
    if (!monitors_off) begin
      if (host_low_age >= 2 && (host_rx_valid !== 1'b0 || host_wa_valid !== 1'b0 || reg_ack !== 1'b0))
        fail($sformatf("during a host reset host_rx_valid %b, host_wa_valid %b, reg_ack %b",
                       host_rx_valid, host_wa_valid, reg_ack));
      if (crossing_low_age >= 4 && (host_tx_ready !== 4'b0000 || host_rx_valid !== 1'b0 || host_wa_valid !== 1'b0))
        fail($sformatf("during a crossing reset host_tx_ready %b, host_rx_valid %b, host_wa_valid %b",
                       host_tx_ready, host_rx_valid, host_wa_valid));
      if (scan_en === 1'b0 && scan_out !== 16'h0000)
        fail($sformatf("scan_out is %h with scan_en low", scan_out));
    end
  end

  // Every output comes from a register of its own domain, so in functional
  // mode it changes only at a rising edge of that domain's clock.
  realtime link_edge_ns = 0;
  realtime host_edge_ns = 0;

  always @(posedge clk_link)
    link_edge_ns = $realtime;

  always @(posedge clk_host)
    host_edge_ns = $realtime;

  always @(phy_tx_valid or phy_tx_data)
    if (scan_mode === 1'b0 && $realtime != link_edge_ns)
      fail($sformatf("phy_tx outputs changed %0.3f ns after the rising edge of clk_link",
                     $realtime - link_edge_ns));

  always @(host_tx_ready or host_rx_valid or host_rx_data or host_rx_side or host_wa_valid or host_wa_addr
           or reg_ack or reg_rdata)
    if (scan_mode === 1'b0 && $realtime != host_edge_ns)
      fail($sformatf("host or register outputs changed %0.3f ns after the rising edge of clk_host",
                     $realtime - host_edge_ns));

  // Traffic sources
  initial forever begin
    @(posedge clk_link);
    for (int vc = 0; vc < 4; vc++) begin
      if (host_traffic[vc] && host_queue[vc].size() < 24)
        scoreboard::host_message(vc, $urandom_range(1, message_max));
      if (far_traffic[vc] && far_queue[vc].size() < 24) begin
        if (far_traffic_scheduled && vc == 3)
          scoreboard::far_st_message(3, 32'h0000_5A03, $urandom_range(7), $urandom_range(255) * 32,
                                     $urandom_range(15), $urandom_range(1, message_max), 0);
        else
          scoreboard::far_message(vc, $urandom_range(1, message_max), $urandom_range(99) < bad_ecrc_percent);
      end
    end
  end

  // Common tasks

  task automatic link_cycles(input int count);
    repeat (count) @(posedge clk_link);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(posedge clk_host);
  endtask

  task automatic all_traffic(input bit host_on, input bit far_on);
    for (int vc = 0; vc < 4; vc++) begin
      host_traffic[vc] = host_on;
      far_traffic[vc] = far_on;
    end
  endtask

  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata, input int start_ps = -1);
    int unsigned ticket;
    register_requests.push_back('{write, address, data, start_ps});
    register_issued++;
    ticket = register_issued;
    -> register_kick;
    wait (register_done == ticket);
    rdata = register_rdata;
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1, address, data, ignored);
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    register_access(0, address, 0, data);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_access(0, address, 0, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h (%s) reads %h, expected %h under mask %h", address, what,
                     data, expected, mask));
  endtask

  task automatic commit_context(input int row, input logic [7:0][31:0] words);
    for (int word = 0; word < 8; word++)
      write_register(REG_CONTEXT_STAGE + 10'(word), words[word]);
    write_register(REG_CONTEXT_COMMIT, row);
    st_table[row] = words;
  endtask

  task automatic check_context(input int row);
    for (int word = 0; word < 8; word++)
      expect_register(REG_CONTEXT + 10'(row * 8 + word), '1, st_table[row][word],
                      $sformatf("context %0d word %0d", row, word));
  endtask

  // OVERRUNS against the far end's timeout replays that began with a word sent
  // beyond its credits. A copy refused since the last replay of the pending
  // channel is counted by the block before the far end replays it, so we
  // expect one more there.
  task automatic check_overruns(input string what, input int pending_vc = -1);
    logic [31:0] expected;
    logic [31:0] value;
    for (int vc = 0; vc < 4; vc++) begin
      int count;
      count = far_overrun_replays[vc] + (vc == pending_vc);
      expected[8*vc +: 8] = count > 255 ? 8'd255 : 8'(count);
    end
    read_register(REG_OVERRUNS, value);
    if (value !== expected)
      fail($sformatf("%s: OVERRUNS reads %h, expected %h", what, value, expected));
  endtask

  task automatic reset_both();
    rst_link_n = 0;
    rst_host_n = 0;
    disturbance_time = $realtime;
    scoreboard::epoch_host_reset();
    scoreboard::epoch_link_reset();
    far_restart_request = 1;
    link_cycles(6);
    #($urandom_range(900) / 1000.0);
    rst_host_n = 1;
    #($urandom_range(900) / 1000.0);
    rst_link_n = 1;
  endtask

  task automatic wait_link_up(input int limit, input string what);
    int waited;
    waited = 0;
    while (far_state != LINK_UP && waited < limit) begin
      link_cycles(1);
      waited++;
    end
    if (far_state != LINK_UP)
      fail($sformatf("link not up %0d link cycles after %s", limit, what));
  endtask

  // After a reset of one domain the far end must first see the block's INIT.
  task automatic wait_relink(input int restarts_before, input int limit, input string what);
    int waited;
    waited = 0;
    while ((far_restarts == restarts_before || far_state != LINK_UP) && waited < limit) begin
      link_cycles(1);
      waited++;
    end
    if (far_state != LINK_UP || far_restarts == restarts_before)
      fail($sformatf("link not restarted and up %0d link cycles after %s", limit, what));
  endtask

  // The block sets its ready flag no sooner than one replay timeout after the
  // settings reach the link domain (the discard time), so the far end can go up
  // no sooner than that after the reset ends.
  task automatic check_discard_time(input longint released, input int timeout_cycles, input string what);
    if (far_up_cycle - released < timeout_cycles)
      fail($sformatf("%s: link up %0d link cycles after the reset ended, inside the discard time of %0d",
                     what, far_up_cycle - released, timeout_cycles));
  endtask

  task automatic bring_up(input int timeout_cycles);
    reset_both();
    if (timeout_cycles != 1024)
      write_register(REG_REPLAY_TIMEOUT, timeout_cycles);
    write_register(REG_CONTROL, 1);
    wait_link_up(2000, "bring-up");
  endtask

  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (!scoreboard::quiet() && waited < limit) begin
      link_cycles(1);
      waited++;
    end
    if (!scoreboard::quiet())
      scoreboard::report_not_quiet(what, limit);
  endtask

  // Replay timeout measured from the last advancing acknowledgment to the
  // first resent micropacket, with acknowledgments frozen at the far end.
  task automatic measure_replay_timeout(input int expected_cycles, input string what);
    longint gap;
    for (int vc = 0; vc < 4; vc++)
      host_traffic[vc] = 1;
    link_cycles(40);
    first_duplicate_cycle = -1;
    dut_replay_starts.delete();
    dut_replay_first.delete();
    dut_replay_length.delete();
    far_ack_freeze = 1;
    link_cycles(5);
    while (dut_replay_starts.size() < 2 && link_cycle - last_ack_advance_cycle < 2 * expected_cycles + 400)
      link_cycles(1);
    gap = first_duplicate_cycle - last_ack_advance_cycle;
    far_ack_freeze = 0;
    // the timer restarts when a replay starts
    if (dut_replay_starts.size() < 2)
      fail($sformatf("%s: no second replay with acknowledgments frozen", what));
    else if (dut_replay_starts[1] - dut_replay_starts[0] < expected_cycles
             || dut_replay_starts[1] - dut_replay_starts[0] > expected_cycles + 8)
      fail($sformatf("%s: second replay began %0d link cycles after the first, timeout %0d",
                     what, dut_replay_starts[1] - dut_replay_starts[0], expected_cycles));
    for (int vc = 0; vc < 4; vc++)
      host_traffic[vc] = 0;
    if (first_duplicate_cycle < 0)
      fail($sformatf("%s: no replay within %0d link cycles of the last acknowledgment",
                     what, expected_cycles + 400));
    else if (gap < expected_cycles || gap > expected_cycles + 30)
      fail($sformatf("%s: replay began %0d link cycles after the last acknowledgment, timeout %0d",
                     what, gap, expected_cycles));
    else
      note($sformatf("%s: replay began %0d link cycles after the last acknowledgment and again %0d later",
                     what, gap, dut_replay_starts.size() > 1 ? dut_replay_starts[1] - dut_replay_starts[0] : -1));
    wait_quiet(3000, what);
  endtask

  task automatic print_ratio(input string name, input int unsigned count, input int unsigned window);
    int unsigned whole;
    int unsigned fraction;
    whole = count / window;
    fraction = longint'(count % window) * 1000000 / window;
    $display("FIGURE %s %0d.%06d", name, whole, fraction);
  endtask

  task automatic finish_run();
    for (int vc = 0; vc < 4; vc++) begin
      if (scoreboard::undelivered(0, vc) > 0)
        fail($sformatf("channel %0d: %0d beats taken on host_tx never reached the far end",
                       vc, scoreboard::undelivered(0, vc)));
      if (scoreboard::undelivered(1, vc) > 0)
        fail($sformatf("channel %0d: %0d beats sent by the far end never reached host_rx",
                       vc, scoreboard::undelivered(1, vc)));
    end
    if (wa_expect.size() > 0 || wa_seen.size() > 0)
      fail($sformatf("%0d addresses awaited and %0d unmatched on host_wa", wa_expect.size(), wa_seen.size()));
    $display("summary: host_tx taken %0d %0d %0d %0d, far end received %0d %0d %0d %0d",
             tx_taken[0], tx_taken[1], tx_taken[2], tx_taken[3],
             tx_received[0], tx_received[1], tx_received[2], tx_received[3]);
    $display("summary: far end sent %0d %0d %0d %0d, host_rx delivered %0d %0d %0d %0d, %0d completions, %0d addresses",
             rx_sent[0], rx_sent[1], rx_sent[2], rx_sent[3],
             rx_delivered[0], rx_delivered[1], rx_delivered[2], rx_delivered[3], completions, wa_delivered);
    $display("summary: %0d far-end replays, %0d ERRORs sent by the far end, %0d by the block, %0d resent micropackets from the block, %0d register accesses",
             far_replays, far_errors_sent, dut_errors_seen, dut_replays_seen, u_reg.accesses);
    $display("summary: lost at resets %0d host beats and %0d far-end beats, %0d far-end beats sent while the block had to ignore them",
             tx_dropped, rx_dropped, rx_forbidden_sent);
    $display("summary: at most %0d micropackets from the block beyond the far end's acknowledgment", dut_unacked_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endtask

  initial begin
    while ($realtime < WATCHDOG_NS)
      #100;
    fail($sformatf("watchdog: test %s still running after %0d ns", test, WATCHDOG_NS));
    finish_run();
  end

  // Tests

  task automatic test_workload();
    logic [7:0][31:0] words;
    bring_up(1024);
    words = scoreboard::context_words(32'h0000_5A03, 1, 12, 9, 64'h0000_0040_0000_0000, 32'hFFFF_FFE0);
    commit_context(3, words);
    far_traffic_scheduled = 1;
    message_max = 8;
    all_traffic(1, 1);
    link_cycles(1500);
    measure_start = link_cycle + 1;
    measure_end = measure_start + 5000;
    link_cycles(5002);
    all_traffic(0, 0);
    wait_quiet(4000, "workload");
    print_ratio("tx_mpkt_per_cycle", measured_tx, 5000);
    print_ratio("rx_mpkt_per_cycle", measured_rx, 5000);
    $display("FIGURE ack_latency_cycles %0d", ack_latency_max);
    if (measured_tx != 5000 || measured_rx != 5000)
      fail($sformatf("throughput %0d and %0d payload micropackets in 5000 link cycles, expected one per cycle",
                     measured_tx, measured_rx));
    if (ack_latency_samples == 0)
      fail("no acknowledgment latency measured");
    if (far_replays != 0 || dut_replays_seen != 0)
      fail($sformatf("%0d far-end replays and %0d resent micropackets from the block on a clean link",
                     far_replays, dut_replays_seen));
  endtask

  task automatic test_stream();
    int delivered_start;
    int replays_before;
    logic [255:0] beats[$];
    bring_up(1024);

    // one channel alone, 1,000 beats back to back
    host_tx_only = 2;
    for (int message = 0; message < 100; message++)
      scoreboard::host_message(2, 10);
    while (tx_received[2] == 0)
      link_cycles(1);
    measure_start = link_cycle + 30;
    measure_end = measure_start + 800;
    link_cycles(850);
    if (measured_tx != 800)
      fail($sformatf("channel 2 alone sent %0d payload micropackets in 800 link cycles", measured_tx));
    wait_quiet(2000, "one channel streaming");
    note($sformatf("channel 2 alone: longest run of back-to-back beats %0d, %0d micropackets in 800 link cycles",
                   tx_streak_max[2], measured_tx));
    if (tx_streak_max[2] < 300)
      fail($sformatf("channel 2 alone took only %0d beats back to back", tx_streak_max[2]));
    host_tx_only = -1;
    measure_start = -1;

    // four channels with host_rx_ready low for 256 cycles
    replays_before = far_replays;
    for (int vc = 0; vc < 4; vc++)
      far_traffic[vc] = 1;
    link_cycles(300);
    host_rx_hold = 1;
    host_cycles(256);
    // The four backlogs leave round-robin. A channel whose next slot lies in
    // the bank being written loses its turn, so we allow the three others two
    // turns and one beat more.
    scoreboard::watch_drain(7);
    host_rx_hold = 0;
    link_cycles(600);
    scoreboard::watch_drain(-1);
    all_traffic(0, 0);
    wait_quiet(3000, "host_rx_ready held low");
    check_overruns("after host_rx_ready held low");

    // scheduled transfers on channels 1 and 2 with host_wa_ready low for 256 cycles
    commit_context(1, scoreboard::context_words(32'h0000_0101, 1, 10, 8, 64'h1000_0000, 32'hFFFF_FFE0));
    commit_context(2, scoreboard::context_words(32'h0000_0202, 1, 11, 7, 64'h2000_0000, 32'hFFFF_FFE0));
    for (int message = 0; message < 40; message++) begin
      scoreboard::far_st_message(1, 32'h0000_0101, message, 0, 0, 6, 0);
      scoreboard::far_st_message(2, 32'h0000_0202, message, 64, 1, 6, 0);
    end
    far_traffic[0] = 1;
    far_traffic[3] = 1;
    link_cycles(100);
    host_wa_hold = 1;
    delivered_start = rx_delivered[0] + rx_delivered[3];
    host_cycles(256);
    if (rx_delivered[0] + rx_delivered[3] - delivered_start < 100)
      fail($sformatf("channels 0 and 3 delivered only %0d beats while host_wa_ready was low",
                     rx_delivered[0] + rx_delivered[3] - delivered_start));
    host_wa_hold = 0;
    link_cycles(300);
    all_traffic(0, 0);
    wait_quiet(4000, "host_wa_ready held low");
    if (far_replays != replays_before)
      fail($sformatf("%0d far-end replays while the host held back: the block lost micropackets",
                     far_replays - replays_before));

    // the model's ECRC vectors in both directions, and one bad ECRC
    foreach (ecrc_vectors[index]) begin
      beats.push_back(ecrc_vectors[index][255:0]);
      if (ecrc_vectors[index][257]) begin
        scoreboard::host_send(index % 4, beats);
        host_queue[index % 4][$].ecrc = ecrc_vectors[index][287:272];
        scoreboard::far_send(index % 4, beats, 0);
        beats.delete();
      end
    end
    scoreboard::far_message(0, 3, 1);
    wait_quiet(2000, "ECRC vectors");
    expect_register(REG_ERRORS, 32'h0000_FFFF, ecrc_errors_sent, "ERRORS ECRC count");
  endtask

  task automatic settle_episode(input string what);
    int waited;
    waited = 0;
    while (episode_open && waited < 400) begin
      link_cycles(1);
      waited++;
      if (waited >= 150 && far_unacked < 40)
        break;
    end
    if (episode_errors != 1)
      fail($sformatf("%s: the block sent %0d ERRORs for one bad micropacket, expected exactly one",
                     what, episode_errors));
    episode_open = 0;
  endtask

  // STATUS replay and LCRC error counts against the bench's own since the
  // last clear: replays seen going back in the block's stream, and the far
  // end's bad micropackets.
  int status_replays_base = 0;
  int status_errors_base = 0;

  task automatic check_status_counts(input string what);
    logic [31:0] status;
    logic [7:0] replays;
    logic [7:0] lcrc_errors;
    replays = 8'(dut_replay_starts.size() - status_replays_base);
    lcrc_errors = 8'(episodes - status_errors_base);
    read_register(REG_STATUS, status);
    if (status[23:16] !== replays || status[31:24] !== lcrc_errors)
      fail($sformatf("%s: STATUS counts %0d replays and %0d LCRC errors, expected %0d and %0d",
                     what, status[23:16], status[31:24], replays, lcrc_errors));
  endtask

  // A burst of bad micropackets to the block, then replays with the far end's
  // acknowledgments frozen until the block has started replays_target since
  // the base, with one of them restarted by an ERROR.
  task automatic status_step(input int bad, input int bad_kind, input int replays_target, input string what);
    int errors_before;
    int replays_before;
    int waited;

    // one ERROR for the whole burst
    errors_before = dut_errors_seen;
    far_corrupt_to_dut_kind = bad_kind;
    far_corrupt_to_dut = bad;
    while (far_corrupt_to_dut > 0)
      link_cycles(1);
    link_cycles(30);
    if (dut_errors_seen - errors_before != 1)
      fail($sformatf("%s: the block sent %0d ERRORs for %0d bad micropackets in a row, expected one",
                     what, dut_errors_seen - errors_before, bad));
    episode_open = 0;
    scoreboard::far_message(0, 2, 0);
    wait_quiet(1000, what);

    // replays on the block's timeout
    replays_before = dut_replay_starts.size();
    far_ack_freeze = 1;
    scoreboard::host_message(1, 8);
    waited = 0;
    while (dut_replay_starts.size() == replays_before && waited < 500) begin
      link_cycles(1);
      waited++;
    end

    // an ERROR during the replay sends the block back to the oldest again
    replays_before = dut_replay_starts.size();
    far_corrupt_from_dut_kind = 1;
    far_corrupt_from_dut = 1;
    link_cycles(16);
    if (dut_replay_starts.size() != replays_before + 1)
      fail($sformatf("%s: %0d replay starts within 16 link cycles of an ERROR during a replay, expected one",
                     what, dut_replay_starts.size() - replays_before));
    else if (dut_replay_first[$] != dut_replay_first[$ - 1])
      fail($sformatf("%s: replay after an ERROR began at tseq %0d, the oldest unacknowledged is %0d",
                     what, 8'(dut_replay_first[$]), 8'(dut_replay_first[$ - 1])));

    waited = 0;
    while (dut_replay_starts.size() - status_replays_base < replays_target && waited < 20000) begin
      link_cycles(1);
      waited++;
    end
    far_ack_freeze = 0;
    if (dut_replay_starts.size() - status_replays_base != replays_target)
      fail($sformatf("%s: %0d replays with acknowledgments frozen, expected %0d", what,
                     dut_replay_starts.size() - status_replays_base, replays_target));
    wait_quiet(2000, what);
    link_cycles(20);
    check_status_counts(what);
  endtask

  task automatic test_link_errors();
    int lcrc_errors;
    int replays_before;
    int restarts_before;
    logic [31:0] status;
    bring_up(1024);
    message_max = 6;
    all_traffic(1, 1);
    link_cycles(200);
    lcrc_errors = 0;

    // bad LCRC on payload micropackets to the block, some across the sequence wrap
    for (int episode = 0; episode < 8; episode++) begin
      if (episode >= 4)
        while (far_next_tseq != 8'(249 + episode))
          link_cycles(1);
      far_corrupt_to_dut_kind = 1;
      far_corrupt_to_dut = 1;
      while (far_corrupt_to_dut > 0)
        link_cycles(1);
      lcrc_errors++;
      settle_episode($sformatf("payload episode %0d", episode));
    end

    // a bad IDLE, then new micropackets accepted before the far end's replay (R6)
    for (int episode = 0; episode < 3; episode++) begin
      replays_before = far_replays;
      far_tx_enable = 0;
      link_cycles(3);
      far_corrupt_to_dut_kind = 2;
      far_corrupt_to_dut = 1;
      while (far_corrupt_to_dut > 0)
        link_cycles(1);
      far_tx_enable = 1;
      lcrc_errors++;
      settle_episode($sformatf("IDLE episode %0d", episode));
      if (far_replays == replays_before)
        fail("the far end did not replay after the block's ERROR");
    end

    // an unknown type with a good LCRC is handled as a bad LCRC
    far_tx_enable = 0;
    link_cycles(3);
    far_corrupt_to_dut_kind = 3;
    far_corrupt_to_dut = 1;
    while (far_corrupt_to_dut > 0)
      link_cycles(1);
    far_tx_enable = 1;
    lcrc_errors++;
    settle_episode("unknown type");
    read_register(REG_STATUS, status);
    if (status[31:24] !== 8'(lcrc_errors))
      fail($sformatf("STATUS counts %0d LCRC errors received, the far end sent %0d", status[31:24], lcrc_errors));

    // bad LCRC on the block's micropackets, some across its sequence wrap
    for (int episode = 0; episode < 8; episode++) begin
      replays_before = dut_replays_seen;
      if (episode >= 4 && episode < 7)
        while (dut_last_tseq != 8'(250 + episode))
          link_cycles(1);
      // the block sends IDLE only when its host stops
      if (episode == 7) begin
        for (int vc = 0; vc < 4; vc++)
          host_traffic[vc] = 0;
        link_cycles(200);
      end
      far_corrupt_from_dut_kind = episode == 7 ? 2 : 1;
      far_corrupt_from_dut = 1;
      while (far_corrupt_from_dut > 0)
        link_cycles(1);
      link_cycles(150);
      if (far_corrupt_from_dut_kind == 1 && dut_replays_seen == replays_before)
        fail($sformatf("block did not replay after ERROR (episode %0d)", episode));
    end
    for (int vc = 0; vc < 4; vc++)
      host_traffic[vc] = 1;

    // acknowledgments lost just before the far end's timeout: the far end
    // replays micropackets that the block already holds (R6)
    for (int episode = 0; episode < 3; episode++) begin
      replays_before = far_replays;
      far_timeout = 14;
      far_corrupt_from_dut_kind = 0;
      far_corrupt_from_dut = 16;
      while (far_corrupt_from_dut > 0)
        link_cycles(1);
      link_cycles(60);
      far_timeout = 200;
      if (far_replays == replays_before)
        fail("far end did not time out with its acknowledgments lost");
      link_cycles(100);
    end

    all_traffic(0, 0);
    wait_quiet(4000, "link errors");
    read_register(REG_STATUS, status);
    if (status[23:16] == 0)
      fail("STATUS counts no replay");
    if (status[0] !== 1'b1)
      fail("STATUS.link_up is 0 on a running link");
    check_overruns("after link errors");
    check_status_counts("after link errors");

    // Both counts from zero after a link reset, exactly, through 85, 170 and
    // 255 and past the wrap. A short timeout keeps the replays quick.
    write_register(REG_REPLAY_TIMEOUT, 24);
    restarts_before = far_restarts;
    link_reset_pulse(10);
    wait_relink(restarts_before, 3000, "link reset before the STATUS counts");
    status_replays_base = dut_replay_starts.size();
    status_errors_base = episodes;
    link_cycles(50);
    check_status_counts("STATUS counts after a link reset");
    status_step(85, 2, 85, "STATUS counts at 85");
    status_step(85, 3, 170, "STATUS counts at 170");
    status_step(85, 2, 255, "STATUS counts at 255");
    status_step(45, 3, 300, "STATUS counts past the wrap");

    // a link restart clears them
    far_restart_request = 1;
    link_cycles(5);
    wait_link_up(2000, "INIT on a running link after the STATUS counts");
    status_replays_base = dut_replay_starts.size();
    status_errors_base = episodes;
    link_cycles(50);
    check_status_counts("STATUS counts after a link restart");
  endtask

  task automatic test_replay_credit();
    int received_before;
    int replays_before;
    longint first_received;
    logic [7:0] freed_before [4];
    bring_up(300);

    // replay timeout
    measure_replay_timeout(300, "timeout 300");
    write_register(REG_REPLAY_TIMEOUT, 150);
    link_cycles(20);
    measure_replay_timeout(150, "timeout 150");
    expect_register(REG_REPLAY_TIMEOUT, 32'h0000_FFFF, 150, "REPLAY_TIMEOUT");

    // a timeout of 0 is taken as 1: one message is resent within a few cycles
    write_register(REG_REPLAY_TIMEOUT, 0);
    link_cycles(20);
    far_ack_freeze = 1;
    first_duplicate_cycle = -1;
    received_before = tx_received[0];
    scoreboard::host_message(0, 3);
    while (tx_received[0] == received_before)
      link_cycles(1);
    first_received = link_cycle;
    link_cycles(60);
    note($sformatf("timeout 0: first resend %0d link cycles after the first transmission",
                   first_duplicate_cycle - first_received));
    if (first_duplicate_cycle < 0 || first_duplicate_cycle - first_received > 30)
      fail($sformatf("timeout 0: first resend %0d link cycles after the first transmission, expected within 30",
                     first_duplicate_cycle < 0 ? -1 : first_duplicate_cycle - first_received));
    far_ack_freeze = 0;
    write_register(REG_REPLAY_TIMEOUT, 150);
    wait_quiet(3000, "timeout 0");

    // the far end stops freeing channel 2: the block stops at 128 micropackets
    far_drain_stall[2] = 1;
    host_traffic[2] = 1;
    host_traffic[0] = 1;
    while (far_slots[2] < SLOTS && link_cycle < 40000)
      link_cycles(1);
    received_before = tx_received[0];
    link_cycles(300);
    if (far_slots[2] != SLOTS)
      fail($sformatf("channel 2 holds %0d slots at the far end, expected all 128", far_slots[2]));
    if (host_tx_ready[2] !== 1'b0)
      fail("host_tx_ready[2] is high with channel 2 out of credits and its queue full");
    if (tx_received[0] - received_before < 200)
      fail($sformatf("channel 0 sent only %0d micropackets while channel 2 had no credits",
                     tx_received[0] - received_before));
    expect_register(REG_CREDITS, 32'h00FF_0000, 0, "CREDITS of channel 2 exhausted");
    far_drain_stall[2] = 0;
    link_cycles(300);
    all_traffic(0, 0);
    wait_quiet(3000, "transmit credits");
    // the last credits take a few cycles to cross to the host side
    link_cycles(64);
    expect_register(REG_CREDITS, '1, 32'h8080_8080, "CREDITS with the link idle");

    // With the host stopped the far end gets exactly 128 credits on every
    // channel. The 512 held slots then drain, and a micropacket refused on the
    // way in would show as a far-end replay.
    replays_before = far_replays;
    host_rx_hold = 1;
    for (int vc = 0; vc < 4; vc++)
      for (int message = 0; message < 30; message++)
        scoreboard::far_message(vc, 5, 0);
    link_cycles(700);
    for (int vc = 0; vc < 4; vc++) begin
      freed_before[vc] = dut_freed_seen[vc];
      if (far_outstanding[vc] != SLOTS)
        fail($sformatf("far end has %0d micropackets outstanding on channel %0d, expected 128",
                       far_outstanding[vc], vc));
    end
    if (far_unacked != 0)
      fail($sformatf("far end has %0d micropackets unacknowledged with the receive buffer full", far_unacked));
    link_cycles(200);
    for (int vc = 0; vc < 4; vc++)
      if (dut_freed_seen[vc] != freed_before[vc])
        fail($sformatf("block returned credits for channel %0d while the host drained nothing", vc));
    host_rx_hold = 0;
    wait_quiet(4000, "receive credits");
    check_overruns("after all four receive queues held 128 slots");
    if (far_replays != replays_before)
      fail($sformatf("%0d far-end replays while the receive buffer filled and drained",
                     far_replays - replays_before));
  endtask

  task automatic st_transfer(input int row, input logic [31:0] tid, input logic [63:0] base,
                             input logic [4:0] buffer_shift, input logic [4:0] block_shift,
                             input logic [31:0] bytes_left);
    commit_context(row, scoreboard::context_words(tid, 1, buffer_shift, block_shift, base, bytes_left));
  endtask

  task automatic test_scheduled();
    bring_up(1024);
    host_rx_ready_percent = 80;
    host_wa_ready_percent = 70;

    // the model's address vectors, rows 32 to 63 (more transfers than match entries)
    foreach (st_vectors[index]) begin
      logic [239:0] line;
      line = st_vectors[index];
      commit_context(32 + index, scoreboard::context_words(32'h100 * index + 32 + index, 1, line[172:168], line[164:160],
                                               line[239:176], 64));
    end
    foreach (st_vectors[index]) begin
      logic [239:0] line;
      int vc;
      line = st_vectors[index];
      vc = 1 + index % 3;
      scoreboard::far_st_message(vc, 32'h100 * index + 32 + index, line[159:128], line[127:96], line[95:64], 2, 0);
      if (far_queue[vc][$ - 1].expect_beat.address !== line[63:0])
        fail($sformatf("scheduled-transfer vector %0d: bench address %h, the model's %h", index,
                       far_queue[vc][$ - 1].expect_beat.address, line[63:0]));
    end
    wait_quiet(5000, "address vectors");
    check_context(40);

    // channels 1 and 3 interleaved (R4)
    st_transfer(1, 32'h0000_0AC1, 64'h0000_7000_0000_0000, 12, 10, 6 * 4 * 32);
    st_transfer(3, 32'h0000_0BC3, 64'h0000_8000_0000_1000, 13, 9, 6 * 4 * 32);
    for (int message = 0; message < 6; message++) begin
      scoreboard::far_st_message(1, 32'h0000_0AC1, message, 32 * message, 0, 4, 0);
      scoreboard::far_st_message(3, 32'h0000_0BC3, 0, 0, message, 4, 0);
    end
    wait_quiet(3000, "channels 1 and 3 interleaved");
    check_context(1);
    check_context(3);

    // twenty transfers in turn, so every parameter micropacket misses
    for (int transfer = 0; transfer < 20; transfer++)
      st_transfer(10 + transfer, 32'h0002_0000 + 10 + transfer, 64'h10_0000 * transfer, 8, 6, 3 * 2 * 32);
    for (int round = 0; round < 3; round++)
      for (int transfer = 0; transfer < 20; transfer++)
        scoreboard::far_st_message(1 + transfer % 3, 32'h0002_0000 + 10 + transfer, round, 0, transfer, 2, 0);
    wait_quiet(5000, "twenty transfers");
    check_context(10);
    check_context(29);

    // context reuse (R3): A completes, B takes row 5, other transfers cycle the entries
    st_transfer(5, 32'h0000_0045, 64'hA000_0000, 10, 6, 2 * 2 * 32);
    scoreboard::far_st_message(2, 32'h0000_0045, 0, 0, 0, 2, 0);
    scoreboard::far_st_message(2, 32'h0000_0045, 1, 0, 0, 2, 0);
    wait_quiet(2000, "transfer A");
    st_transfer(5, 32'h0000_0085, 64'hB000_0000, 10, 6, 3 * 2 * 32);
    for (int transfer = 0; transfer < 17; transfer++) begin
      st_transfer(40 + transfer, 32'h0003_0000 + 40 + transfer, 64'h20_0000 * transfer, 8, 6, 32'h10000);
      scoreboard::far_st_message(1 + transfer % 3, 32'h0003_0000 + 40 + transfer, 0, 0, 0, 1, 0);
    end
    scoreboard::far_st_message(2, 32'h0000_0085, 0, 0, 0, 2, 0);
    scoreboard::far_st_message(2, 32'h0000_0085, 1, 32, 0, 2, 0);
    wait_quiet(3000, "transfer B in row 5");
    check_context(5);
    st_transfer(5, 32'h0000_0045, 64'hC000_0000, 10, 6, 2 * 32);
    scoreboard::far_st_message(1, 32'h0000_0045, 2, 0, 0, 2, 0);
    wait_quiet(2000, "transfer ID 0x45 reused");
    check_context(5);

    // a channel stopped in mid-transfer while the others bring sixteen more transfers
    st_transfer(60, 32'h0000_00FC, 64'hD000_0000, 9, 6, 32'h1000);
    far_pause_after[1] = 4;
    scoreboard::far_st_message(1, 32'h0000_00FC, 1, 0, 0, 6, 0);
    link_cycles(60);
    for (int transfer = 0; transfer < 16; transfer++) begin
      st_transfer(10 + transfer, 32'h0004_0000 + 10 + transfer, 64'h30_0000 * transfer, 8, 6, 32'h10000);
      scoreboard::far_st_message(2 + transfer % 2, 32'h0004_0000 + 10 + transfer, 0, 0, 0, 2, 0);
    end
    // idle rows read while the table is busy
    check_context(1);
    check_context(3);
    while (far_queue[2].size() + far_queue[3].size() + scoreboard::undelivered(1, 2) + scoreboard::undelivered(1, 3) > 0
           && link_cycle < 200000)
      link_cycles(1);
    far_pause_after[1] = -1;
    wait_quiet(3000, "channel 1 resumed");
    check_context(60);

    // a commit to a context whose transfer is active
    st_transfer(61, 32'h0000_013D, 64'hE000_0000, 9, 6, 8 * 32);
    scoreboard::far_st_message(3, 32'h0000_013D, 0, 0, 0, 3, 0);
    wait_quiet(2000, "transfer in row 61");
    check_context(61);
    st_transfer(61, 32'h0000_013D, 64'hF000_0000, 9, 6, 3 * 32);
    scoreboard::far_st_message(3, 32'h0000_013D, 1, 0, 0, 3, 0);
    wait_quiet(2000, "transfer in row 61 after its commit");
    check_context(61);

    // transfer-ID misses: an invalid row and a row that holds another ID
    commit_context(7, scoreboard::context_words(32'h0000_0007, 0, 9, 6, 64'h1_0000, 32'h100));
    st_transfer(8, 32'h0000_0008, 64'h2_0000, 9, 6, 32'h100);
    scoreboard::far_st_message(1, 32'h0000_0007, 0, 0, 0, 2, 0);
    scoreboard::far_st_message(3, 32'h0000_0048, 0, 0, 0, 2, 0);
    wait_quiet(2000, "transfer-ID misses");
    expect_register(REG_ERRORS, 32'hFFFF_0000, st_misses_sent << 16, "ERRORS transfer-ID misses");

    // channel 0 is never scheduled, data past the end of a transfer, a bad ECRC
    scoreboard::far_st_message(0, 32'h0000_0008, 0, 0, 0, 2, 0);
    st_transfer(62, 32'h0000_007E, 64'h3_0000, 9, 6, 2 * 32);
    scoreboard::far_st_message(2, 32'h0000_007E, 0, 0, 0, 4, 0);
    st_transfer(63, 32'h0000_00BF, 64'h4_0000, 9, 6, 8 * 32);
    scoreboard::far_st_message(3, 32'h0000_00BF, 0, 0, 0, 3, 1);
    wait_quiet(2000, "end of transfers");
    check_context(62);
    check_context(63);
    expect_register(REG_ERRORS, 32'h0000_FFFF, ecrc_errors_sent, "ERRORS ECRC count");

    // Data past the end of transfers on channels 1 and 2. Channel 2 pauses
    // after two beats past the end while a message on channel 0 is delivered,
    // and its message must still count once in ERRORS.
    st_transfer(20, 32'h0000_0214, 64'h5_0000, 9, 6, 32);
    st_transfer(21, 32'h0000_0315, 64'h6_0000, 9, 6, 32);
    scoreboard::far_st_message(1, 32'h0000_0214, 0, 0, 0, 4, 0);
    wait_quiet(2000, "data past the end on channel 1");
    far_pause_after[2] = 5;
    scoreboard::far_st_message(2, 32'h0000_0315, 0, 0, 0, 6, 0);
    while (far_queue[2].size() > 3 || scoreboard::undelivered(1, 2) > 0)
      link_cycles(1);
    scoreboard::far_message(0, 1, 0);
    while (far_queue[0].size() + scoreboard::undelivered(1, 0) > 0)
      link_cycles(1);
    far_pause_after[2] = -1;
    wait_quiet(2000, "data past the end on channel 2");
    check_context(20);
    check_context(21);
    expect_register(REG_ERRORS, 32'hFFFF_0000, st_error_messages_sent << 16, "ERRORS messages with st_error");
    check_overruns("after scheduled transfers");
    host_rx_ready_percent = 100;
    host_wa_ready_percent = 100;
  endtask

  task automatic test_registers();
    logic [31:0] shadow [8];
    logic [9:0] unmapped [6];
    int stage_word;
    int restarts_before;
    int ready_before;
    longint released;
    unmapped = '{10'h007, 10'h00F, 10'h019, 10'h01F, 10'h100, 10'h1FF};

    // reset values, before the link is enabled
    reset_both();
    ready_before = dut_ready_inits;
    expect_register(REG_ID, '1, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'h1, 0, "CONTROL");
    expect_register(REG_REPLAY_TIMEOUT, 32'hFFFF, 1024, "REPLAY_TIMEOUT");
    expect_register(REG_STATUS, 32'hFFFF_FFFD, 0, "STATUS");
    expect_register(REG_ERRORS, '1, 0, "ERRORS");
    expect_register(REG_CREDITS, '1, 0, "CREDITS");
    expect_register(REG_OVERRUNS, '1, 0, "OVERRUNS");
    for (int word = 0; word < 8; word++)
      expect_register(REG_CONTEXT_STAGE + 10'(word), '1, 0, "CONTEXT_STAGE");
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], '1, 0, "unmapped address");
    end

    // read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_ERRORS, 32'hFFFF_FFFF);
    write_register(REG_CREDITS, 32'hFFFF_FFFF);
    write_register(REG_OVERRUNS, 32'hFFFF_FFFF);
    expect_register(REG_ID, '1, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'hFFFF_FFFD, 0, "STATUS after a write");
    expect_register(REG_ERRORS, '1, 0, "ERRORS after a write");
    expect_register(REG_CREDITS, '1, 0, "CREDITS after a write");
    expect_register(REG_OVERRUNS, '1, 0, "OVERRUNS after a write");

    if (dut_ready_inits != ready_before || far_state == LINK_UP)
      fail("block set the INIT ready flag before CONTROL.link_enable was written");

    // read and write fields
    write_register(REG_REPLAY_TIMEOUT, 32'hABCD_0123);
    expect_register(REG_REPLAY_TIMEOUT, 32'hFFFF, 32'h0123, "REPLAY_TIMEOUT");
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 32'h1, 0, "CONTROL");
    write_register(REG_REPLAY_TIMEOUT, 400);
    write_register(REG_CONTROL, 1);
    expect_register(REG_CONTROL, 32'h1, 1, "CONTROL");
    wait_link_up(2000, "link enable");
    link_cycles(100);
    expect_register(REG_STATUS, 32'h0000_FF03, 32'h3, "STATUS with the link up and idle");
    expect_register(REG_CREDITS, '1, 32'h8080_8080, "CREDITS with the link up");

    // data held exactly four host cycles, at random phases, with traffic (R5)
    all_traffic(1, 1);
    for (int word = 0; word < 8; word++)
      shadow[word] = 0;
    for (int access = 0; access < 160; access++) begin
      stage_word = $urandom_range(7);
      register_gap_ps = access % 4 == 0 ? 0 : 3000;
      if ($urandom_range(1) == 1) begin
        shadow[stage_word] = $urandom;
        write_register(REG_CONTEXT_STAGE + 10'(stage_word), shadow[stage_word]);
      end else
        expect_register(REG_CONTEXT_STAGE + 10'(stage_word), '1, shadow[stage_word], "CONTEXT_STAGE");
    end
    register_gap_ps = 1500;
    for (int word = 0; word < 8; word++)
      expect_register(REG_CONTEXT_STAGE + 10'(word), '1, shadow[word], "CONTEXT_STAGE");
    write_register(REG_CONTEXT_COMMIT, 9);
    for (int word = 0; word < 8; word++)
      st_table[9][word] = shadow[word];
    check_context(9);
    all_traffic(0, 0);
    wait_quiet(3000, "register accesses with traffic");

    // settings written an even and an odd number of times, then a link reset (R8)
    write_register(REG_REPLAY_TIMEOUT, 500);
    write_register(REG_REPLAY_TIMEOUT, 250);
    write_register(REG_CONTROL, 1);
    write_register(REG_CONTROL, 1);
    restarts_before = far_restarts;
    link_reset_pulse(12);
    released = link_cycle;
    wait_relink(restarts_before, 3000, "link reset after even writes");
    check_discard_time(released, 250, "link reset after even writes");
    measure_replay_timeout(250, "timeout after even writes and a link reset");
    write_register(REG_REPLAY_TIMEOUT, 600);
    write_register(REG_REPLAY_TIMEOUT, 180);
    write_register(REG_REPLAY_TIMEOUT, 330);
    write_register(REG_CONTROL, 1);
    restarts_before = far_restarts;
    link_reset_pulse(12);
    released = link_cycle;
    wait_relink(restarts_before, 3000, "link reset after odd writes");
    check_discard_time(released, 330, "link reset after odd writes");
    measure_replay_timeout(330, "timeout after odd writes and a link reset");
    expect_register(REG_REPLAY_TIMEOUT, 32'hFFFF, 330, "REPLAY_TIMEOUT after a link reset");
  endtask

  // The release lands at a random phase of the link clock unless phase_ps gives one
  task automatic link_reset_pulse(input int cycles, input int phase_ps = -1);
    rst_link_n = 0;
    disturbance_time = $realtime;
    scoreboard::epoch_link_reset();
    link_cycles(cycles);
    if (phase_ps < 0)
      #($urandom_range(900) / 1000.0);
    else
      #(phase_ps / 1000.0);
    rst_link_n = 1;
  endtask

  task automatic host_reset_pulse(input int cycles);
    while (register_issued != register_done)
      host_cycles(1);
    rst_host_n = 0;
    disturbance_time = $realtime;
    scoreboard::epoch_host_reset();
    host_cycles(cycles);
    #($urandom_range(800) / 1000.0);
    rst_host_n = 1;
  endtask

  // Messages cut by a reset

  function automatic logic [31:0] cut_tid(input int row);
    return 32'h0000_0E00 | 32'(row);
  endfunction

  // A transfer with beats_left data micropackets left, its context committed and loaded into a match entry
  // by a first message of one data micropacket
  task automatic st_loaded(input int vc, input int row, input int beats_left, input string what);
    st_transfer(row, cut_tid(row), 64'h0000_0300_0000_0000 + (64'(row) << 24), 10, 7, (beats_left + 1) * 32);
    scoreboard::far_st_message(vc, cut_tid(row), 1, 0, 0, 1, 0);
    wait_quiet(2000, {what, ", first message of the transfer"});
  endtask

  // HEADER, parameter micropacket and ten data micropackets
  function automatic void st_cut_beats(input int row, inout logic [255:0] beats[$]);
    logic [255:0] header;
    header = scoreboard::unique_data(0);
    header[0] = 1'b1;
    beats.push_back(header);
    beats.push_back(scoreboard::parameter_data(cut_tid(row), 2, 64, 1, 10 * 32));
    for (int index = 0; index < 10; index++)
      beats.push_back(scoreboard::unique_data(0));
  endfunction

  // Waits until the far end has sent the micropackets it was let send, all acknowledged, and the host has
  // taken the beats it was let take
  task automatic wait_sent(input string what);
    int unsent;
    int waited;
    waited = 0;
    do begin
      unsent = 0;
      for (int vc = 0; vc < 4; vc++)
        unsent += far_pause_after[vc] > 0 ? far_pause_after[vc] : 0;
      if (unsent == 0 && far_unacked == 0 && host_rx_take == 0)
        break;
      link_cycles(1);
      waited++;
    end while (waited < 1000);
    if (unsent > 0 || far_unacked > 0 || host_rx_take > 0)
      fail($sformatf("%s: %0d micropackets unsent, %0d unacknowledged and %0d beats to take before the cut", what,
                     unsent, far_unacked, host_rx_take));
  endtask

  // What the case must have reached at the cut: the host took exactly the beats and addresses given, host_rx
  // offers micropacket offered of the cut message (if not -1), and the block took at least block_least
  // micropackets of the cut message from its receive buffer. The credits it returned since freed_before count
  // these and, first, earlier micropackets of other messages.
  task automatic check_before_cut(input int vc, input beat_t taken[$], input logic [63:0] addresses[$],
                                  input beat_t cut[$], input int offered, input logic [7:0] freed_before,
                                  input int earlier, input int block_least, input string what);
    beat_t none[$];
    int block_taken;
    cut_watch::check(vc, taken, addresses, none, {what, ", before the cut"});
    if (offered >= 0 && (host_rx_valid !== 1'b1 || host_rx_data !== cut[offered].data))
      fail($sformatf("%s: host_rx offers %s at the cut, expected micropacket %0d of the cut message", what,
                     host_rx_valid === 1'b1 ? $sformatf("%h", host_rx_data) : "nothing", offered));
    block_taken = int'(8'(dut_freed_seen[vc] - freed_before)) - earlier;
    if (block_taken < block_least)
      fail($sformatf("%s: the block took %0d micropackets of the cut message from its receive buffer before the cut, expected at least %0d",
                     what, block_taken, block_least));
    rx_watched[vc].delete();
  endtask

  // A link reset or a far-end restart, after which the far end must have dropped the rest of every cut message
  task automatic cut_link(input bit by_init, input bit [3:0] channels, output int restarts_before,
                          input string what);
    restarts_before = far_restarts;
    if (by_init)
      far_restart_request = 1;
    else
      link_reset_pulse(8);
    link_cycles(60);
    for (int vc = 0; vc < 4; vc++)
      if (channels[vc] && far_queue[vc].size() != 0)
        fail($sformatf("%s: the far end did not drop the rest of the cut message on channel %0d", what, vc));
    if (far_restarts == restarts_before)
      fail($sformatf("%s: the far end did not restart", what));
    for (int vc = 0; vc < 4; vc++)
      if (channels[vc])
        far_pause_after[vc] = -1;
  endtask

  // CONTEXT words 4 and 5 after the relink, against the model's counts from before the cut message
  task automatic check_counts(input int vc, input int row, input beat_t taken[$], input string what);
    logic [31:0] left;
    logic [31:0] delivered;
    read_register(REG_CONTEXT + 10'(row * 8 + 4), left);
    read_register(REG_CONTEXT + 10'(row * 8 + 5), delivered);
    if (left !== st_table[row][4] || delivered !== st_table[row][5])
      fail($sformatf("%s: context %0d counts %0d bytes left and %0d data micropackets delivered, expected %0d and %0d (the host took %0d of the cut message)",
                     what, row, left, delivered, st_table[row][4], st_table[row][5],
                     cut_watch::data_beats(taken, row) + cut_watch::data_beats(rx_watched[vc], row)));
  endtask

  // ERRORS[31:16] against the messages with st_error that the host has taken. After a mismatch the count
  // read becomes the expected one, so that the next check judges only its own messages.
  task automatic check_st_errors(inout int unsigned expected, input string what);
    logic [31:0] value;
    read_register(REG_ERRORS, value);
    if (value[31:16] !== 16'(expected)) begin
      fail($sformatf("%s: ERRORS counts %0d messages with st_error, expected %0d", what, value[31:16], expected));
      expected = value[31:16];
    end
  endtask

  // The cut message resent whole must reach the host as the model gives it, and ERRORS must count it as the
  // model does on top of st_errors
  task automatic resend_cut(input int vc, input int row, input logic [255:0] beats[$], inout int unsigned st_errors,
                            input string what);
    beat_t expected[$];
    beat_t none[$];
    logic [63:0] addresses[$];
    int unsigned counted_before;
    rx_watched[vc].delete();
    wa_watched.delete();
    counted_before = st_error_messages_sent;
    scoreboard::far_send(vc, beats, 0);
    cut_watch::far_expected(vc, expected);
    cut_watch::add_addresses(expected, addresses);
    wait_quiet(3000, what);
    cut_watch::check(vc, expected, addresses, none, what);
    if (row >= 0)
      check_context(row);
    st_errors += st_error_messages_sent - counted_before;
    check_st_errors(st_errors, what);
  endtask

  // One cut message (see cut_message)
  typedef struct {
    int vc;
    int row;
    int transfer_beats;
    bit by_init;
    int taken;
    string what;
    bit wa_low;
    int offered;
    int block_least;
    int paired_backlog;
  } cut_case_t;

  function automatic cut_case_t cut_case(input int vc, input int row, input int transfer_beats, input bit by_init,
                                         input int taken, input string what, input bit wa_low = 0,
                                         input int offered = -1, input int block_least = 0,
                                         input int paired_backlog = 0);
    return '{vc, row, transfer_beats, by_init, taken, what, wa_low, offered, block_least, paired_backlog};
  endfunction

  // With the host holding its drain, the far end sends a one-micropacket message and nine micropackets of a
  // twelve-micropacket one on channel vc, all acknowledged. The host takes the first taken of these beats
  // before it holds, and with wa_low it holds host_wa_ready low until the relink. With paired_backlog the
  // other channel of the pair then queues a complete message of that many micropackets, which must stay in
  // the receive buffer across the cut. A link reset (by_init clear) or a far-end restart then cuts the second
  // message. The host must then get the first message, if it has not, the beats of the cut message that the
  // block keeps, and the next new one. Where a row is given, the transfer there (transfer_beats data
  // micropackets left before the cut message) must count only the data micropackets of the cut message that
  // the host took or the block kept. ERRORS must count the cut message only if the host took a beat of it
  // with st_error. The cut message is then resent whole and must count once. offered and block_least are
  // checked at the cut as check_before_cut describes.
  task automatic cut_message(input cut_case_t c);
    logic [255:0] beats[$];
    beat_t sent[$];
    beat_t host_took[$];
    beat_t expected[$];
    beat_t cut[$];
    beat_t kept[$];
    beat_t reached[$];
    logic [63:0] addresses[$];
    logic [63:0] addresses_before[$];
    logic [63:0] addresses_after[$];
    logic [31:0] value;
    logic [31:0] left_before;
    logic [31:0] delivered_before;
    logic [7:0] freed_before;
    int unsigned st_errors;
    int restarts_before;
    int vc;
    int paired;
    int delivered;

    // the transfer, loaded into a match entry by a first message, and the messages
    vc = c.vc;
    paired = vc ^ 1;
    if (c.row >= 0) begin
      st_loaded(vc, c.row, c.transfer_beats, c.what);
      left_before = st_table[c.row][4];
      delivered_before = st_table[c.row][5];
      st_cut_beats(c.row, beats);
    end else
      for (int index = 0; index < 12; index++)
        beats.push_back(scoreboard::unique_data(index == 0));
    read_register(REG_ERRORS, value);
    st_errors = value[31:16];
    freed_before = dut_freed_seen[vc];
    host_rx_hold = 1;
    host_rx_take = c.taken;
    host_wa_hold = c.wa_low;
    rx_watched[vc].delete();
    wa_watched.delete();
    rx_watch[vc] = 1;
    scoreboard::far_message(vc, 1, 0);
    scoreboard::far_send(vc, beats, 0);
    cut_watch::far_expected(vc, sent);
    cut = sent[1:$];
    for (int index = 0; index < c.taken; index++)
      host_took.push_back(sent[index]);
    if (c.taken == 0)
      expected.push_back(sent[0]);

    // A data micropacket offered at the cut, its address gone, stays with its completion record, and so does
    // a completion record offered after the host took its data micropacket.
    if (c.offered >= 0 && cut[c.offered].side[5:4] == KIND_ST_DATA) begin
      kept.push_back(cut[c.offered]);
      if (c.offered + 1 < cut.size() && cut[c.offered + 1].side[5:4] == KIND_COMPLETION)
        kept.push_back(cut[c.offered + 1]);
    end else if (c.offered >= 0 && cut[c.offered].side[5:4] == KIND_COMPLETION)
      kept.push_back(cut[c.offered]);
    expected = {expected, kept};
    reached = {host_took, kept};

    // every address of the beats that reach the host, all taken before the cut unless host_wa_ready is low
    cut_watch::add_addresses(reached, addresses);
    if (!c.wa_low)
      addresses_before = addresses;
    else
      addresses_after = addresses;

    // ten micropackets sent and acknowledged
    far_pause_after[vc] = 10;
    wait_sent(c.what);
    if (c.paired_backlog > 0) begin
      scoreboard::far_message(paired, c.paired_backlog, 0);
      far_pause_after[paired] = c.paired_backlog;
      wait_sent(c.what);
    end
    link_cycles(40);
    check_before_cut(vc, host_took, addresses_before, cut, c.offered, freed_before, 1, c.block_least, c.what);
    if (c.wa_low && addresses.size() > 0 && (host_wa_valid !== 1'b1 || host_wa_addr !== addresses[0]))
      fail($sformatf("%s: host_wa offers %s at the cut, expected %h", c.what,
                     host_wa_valid === 1'b1 ? $sformatf("%h", host_wa_addr) : "nothing", addresses[0]));
    wa_watched.delete();

    // the cut
    cut_link(c.by_init, 4'(1 << vc) | 4'(c.paired_backlog > 0) << paired, restarts_before, c.what);
    for (int index = 0; index < rx_expect[paired].size(); index++)
      rx_expect[paired][index].droppable = 0;
    if (c.row >= 0) begin
      delivered = cut_watch::data_beats(reached, c.row);
      st_table[c.row][4] = left_before - 32 * delivered;
      st_table[c.row][5] = delivered_before + delivered;
    end

    // the host drains, and a new message follows the relink
    host_rx_hold = 0;
    host_wa_hold = 0;
    wait_relink(restarts_before, 3000, c.what);
    scoreboard::far_message(vc, 2, 0);
    cut_watch::far_expected(vc, expected);
    wait_quiet(3000, c.what);
    cut_watch::check(vc, expected, addresses_after, cut, c.what);
    if (c.row >= 0)
      check_counts(vc, c.row, host_took, c.what);
    st_errors += cut_watch::st_error_taken(host_took, cut) || cut_watch::st_error_taken(rx_watched[vc], cut);
    check_st_errors(st_errors, c.what);

    resend_cut(vc, c.row, beats, st_errors, {c.what, ", resent"});
    rx_watch[vc] = 0;
  endtask

  task automatic cut_messages(input cut_case_t cases[$]);
    foreach (cases[index])
      cut_message(cases[index]);
  endtask

  // Transfers on channels 1 and 3 (rows row and row + 1) cut by one reset, with data micropackets of both
  // held in the block. The host takes the HEADER and parameter micropacket on channel 1 and the HEADER on
  // channel 3, and holds. Three data micropackets then follow on each channel, of which the block takes one
  // of each behind the parameter micropacket of channel 3 on host_rx. Neither transfer may count data of its
  // cut message, and each resend must complete its transfer once, channel 1's with its last data micropacket
  // and channel 3's inside it. ERRORS must count neither cut message, and each resend as the model does.
  task automatic cut_two_transfers(input int row, input bit by_init, input string what);
    int channels[2];
    int rows[2];
    logic [255:0] beats[2][$];
    beat_t cut[2][$];
    beat_t host_took[2][$];
    beat_t expected[2][$];
    logic [63:0] addresses[2][$];
    logic [63:0] none[$];
    logic [31:0] value;
    logic [31:0] left_before[2];
    logic [31:0] delivered_before[2];
    logic [7:0] freed_before[2];
    int unsigned st_errors;
    int restarts_before;

    // both transfers loaded, and their messages
    channels = '{1, 3};
    rows = '{row, row + 1};
    st_loaded(1, rows[0], 10, what);
    st_loaded(3, rows[1], 4, what);
    far_pause_after[1] = 0;
    far_pause_after[3] = 0;
    read_register(REG_ERRORS, value);
    st_errors = value[31:16];
    host_rx_hold = 1;
    wa_watched.delete();
    for (int pair = 0; pair < 2; pair++) begin
      left_before[pair] = st_table[rows[pair]][4];
      delivered_before[pair] = st_table[rows[pair]][5];
      freed_before[pair] = dut_freed_seen[channels[pair]];
      st_cut_beats(rows[pair], beats[pair]);
      scoreboard::far_send(channels[pair], beats[pair], 0);
      cut_watch::far_expected(channels[pair], cut[pair]);
      rx_watched[channels[pair]].delete();
      rx_watch[channels[pair]] = 1;
    end
    host_took[0] = cut[0][0:1];
    host_took[1] = cut[1][0:0];

    // HEADER and parameter micropacket on channel 1, both taken
    far_pause_after[1] = 2;
    host_rx_take = 2;
    wait_sent(what);

    // HEADER and parameter micropacket on channel 3, the HEADER taken
    far_pause_after[3] = 2;
    host_rx_take = 1;
    wait_sent(what);

    // three data micropackets on each channel
    far_pause_after[1] = 3;
    far_pause_after[3] = 3;
    wait_sent(what);
    link_cycles(40);
    for (int pair = 0; pair < 2; pair++)
      check_before_cut(channels[pair], host_took[pair], none, cut[pair], pair == 1 ? 1 : -1, freed_before[pair], 0,
                       3, $sformatf("%s, channel %0d", what, channels[pair]));
    wa_watched.delete();

    // the cut
    cut_link(by_init, 4'b1010, restarts_before, what);
    for (int pair = 0; pair < 2; pair++) begin
      st_table[rows[pair]][4] = left_before[pair];
      st_table[rows[pair]][5] = delivered_before[pair];
    end

    // the host drains, and a new message follows the relink on each channel
    host_rx_hold = 0;
    wait_relink(restarts_before, 3000, what);
    for (int pair = 0; pair < 2; pair++) begin
      scoreboard::far_message(channels[pair], 2, 0);
      cut_watch::far_expected(channels[pair], expected[pair]);
      cut_watch::add_addresses(expected[pair], addresses[pair]);
    end
    wait_quiet(3000, what);
    for (int pair = 0; pair < 2; pair++) begin
      cut_watch::check(channels[pair], expected[pair], addresses[pair], cut[pair],
                       $sformatf("%s, channel %0d", what, channels[pair]));
      check_counts(channels[pair], rows[pair], host_took[pair], $sformatf("%s, channel %0d", what, channels[pair]));
      st_errors += cut_watch::st_error_taken(host_took[pair], cut[pair])
                   || cut_watch::st_error_taken(rx_watched[channels[pair]], cut[pair]);
    end
    check_st_errors(st_errors, what);

    // each resent whole, one after the other
    for (int pair = 0; pair < 2; pair++)
      resend_cut(channels[pair], rows[pair], beats[pair], st_errors,
                 $sformatf("%s, channel %0d resent", what, channels[pair]));
    rx_watch = 0;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] status;
    int restarts_before;
    int counted_before;
    int ready_before;
    longint released;
    cut_case_t cases[$];
    bring_up(1024);
    message_max = 6;

    // link reset alone in mid-traffic, then a register access in its first cycle
    all_traffic(1, 1);
    link_cycles(400);
    restarts_before = far_restarts;
    rst_link_n = 0;
    disturbance_time = $realtime;
    scoreboard::epoch_link_reset();
    read_register(REG_ID, value);
    if (rst_link_n !== 1'b0 || value !== ID_VALUE)
      fail($sformatf("ID read during a link reset gave %h", value));
    link_cycles(20);
    #($urandom_range(900) / 1000.0);
    rst_link_n = 1;
    register_access(0, REG_ID, 0, value, 0);
    if (value !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after a link reset gave %h", value));
    wait_relink(restarts_before, 3000, "link reset in mid-traffic");
    link_cycles(500);
    expect_register(REG_STATUS, 32'h0000_FF01, 32'h101, "STATUS.link_restarts after one link reset");

    // host reset alone in mid-traffic, then an access in its first cycle
    restarts_before = far_restarts;
    host_reset_pulse(10);
    register_access(0, REG_ID, 0, value, 0);
    if (value !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after a host reset gave %h", value));
    expect_register(REG_CONTROL, 32'h1, 0, "CONTROL after a host reset");
    write_register(REG_CONTROL, 1);
    wait_relink(restarts_before, 3000, "host reset in mid-traffic");
    link_cycles(500);
    all_traffic(0, 0);
    wait_quiet(4000, "resets in mid-traffic");

    // a request raised during a host reset is never answered
    restarts_before = far_restarts;
    rst_host_n = 0;
    disturbance_time = $realtime;
    scoreboard::epoch_host_reset();
    host_cycles(3);
    u_reg.raise_request(0, REG_ID, 0);
    host_cycles(5);
    rst_host_n = 1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      host_cycles(1);
      if (reg_ack !== 1'b0)
        fail("reg_ack answered a request raised during a host reset");
    end
    u_reg.lower_request();
    host_cycles(4);
    u_reg.release_port();
    // a context read as the first access taken
    read_register(REG_CONTEXT + 10'(12 * 8 + 4), value);
    expect_register(REG_CONTEXT + 10'(12 * 8 + 4), '1, value, "CONTEXT read again after a host reset");
    expect_register(REG_ID, '1, ID_VALUE, "ID after a request held across a host reset");
    write_register(REG_CONTROL, 1);
    wait_relink(restarts_before, 3000, "host reset with a request held");

    // complete messages in the receive buffer survive a link reset
    host_rx_hold = 1;
    for (int vc = 0; vc < 4; vc++)
      for (int message = 0; message < 5; message++)
        scoreboard::far_message(vc, 4, 0);
    link_cycles(300);
    if (far_unacked != 0 || scoreboard::outstanding_rx() != 80)
      fail($sformatf("%0d micropackets unacknowledged and %0d beats held before the link reset",
                     far_unacked, scoreboard::outstanding_rx()));
    restarts_before = far_restarts;
    link_reset_pulse(10);
    scoreboard::keep_rx_strict();
    ready_before = dut_ready_inits;
    for (int cycle = 0; cycle < 300; cycle++) begin
      link_cycles(1);
      if (far_state == LINK_UP && far_restarts != restarts_before)
        fail("link came up while the receive buffer held slots from before the reset");
    end
    if (dut_ready_inits != ready_before)
      fail("block set the INIT ready flag while its receive buffer held slots from before the reset");
    read_register(REG_STATUS, status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS %h with messages from before the link reset still held", status));
    for (int vc = 0; vc < 4; vc++)
      far_traffic[vc] = 1;
    host_rx_hold = 0;
    wait_relink(restarts_before, 3000, "link reset with messages held");
    link_cycles(800);
    far_traffic[0] = 0;
    far_traffic[1] = 0;
    far_traffic[2] = 0;
    far_traffic[3] = 0;
    wait_quiet(4000, "messages held across a link reset");
    expect_register(REG_STATUS, 32'h0000_FF01, 32'h101, "STATUS.link_restarts after a link reset with messages held");
    check_overruns("after messages held across a link reset");

    // addresses waiting on host_wa survive a link reset, also when
    // host_wa_ready rises while the crossing reset holds host_wa_valid low
    commit_context(12, scoreboard::context_words(32'h0000_0C0C, 1, 10, 6, 64'h5000_0000, 32'h1000));
    host_wa_hold = 1;
    scoreboard::far_st_message(3, 32'h0000_0C0C, 0, 0, 0, 8, 0);
    link_cycles(200);
    if (far_unacked != 0 || wa_expect.size() == 0)
      fail($sformatf("%0d micropackets unacknowledged and %0d addresses awaited before the link reset",
                     far_unacked, wa_expect.size()));
    restarts_before = far_restarts;
    rst_link_n = 0;
    disturbance_time = $realtime;
    scoreboard::epoch_link_reset();
    scoreboard::keep_rx_strict();
    link_cycles(8);
    host_wa_hold = 0;
    link_cycles(8);
    #($urandom_range(900) / 1000.0);
    rst_link_n = 1;
    wait_relink(restarts_before, 3000, "link reset with addresses held");
    wait_quiet(3000, "addresses held across a link reset");

    // an INIT from the far end on a running link, with the host draining slowly
    read_register(REG_STATUS, status);
    counted_before = status[15:8];
    host_rx_ready_percent = 30;
    all_traffic(1, 1);
    link_cycles(400);
    far_restart_request = 1;
    link_cycles(5);
    wait_link_up(4000, "INIT on a running link");
    restarts_before = far_restarts;
    link_cycles(200);
    if (far_restarts != restarts_before)
      fail("link restarted again after coming up");
    link_cycles(800);
    all_traffic(0, 0);
    host_rx_ready_percent = 100;
    wait_quiet(5000, "restart by the far end");
    read_register(REG_STATUS, status);
    if (status[15:8] !== 8'(counted_before + 1))
      fail($sformatf("STATUS.link_restarts went from %0d to %0d after one INIT on a running link",
                     counted_before, status[15:8]));

    // the far end is slow to set its ready flag: the block sends ready INITs
    // and must go up on the far end's first IDLE. The delay outlasts the
    // block's discard time of one replay timeout after its restart.
    ready_before = dut_ready_inits;
    far_ready_delay = 1300;
    all_traffic(1, 1);
    link_cycles(200);
    far_restart_request = 1;
    link_cycles(5);
    wait_link_up(4000, "INIT on a running link with a slow far end");
    far_ready_delay = 0;
    if (dut_ready_inits == ready_before)
      fail("block sent no INIT with the ready flag while the far end held its flag clear");
    // the far end's INITs with the flag clear, still in flight, must not restart the link again
    restarts_before = far_restarts;
    link_cycles(400);
    if (far_restarts != restarts_before)
      fail("link restarted again after coming up with a slow far end");
    all_traffic(0, 0);
    wait_quiet(4000, "restart with a slow far end");

    // Link resets released at phases spread over both clocks. How the two
    // domains leave the crossing reset depends on the phase, and the link
    // must stay down for the discard time after every one of them.
    write_register(REG_REPLAY_TIMEOUT, 100);
    for (int episode = 0; episode < 16; episode++) begin
      restarts_before = far_restarts;
      link_reset_pulse(6, (episode * 389) % 1000);
      released = link_cycle;
      wait_relink(restarts_before, 1000, $sformatf("link reset %0d of the phase sweep", episode));
      check_discard_time(released, 100, $sformatf("link reset %0d of the phase sweep", episode));
    end

    // messages cut by a link reset or a far-end restart
    cases.push_back(cut_case(0, -1, 0, 0, 0, "link reset, message on channel 0"));
    cases.push_back(cut_case(2, -1, 0, 1, 0, "far-end restart, message on channel 2"));
    cases.push_back(cut_case(1, 20, 10, 0, 0, "link reset, transfer on channel 1"));
    cases.push_back(cut_case(3, 21, 10, 1, 0, "far-end restart, transfer on channel 3"));
    cases.push_back(cut_case(2, 22, 10, 0, 1, "link reset, transfer on channel 2, first message taken"));
    cases.push_back(cut_case(1, 23, 10, 1, 1, "far-end restart, transfer on channel 1, first message taken"));
    cases.push_back(cut_case(3, 24, 3, 0, 1, "link reset, transfer ending inside the cut message on channel 3"));
    cases.push_back(cut_case(2, 25, 3, 1, 1, "far-end restart, transfer ending inside the cut message on channel 2"));

    // plain messages whose HEADER is offered on host_rx at the cut
    cases.push_back(cut_case(0, -1, 0, 0, 1, "link reset, message on channel 0, HEADER offered", 0, 0));
    cases.push_back(cut_case(3, -1, 0, 1, 1, "far-end restart, message on channel 3, HEADER offered", 0, 0));
    cut_messages(cases);
    cases.delete();

    // Cuts on all four channels after the other channel of the pair has carried some 40 to 60 micropackets
    // more, or fewer. A host reset first starts the receive buffer's queues from zero, so that the counts
    // are known. Channels 0 and 2 carry 60 micropackets each before the first cut.
    restarts_before = far_restarts;
    host_reset_pulse(10);
    write_register(REG_REPLAY_TIMEOUT, 100);
    write_register(REG_CONTROL, 1);
    wait_relink(restarts_before, 3000, "host reset before the cuts on paired channels");
    for (int message = 0; message < 6; message++) begin
      scoreboard::far_message(0, 10, 0);
      scoreboard::far_message(2, 10, 0);
    end
    wait_quiet(3000, "60 micropackets on channels 0 and 2");
    cases.push_back(cut_case(1, 26, 10, 0, 1, "link reset, transfer on channel 1, channel 0 ahead"));
    cases.push_back(cut_case(0, -1, 0, 1, 0, "far-end restart, message on channel 0, channel 1 behind"));
    cases.push_back(cut_case(3, 27, 10, 1, 0, "far-end restart, transfer on channel 3, channel 2 ahead"));
    cases.push_back(cut_case(2, -1, 0, 0, 1, "link reset, message on channel 2, channel 3 behind"));

    // the other channel of the pair holds a complete message in the receive buffer at the cut
    cases.push_back(cut_case(0, -1, 0, 0, 1, "link reset, message on channel 0, channel 1 holding a message", 0, -1,
                             0, 16));
    cases.push_back(cut_case(1, 36, 10, 1, 1, "far-end restart, transfer on channel 1, channel 0 holding a message",
                             0, -1, 0, 16));
    cases.push_back(cut_case(2, -1, 0, 1, 0, "far-end restart, message on channel 2, channel 3 holding a message", 0,
                             -1, 0, 16));
    cases.push_back(cut_case(3, 37, 10, 0, 0, "link reset, transfer on channel 3, channel 2 holding a message", 0, -1,
                             0, 16));

    // The transfer's last data micropacket and its completion record held in the block: one data
    // micropacket is left, and the host takes the HEADER and holds with the parameter micropacket offered.
    cases.push_back(cut_case(1, 28, 1, 0, 2, "link reset, completion record held", 0, 1, 3));
    cases.push_back(cut_case(2, 29, 1, 1, 2, "far-end restart, completion record held", 0, 1, 3));
    cases.push_back(cut_case(3, 30, 1, 0, 2, "link reset, completion record held, host_wa_ready low", 1, 1, 3));
    cases.push_back(cut_case(1, 31, 1, 1, 2, "far-end restart, completion record held, host_wa_ready low", 1, 1, 3));

    // The same transfer, with the host taking the parameter micropacket too, so that the last data micropacket
    // is offered on host_rx with its address gone to host_wa. The block keeps it and its completion record,
    // also when the host has taken the data micropacket and the completion record is offered.
    cases.push_back(cut_case(1, 38, 1, 0, 3, "link reset, data micropacket kept", 0, 2, 3));
    cases.push_back(cut_case(2, 39, 1, 1, 3, "far-end restart, data micropacket kept", 0, 2, 3));
    cases.push_back(cut_case(3, 40, 1, 0, 3, "link reset, data micropacket kept, host_wa_ready low", 1, 2, 3));
    cases.push_back(cut_case(1, 41, 1, 1, 3, "far-end restart, data micropacket kept, host_wa_ready low", 1, 2, 3));
    cases.push_back(cut_case(3, 42, 1, 1, 4, "far-end restart, completion record kept", 0, 3, 3));
    cases.push_back(cut_case(2, 43, 1, 0, 4, "link reset, completion record kept, host_wa_ready low", 1, 3, 3));
    cut_messages(cases);

    // two transfers cut at once
    for (int by_init = 0; by_init < 2; by_init++)
      cut_two_transfers(32 + 2 * by_init, by_init, {by_init ? "far-end restart" : "link reset",
                                                    ", transfers on channels 1 and 3"});
  endtask

  // Capture mode: each pattern pulses one domain twice.
  int capture_ack_edges;
  int capture_release_edges;

  task automatic calibrate_register_edges();
    int edges;
    @(posedge clk_host);
    #0.3;
    u_reg.raise_request(0, REG_ID, 0);
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 40) begin
      @(posedge clk_host);
      #0.1;
      edges++;
    end
    capture_ack_edges = edges;
    #0.2;
    u_reg.lower_request();
    edges = 0;
    while (reg_ack !== 1'b0 && edges < 40) begin
      @(posedge clk_host);
      #0.1;
      edges++;
    end
    capture_release_edges = edges;
    u_reg.release_port();
    note($sformatf("reg_ack rises %0d host edges after reg_req and falls %0d edges after it",
                   capture_ack_edges, capture_release_edges));
  endtask

  task automatic capture(input bit host_domain);
    #1;
    scan_capture_host = host_domain;
    #1;
    scan_en = 0;
    if (host_domain)
      host_cycles(40);
    else
      link_cycles(40);
    #0.5;
    // scan_out is gated by scan_en: low for as long as scan_en is low, whatever the chains hold
    if (scan_out !== 16'h0000)
      fail("scan_out not low during capture");
    scan_en = 1;
    #1;
  endtask

  task automatic test_capture();
    logic [319:0] link_state;
    logic [1:0] credit_steps [$];
    logic ack_state;
    int host_captures;
    int ack_capture;
    int release_capture;
    bring_up(1024);
    all_traffic(1, 1);
    link_cycles(200);
    all_traffic(0, 0);
    wait_quiet(2000, "traffic before capture");
    calibrate_register_edges();

    // shift, then reset both domains with one capture each
    monitors_off = 1;
    @(negedge clk_link);
    scan_mode = 1;
    #2;
    scan_en = 1;
    #2;
    for (int pulse = 0; pulse < 20; pulse++) begin
      scan_in = $urandom;
      #(scan_period_ns / 2.0) clk_scan = 1;
      #(scan_period_ns / 2.0) clk_scan = 0;
    end
    scan_in = '0;
    rst_link_n = 0;
    rst_host_n = 0;
    capture(0);
    if (phy_tx_valid !== 1'b0)
      fail("phy_tx_valid high after a capture with rst_link_n low");
    capture(1);
    if (reg_ack !== 1'b0 || host_rx_valid !== 1'b0)
      fail("host outputs active after a capture with rst_host_n low");
    rst_link_n = 1;
    rst_host_n = 1;
    capture(1);

    // a register read counted in host captures, link captures in between
    u_reg.raise_request(0, REG_ID, 0);
    ack_capture = -1;
    release_capture = -1;
    host_captures = 0;
    for (int round = 0; round < 8; round++) begin
      link_state = phy_tx_data;
      ack_state = reg_ack;
      capture(0);
      credit_steps.push_back(phy_tx_data[23:22]);
      if (reg_ack !== ack_state)
        fail("reg_ack changed in a capture of the link domain");
      if (round >= 2 && phy_tx_valid !== 1'b1)
        fail("phy_tx_valid low in capture after the link left reset");
      link_state = phy_tx_data;
      capture(1);
      host_captures++;
      if (phy_tx_data !== link_state)
        fail("phy_tx_data changed in a capture of the host domain");
      if (reg_ack === 1'b1 && ack_capture < 0) begin
        ack_capture = host_captures;
        if (reg_rdata !== ID_VALUE)
          fail($sformatf("ID read in capture mode gave %h", reg_rdata));
        u_reg.lower_request();
        host_captures = 0;
      end else if (ack_capture >= 0 && release_capture < 0 && reg_ack === 1'b0)
        release_capture = host_captures;
    end
    u_reg.release_port();
    note($sformatf("capture: reg_ack rose after %0d host captures and fell after %0d", ack_capture,
                   release_capture));
    if (ack_capture != (capture_ack_edges + 1) / 2)
      fail($sformatf("reg_ack rose after %0d host captures; %0d edges at two per capture need %0d",
                     ack_capture, capture_ack_edges, (capture_ack_edges + 1) / 2));
    if (release_capture != (capture_release_edges + 1) / 2)
      fail($sformatf("reg_ack fell after %0d host captures; %0d edges at two per capture need %0d",
                     release_capture, capture_release_edges, (capture_release_edges + 1) / 2));
    for (int round = 4; round < credit_steps.size(); round++)
      if (credit_steps[round] !== credit_steps[round - 1] + 2'd2)
        fail($sformatf("credit_vc stepped from %0d to %0d in one link capture, expected two steps",
                       credit_steps[round - 1], credit_steps[round]));

    // back to functional operation
    scan_en = 0;
    host_cycles(40);
    scan_mode = 0;
    #2;
    monitors_off = 0;
    bring_up(1024);
    all_traffic(1, 1);
    link_cycles(300);
    all_traffic(0, 0);
    wait_quiet(2000, "traffic after capture");
  endtask

  task automatic test_random();
    logic [7:0][31:0] words;
    bring_up(700);
    words = scoreboard::context_words(32'h0000_5A03, 1, 12, 9, 64'h0000_0040_0000_0000, 32'hFFFF_FFE0);
    commit_context(3, words);
    far_traffic_scheduled = 1;
    message_max = 12;
    bad_ecrc_percent = 5;
    far_gap_percent = 10;
    host_tx_offer_blocked = 1;
    all_traffic(1, 1);
    for (int phase = 0; phase < 24; phase++) begin
      host_rx_ready_percent = $urandom_range(30, 100);
      host_wa_ready_percent = $urandom_range(30, 100);
      far_drain_stall[$urandom_range(3)] = $urandom_range(1);
      case ($urandom_range(3))
        0: begin
          far_corrupt_to_dut_kind = 0;
          far_corrupt_to_dut = 1;
        end
        1: begin
          far_corrupt_from_dut_kind = 0;
          far_corrupt_from_dut = 1 + $urandom_range(3);
        end
        default: ;
      endcase
      link_cycles(300);
      if (episode_open) begin
        if (episode_errors != 1)
          fail($sformatf("the block sent %0d ERRORs for one bad micropacket", episode_errors));
        episode_open = 0;
      end
    end
    for (int vc = 0; vc < 4; vc++)
      far_drain_stall[vc] = 0;
    far_gap_percent = 0;
    all_traffic(0, 0);
    host_rx_ready_percent = 100;
    host_wa_ready_percent = 100;
    wait_quiet(6000, "random traffic");
    expect_register(REG_ERRORS, 32'h0000_FFFF, ecrc_errors_sent, "ERRORS ECRC count");
  endtask

  // Credit overruns

  localparam logic [31:0] OVERRUN_TID_BASE = 32'h0009_0000;
  localparam int OVERRUN_STEPS[3] = '{85, 170, 255};
  int overrun_episodes = 0;

  // Plain messages on channel 0, scheduled transfers on the others through
  // their rows 1 to 3, whose transfers never run out.
  task automatic overrun_traffic(input int vc, input int length);
    if (vc == 0 || length < 3)
      scoreboard::far_message(vc, length, 0);
    else
      scoreboard::far_st_message(vc, 32'h0000_5A00 + vc, $urandom_range(63), $urandom_range(31) * 32,
                                 $urandom_range(7), length - 2, 0);
  endtask

  // Without bad micropackets only a refused word leads to a far-end replay,
  // and only a word sent beyond the credits can be refused.
  task automatic check_overrun_replays(input string what);
    for (int vc = 0; vc < 4; vc++)
      if (far_timeout_replays[vc] != far_overrun_replays[vc])
        fail($sformatf("%s: %0d far-end replays on channel %0d, only %0d of them after words beyond the credits",
                       what, far_timeout_replays[vc], vc, far_overrun_replays[vc]));
  endtask

  task automatic wait_overrun_replays(input int vc, input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (far_overrun_replays[vc] < count && waited < limit) begin
      link_cycles(1);
      waited++;
    end
    if (far_overrun_replays[vc] < count)
      fail($sformatf("%s: %0d far-end replays on channel %0d after %0d link cycles, expected %0d",
                     what, far_overrun_replays[vc], vc, limit, count));
  endtask

  // Leaves the far end exactly free_left credits on a channel while the host
  // holds its drain. The beats that leave the queue for the output stage free
  // their slots, so we fill most of the way, wait for the credits to settle
  // and then top up to the figure.
  task automatic fill_channel(input int vc, input int free_left, input string what);
    int waited;
    int steady;
    int available;
    for (int pass = 0; pass < 2; pass++) begin
      int filler;
      filler = far_available[vc] - free_left - (pass == 0 ? 8 : 0);
      while (filler > 0) begin
        int size;
        size = $urandom_range(1, 12);
        if (size > filler)
          size = filler;
        scoreboard::far_message(vc, size, 0);
        filler -= size;
      end
      if (pass == 1)
        break;
      waited = 0;
      steady = 0;
      available = -1;
      while (steady < 64 && waited < 3000) begin
        link_cycles(1);
        waited++;
        steady = far_queue[vc].size() == 0 && far_available[vc] == available ? steady + 1 : 0;
        available = far_available[vc];
      end
      if (steady < 64)
        fail($sformatf("%s: credits of channel %0d did not settle with the host held", what, vc));
    end
  endtask

  // The far end's 128 slots on one channel are taken while the host holds its
  // drain. It then sends extra words beyond its credits, the first of them at
  // word index position of a message of the given length. On channels 1 to 3
  // that message is a scheduled transfer of its own that ends at its tail.
  task automatic overrun_episode(input int vc, input int position, input int length, input int extra,
                                 input string what);
    int refused_before;
    int waited;
    int row;
    bit scheduled;
    scheduled = vc != 0;
    row = 40 + overrun_episodes;
    overrun_episodes++;
    if (scheduled)
      st_transfer(row, OVERRUN_TID_BASE | row, 64'h0000_0100_0000_0000 * row, 10, 7, (length - 2) * 32);

    // fill the channel, with traffic on the others
    host_rx_hold = 1;
    link_cycles(10);
    for (int other = 0; other < 4; other++)
      if (other != vc)
        for (int message = 0; message < 5; message++)
          overrun_traffic(other, $urandom_range(1, 8));
    fill_channel(vc, position, what);
    if (scheduled)
      scoreboard::far_st_message(vc, OVERRUN_TID_BASE | row, $urandom_range(15), $urandom_range(7) * 32,
                                 $urandom_range(3), length - 2, 0);
    else
      scoreboard::far_message(vc, length, 0);
    overrun_traffic(vc, 6);

    // overrun, then more traffic on the other channels behind the refused word
    far_overrun_index[vc] = -1;
    refused_before = far_overrun_replays[vc];
    far_overrun[vc] = extra;
    waited = 0;
    while (far_overrun[vc] > 0 && waited < 3000) begin
      link_cycles(1);
      waited++;
    end
    if (far_overrun[vc] > 0)
      fail($sformatf("%s: the far end sent only %0d of %0d words beyond its credits", what,
                     extra - far_overrun[vc], extra));
    for (int other = 0; other < 4; other++)
      if (other != vc)
        for (int message = 0; message < 2; message++)
          overrun_traffic(other, $urandom_range(1, 6));

    // refused twice while the queue stays full
    wait_overrun_replays(vc, refused_before + 2, 1000, what);
    link_cycles(10);
    check_overruns($sformatf("%s, queue held", what), vc);

    // the queue drains, followed by more traffic on every channel
    host_rx_hold = 0;
    far_overrun[vc] = 0;
    all_traffic(0, 1);
    link_cycles(200);
    all_traffic(0, 0);
    wait_quiet(5000, what);
    if (far_overrun_index[vc] != position)
      fail($sformatf("%s: the first word beyond the credits was word %0d of its message, meant %0d",
                     what, far_overrun_index[vc], position));
    for (int other = 0; other < 4; other++)
      if (far_available[other] != SLOTS)
        fail($sformatf("%s: the far end has %0d credits on channel %0d after the queues drained, expected 128",
                       what, far_available[other], other));
    check_overrun_replays(what);
    check_overruns(what);
    note($sformatf("%s: %0d refusals on channel %0d", what, far_overrun_replays[vc] - refused_before, vc));
  endtask

  task automatic test_overrun();
    int restarts_before;
    int words_before[4];
    int replays_before[4];
    bring_up(1024);
    far_timeout = 100;
    for (int vc = 1; vc < 4; vc++)
      st_transfer(vc, 32'h0000_5A00 + vc, 64'h0000_0040_0000_0000 * vc, 12, 9, 32'hFFFF_FFE0);
    far_traffic_scheduled = 1;
    message_max = 8;

    // each channel in turn, every word of a message, by one word and by six
    overrun_episode(0, 0, 5, 1, "HEADER on channel 0");
    overrun_episode(0, 3, 6, 6, "DATA on channel 0");
    overrun_episode(0, 4, 5, 1, "tail on channel 0");
    overrun_episode(1, 0, 6, 6, "HEADER on channel 1");
    overrun_episode(1, 1, 6, 1, "parameter micropacket on channel 1");
    overrun_episode(1, 3, 6, 6, "DATA on channel 1");
    overrun_episode(1, 5, 6, 1, "tail on channel 1");
    overrun_episode(2, 0, 5, 1, "HEADER on channel 2");
    overrun_episode(2, 1, 5, 6, "parameter micropacket on channel 2");
    overrun_episode(2, 2, 5, 1, "DATA on channel 2");
    overrun_episode(2, 4, 5, 6, "tail on channel 2");
    overrun_episode(3, 0, 6, 1, "HEADER on channel 3");
    overrun_episode(3, 1, 6, 6, "parameter micropacket on channel 3");
    overrun_episode(3, 3, 6, 1, "DATA on channel 3");
    overrun_episode(3, 5, 6, 6, "tail on channel 3");

    // channels 1 and 3 overrun together while the host drains slowly
    for (int vc = 0; vc < 4; vc++) begin
      words_before[vc] = far_overrun_words[vc];
      replays_before[vc] = far_overrun_replays[vc];
    end
    host_rx_ready_percent = 10;
    all_traffic(0, 1);
    link_cycles(600);
    far_overrun[1] = 24;
    far_overrun[3] = 24;
    while ((far_overrun[1] > 0 || far_overrun[3] > 0) && link_cycle < 40000)
      link_cycles(1);
    link_cycles(600);
    far_overrun[1] = 0;
    far_overrun[3] = 0;
    host_rx_ready_percent = 100;
    all_traffic(0, 0);
    wait_quiet(6000, "overruns with a slow host");
    check_overrun_replays("overruns with a slow host");
    check_overruns("overruns with a slow host");
    note($sformatf("with a slow host %0d and %0d words refused on channels 1 and 3, in %0d and %0d replays",
                   far_overrun_words[1] - words_before[1], far_overrun_words[3] - words_before[3],
                   far_overrun_replays[1] - replays_before[1], far_overrun_replays[3] - replays_before[3]));
    if (far_overrun_replays[1] + far_overrun_replays[3] == replays_before[1] + replays_before[3])
      fail("no word refused on channels 1 and 3 with a slow host");

    // Six words beyond the credits on channel 1 alone, and the host takes one
    // beat after each replay. Each beat frees the one slot that lets the
    // refused word in, so the next word is refused in its turn.
    host_rx_hold = 1;
    link_cycles(10);
    fill_channel(1, 0, "one slot at a time");
    overrun_traffic(1, 8);
    overrun_traffic(1, 8);
    words_before[1] = far_overrun_words[1];
    far_overrun[1] = 6;
    for (int word = 1; word <= 6; word++) begin
      while (far_overrun_words[1] < words_before[1] + word && link_cycle < 60000)
        link_cycles(1);
      link_cycles(10);
      host_rx_take = 1;
      while (host_rx_take > 0)
        link_cycles(1);
    end
    host_rx_hold = 0;
    wait_quiet(3000, "one slot at a time");
    if (far_overrun_words[1] - words_before[1] != 6)
      fail($sformatf("one slot at a time: %0d words refused on channel 1, expected all 6 beyond the credits",
                     far_overrun_words[1] - words_before[1]));
    check_overrun_replays("one slot at a time");
    check_overruns("one slot at a time");
    note($sformatf("far-end replays after overruns by channel: %0d %0d %0d %0d", far_overrun_replays[0],
                   far_overrun_replays[1], far_overrun_replays[2], far_overrun_replays[3]));

    // an INIT from the far end restarts the link and clears the counts
    far_restart_request = 1;
    link_cycles(5);
    wait_link_up(4000, "INIT on a running link");
    link_cycles(50);
    expect_register(REG_OVERRUNS, '1, 0, "OVERRUNS after a link restart");

    // Every channel in turn saturates at 255. On the way the count is read at
    // 85, 170 and 255, whose bits and Gray codes between them set every bit.
    // The far end holds its replay timer for each read, so that the count
    // stands still.
    far_timeout = 20;
    for (int vc = 0; vc < 4; vc++) begin
      string what;
      what = $sformatf("saturation of channel %0d", vc);
      host_rx_hold = 1;
      link_cycles(10);
      fill_channel(vc, 0, what);
      scoreboard::far_message(vc, 3, 0);
      far_overrun[vc] = 1;
      foreach (OVERRUN_STEPS[step]) begin
        wait_overrun_replays(vc, OVERRUN_STEPS[step] - 1, 9000, what);
        far_timeout = 100000;
        link_cycles(10);
        check_overruns($sformatf("%s at %0d", what, OVERRUN_STEPS[step]), vc);
        far_timeout = 20;
      end
      wait_overrun_replays(vc, 262, 9000, what);
      link_cycles(5);
      check_overruns($sformatf("%s, saturated", what), vc);
      host_rx_hold = 0;
      wait_quiet(3000, what);
      check_overrun_replays(what);
      check_overruns($sformatf("after %s", what));
    end
    far_timeout = 100;

    // a link reset clears it
    restarts_before = far_restarts;
    link_reset_pulse(10);
    wait_relink(restarts_before, 4000, "link reset after saturation");
    link_cycles(50);
    expect_register(REG_OVERRUNS, '1, 0, "OVERRUNS after a link reset");

    // and so does a host reset
    overrun_episode(0, 0, 2, 1, "HEADER on channel 0 before a host reset");
    restarts_before = far_restarts;
    host_reset_pulse(10);
    write_register(REG_CONTROL, 1);
    wait_relink(restarts_before, 4000, "host reset after overruns");
    link_cycles(50);
    expect_register(REG_OVERRUNS, '1, 0, "OVERRUNS after a host reset");
    if (far_errors_sent != 0 || dut_errors_seen != 0)
      fail($sformatf("%0d ERRORs from the far end and %0d from the block without a bad micropacket",
                     far_errors_sent, dut_errors_seen));
  endtask

  // Acknowledgments outside the window

  task automatic clear_replays();
    dut_replay_starts.delete();
    dut_replay_first.delete();
    dut_replay_length.delete();
    dut_replay_gaps = 0;
  endtask

  // Waits for the block's replay number index (from 0) to finish
  task automatic wait_replay(input int index, input int limit, input string what);
    int waited;
    waited = 0;
    while (dut_replay_starts.size() <= index && waited < limit) begin
      link_cycles(1);
      waited++;
    end
    if (dut_replay_starts.size() <= index)
      fail($sformatf("%s: no replay %0d link cycles after the last", what, limit));
    link_cycles(20);
  endtask

  task automatic check_replay(input int index, input longint first, input int length, input string what);
    longint seen;
    if (dut_replay_starts.size() <= index)
      return;
    seen = dut_replay_first[index];
    if (seen != first || dut_replay_length[index] != length)
      fail($sformatf("%s: the replay resent %0d micropackets from tseq %0d, expected %0d from tseq %0d",
                     what, dut_replay_length[index], seen[7:0], length, first[7:0]));
  endtask

  task automatic check_replay_time(input int index, input longint reference, input longint expected,
                                   input string what);
    if (dut_replay_starts.size() <= index)
      return;
    if (dut_replay_starts[index] - reference != expected)
      fail($sformatf("%s: replay began %0d link cycles after its reference, expected %0d",
                     what, dut_replay_starts[index] - reference, expected));
  endtask

  task automatic inject_rseq(input longint value, input int count);
    far_rseq_value = value[7:0];
    far_rseq_inject = count;
    while (far_rseq_inject > 0)
      link_cycles(1);
  endtask

  task automatic wait_until(input longint cycle);
    while (link_cycle < cycle)
      link_cycles(1);
  endtask

  // After a link reset the block is ready first, because the far end's discard time is longer. The far end
  // goes up on the block's ready INIT and sends the given lead-in, then two one-micropacket messages back to
  // back. Each must be accepted at once, its rseq launched within 10 link cycles of its capture.
  task automatic block_ready_first(input int lead_inits, input int lead_idles, input int timeout, input string what);
    int restarts_before;
    int ready_before;
    int replays_before;
    int waited;

    // far end slower to initialize
    restarts_before = far_restarts;
    replays_before = far_replays;
    far_discard = 2 * timeout;
    link_reset_pulse(8);
    waited = 0;
    while (far_restarts == restarts_before && waited < 100) begin
      link_cycles(1);
      waited++;
    end

    // lead-in and messages queued while the far end is down
    far_lead_inits = lead_inits;
    far_lead_idles = lead_idles;
    ready_before = dut_ready_inits;
    scoreboard::far_message(0, 1, 0);
    scoreboard::far_message(0, 1, 0);
    wait_link_up(4 * timeout, what);
    far_discard = 0;
    link_cycles(lead_inits + lead_idles + 3);
    if (dut_ready_inits - ready_before < 2)
      fail($sformatf("%s: the block sent %0d ready INITs before the far end went up, so it was not ready first",
                     what, dut_ready_inits - ready_before));
    if (far_sent_at[0] - far_up_cycle != lead_inits + lead_idles || far_sent_at[1] != far_sent_at[0] + 1)
      fail($sformatf("%s: the far end sent tseq 0 and 1 %0d and %0d link cycles after going up, meant %0d and %0d",
                     what, far_sent_at[0] - far_up_cycle, far_sent_at[1] - far_up_cycle, lead_inits + lead_idles,
                     lead_inits + lead_idles + 1));

    // both acknowledged in time, without a replay
    waited = 0;
    while (far_acked_at[1] < 0 && waited < far_timeout + 100) begin
      link_cycles(1);
      waited++;
    end
    for (int tseq = 0; tseq < 2; tseq++)
      if (far_acked_at[tseq] < 0)
        fail($sformatf("%s: tseq %0d not acknowledged %0d link cycles after its capture", what, tseq,
                       link_cycle - far_sent_at[tseq] - 1));
      else if (far_acked_at[tseq] - far_sent_at[tseq] - 1 > 10)
        fail($sformatf("%s: rseq for tseq %0d launched %0d link cycles after its capture, limit 10", what, tseq,
                       far_acked_at[tseq] - far_sent_at[tseq] - 1));
    if (far_replays != replays_before)
      fail($sformatf("%s: the far end had to replay %0d times", what, far_replays - replays_before));
    note($sformatf("%s: tseq 0 and 1 acknowledged %0d and %0d link cycles after their capture", what,
                   far_acked_at[0] - far_sent_at[0] - 1, far_acked_at[1] - far_sent_at[1] - 1));
    wait_quiet(2000, what);
  endtask

  task automatic test_rseq_window();
    int timeout;
    longint oldest;
    longint newest;
    longint acked_at;
    longint start_extra;
    longint replay_extra;
    longint ack_extra;
    int replays_before;
    timeout = 200;
    bring_up(timeout);

    // move the sequence on, so that the second window straddles the wrap
    for (int message = 0; message < 24; message++)
      scoreboard::host_message(message % 4, 10);
    wait_quiet(3000, "sequence moved on");
    link_cycles(20);

    // Control: acknowledgments frozen after an empty window. The block must
    // replay one timeout after the first transmission and after each replay,
    // each time all twelve, plus latencies that we measure here.
    oldest = u_far.dut_high + 1;
    far_ack_freeze = 1;
    clear_replays();
    scoreboard::host_message(1, 12);
    for (int index = 0; index < 3; index++)
      wait_replay(index, 2 * timeout, "control");
    start_extra = dut_replay_starts[0] - u_far.dut_sent_cycle[oldest[7:0]] - timeout;
    replay_extra = dut_replay_starts[1] - dut_replay_starts[0] - timeout;
    check_replay_time(2, dut_replay_starts[1], timeout + replay_extra, "control, third replay");
    for (int index = 0; index < 3; index++)
      check_replay(index, oldest, 12, "control");

    // control: an in-window acknowledgment of four frees them and restarts the timer
    wait_until(dut_replay_starts[2] + 40);
    u_far.acknowledge_through(oldest + 3);
    link_cycles(2);
    acked_at = last_ack_advance_cycle;
    wait_replay(3, 2 * timeout, "control after an acknowledgment");
    ack_extra = dut_replay_starts[3] - acked_at - timeout;
    check_replay(3, oldest + 4, 8, "control after an acknowledgment");
    note($sformatf("control: replays %0d link cycles after the first transmission, %0d after a replay and %0d after an acknowledgment, timeout %0d",
                   timeout + start_extra, timeout + replay_extra, timeout + ack_extra, timeout));
    if (start_extra < 0 || replay_extra < 0 || ack_extra < 0 || start_extra > 16 || replay_extra > 16
        || ack_extra > 16)
      fail("control: replay latency outside 0 to 16 link cycles beyond the timeout");
    far_ack_freeze = 0;
    wait_quiet(2000, "control");
    link_cycles(20);

    // Twelve unacknowledged across the wrap: rseq below and above the window
    // between two replays changes neither the entries resent nor the time.
    oldest = u_far.dut_high + 1;
    newest = oldest + 11;
    far_ack_freeze = 1;
    clear_replays();
    scoreboard::host_message(2, 12);
    wait_replay(0, 2 * timeout, "window across the wrap");
    wait_until(dut_replay_starts[0] + 20);
    inject_rseq(oldest - 2, 3);
    inject_rseq(newest + 1, 3);
    wait_until(dut_replay_starts[0] + 60);
    inject_rseq(oldest - 100, 2);
    inject_rseq(newest + 100, 2);
    wait_until(dut_replay_starts[0] + 150);
    inject_rseq(newest + 2, 4);
    inject_rseq(oldest - 3, 4);
    wait_replay(1, 2 * timeout, "rseq outside the window");
    check_replay_time(1, dut_replay_starts[0], timeout + replay_extra, "rseq outside the window");
    check_replay(0, oldest, 12, "window across the wrap");
    check_replay(1, oldest, 12, "rseq outside the window");

    // an in-window acknowledgment still works, then rseq of the entries it freed
    wait_until(dut_replay_starts[1] + 40);
    u_far.acknowledge_through(oldest + 3);
    link_cycles(2);
    acked_at = last_ack_advance_cycle;
    wait_until(acked_at + 20);
    inject_rseq(oldest + 2, 3);
    inject_rseq(oldest, 3);
    wait_until(acked_at + 80);
    inject_rseq(newest + 1, 3);
    inject_rseq(newest + 60, 3);
    wait_until(acked_at + 170);
    inject_rseq(oldest + 1, 4);
    wait_replay(2, 2 * timeout, "rseq outside the window after an acknowledgment");
    check_replay_time(2, acked_at, timeout + ack_extra, "rseq outside the window after an acknowledgment");
    check_replay(2, oldest + 4, 8, "rseq outside the window after an acknowledgment");
    if (dut_replay_gaps != 0)
      fail($sformatf("%0d replays skipped an unacknowledged micropacket", dut_replay_gaps));
    far_ack_freeze = 0;
    wait_quiet(2000, "window across the wrap");
    link_cycles(20);

    // with nothing unacknowledged every rseq lies outside the window,
    // the tseq that the block sends next included
    oldest = u_far.dut_high + 1;
    replays_before = dut_replay_starts.size();
    inject_rseq(oldest, 4);
    inject_rseq(oldest + 1, 4);
    inject_rseq(oldest + 100, 4);
    inject_rseq(oldest - 2, 4);
    inject_rseq(oldest - 60, 4);
    link_cycles(2 * timeout);
    if (dut_replay_starts.size() != replays_before)
      fail("block resent micropackets with none unacknowledged");
    far_ack_freeze = 1;
    clear_replays();
    scoreboard::host_message(3, 12);
    wait_replay(0, 2 * timeout, "after rseq with an empty window");
    wait_replay(1, 2 * timeout, "after rseq with an empty window");
    check_replay_time(0, u_far.dut_sent_cycle[oldest[7:0]], timeout + start_extra,
                      "first replay after rseq with an empty window");
    check_replay_time(1, dut_replay_starts[0], timeout + replay_extra,
                      "second replay after rseq with an empty window");
    check_replay(0, oldest, 12, "after rseq with an empty window");
    check_replay(1, oldest, 12, "after rseq with an empty window");
    far_ack_freeze = 0;
    wait_quiet(2000, "after rseq with an empty window");

    // ordinary traffic: acknowledgments free everything, so nothing is resent
    replays_before = dut_replay_starts.size();
    all_traffic(1, 1);
    link_cycles(600);
    all_traffic(0, 0);
    wait_quiet(3000, "traffic after rseq outside the window");
    link_cycles(2 * timeout);
    if (dut_replay_starts.size() != replays_before)
      fail($sformatf("%0d replays with acknowledgments running", dut_replay_starts.size() - replays_before));

    // the micropacket that brings the link up, and the one after it
    block_ready_first(0, 0, timeout, "block ready first, HEADER at once");
    block_ready_first(0, 1, timeout, "block ready first, IDLE then HEADER");
    block_ready_first(0, 2, timeout, "block ready first, two IDLEs then HEADER");
    block_ready_first(1, 0, timeout, "block ready first, ready INIT then HEADER");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    check_vectors();
    case (test)
      "workload": test_workload();
      "stream": test_stream();
      "link_errors": test_link_errors();
      "replay_credit": test_replay_credit();
      "scheduled": test_scheduled();
      "registers": test_registers();
      "resets": test_resets();
      "capture": test_capture();
      "random": test_random();
      "overrun": test_overrun();
      "rseq_window": test_rseq_window();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_quiet(4000, "end of test");
    check_overruns("end of test");
    finish_run();
  end

endmodule
