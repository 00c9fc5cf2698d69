// ===========================================================================
// l2c_reset_x_tb.sv  Known control outputs after reset, from X
// ===========================================================================

`timescale 1ns/1ps

`ifndef L2C_REVISION
`define L2C_REVISION 0
`endif

module l2c_reset_x_tb;

  import l2c_pkg::*;

  localparam int RESET_CYCLES   = 16;
  localparam int KNOWN_AFTER    = 0;
  localparam int IDLE_CYCLES    = 300;
  localparam int TIMEOUT_CYCLES = 4000;
  localparam int REPORT_LIMIT   = 10;
  localparam int FILL_DELAY     = 12;
  localparam int WB_RSP_DELAY   = 20;
  localparam logic [31:0] ID_VALUE = {16'h4C32, 8'(`L2C_REVISION), 8'h18};

  // Case with reg_clk still (+reg_clk_still)
  localparam int STILL_RESET_CYCLES   = 20;
  localparam int STILL_TRAFFIC_CYCLES = 3000;
  localparam int STILL_TIMEOUT_CYCLES = 10000;
  localparam int REG_RESET_EDGES      = 4;
  localparam int REG_SETTLE_EDGES     = 4;
  localparam int ROUND_ID_STRIDE      = 20;

  // -------------------------------------------------------------------------
  // Clocks and ports
  // -------------------------------------------------------------------------
  logic                      clk = 1'b0;
  logic                      reg_clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      reg_rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  wire  [SCAN_CHAINS-1:0]    scan_out;

  logic                      core_req_valid = 1'b0;
  wire                       core_req_ready;
  logic                      core_req_op = 1'b0;
  logic [LINE_ADDR_BITS-1:0] core_req_addr = '0;
  logic [CORE_ID_BITS-1:0]   core_req_id = '0;
  logic                      core_req_beat = 1'b0;
  logic [BEAT_BITS-1:0]      core_wdata = '0;

  wire                       core_rsp_valid;
  wire  [CORE_ID_BITS-1:0]   core_rsp_id;
  wire                       core_rsp_beat;
  wire                       core_rsp_err;
  wire  [BEAT_BITS-1:0]      core_rsp_data;

  wire                       mesh_req_valid;
  wire                       mesh_req_op;
  wire  [LINE_ADDR_BITS-1:0] mesh_req_addr;
  wire  [MESH_ID_BITS-1:0]   mesh_req_id;
  logic                      mesh_req_credit = 1'b0;

  wire                       mesh_dout_valid;
  wire  [MESH_ID_BITS-1:0]   mesh_dout_id;
  wire                       mesh_dout_beat;
  wire                       mesh_dout_err;
  wire  [BEAT_BITS-1:0]      mesh_dout_data;
  logic                      mesh_dout_credit = 1'b0;

  logic                      mesh_rsp_valid = 1'b0;
  logic                      mesh_rsp_op = 1'b0;
  logic [MESH_ID_BITS-1:0]   mesh_rsp_id = '0;
  logic                      mesh_rsp_err = 1'b0;
  wire                       mesh_rsp_credit;

  logic                      mesh_din_valid = 1'b0;
  logic [MESH_ID_BITS-1:0]   mesh_din_id = '0;
  logic                      mesh_din_beat = 1'b0;
  logic [BEAT_BITS-1:0]      mesh_din_data = '0;
  wire                       mesh_din_credit;

  logic                      act_issue = 1'b0;
  logic                      act_exec = 1'b0;

  logic                      reg_req = 1'b0;
  logic                      reg_we = 1'b0;
  logic [5:0]                reg_addr = '0;
  logic [31:0]               reg_wdata = '0;
  wire                       reg_ack;
  wire  [31:0]               reg_rdata;

  bit reg_clk_still = $test$plusargs("reg_clk_still");
  bit reg_clk_running;

  always #5 clk = ~clk;

  initial begin
    if (reg_clk_still) wait (reg_clk_running);
    forever #17 reg_clk = ~reg_clk;
  end

  // Both pins pass from X to 0 at time 0, after every process waits, so that
  // the asynchronous assert of the reset synchronizers sees an edge. A pin
  // that starts at 0 gives none, and the reg_rst_n synchronizer, and with it
  // reg_ack, would stay X until reg_clk starts.
  initial begin
    if (reg_clk_still) begin
      rst_n     = 1'bx;
      reg_rst_n = 1'bx;
      rst_n     <= 1'b0;
      reg_rst_n <= 1'b0;
    end
  end

  // Power-up state of the register port that holds a write of MODE. Left at
  // X, the RTL takes the unknown write enable as no write, so the case would
  // pass whatever the crossing does.
  initial begin
    if (reg_clk_still) begin
      dut.u_reg_port.request       = 1'b1;
      dut.u_reg_port.request_we    = 1'b1;
      dut.u_reg_port.request_addr  = 6'h00;
      dut.u_reg_port.request_wdata = 32'd2;
      dut.u_reg_port.core_ack      = 1'b0;
    end
  end

  calvert_l2c dut (.*);

  // -------------------------------------------------------------------------
  // Unknown output checks
  // -------------------------------------------------------------------------
  int  cycle;
  int  release_cycle = -1;
  int  failures;
  bit  checking;
  bit  reg_requested;

  task automatic flag(input string what);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL cycle %0d (%0d after reset release): %s", cycle, cycle - release_cycle, what);
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // Sampled between edges, where every output has settled
  always @(negedge clk) begin
    if (release_cycle >= 0 && cycle - release_cycle >= KNOWN_AFTER) begin
      checking = 1'b1;
    end
    if (checking) begin
      if ($isunknown(core_req_ready))  flag($sformatf("core_req_ready is %b", core_req_ready));
      if ($isunknown(core_rsp_valid))  flag($sformatf("core_rsp_valid is %b", core_rsp_valid));
      if ($isunknown(mesh_req_valid))  flag($sformatf("mesh_req_valid is %b", mesh_req_valid));
      if ($isunknown(mesh_dout_valid)) flag($sformatf("mesh_dout_valid is %b", mesh_dout_valid));
      if ($isunknown(mesh_rsp_credit)) flag($sformatf("mesh_rsp_credit is %b", mesh_rsp_credit));
      if ($isunknown(mesh_din_credit)) flag($sformatf("mesh_din_credit is %b", mesh_din_credit));
      if ($isunknown(reg_ack))         flag($sformatf("reg_ack is %b", reg_ack));
      if ($isunknown(scan_out))        flag("scan_out is unknown");

      // Data only while its valid is high
      if (core_rsp_valid === 1'b1) begin
        if ($isunknown({core_rsp_id, core_rsp_beat, core_rsp_err})) flag("core_rsp_id/beat/err unknown while valid");
        if (core_rsp_err === 1'b0 && $isunknown(core_rsp_data))     flag("core_rsp_data unknown on a good beat");
      end
      if (mesh_req_valid === 1'b1 && $isunknown({mesh_req_op, mesh_req_addr, mesh_req_id})) begin
        flag("mesh_req_op/addr/id unknown while valid");
      end
      if (mesh_dout_valid === 1'b1) begin
        if ($isunknown({mesh_dout_id, mesh_dout_beat, mesh_dout_err})) flag("mesh_dout_id/beat/err unknown while valid");
        if (mesh_dout_err === 1'b0 && $isunknown(mesh_dout_data))     flag("mesh_dout_data unknown on a good beat");
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) flag("reg_rdata unknown while reg_ack");
      if (reg_clk_still && !reg_requested && reg_ack === 1'b1) flag("reg_ack high before any request");
    end
  end

  // -------------------------------------------------------------------------
  // Mesh stop
  // -------------------------------------------------------------------------
  int read_ids [$];
  int read_due [$];
  int wb_ids [$];
  int wb_due [$];
  int req_credits_owed;
  int dout_credits_owed;
  int rsp_credits = RSP_CREDITS;
  int din_credits = DIN_CREDITS;
  int fill_beat;
  int mesh_reads;
  int mesh_writebacks;
  int dout_beats;

  always @(posedge clk) begin
    mesh_req_credit  <= 1'b0;
    mesh_dout_credit <= 1'b0;
    mesh_rsp_valid   <= 1'b0;
    mesh_din_valid   <= 1'b0;

    if (rst_n) begin
      if (mesh_req_valid === 1'b1) begin
        req_credits_owed++;
        if (mesh_req_op === MESH_OP_READ) begin
          mesh_reads++;
          read_ids.push_back(mesh_req_id);
          read_due.push_back(cycle + FILL_DELAY);
        end else begin
          mesh_writebacks++;
          wb_ids.push_back(mesh_req_id);
          wb_due.push_back(cycle + WB_RSP_DELAY);
        end
      end
      if (mesh_dout_valid === 1'b1) begin
        dout_credits_owed++;
        dout_beats++;
      end
      if (mesh_rsp_credit === 1'b1) rsp_credits++;
      if (mesh_din_credit === 1'b1) din_credits++;

      // Credits back one a cycle
      if (req_credits_owed > 0) begin
        mesh_req_credit <= 1'b1;
        req_credits_owed--;
      end
      if (dout_credits_owed > 0) begin
        mesh_dout_credit <= 1'b1;
        dout_credits_owed--;
      end

      // Fill beats, beat 0 then beat 1
      if (read_ids.size() > 0 && read_due[0] <= cycle && din_credits > 0) begin
        mesh_din_valid <= 1'b1;
        mesh_din_id    <= read_ids[0];
        mesh_din_beat  <= fill_beat[0];
        mesh_din_data  <= {8{read_ids[0][7:0], fill_beat[7:0], 16'ha5c3}};
        din_credits--;
        if (fill_beat == 1) begin
          void'(read_ids.pop_front());
          void'(read_due.pop_front());
          fill_beat = 0;
        end else begin
          fill_beat = 1;
        end
      end

      // Write-back responses
      if (wb_ids.size() > 0 && wb_due[0] <= cycle && rsp_credits > 0) begin
        mesh_rsp_valid <= 1'b1;
        mesh_rsp_op    <= MESH_OP_WRITEBACK;
        mesh_rsp_id    <= wb_ids.pop_front();
        mesh_rsp_err   <= 1'b0;
        void'(wb_due.pop_front());
        rsp_credits--;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Core and register port
  // -------------------------------------------------------------------------
  int response_beats;

  always @(posedge clk) begin
    if (core_rsp_valid === 1'b1) response_beats++;
  end

  task automatic core_transfer(input logic op, input logic [LINE_ADDR_BITS-1:0] addr,
                               input int id, input logic beat, input logic [BEAT_BITS-1:0] data);
    core_req_valid <= 1'b1;
    core_req_op    <= op;
    core_req_addr  <= addr;
    core_req_id    <= id[CORE_ID_BITS-1:0];
    core_req_beat  <= beat;
    core_wdata     <= data;
    @(posedge clk);
    while (core_req_ready !== 1'b1) @(posedge clk);
    core_req_valid <= 1'b0;
  endtask

  task automatic core_writeback(input logic [LINE_ADDR_BITS-1:0] addr, input int id);
    core_transfer(CORE_OP_WRITEBACK, addr, id, 1'b0, {8{addr[31:0]}});
    core_transfer(CORE_OP_WRITEBACK, addr, id, 1'b1, ~{8{addr[31:0]}});
  endtask

  task automatic reg_access(input logic write, input logic [5:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    @(posedge reg_clk);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_requested = 1'b1;
    while (reg_ack !== 1'b1) @(posedge reg_clk);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0) @(posedge reg_clk);
  endtask

  // Line address of bank, set and tag
  function automatic logic [LINE_ADDR_BITS-1:0] line(input int bank, input int set, input int tag);
    logic [31:0] stored_tag = tag;
    return {stored_tag[31:2], set[5:0], bank[1:0], stored_tag[1:0]};
  endfunction

  logic [31:0] read_value;
  int          errors_seen;
  int          register_faults;

  // Later rounds take new tags and their own IDs
  task automatic traffic_round(input int round);
    int base = (round % 3) * ROUND_ID_STRIDE;

    // Read miss, write-back then read hit
    core_transfer(CORE_OP_READ, line(0, 1, 32'h1234 + round), base + 1, 1'b0, '0);
    core_writeback(line(1, 2, 32'h2345 + round), base + 2);
    repeat (4) @(posedge clk);
    core_transfer(CORE_OP_READ, line(1, 2, 32'h2345 + round), base + 3, 1'b0, '0);

    // Nine write-backs into one set, so a dirty line is evicted
    for (int way = 0; way < 9; way++) begin
      core_writeback(line(2, 5, 32'h3000 + 9 * round + way), base + 8 + way);
    end
  endtask

  task automatic check_traffic(input int rounds);
    $display("response beats %0d, mesh reads %0d, mesh write-backs %0d, data-out beats %0d",
             response_beats, mesh_reads, mesh_writebacks, dout_beats);
    if (response_beats != 4 * rounds || mesh_reads < rounds || mesh_writebacks < rounds
        || dout_beats < 2 * rounds) begin
      $display("FAIL traffic did not complete");
      errors_seen++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  initial begin : watchdog
    int limit;
    limit = reg_clk_still ? STILL_TIMEOUT_CYCLES : TIMEOUT_CYCLES;
    repeat (limit) @(posedge clk);
    $display("FOURSTATE FAIL: time-out after %0d cycles", limit);
    $fatal(1, "time-out");
  end

  initial begin
    if (reg_clk_still) begin
      reg_clk_still_case();
    end else begin
      reset_case();
    end
  end

  task automatic reset_case();
    // Both resets from time 0
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("reset released at cycle %0d, checks from cycle %0d", release_cycle, release_cycle + KNOWN_AFTER);

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // Register port
    reg_access(1'b1, REG_MODE, 32'h0, read_value);
    reg_access(1'b0, REG_ID, 32'h0, read_value);
    if (read_value !== ID_VALUE) begin
      $display("FAIL ID register read %h", read_value);
      errors_seen++;
    end

    // Traffic and drain
    traffic_round(0);
    repeat (200) @(posedge clk);

    check_traffic(1);
    if (failures != 0 || errors_seen != 0) begin
      $display("FOURSTATE FAIL: %0d unknown outputs, %0d traffic faults", failures, errors_seen);
      $fatal(1, "four-state check failed");
    end
    // Assertions of the RTL report to the simulator, and run.sh counts them
    $display("FOURSTATE OUTPUTS KNOWN: checks from %0d cycles after reset release over %0d cycles",
             KNOWN_AFTER, cycle - release_cycle);
    $finish;
  endtask

  // Read against reset value
  task automatic check_register(input string name, input logic [5:0] address,
                                input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, address, 32'h0, value);
    if (value !== expected) begin
      $display("FAIL register %s (0x%h) read %h, reset value %h", name, address, value, expected);
      register_faults++;
    end else begin
      $display("register %s (0x%h) read %h", name, address, value);
    end
  endtask

  task automatic reg_clk_still_case();
    int rounds;

    // Core reset only, reg_clk still and reg_rst_n asserted
    repeat (STILL_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    $display("reset released at cycle %0d, checks from cycle %0d, reg_clk still",
             release_cycle, release_cycle + KNOWN_AFTER);

    // Traffic and drain
    while (cycle - release_cycle < STILL_TRAFFIC_CYCLES) begin
      traffic_round(rounds);
      rounds++;
    end
    repeat (200) @(posedge clk);
    check_traffic(rounds);

    // reg_clk starts, reg_rst_n released on a rising edge
    reg_clk_running = 1'b1;
    repeat (REG_RESET_EDGES) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    $display("reg_clk started and reg_rst_n released at cycle %0d, after %0d rounds",
             cycle, rounds);
    repeat (REG_SETTLE_EDGES) @(posedge reg_clk);

    // Settings, ID and bank states. The reset values are written out here
    // rather than taken from l2c_pkg, so that a wrong constant there fails.
    check_register("MODE",         6'h00, 32'd0);
    check_register("QUIET_CYCLES", 6'h01, 32'd16);
    check_register("MISS_LATENCY", 6'h02, 32'd200);
    check_register("WAKE_DELAY",   6'h03, 32'd2);
    check_register("AWAKE_WINDOW", 6'h04, 32'd16);
    check_register("BANK_STATE",   6'h05, 32'd0);
    check_register("ID",           6'h0F, ID_VALUE);
    repeat (20) @(posedge clk);

    if (failures != 0 || errors_seen != 0 || register_faults != 0) begin
      $display("FOURSTATE FAIL: %0d unknown outputs, %0d traffic faults, %0d register faults",
               failures, errors_seen, register_faults);
      $fatal(1, "four-state check failed");
    end
    $display("FOURSTATE OUTPUTS KNOWN: checks from %0d cycles after reset release over %0d cycles, settings at reset values",
             KNOWN_AFTER, cycle - release_cycle);
    $finish;
  endtask

endmodule
