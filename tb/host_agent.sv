// Host side of the block: transmit driver, receive and write-address sinks
`timescale 1ns/1ps

module host_agent (
  input  logic         clk_host,
  input  logic         rst_host_n,
  output logic         host_tx_valid,
  output logic [255:0] host_tx_data,
  output logic [23:0]  host_tx_side,
  input  logic [3:0]   host_tx_ready,
  input  logic         host_rx_valid,
  input  logic [255:0] host_rx_data,
  input  logic [23:0]  host_rx_side,
  output logic         host_rx_ready,
  input  logic         host_wa_valid,
  input  logic [63:0]  host_wa_addr,
  output logic         host_wa_ready
);
  import risle_ll_tb_pkg::*;

  int offered_vc;
  logic [3:0] ready_seen;
  int round_robin;
  logic [255:0] rx_data_offered;
  logic [23:0] rx_side_offered;
  bit rx_waiting;
  logic [63:0] wa_offered;
  bit wa_waiting;
  bit reset_seen;
  longint taken_cycle[4];

  initial begin
    host_tx_valid = 0;
    host_tx_data = '0;
    host_tx_side = '0;
    host_rx_ready = 0;
    host_wa_ready = 0;
    offered_vc = 0;
    ready_seen = 0;
    round_robin = 0;
    rx_waiting = 0;
    wa_waiting = 0;
    for (int vc = 0; vc < 4; vc++)
      taken_cycle[vc] = -2;
  end

  function automatic bit may_offer(input int vc);
    return host_queue[vc].size() > 0 && host_tx_enable[vc] && (host_tx_only < 0 || host_tx_only == vc);
  endfunction

  initial forever begin
    @(posedge clk_host);
    #0.1;
    host_cycle++;
    reset_seen = rst_host_n !== 1'b1 || monitors_off;

    // transmit: the beat offered over the last cycle was taken on this edge
    if (host_tx_valid && ready_seen[offered_vc] === 1'b1 && host_queue[offered_vc].size() > 0) begin
      beat_t beat;
      beat = host_queue[offered_vc].pop_front();
      scoreboard::host_tx_accepted(beat);
      tx_streak[offered_vc] = taken_cycle[offered_vc] == host_cycle - 1 ? tx_streak[offered_vc] + 1 : 1;
      if (tx_streak[offered_vc] > tx_streak_max[offered_vc])
        tx_streak_max[offered_vc] = tx_streak[offered_vc];
      taken_cycle[offered_vc] = host_cycle;
    end
    ready_seen = host_tx_ready;
    host_tx_valid = 0;
    if (!reset_seen) begin
      int chosen;
      chosen = -1;
      for (int offset = 0; offset < 4 && chosen < 0; offset++) begin
        int vc;
        vc = (round_robin + offset) % 4;
        if (may_offer(vc) && ready_seen[vc] === 1'b1)
          chosen = vc;
      end
      // now and then offer a beat to a channel that is not ready
      if (chosen < 0 || (host_tx_offer_blocked && $urandom_range(3) == 0))
        for (int offset = 0; offset < 4; offset++) begin
          int vc;
          vc = (round_robin + offset) % 4;
          if (may_offer(vc) && (chosen < 0 || ready_seen[vc] !== 1'b1)) begin
            chosen = vc;
            break;
          end
        end
      if (chosen >= 0) begin
        offered_vc = chosen;
        round_robin = chosen + 1;
        host_tx_valid = 1;
        host_tx_data = host_queue[chosen][0].data;
        host_tx_side = host_queue[chosen][0].side;
      end
    end

    // receive: an offered beat must stay until it is taken, unless a reset intervened
    if ($realtime - disturbance_time < 40.0)
      rx_waiting = 0;
    if (rx_waiting && !reset_seen) begin
      if (host_rx_valid !== 1'b1 || host_rx_data !== rx_data_offered || host_rx_side !== rx_side_offered)
        fail($sformatf("host_rx beat %h (side %h) changed before it was taken: valid %b, data %h, side %h",
                       rx_data_offered, rx_side_offered, host_rx_valid, host_rx_data, host_rx_side));
    end
    host_rx_ready = !reset_seen && (!host_rx_hold || host_rx_take > 0) && $urandom_range(99) < host_rx_ready_percent;
    rx_waiting = 0;
    if (host_rx_valid === 1'b1 && !reset_seen) begin
      if (host_rx_side[23:14] !== 0)
        fail($sformatf("host_rx_side reserved bits %h", host_rx_side));
      if (host_rx_ready) begin
        scoreboard::host_rx_delivered(host_rx_data, host_rx_side);
        if (host_rx_hold && host_rx_take > 0)
          host_rx_take--;
      end else begin
        rx_waiting = 1;
        rx_data_offered = host_rx_data;
        rx_side_offered = host_rx_side;
      end
    end

    // write addresses
    if ($realtime - disturbance_time < 40.0)
      wa_waiting = 0;
    if (wa_waiting && !reset_seen) begin
      if (host_wa_valid !== 1'b1 || host_wa_addr !== wa_offered)
        fail($sformatf("host_wa address %h changed before it was taken: valid %b, address %h",
                       wa_offered, host_wa_valid, host_wa_addr));
    end
    host_wa_ready = !reset_seen && !host_wa_hold && $urandom_range(99) < host_wa_ready_percent;
    wa_waiting = 0;
    if (host_wa_valid === 1'b1 && !reset_seen) begin
      if (host_wa_ready)
        scoreboard::host_wa_delivered(host_wa_addr);
      else begin
        wa_waiting = 1;
        wa_offered = host_wa_addr;
      end
    end
  end

endmodule
