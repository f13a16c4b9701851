// Shift, capture and shift again, once per clock controller, on the gate-level netlist. The probes name each
// domain's controller output net and one leaf clock pin of the netlist (clock_probes.vh).
`timescale 1ps/1ps
`include "clock_probes.vh"

module capture_pulses_tb;

  localparam integer LINK_PERIOD = 1000;
  localparam integer HOST_PERIOD = 952;
  localparam integer SCAN_PERIOD = 10000;
  localparam integer SHIFT_CYCLES = 8;
  localparam integer TOLERANCE = 1;

  // scan_en falls and rises where both functional clocks are high, about 200 ps into their pulses, so that a
  // controller that switches on scan_en alone would clip them
  localparam integer SCAN_EN_FALL = 19200;
  localparam integer SCAN_EN_RISE = 40200;

  // Shift-mode timing bounds scan_en's tree by one clk_scan period less the tester's 4 ns, so the first capture
  // pulse must come at least that long after the fall at the port
  localparam integer SCAN_EN_SETTLE = SCAN_PERIOD - 4000;

  reg          clk_link = 1'b0;
  reg          clk_host = 1'b0;
  reg          clk_scan = 1'b0;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  reg          scan_capture_host = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire         rst_link_n = 1'b1;
  wire         rst_host_n = 1'b1;
  wire         host_rx_ready = 1'b0;
  wire         host_wa_ready = 1'b0;

  `include "risle_ll_instance.vh"

  // functional clocks run only while enabled, and stop low
  reg functional_clocks = 1'b0;

  always begin
    wait (functional_clocks);
    clk_link = 1'b1;
    #(LINK_PERIOD / 2);
    clk_link = 1'b0;
    #(LINK_PERIOD / 2);
  end

  always begin
    wait (functional_clocks);
    clk_host = 1'b1;
    #(HOST_PERIOD / 2);
    clk_host = 1'b0;
    #(HOST_PERIOD / 2);
  end

  // phases of a pattern: 0 idle, 1 first shift, 2 capture, 3 second shift
  integer phase = 0;
  integer failures = 0;
  time    scan_en_fall_time = 0;

  // Edges, pulse widths and unknown values of one probed clock, by phase
  class clock_record;
    string  name;
    integer high_limit;
    integer low_limit;
    integer rises [0:3];
    time    first_capture_rise;
    time    last_rise;
    time    last_fall;
    integer clipped;
    integer unknown;
    time    shortest_high;
    time    shortest_low;

    function new(string name, integer period);
      this.name = name;
      this.high_limit = period / 2 - TOLERANCE;
      this.low_limit = period - period / 2 - TOLERANCE;
      clear();
    endfunction

    function void clear();
      for (int index = 0; index < 4; index++) rises[index] = 0;
      first_capture_rise = 0;
      last_rise = 0;
      last_fall = 0;
      clipped = 0;
      unknown = 0;
      shortest_high = 0;
      shortest_low = 0;
    endfunction

    function void sample(logic value, integer phase);
      if (phase == 0) return;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown++;
        if (unknown == 1) $display("FAIL %0t ps: %0s is unknown", $time, name);
      end else if (value) begin
        if (last_fall > 0 && $time - last_fall < low_limit) begin
          clipped++;
          $display("FAIL %0t ps: %0s low for %0t ps only", $time, name, $time - last_fall);
        end
        if (phase == 2 && last_fall > 0 && (shortest_low == 0 || $time - last_fall < shortest_low)) begin
          shortest_low = $time - last_fall;
        end
        last_rise = $time;
        rises[phase]++;
        if (phase == 2 && first_capture_rise == 0) first_capture_rise = $time;
      end else begin
        if (last_rise > 0 && $time - last_rise < high_limit) begin
          clipped++;
          $display("FAIL %0t ps: %0s high for %0t ps only", $time, name, $time - last_rise);
        end
        if (phase == 2 && last_rise > 0 && (shortest_high == 0 || $time - last_rise < shortest_high)) begin
          shortest_high = $time - last_rise;
        end
        last_fall = $time;
      end
    endfunction
  endclass

  clock_record link_root = new("link controller output", LINK_PERIOD);
  clock_record link_leaf = new("link leaf clock pin", LINK_PERIOD);
  clock_record host_root = new("host controller output", HOST_PERIOD);
  clock_record host_leaf = new("host leaf clock pin", HOST_PERIOD);

  wire link_root_clock = `LINK_CLOCK_ROOT;
  wire link_leaf_clock = `LINK_CLOCK_LEAF;
  wire host_root_clock = `HOST_CLOCK_ROOT;
  wire host_leaf_clock = `HOST_CLOCK_LEAF;

  always @(link_root_clock) link_root.sample(link_root_clock, phase);
  always @(link_leaf_clock) link_leaf.sample(link_leaf_clock, phase);
  always @(host_root_clock) host_root.sample(host_root_clock, phase);
  always @(host_leaf_clock) host_leaf.sample(host_leaf_clock, phase);

  integer      phase_index [2] = '{1, 3};
  clock_record records [4];

  task automatic shift(input integer cycles);
    repeat (cycles) begin
      scan_in = $urandom;
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b0;
    end
  endtask

  task automatic expect_count(input clock_record record, input integer phase, input integer count, input string what);
    if (record.rises[phase] != count) begin
      $display("FAIL %0s: %0s saw %0d rising edges, %0d expected", what, record.name, record.rises[phase], count);
      failures++;
    end
  endtask

  task automatic run_pattern(input reg host_selected);
    clock_record selected_root;
    clock_record selected_leaf;
    clock_record other_root;
    clock_record other_leaf;
    string       domain;
    time         start;
    selected_root = host_selected ? host_root : link_root;
    selected_leaf = host_selected ? host_leaf : link_leaf;
    other_root = host_selected ? link_root : host_root;
    other_leaf = host_selected ? link_leaf : host_leaf;
    domain = host_selected ? "host" : "link";
    link_root.clear();
    link_leaf.clear();
    host_root.clear();
    host_leaf.clear();

    // first shift, functional clocks stopped
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_capture_host = host_selected;
    #(SCAN_PERIOD / 4);
    phase = 1;
    shift(SHIFT_CYCLES);

    // capture: the clocks start, and scan_en falls and rises while both are high
    #(SCAN_PERIOD / 4);
    start = $time;
    functional_clocks = 1'b1;
    #(SCAN_EN_FALL);
    scan_en = 1'b0;
    scan_en_fall_time = $time;
    phase = 2;
    #(start + SCAN_EN_RISE - $time);
    scan_en = 1'b1;
    phase = 3;

    // the clocks stop a few cycles into the second shift
    #(5 * LINK_PERIOD);
    functional_clocks = 1'b0;
    #(2 * LINK_PERIOD);
    shift(SHIFT_CYCLES);
    #(SCAN_PERIOD / 4);
    phase = 0;

    // exactly two pulses on the selected domain's tree, none on the other
    expect_count(selected_root, 2, 2, {domain, " capture"});
    expect_count(selected_leaf, 2, 2, {domain, " capture"});
    expect_count(other_root, 2, 0, {domain, " capture"});
    expect_count(other_leaf, 2, 0, {domain, " capture"});

    // every shift pulse reaches both trees
    foreach (phase_index[index]) begin
      expect_count(link_root, phase_index[index], SHIFT_CYCLES, {domain, " pattern shift"});
      expect_count(link_leaf, phase_index[index], SHIFT_CYCLES, {domain, " pattern shift"});
      expect_count(host_root, phase_index[index], SHIFT_CYCLES, {domain, " pattern shift"});
      expect_count(host_leaf, phase_index[index], SHIFT_CYCLES, {domain, " pattern shift"});
    end

    // scan_en's fall has settled before the first capture pulse
    if (selected_root.first_capture_rise > 0) begin
      if (selected_root.first_capture_rise - scan_en_fall_time < SCAN_EN_SETTLE) begin
        $display("FAIL %0s capture: first pulse %0t ps after scan_en falls, under %0d ps", domain,
                 selected_root.first_capture_rise - scan_en_fall_time, SCAN_EN_SETTLE);
        failures++;
      end else begin
        $display("%0s capture: first pulse %0t ps after scan_en falls", domain,
                 selected_root.first_capture_rise - scan_en_fall_time);
      end
    end

    foreach (records[index]) begin
      if (records[index].clipped > 0 || records[index].unknown > 0) begin
        $display("FAIL %0s pattern: %0s has %0d clipped pulses and %0d unknown values", domain, records[index].name,
                 records[index].clipped, records[index].unknown);
        failures++;
      end
    end
    $display("%0s pattern: capture pulses link %0d/%0d, host %0d/%0d (controller output/leaf)", domain,
             link_root.rises[2], link_leaf.rises[2], host_root.rises[2], host_leaf.rises[2]);
    $display("%0s pattern: shortest capture pulse at the controller high %0t ps, low %0t ps", domain,
             selected_root.shortest_high, selected_root.shortest_low);
  endtask

  initial begin
    records = '{link_root, link_leaf, host_root, host_leaf};
    run_pattern(1'b0);
    run_pattern(1'b1);
    if (failures == 0) begin
      $display("PASS capture-pulses: two full pulses in the selected domain only, for each controller");
    end else begin
      $error("FAIL capture-pulses: %0d faults", failures);
    end
    $finish;
  end

endmodule
