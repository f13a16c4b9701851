// Link initialization state. We send INIT while down, set the ready flag once
// a good INIT has arrived, and go up on a ready INIT or on any good non-INIT
// while our own INITs are ready. An INIT with the ready flag clear on a running
// link means the far end has restarted, so we ask for a crossing reset. After
// a reset we ignore the far end for one replay timeout, since micropackets it
// sent before it heard our INIT are still arriving and cannot be told apart.
module link_control (
  input      clk,
  input      rst,
  input      settings_valid,
  input      link_enable,
  input      [15:0] replay_timeout,
  input      queues_empty,
  input      init_received,
  input      init_ready_received,
  input      good_received,
  input      check_init_ready,
  input      check_good_other,
  output reg link_up,
  output     link_up_now,
  output reg send_init_ready,
  output     restart_request
);

  reg        started;
  reg [2:0]  restart_cycles;
  reg [15:0] discard_cycles;
  reg        discard_done;

  wire restarting = restart_cycles != 3'd0;
  wire may_start = settings_valid & link_enable & queues_empty & ~restarting & discard_done;

  // Ready INITs that were in flight when we went up still arrive for a round
  // trip afterwards. They are ignored, because only a far end that has been
  // reset sends INIT with the ready flag clear to a running link.
  wire far_restarted = link_up & init_received & ~init_ready_received;

  wire comes_up = started & (init_ready_received | (send_init_ready & good_received));

  // The receive checker must handle the micropacket that brings the link up,
  // and the one after it, while link_up is still low. So it is told a cycle
  // ahead what comes_up will be, from the micropacket in its check stage.
  wire started_next = started | may_start;
  wire ready_next = send_init_ready | (started & init_received);
  wire comes_up_next = started_next & (check_init_ready | (ready_next & check_good_other));

  assign link_up_now = link_up | comes_up | comes_up_next;

  always @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      send_init_ready <= 1'b0;
      link_up <= 1'b0;
      restart_cycles <= 3'd0;
    end else if (far_restarted) begin
      started <= 1'b0;
      send_init_ready <= 1'b0;
      link_up <= 1'b0;
      restart_cycles <= 3'd4;
    end else begin
      if (restarting)
        restart_cycles <= restart_cycles - 3'd1;
      if (may_start)
        started <= 1'b1;
      if (started & init_received)
        send_init_ready <= 1'b1;
      if (comes_up)
        link_up <= 1'b1;
    end
  end

  // Discard time
  always @(posedge clk) begin
    if (rst) begin
      discard_cycles <= 16'd0;
      discard_done <= 1'b0;
    end else if (settings_valid & ~discard_done) begin
      discard_cycles <= discard_cycles + 16'd1;
      discard_done <= discard_cycles >= replay_timeout;
    end
  end

  assign restart_request = restarting;

endmodule
