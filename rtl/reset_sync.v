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

      assign rst = scan_mode ? ~rst_n_in : extra_q[EXTRA_STAGES-1];
    end else begin : g_direct
      assign rst = scan_mode ? ~rst_n_in : synchronized;
    end
  endgenerate

endmodule
