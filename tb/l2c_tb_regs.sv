// ===========================================================================
// l2c_tb_regs.sv  Register port master and handshake assertions
// ===========================================================================

`timescale 1ns/1ps

module l2c_tb_regs
  import l2c_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  output logic        reg_req,
  output logic        reg_we,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int     timeout_cycles = 100;
  longint clk_cycle      = 0;

  // Last access, in core cycles
  longint last_start_cycle = 0;
  longint last_end_cycle   = 0;

  bit          busy = 1'b0;

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  always @(posedge clk) begin
    clk_cycle++;
  end

  // ------------------------------------------------------------------------
  // Four-phase access
  // ------------------------------------------------------------------------

  // One process does every access. The tasks only pass it a command,
  // because Verilator copies a task into each caller and long copies
  // make the bench slow to compile.
  bit          command_pending = 1'b0;
  bit          command_write;
  bit          command_after_reset;
  logic [5:0]  command_addr;
  logic [31:0] command_wdata;
  logic [31:0] result_rdata;
  bit          result_ok;

  // Dropped by reg_rst_n
  task automatic access(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    command(write, addr, wdata, 1'b0, rdata, ok);
  endtask

  // First cycle after reg_rst_n
  task automatic access_after_reset(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                                    output logic [31:0] rdata, output bit ok);
    command(write, addr, wdata, 1'b1, rdata, ok);
  endtask

  task automatic command(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                         input bit after_reset, output logic [31:0] rdata, output bit ok);
    while (busy) begin
      @(posedge reg_clk);
    end
    busy                = 1'b1;
    command_write       = write;
    command_addr        = addr;
    command_wdata       = wdata;
    command_after_reset = after_reset;
    command_pending     = 1'b1;
    wait (!command_pending);
    rdata = result_rdata;
    ok    = result_ok;
    busy  = 1'b0;
  endtask

  always begin
    wait (command_pending);
    if (command_after_reset) begin
      reg_we    = command_write;
      reg_addr  = command_addr;
      reg_wdata = command_wdata;
      @(posedge reg_rst_n);
      #0.01;
      reg_req = 1'b1;
    end
    else begin
      while (!reg_rst_n) begin
        @(posedge reg_clk);
      end

      // Request after setup
      @(negedge reg_clk);
      #0.01;
      reg_we    = command_write;
      reg_addr  = command_addr;
      reg_wdata = command_wdata;
      @(negedge reg_clk);
      #0.01;
      reg_req = 1'b1;
    end
    finish();
    command_pending = 1'b0;
  end

  task automatic finish();
    int waited;
    result_ok        = 1'b0;
    result_rdata     = '0;
    last_start_cycle = clk_cycle;

    // Acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        break;
      end
      if (reg_ack) begin
        result_ok = 1'b1;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("regs: no acknowledge for address %h after %0d reg_clk cycles", command_addr, timeout_cycles));
        break;
      end
    end
    last_end_cycle = clk_cycle;
    result_rdata   = reg_rdata;
    if (result_ok && command_write && reg_rdata != 32'h0) begin
      fail($sformatf("regs: reg_rdata %h after a write, expected zero", reg_rdata));
    end

    // Release
    @(negedge reg_clk);
    #0.01;
    reg_req = 1'b0;
    waited  = 0;
    while (result_ok && reg_rst_n) begin
      @(posedge reg_clk);
      if (!reg_ack) begin
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("regs: acknowledge for address %h held after the request fell", command_addr));
        break;
      end
    end
  endtask

  task automatic write(input logic [5:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit ok;
    access(1'b1, addr, wdata, rdata, ok);
    if (!ok) begin
      fail($sformatf("regs: write to %h dropped", addr));
    end
  endtask

  task automatic read(input logic [5:0] addr, output logic [31:0] rdata);
    bit ok;
    access(1'b0, addr, 32'h0, rdata, ok);
    if (!ok) begin
      fail($sformatf("regs: read of %h dropped", addr));
    end
  endtask

  task automatic expect_value(input logic [5:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    read(addr, rdata);
    if (rdata !== expected) begin
      fail($sformatf("regs: %s: address %h reads %h, expected %h", what, addr, rdata, expected));
    end
  endtask

  // Master reset
  always @(negedge reg_rst_n) begin
    reg_req = 1'b0;
  end

  // ------------------------------------------------------------------------
  // Handshake assertions
  // ------------------------------------------------------------------------

  int reg_reset_edges = 0;

  always @(posedge reg_clk) begin
    reg_reset_edges <= reg_rst_n ? 0 : reg_reset_edges + 1;
  end

  // Quiet in reset
  assert property (@(posedge reg_clk) (!reg_rst_n && reg_reset_edges >= 1) |-> !reg_ack)
    else fail("regs: reg_ack high while reg_rst_n is low");

  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) $rose(reg_ack) |-> reg_req)
    else fail("regs: reg_ack rose with no request");

  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) reg_ack && reg_req |=> reg_ack)
    else fail("regs: reg_ack fell while the request was still high");

  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) reg_ack && $past(reg_ack) && reg_req |-> $stable(reg_rdata))
    else fail("regs: reg_rdata changed while acknowledged");

  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) !reg_req && !reg_ack |=> !reg_ack)
    else fail("regs: reg_ack rose while no request was high");

endmodule
