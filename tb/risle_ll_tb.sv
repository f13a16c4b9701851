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

  task automatic test_link_errors();
    int lcrc_errors;
    int replays_before;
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
    unmapped = '{10'h006, 10'h00F, 10'h019, 10'h01F, 10'h100, 10'h1FF};

    // reset values, before the link is enabled
    reset_both();
    ready_before = dut_ready_inits;
    expect_register(REG_ID, '1, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'h1, 0, "CONTROL");
    expect_register(REG_REPLAY_TIMEOUT, 32'hFFFF, 1024, "REPLAY_TIMEOUT");
    expect_register(REG_STATUS, 32'hFFFF_FFFD, 0, "STATUS");
    expect_register(REG_ERRORS, '1, 0, "ERRORS");
    expect_register(REG_CREDITS, '1, 0, "CREDITS");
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
    expect_register(REG_ID, '1, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'hFFFF_FFFD, 0, "STATUS after a write");
    expect_register(REG_ERRORS, '1, 0, "ERRORS after a write");
    expect_register(REG_CREDITS, '1, 0, "CREDITS after a write");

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

  task automatic link_reset_pulse(input int cycles);
    rst_link_n = 0;
    disturbance_time = $realtime;
    scoreboard::epoch_link_reset();
    link_cycles(cycles);
    #($urandom_range(900) / 1000.0);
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

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] status;
    int restarts_before;
    int counted_before;
    int ready_before;
    longint released;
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
      rst_link_n = 0;
      disturbance_time = $realtime;
      scoreboard::epoch_link_reset();
      link_cycles(6);
      #(((episode * 389) % 1000) / 1000.0);
      rst_link_n = 1;
      released = link_cycle;
      wait_relink(restarts_before, 1000, $sformatf("link reset %0d of the phase sweep", episode));
      check_discard_time(released, 100, $sformatf("link reset %0d of the phase sweep", episode));
    end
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
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_quiet(4000, "end of test");
    finish_run();
  end

endmodule
