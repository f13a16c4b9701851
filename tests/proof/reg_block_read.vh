// Properties of the OVERRUNS read, included at the end of a copy of reg_block

// read of OVERRUNS taken up in IDLE
wire overrun_read_starts = (state_q == 2'd0) & armed_q & request_sync & ~sample_write_q &
                           (sample_address_q == 10'h006);

reg        overrun_read_pending = 1'b0;
reg [31:0] overrun_count_loaded;

always @(posedge clk) begin
  if (rst) begin
    overrun_read_pending <= 1'b0;
  end else if (overrun_read_starts) begin
    overrun_read_pending <= 1'b1;
    overrun_count_loaded <= overrun_count;
  end else if ((state_q == 2'd3) & ~request_sync) begin
    overrun_read_pending <= 1'b0;
  end
end

// The count taken at the start edge is on reg_rdata from the next cycle until
// reg_ack falls. The access goes straight to ANSWER and ACK, with reg_ack up
// in ACK.
always @(*) begin
  if (overrun_read_pending) begin
    assert (reg_rdata == overrun_count_loaded);
    assert ((state_q == 2'd2) | (state_q == 2'd3));
    if (state_q == 2'd3) begin
      assert (reg_ack);
    end
  end
end

// The cover runs from a reset, so that its trace is a whole read by the host
`ifdef FROM_RESET
reg first_cycle = 1'b1;

always @(posedge clk) begin
  first_cycle <= 1'b0;
end

always @(*) begin
  if (first_cycle) begin
    assume (rst);
  end
  cover (overrun_read_pending & reg_ack & (overrun_count_loaded == 32'h8001_40FF));
end
`endif
