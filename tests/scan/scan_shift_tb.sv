// Shifts a pseudo-random pattern through all 16 chains of the gate-level netlist
`timescale 1ps/1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer SCAN_PERIOD = 10000;
  localparam integer EXTRA_BITS = 64;
  localparam integer MAX_BITS = 4096;

  reg          clk_link = 1'b0;
  reg          clk_host = 1'b0;
  reg          clk_scan = 1'b0;
  reg          rst_link_n = 1'b1;
  reg          rst_host_n = 1'b1;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  reg          scan_capture_host = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire         host_rx_ready = 1'b0;
  wire         host_wa_ready = 1'b0;

  `include "risle_ll_instance.vh"

  // chain lengths and inversions from the netlist
  integer expected_length [0:CHAINS-1];
  integer expected_inverts [0:CHAINS-1];
  reg     listed [0:CHAINS-1];

  task automatic read_chains;
    string  path;
    string  line;
    string  domain;
    integer handle;
    integer chain;
    integer length;
    integer inverts;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("FAIL scan-shift: no +chains= file");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $error("FAIL scan-shift: cannot read %s", path);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      listed[chain] = 1'b0;
    end
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d %s", chain, length, inverts, domain) != 4 || chain < 0 || chain >= CHAINS
          || length < 1 || length + EXTRA_BITS > MAX_BITS) begin
        $error("FAIL scan-shift: line not understood in %s: %s", path, line);
        $finish;
      end
      expected_length[chain] = length;
      expected_inverts[chain] = inverts;
      listed[chain] = 1'b1;
    end
    $fclose(handle);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!listed[chain]) begin
        $error("FAIL scan-shift: chain %0d is missing from %s", chain, path);
        $finish;
      end
    end
  endtask

  // pattern and what came out, a row a chain
  reg pattern  [0:CHAINS-1][0:MAX_BITS-1];
  reg observed [0:CHAINS-1][0:MAX_BITS-1];

  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // The offset and polarity at which a chain's output aligned the pattern, for the report of a failing chain
  task automatic find_length(input integer chain, input integer cycles, output integer length, output integer inverts);
    integer offset;
    integer polarity;
    integer bit_index;
    reg     aligned;
    length = -1;
    inverts = 0;
    for (offset = 1; offset + EXTRA_BITS <= cycles && length < 0; offset = offset + 1) begin
      for (polarity = 0; polarity < 2 && length < 0; polarity = polarity + 1) begin
        aligned = 1'b1;
        for (bit_index = offset; bit_index < cycles; bit_index = bit_index + 1) begin
          if (observed[chain][bit_index] !== (pattern[chain][bit_index - offset] ^ polarity[0])) begin
            aligned = 1'b0;
          end
        end
        if (aligned) begin
          length = offset;
          inverts = polarity;
        end
      end
    end
  endtask

  // Scan-enable pin of every scan flop at each of its shift pulses. Shift mode has no timing on the scan flops'
  // D pins, which holds only while every flop selects SI at every pulse. The probes list scan flops only, so the
  // spare cells' plain flops, which are on no chain and clocked by nothing, are left out.
  `include "scan_enable_probes.vh"

  reg     shifting = 1'b0;
  integer shift_pulses = 0;
  integer enable_checks = 0;
  integer enable_faults = 0;
  integer pulses_seen [0:SCAN_FLOPS-1];

  always @(posedge clk_scan) begin
    if (shifting) shift_pulses = shift_pulses + 1;
  end

  for (genvar index = 0; index < SCAN_FLOPS; index = index + 1) begin : g_enable_check
    always @(posedge scan_flop_clocks[index]) begin
      if (shifting) begin
        pulses_seen[index] = pulses_seen[index] + 1;
        enable_checks = enable_checks + 1;
        if (scan_flop_enables[index] !== 1'b1) begin
          enable_faults = enable_faults + 1;
          if (enable_faults <= 10) begin
            $display("FAIL scan-enable: %0s has SE %b at its shift pulse %0d", scan_flop_names[index],
                     scan_flop_enables[index], pulses_seen[index]);
          end
        end
      end
    end
  end

  integer flop;
  integer missed_flops;
  integer missed_example;
  reg     enable_passed;

  integer cycles;
  integer cycle;
  integer chain;
  integer errors;
  integer unknown;
  integer failed_chains;
  integer measured_length;
  integer measured_inverts;
  reg [31:0] lfsr;

  initial begin
    read_chains();

    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (expected_length[chain] + EXTRA_BITS > cycles) begin
        cycles = expected_length[chain] + EXTRA_BITS;
      end
    end

    // one LFSR stream a chain, so that no two chains carry the same bits
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 32'h1 + chain * 32'h9E3779B9;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][cycle] = lfsr[0];
      end
    end

    for (flop = 0; flop < SCAN_FLOPS; flop = flop + 1) begin
      pulses_seen[flop] = 0;
    end

    // shift mode: the functional clocks stay low and the resets released
    scan_mode = 1'b1;
    scan_en = 1'b1;
    shifting = 1'b1;

    // scan_out is read and scan_in set at each falling edge of clk_scan
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk_scan);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = 0;
      unknown = 0;
      for (cycle = expected_length[chain]; cycle < cycles; cycle = cycle + 1) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - expected_length[chain]] ^ expected_inverts[chain][0])) begin
          errors = errors + 1;
        end
        if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) begin
          unknown = unknown + 1;
        end
      end
      if (errors == 0) begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits compared", chain, expected_length[chain],
                 expected_inverts[chain] ? "inverting" : "not inverting", cycles - expected_length[chain]);
      end else begin
        failed_chains = failed_chains + 1;
        find_length(chain, cycles, measured_length, measured_inverts);
        if (measured_length > 0) begin
          $display("FAIL chain %0d: expected %0d flops %0s, the pattern came out after %0d shifts %0s", chain,
                   expected_length[chain], expected_inverts[chain] ? "inverting" : "not inverting", measured_length,
                   measured_inverts ? "inverted" : "as shifted in");
        end else begin
          $display("FAIL chain %0d: expected %0d flops, %0d of %0d bits wrong (%0d unknown), no shift count fits",
                   chain, expected_length[chain], errors, cycles - expected_length[chain], unknown);
        end
      end
    end

    // every scan flop clocked on every shift pulse, with SE high
    missed_flops = 0;
    missed_example = 0;
    for (flop = 0; flop < SCAN_FLOPS; flop = flop + 1) begin
      if (pulses_seen[flop] != shift_pulses) begin
        if (missed_flops == 0) missed_example = flop;
        missed_flops = missed_flops + 1;
      end
    end
    enable_passed = enable_faults == 0 && missed_flops == 0 && shift_pulses > 0;
    if (missed_flops > 0) begin
      $display("FAIL scan-enable: %0d of %0d scan flops were not clocked on all %0d shift pulses, for example %0s (%0d)",
               missed_flops, SCAN_FLOPS, shift_pulses, scan_flop_names[missed_example], pulses_seen[missed_example]);
    end
    if (enable_faults > 0) begin
      $display("FAIL scan-enable: SE was not 1 on %0d of %0d flop pulses", enable_faults, enable_checks);
    end
    if (enable_passed) begin
      $display("PASS scan-enable: SE was 1 at all %0d scan flops on each of %0d shift pulses (%0d checks)", SCAN_FLOPS,
               shift_pulses, enable_checks);
    end

    if (failed_chains == 0 && enable_passed) begin
      $display("PASS scan-shift: all %0d chains pass the pattern intact, with every scan flop shifting", CHAINS);
    end else begin
      $error("FAIL scan-shift: %0d of %0d chains, scan enable %0s", failed_chains, CHAINS,
             enable_passed ? "passed" : "failed");
    end
    $finish;
  end

endmodule
