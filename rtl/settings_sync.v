// Link settings carried from the host domain by a toggle handshake
module settings_sync (
  input         source_clk,
  input         source_rst,
  input  [16:0] settings,
  input         send,
  input         destination_clk,
  input         destination_rst,
  output [16:0] settings_out,
  output        settings_valid
);

  reg  [16:0] hold_q;
  reg         pending_q;
  reg         request_q;
  wire        acknowledge_sync;
  wire        busy;
  wire        launch;

  reg  [16:0] settings_q;
  reg         valid_q;
  reg         seen_q;
  wire        request_sync;

  // source side
  assign busy = request_q ^ acknowledge_sync;
  assign launch = pending_q & ~busy;

  // hold_q must not change until the destination has acknowledged it
  always @(posedge source_clk) begin
    if (source_rst) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
      hold_q    <= 17'd0;
    end else begin
      pending_q <= send | (pending_q & busy);
      if (launch) begin
        request_q <= ~request_q;
        hold_q    <= settings;
      end
    end
  end

  sync_cell u_acknowledge_sync (
    .clk      (source_clk),
    .rst      (source_rst),
    .data_in  (seen_q),
    .data_out (acknowledge_sync)
  );

  // destination side
  sync_cell u_request_sync (
    .clk      (destination_clk),
    .rst      (destination_rst),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  always @(posedge destination_clk) begin
    if (destination_rst) begin
      seen_q     <= 1'b0;
      valid_q    <= 1'b0;
      settings_q <= 17'd0;
    end else if (request_sync != seen_q) begin
      seen_q     <= request_sync;
      valid_q    <= 1'b1;
      settings_q <= hold_q;
    end
  end

  assign settings_out = settings_q;
  assign settings_valid = valid_q;

endmodule
