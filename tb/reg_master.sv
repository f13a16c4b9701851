// Management controller on the register port, asynchronous to clk_host
`timescale 1ns/1ps

module reg_master (
  input  logic        clk_host,
  input  logic        rst_host_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  import risle_ll_tb_pkg::*;

  real host_period_ns = 0.952;
  real hold_ns;
  int accesses = 0;
  bit busy = 0;
  logic [31:0] last_read = 0;
  logic previous_ack = 0;
  logic [31:0] previous_rdata = 0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  task automatic scramble();
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
  endtask

  // One four-phase access. Address and data are held for exactly four host
  // cycles from the rise of reg_req and then replaced by noise, so that an
  // access sampled outside its window writes or reads the wrong register.
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, input int start_ps = -1);
    realtime start;
    bit held;
    bit answered;
    rdata = 'x;
    while (busy)
      #0.1;
    busy = 1;
    wait (rst_host_n === 1'b1);
    if (start_ps < 0)
      #($urandom_range(register_gap_ps) / 1000.0);
    else
      #(start_ps / 1000.0);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    #($urandom_range(10, 200) / 1000.0);
    reg_req = 1;
    start = $realtime;
    hold_ns = 4.0 * host_period_ns;
    held = 1;
    answered = 0;
    while (!answered) begin
      realtime elapsed;
      elapsed = $realtime - start;
      if (held && elapsed + 0.1 >= hold_ns) begin
        #(hold_ns - elapsed);
        scramble();
        held = 0;
      end else if (reg_ack === 1'b1)
        answered = 1;
      else if (elapsed > 200.0) begin
        fail($sformatf("register %s of address %h got no reg_ack", write ? "write" : "read", address));
        break;
      end else
        #0.1;
    end
    rdata = reg_rdata;
    if (!write)
      last_read = reg_rdata;
    if (held) begin
      #(hold_ns - ($realtime - start));
      scramble();
    end
    #($urandom_range(20, 1200) / 1000.0);
    reg_req = 0;
    start = $realtime;
    while (reg_ack !== 1'b0 && $realtime - start < 200.0)
      #0.1;
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stayed high after reg_req fell (address %h)", address));
    accesses++;
    busy = 0;
  endtask

  initial forever begin
    register_request_t request;
    logic [31:0] rdata;
    while (register_requests.size() == 0)
      @(register_kick);
    request = register_requests[0];
    access(request.write, request.address, request.data, rdata, request.start_ps);
    register_rdata = rdata;
    void'(register_requests.pop_front());
    register_done++;
  end

  // Direct control of the request, for counting clock edges in capture mode
  task automatic raise_request(input bit write, input logic [9:0] address, input logic [31:0] wdata);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    busy = 1;
    reg_req = 1;
  endtask

  task automatic lower_request();
    reg_req = 0;
  endtask

  task automatic release_port();
    busy = 0;
    last_read = reg_rdata;
  endtask

  always @(posedge reg_ack)
    if (!monitors_off && rst_host_n === 1'b1 && reg_req !== 1'b1)
      fail("reg_ack rose without reg_req");

  always @(negedge reg_ack)
    if (!monitors_off && rst_host_n === 1'b1 && reg_req !== 1'b0)
      fail("reg_ack fell while reg_req was high");

  // Handshake rules, sampled every host cycle
  initial forever begin
    @(posedge clk_host);
    #0.2;
    if (monitors_off)
      ;
    else if (rst_host_n === 1'b1) begin
      if (reg_ack === 1'b1 && previous_ack && reg_rdata !== previous_rdata)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", previous_rdata, reg_rdata));
      if (reg_ack !== 1'b1 && !busy && reg_rdata !== last_read)
        fail($sformatf("reg_rdata is %h while idle, last read %h", reg_rdata, last_read));
    end else
      last_read = 0;
    previous_ack = reg_ack === 1'b1;
    previous_rdata = reg_rdata;
  end

endmodule
