// Reset synchronizer: asynchronous assertion, release on the second clock edge
module reset_sync #(
  parameter EXTRA_STAGES = 0
) (
  input  clk,
  input  rst_n_in,
  input  scan_mode,
  output rst
);

  wire release_n;
  wire synchronized;
  wire functional;
  wire port_reset;
  wire functional_mode;

  // first stage is set by the port, so its QN is an active-low reset
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (release_n)
  );

  // second stage is cleared by the port, so its QN is an active-high reset
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (release_n),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (synchronized)
  );

  // ordinary stages make the assertion synchronous as well
  generate
    if (EXTRA_STAGES > 0) begin : g_extra
      reg [EXTRA_STAGES-1:0] extra_q;
      integer                index;

      always @(posedge clk) begin
        extra_q[0] <= synchronized;
        for (index = 1; index < EXTRA_STAGES; index = index + 1) begin
          extra_q[index] <= extra_q[index-1];
        end
      end

      assign functional = extra_q[EXTRA_STAGES-1];
    end else begin : g_direct
      assign functional = synchronized;
    end
  endgenerate

  // Test-mode bypass from the port. The selection is in kit cells with fixed names, so that synthesis merges
  // it with no other logic. The port is also masked ahead of it, because synthesis does not carry the case
  // analysis of scan_mode through a kit cell and would otherwise time the bypass in functional mode.
  assign port_reset = scan_mode & ~rst_n_in;

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (port_reset),
    .B1 (functional_mode),
    .B2 (functional),
    .Y  (rst)
  );

endmodule
