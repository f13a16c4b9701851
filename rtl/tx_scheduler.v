// Transmit scheduler with four channel queues of three beats each. A beat is
// registered at the pins, gets its ECRC data term and is shifted into its
// channel queue. Every cycle we grant one channel that has a beat and a credit,
// round-robin, and move its head into the register in front of the transmit
// FIFO, with the running ECRC on the tail beat.
module tx_scheduler (
  input          clk,
  input          rst,
  input          xrst,
  input          link_up,
  input          host_tx_valid,
  input  [255:0] host_tx_data,
  input  [23:0]  host_tx_side,
  output [3:0]   host_tx_ready,
  input  [31:0]  far_freed,
  output [31:0]  credits_available,
  output         fifo_write,
  output [275:0] fifo_wdata,
  input          fifo_ready
);

  wire         clear;

  reg          in_valid_q;
  reg  [255:0] in_data_q;
  reg  [1:0]   in_vc_q;
  reg          in_first_q;
  reg          in_last_q;
  reg  [3:0]   ready_q;
  reg  [3:0]   ready_seen_q;
  reg  [3:0]   dropping_q;
  wire [15:0]  in_term;
  wire [273:0] incoming;
  wire         offered_legally;

  reg  [1:0]   last_grant_q;
  reg  [3:0]   grant;
  reg  [1:0]   granted_vc;
  wire         any_grant;
  wire         output_free;
  wire [3:0]   eligible;

  wire [273:0] head [0:3];
  wire [15:0]  candidate [0:3];
  wire [3:0]   ready_next;
  wire [15:0]  ones_advanced;

  reg  [273:0] granted_head;
  reg  [15:0]  granted_ecrc;
  reg          fifo_write_q;
  reg  [275:0] fifo_word_q;

  integer      channel;
  integer      step;
  reg  [1:0]   probe;
  reg          found;

  assign clear = rst | xrst;

  // pin registers
  always @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= host_tx_valid;
    end
    in_data_q  <= host_tx_data;
    in_vc_q    <= host_tx_side[1:0];
    in_first_q <= host_tx_side[2];
    in_last_q  <= host_tx_side[3];
  end

  // ready_seen_q is the ready that the host saw with the beat now in in_data_q
  always @(posedge clk) begin
    if (clear) begin
      ready_q      <= 4'd0;
      ready_seen_q <= 4'd0;
    end else begin
      ready_q      <= ready_next;
      ready_seen_q <= ready_q;
    end
  end

  assign offered_legally = in_valid_q & ready_seen_q[in_vc_q];

  // ECRC data term, a stage ahead of the grant
  ecrc_data_term u_data_term (
    .data (in_data_q),
    .term (in_term)
  );

  assign incoming = {in_term, in_last_q, in_first_q, in_data_q};

  // drop each channel's beats up to its first message start after a reset
  always @(posedge clk) begin
    if (clear) begin
      dropping_q <= 4'b1111;
    end else if (offered_legally && in_first_q) begin
      dropping_q[in_vc_q] <= 1'b0;
    end
  end

  ecrc_advance u_ones_advance (
    .state (16'hFFFF),
    .next  (ones_advanced)
  );

  // channel queues
  genvar vc;
  generate
    for (vc = 0; vc < 4; vc = vc + 1) begin : g_channel
      reg  [273:0] entry_q [0:2];
      reg  [2:0]   valid_q;
      reg  [15:0]  ecrc_q;
      reg  [7:0]   sent_q;
      reg  [7:0]   available_q;
      reg          credit_q;
      wire         push;
      wire [2:0]   valid_after_pop;
      wire [2:0]   push_slot;
      wire [1:0]   occupancy;
      wire [2:0]   pending;
      wire [7:0]   difference;
      wire [15:0]  ecrc_advanced;
      wire [15:0]  ecrc_seed;

      assign push = offered_legally & (in_vc_q == vc) & (in_first_q | ~dropping_q[vc]);

      // the head always sits in entry 0
      assign valid_after_pop = grant[vc] ? {1'b0, valid_q[2:1]} : valid_q;
      assign push_slot[0] = push & ~valid_after_pop[0];
      assign push_slot[1] = push & valid_after_pop[0] & ~valid_after_pop[1];
      assign push_slot[2] = push & valid_after_pop[1] & ~valid_after_pop[2];

      always @(posedge clk) begin
        if (clear) begin
          valid_q <= 3'b000;
        end else begin
          valid_q <= valid_after_pop | push_slot;
        end
      end

      always @(posedge clk) begin
        if (push_slot[0]) begin
          entry_q[0] <= incoming;
        end else if (grant[vc]) begin
          entry_q[0] <= entry_q[1];
        end
        if (push_slot[1]) begin
          entry_q[1] <= incoming;
        end else if (grant[vc]) begin
          entry_q[1] <= entry_q[2];
        end
        if (push_slot[2]) begin
          entry_q[2] <= incoming;
        end
      end

      assign head[vc] = entry_q[0];
      assign eligible[vc] = valid_q[0] & credit_q;

      // ready counts the beat in the pin register and one the host may send now
      assign occupancy = {1'b0, valid_after_pop[0]} + {1'b0, valid_after_pop[1]} + {1'b0, valid_after_pop[2]};
      assign pending = {1'b0, occupancy}
                     + {2'b00, in_valid_q & ready_seen_q[vc] & (in_vc_q == vc)}
                     + {2'b00, ready_q[vc]};
      assign ready_next[vc] = link_up & (pending <= 3'd2);

      // credits available are far_freed + 128 - sent, modulo 256
      assign difference = far_freed[8*vc +: 8] + 8'd128 - sent_q;

      // no credit is counted while the link is down
      always @(posedge clk) begin
        if (clear) begin
          sent_q      <= 8'd0;
          available_q <= 8'd0;
          credit_q    <= 1'b0;
        end else if (!link_up) begin
          available_q <= 8'd0;
          credit_q    <= 1'b0;
        end else if (grant[vc]) begin
          sent_q      <= sent_q + 8'd1;
          available_q <= difference - 8'd1;
          credit_q    <= difference != 8'd1;
        end else begin
          available_q <= difference;
          credit_q    <= difference != 8'd0;
        end
      end

      assign credits_available[8*vc +: 8] = available_q;

      // running ECRC, restarted by a first beat
      ecrc_advance u_advance (
        .state (ecrc_q),
        .next  (ecrc_advanced)
      );

      assign ecrc_seed = entry_q[0][256] ? ones_advanced : ecrc_advanced;
      assign candidate[vc] = ecrc_seed ^ entry_q[0][273:258];

      always @(posedge clk) begin
        if (clear) begin
          ecrc_q <= 16'hFFFF;
        end else if (grant[vc]) begin
          ecrc_q <= candidate[vc];
        end
      end
    end
  endgenerate

  // round-robin grant, one channel per cycle
  assign output_free = ~fifo_write_q | fifo_ready;

  always @(*) begin
    grant = 4'd0;
    granted_vc = 2'd0;
    found = 1'b0;
    for (step = 1; step <= 4; step = step + 1) begin
      probe = last_grant_q + step[1:0];
      if (!found && eligible[probe]) begin
        found = 1'b1;
        granted_vc = probe;
      end
    end
    if (found && output_free && link_up) begin
      grant[granted_vc] = 1'b1;
    end
  end

  assign any_grant = |grant;

  always @(posedge clk) begin
    if (clear) begin
      last_grant_q <= 2'd3;
    end else if (any_grant) begin
      last_grant_q <= granted_vc;
    end
  end

  // head of the granted channel
  always @(*) begin
    granted_head = 274'd0;
    granted_ecrc = 16'd0;
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (grant[channel]) begin
        granted_head = granted_head | head[channel];
        granted_ecrc = granted_ecrc | candidate[channel];
      end
    end
  end

  // output register, held until the FIFO takes it
  always @(posedge clk) begin
    if (clear) begin
      fifo_write_q <= 1'b0;
    end else begin
      fifo_write_q <= any_grant | (fifo_write_q & ~fifo_ready);
    end
  end

  // word layout: ecrc, tail, vc, header flag, data
  always @(posedge clk) begin
    if (any_grant) begin
      fifo_word_q <= {granted_head[257] ? granted_ecrc : 16'd0, granted_head[257], granted_vc, granted_head[256], granted_head[255:0]};
    end
  end

  assign host_tx_ready = ready_q;
  assign fifo_write = fifo_write_q & fifo_ready;
  assign fifo_wdata = fifo_word_q;

endmodule
