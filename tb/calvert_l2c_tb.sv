// ===========================================================================
// calvert_l2c_tb.sv  Self-checking testbench of the Calvert-L2C slice
// ===========================================================================

`timescale 1ns/1ps

module calvert_l2c_tb;

  import l2c_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and run selection
  // ==========================================================================

  real         period_ns     = 0.980;
  real         reg_period_ns = 10.0;
  string       test_name     = "workload";
  int unsigned seed          = 1;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  // Both resets start high and fall 1 ps after time zero, so the reset
  // synchronizers see an edge whatever their start values are
  logic rst_n     = 1'b1;
  logic reg_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace      = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Asynchronous reg_clk
  initial begin
    #3.337;
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // ==========================================================================
  // Design and models
  // ==========================================================================

  logic         scan_en;
  logic [44:0]  scan_in;
  logic [44:0]  scan_out;

  logic         core_req_valid;
  logic         core_req_ready;
  logic         core_req_op;
  logic [39:0]  core_req_addr;
  logic [5:0]   core_req_id;
  logic         core_req_beat;
  logic [255:0] core_wdata;
  logic         core_rsp_valid;
  logic [5:0]   core_rsp_id;
  logic         core_rsp_beat;
  logic         core_rsp_err;
  logic [255:0] core_rsp_data;

  logic         mesh_req_valid;
  logic         mesh_req_op;
  logic [39:0]  mesh_req_addr;
  logic [4:0]   mesh_req_id;
  logic         mesh_req_credit;
  logic         mesh_dout_valid;
  logic [4:0]   mesh_dout_id;
  logic         mesh_dout_beat;
  logic         mesh_dout_err;
  logic [255:0] mesh_dout_data;
  logic         mesh_dout_credit;
  logic         mesh_rsp_valid;
  logic         mesh_rsp_op;
  logic [4:0]   mesh_rsp_id;
  logic         mesh_rsp_err;
  logic         mesh_rsp_credit;
  logic         mesh_din_valid;
  logic [4:0]   mesh_din_id;
  logic         mesh_din_beat;
  logic [255:0] mesh_din_data;
  logic         mesh_din_credit;

  logic         act_issue;
  logic         act_exec;

  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  calvert_l2c dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .core_req_valid   (core_req_valid),
    .core_req_ready   (core_req_ready),
    .core_req_op      (core_req_op),
    .core_req_addr    (core_req_addr),
    .core_req_id      (core_req_id),
    .core_req_beat    (core_req_beat),
    .core_wdata       (core_wdata),
    .core_rsp_valid   (core_rsp_valid),
    .core_rsp_id      (core_rsp_id),
    .core_rsp_beat    (core_rsp_beat),
    .core_rsp_err     (core_rsp_err),
    .core_rsp_data    (core_rsp_data),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_op      (mesh_req_op),
    .mesh_req_addr    (mesh_req_addr),
    .mesh_req_id      (mesh_req_id),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_dout_valid  (mesh_dout_valid),
    .mesh_dout_id     (mesh_dout_id),
    .mesh_dout_beat   (mesh_dout_beat),
    .mesh_dout_err    (mesh_dout_err),
    .mesh_dout_data   (mesh_dout_data),
    .mesh_dout_credit (mesh_dout_credit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_op      (mesh_rsp_op),
    .mesh_rsp_id      (mesh_rsp_id),
    .mesh_rsp_err     (mesh_rsp_err),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .mesh_din_valid   (mesh_din_valid),
    .mesh_din_id      (mesh_din_id),
    .mesh_din_beat    (mesh_din_beat),
    .mesh_din_data    (mesh_din_data),
    .mesh_din_credit  (mesh_din_credit),
    .act_issue        (act_issue),
    .act_exec         (act_exec),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  l2c_tb_core core (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_req_valid (core_req_valid),
    .core_req_ready (core_req_ready),
    .core_req_op    (core_req_op),
    .core_req_addr  (core_req_addr),
    .core_req_id    (core_req_id),
    .core_req_beat  (core_req_beat),
    .core_wdata     (core_wdata),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_id    (core_rsp_id),
    .core_rsp_beat  (core_rsp_beat),
    .core_rsp_err   (core_rsp_err),
    .core_rsp_data  (core_rsp_data)
  );

  l2c_tb_mesh mesh (
    .clk              (clk),
    .rst_n            (rst_n),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_op      (mesh_req_op),
    .mesh_req_addr    (mesh_req_addr),
    .mesh_req_id      (mesh_req_id),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_dout_valid  (mesh_dout_valid),
    .mesh_dout_id     (mesh_dout_id),
    .mesh_dout_beat   (mesh_dout_beat),
    .mesh_dout_err    (mesh_dout_err),
    .mesh_dout_data   (mesh_dout_data),
    .mesh_dout_credit (mesh_dout_credit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_op      (mesh_rsp_op),
    .mesh_rsp_id      (mesh_rsp_id),
    .mesh_rsp_err     (mesh_rsp_err),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .mesh_din_valid   (mesh_din_valid),
    .mesh_din_id      (mesh_din_id),
    .mesh_din_beat    (mesh_din_beat),
    .mesh_din_data    (mesh_din_data),
    .mesh_din_credit  (mesh_din_credit)
  );

  l2c_tb_regs regs (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .clk       (clk),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  l2c_tb_protocol protocol (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_req_ready   (core_req_ready),
    .core_rsp_valid   (core_rsp_valid),
    .core_rsp_id      (core_rsp_id),
    .core_rsp_beat    (core_rsp_beat),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_op      (mesh_req_op),
    .mesh_req_id      (mesh_req_id),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_dout_valid  (mesh_dout_valid),
    .mesh_dout_id     (mesh_dout_id),
    .mesh_dout_beat   (mesh_dout_beat),
    .mesh_dout_credit (mesh_dout_credit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_op      (mesh_rsp_op),
    .mesh_rsp_id      (mesh_rsp_id),
    .mesh_rsp_err     (mesh_rsp_err),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .mesh_din_valid   (mesh_din_valid),
    .mesh_din_id      (mesh_din_id),
    .mesh_din_beat    (mesh_din_beat),
    .mesh_din_credit  (mesh_din_credit)
  );

  // ==========================================================================
  // Activity inputs and test inputs
  // ==========================================================================

  localparam int ACT_LOW      = 0;
  localparam int ACT_RANDOM   = 1;
  localparam int ACT_ISSUE_8  = 2;
  localparam int ACT_EXEC_8   = 3;

  int act_mode = ACT_RANDOM;

  initial begin
    scan_en   = 1'b0;
    scan_in   = '0;
    act_issue = 1'b0;
    act_exec  = 1'b0;
  end

  always begin
    @(negedge clk);
    #0.01;
    case (act_mode)
      ACT_RANDOM: begin
        act_issue = random_below(4) != 0;
        act_exec  = random_below(3) != 0;
      end
      ACT_ISSUE_8: begin
        act_issue = cycle % 8 == 0;
        act_exec  = 1'b0;
      end
      ACT_EXEC_8: begin
        act_issue = 1'b0;
        act_exec  = cycle % 8 == 3;
      end
      default: begin
        act_issue = 1'b0;
        act_exec  = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  int mshr_entries = 24;

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] value);
    regs.write(addr, value);
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] value);
    regs.read(addr, value);
  endtask

  task automatic reg_expect(input logic [5:0] addr, input logic [31:0] expected, input string what);
    regs.expect_value(addr, expected, what);
  endtask

  function automatic int bank_state(input logic [31:0] value, input int bank);
    return int'(value[2*bank +: 2]);
  endfunction

  // Counter clear
  task automatic clear_counters();
    reg_write(REG_TAG_ERRORS, 32'h0);
    reg_write(REG_DATA_ERRORS, 32'h0);
    reg_write(REG_MESH_ERRORS, 32'h0);
    reg_write(REG_HIT_COUNT, 32'h0);
    reg_write(REG_MISS_COUNT, 32'h0);
    reg_write(REG_STANDBY_COUNT, 32'h0);
  endtask

  task automatic set_read_latency(input int low, input int high);
    mesh.read_latency_min = low;
    mesh.read_latency_max = high;
  endtask

  // Ready after reset
  task automatic wait_ready_after_reset(output int waited);
    waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (core_req_ready) begin
        if (l2c_fault_pkg::watch_writes) begin
          check_tag_clear(waited);
        end
        break;
      end
      if (waited > 80) begin
        fail("reset: core_req_ready not high 80 cycles after rst_n rose");
        break;
      end
    end
  endtask

  // Core domain reset
  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core.reset_state();
    forget_core_state();
  endtask

  // rst_n stays low until every mesh answer to a request from before the
  // reset has come back and been discarded
  task automatic release_core_reset();
    while (mesh.in_flight_before_reset() != 0) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Quiet slice
  bit settle_pending = 1'b0;
  int settle_limit   = 20000;

  task automatic settle(input int limit = 20000);
    wait (!settle_pending);
    settle_limit   = limit;
    settle_pending = 1'b1;
    wait (!settle_pending);
  endtask

  always begin
    int waited;
    wait (settle_pending);
    core.drain(settle_limit);
    waited = 0;
    while (!mesh.idle() || protocol.rsp_owed != 0 || protocol.din_owed != 0) begin
      @(posedge clk);
      waited++;
      if (waited > settle_limit) begin
        fail($sformatf("settle: mesh busy %0d, response credits owed %0d, data-in credits owed %0d",
                       !mesh.idle(), protocol.rsp_owed, protocol.din_owed));
        break;
      end
    end
    cycles(30);
    settle_pending = 1'b0;
  end

  task automatic final_checks();
    logic [31:0] value;
    mesh.release_credits();
    settle();
    if (protocol.req_credits != 4 || protocol.dout_credits != 4) begin
      fail($sformatf("final: slice holds %0d request and %0d data-out credits, expected 4 and 4",
                     protocol.req_credits, protocol.dout_credits));
    end
    if (mesh.rsp_credits != 4 || mesh.din_credits != 4) begin
      fail($sformatf("final: mesh stop holds %0d response and %0d data-in credits, expected 4 and 4",
                     mesh.rsp_credits, mesh.din_credits));
    end
    if (fail_budget_total() != 0) begin
      fail($sformatf("final: %0d failed mesh reads never answered with core_rsp_err", fail_budget_total()));
    end
    if (l2c_fault_pkg::armed) begin
      fail($sformatf("final: no macro claimed the fault for %s", l2c_fault_pkg::target));
    end
    reg_read(REG_OCCUPANCY, value);
    if (value != 32'h0) begin
      fail($sformatf("final: OCCUPANCY reads %h on an idle slice", value));
    end

    // Every sequence clears the counts that it checked
    reg_expect(REG_TAG_ERRORS, 32'h0, "final: TAG_ERRORS with no unchecked error");
    reg_expect(REG_DATA_ERRORS, 32'h0, "final: DATA_ERRORS with no unchecked error");
  endtask

  // ------------------------------------------------------------------------
  // Line sets
  // ------------------------------------------------------------------------

  // Hot lines
  function automatic line_addr_t hot_line(input int index, input int sets, input int base_tag);
    return make_addr(index % 4, (index / 4) % sets, base_tag + index / (4 * sets));
  endfunction

  task automatic warm(ref line_addr_t lines [$]);
    foreach (lines[i]) begin
      core.read(lines[i]);
    end
    core.drain();
  endtask

  // Dirty set
  task automatic fill_dirty(input int bank, input int set, input int base_tag, ref line_addr_t lines [$]);
    lines.delete();
    for (int way = 0; way < 8; way++) begin
      lines.push_back(make_addr(bank, set, base_tag + way));
      core.writeback(lines[way], random_line(), int'(random_below(2)));
    end
    core.wait_accepted();
  endtask

  // Parked requests to one set replay in any order, so line i reaches way i
  // only when each write-back finishes before the next
  task automatic fill_dirty_in_order(input int bank, input int set, input int base_tag, ref line_addr_t lines [$]);
    lines.delete();
    for (int way = 0; way < 8; way++) begin
      lines.push_back(make_addr(bank, set, base_tag + way));
      core.writeback(lines[way], random_line());
      core.wait_accepted();
      cycles(20);
    end
  endtask

  function automatic int count_in(ref line_addr_t log [$], input line_addr_t addr, input int from);
    int count;
    count = 0;
    for (int i = from; i < log.size(); i++) begin
      count += int'(log[i] == addr);
    end
    return count;
  endfunction

  // Random mix
  task automatic random_traffic(input int operations, input int bank_mask, input int set_base,
                                input int sets, input int tags, input int writeback_percent);
    for (int i = 0; i < operations; i++) begin
      int bank;
      line_addr_t addr;
      do begin
        bank = int'(random_below(4));
      end while (((bank_mask >> bank) & 1) == 0);
      addr = make_addr(bank, set_base + int'(random_below(sets)), 32'h40 + random_below(tags));
      if (random_below(100) < writeback_percent) begin
        core.writeback(addr, random_line(), random_below(4) == 0 ? int'(random_below(3)) : 0);
      end
      else begin
        core.read(addr);
      end
      if (random_below(8) == 0) begin
        core.read(addr);
      end
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    line_addr_t hot [$];
    longint     first;
    longint     last;
    int         reads_before;
    int         lines;
    real        per_line;

    set_read_latency(20, 40);
    for (int i = 0; i < 256; i++) begin
      hot.push_back(hot_line(i, 16, 32'h100));
    end
    warm(hot);
    cycles(20);

    // Sustained hits
    lines        = 1024;
    reads_before = mesh.read_requests;
    core.completions.delete();
    for (int i = 0; i < lines; i++) begin
      core.read(hot[i % 256]);
    end
    core.drain();
    if (mesh.read_requests != reads_before) begin
      fail($sformatf("workload: %0d hits of resident lines went to the mesh", mesh.read_requests - reads_before));
    end
    if (core.completions.size() != lines) begin
      fail($sformatf("workload: %0d of %0d reads answered", core.completions.size(), lines));
    end
    first = core.completions[0].beat0_cycle;
    last  = core.completions[core.completions.size() - 1].beat0_cycle;
    per_line = real'(last - first) / real'(lines - 1);
    $display("FIGURE hit_cycles_per_line %0.3f", per_line);

    // Mixed traffic for activity
    core.bubble_percent = 10;
    for (int i = 0; i < 2000; i++) begin
      int choice;
      choice = int'(random_below(100));
      if (choice < 70) begin
        core.read(hot[random_below(256)]);
      end
      else if (choice < 80) begin
        core.writeback(hot[random_below(256)], random_line());
      end
      else if (choice < 92) begin
        core.read(make_addr(int'(random_below(4)), 16 + int'(random_below(8)), 32'h900 + random_below(12)));
      end
      else begin
        core.writeback(make_addr(int'(random_below(4)), 16 + int'(random_below(8)), 32'h900 + random_below(12)),
                       random_line());
      end
    end
    core.drain();
    core.bubble_percent = 0;
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic measure_hit(input line_addr_t addr, inout int worst);
    int latency;
    settle();
    core.completions.delete();
    core.read(addr);
    core.drain();
    latency = int'(core.completions[0].beat0_cycle - core.completions[0].accept_cycle);
    $display("latency: line %h bank %0d, %0d cycles", addr, bank_of(addr), latency);
    if (latency > 10) begin
      fail($sformatf("latency: isolated hit to bank %0d took %0d cycles, the limit is 10", bank_of(addr), latency));
    end
    if (latency > worst) begin
      worst = latency;
    end
  endtask

  task automatic test_latency();
    int worst;
    line_addr_t addr;
    worst = 0;
    act_mode = ACT_LOW;
    set_read_latency(20, 20);
    for (int bank = 0; bank < 4; bank++) begin
      addr = make_addr(bank, 7 + bank, 32'h55 + bank);
      core.read(addr);
      measure_hit(addr, worst);
      core.writeback(addr, random_line());
      measure_hit(addr, worst);
      core.writeback(make_addr(bank, 20, 32'h77), random_line());
      measure_hit(make_addr(bank, 20, 32'h77), worst);
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  // ==========================================================================
  // Run: miss
  // ==========================================================================

  // Fill and evict
  task automatic miss_fill_and_evict();
    line_addr_t lines [$];
    line_addr_t victim;
    int reads_before;
    int writebacks_before;
    int log_from;

    reads_before      = mesh.read_requests;
    writebacks_before = mesh.writeback_requests;
    fill_dirty(1, 5, 32'h200, lines);
    settle();
    if (mesh.read_requests != reads_before || mesh.writeback_requests != writebacks_before) begin
      fail("miss: write-back misses into invalid ways used the mesh");
    end
    foreach (lines[i]) begin
      core.read(lines[i]);
    end
    core.drain();
    if (mesh.read_requests != reads_before) begin
      fail("miss: reads of lines written by write-back misses went to the mesh");
    end

    // Never the line used last
    core.read(lines[5]);
    core.drain();
    log_from = mesh.writeback_log.size();
    core.read(make_addr(1, 5, 32'h208));
    settle();
    if (mesh.writeback_log.size() != log_from + 1) begin
      fail($sformatf("miss: %0d write-backs for one dirty eviction", mesh.writeback_log.size() - log_from));
    end
    else begin
      victim = mesh.writeback_log[log_from];
      if (!(victim inside {lines}) || victim == lines[5]) begin
        fail($sformatf("miss: victim %h is not a line of the set other than the one used last", victim));
      end
      if (memory_line(victim) != current_line(victim)) begin
        fail($sformatf("miss: evicted line %h reached memory with wrong data", victim));
      end
    end
    foreach (lines[i]) begin
      core.read(lines[i]);
    end
    core.drain();
  endtask

  // DR-3 victim readout
  task automatic miss_victim_readout();
    line_addr_t hot [$];
    line_addr_t lines [$];
    line_addr_t all_dirty [$];
    for (int i = 0; i < 48; i++) begin
      line_addr_t addr;
      addr = hot_line(i, 12, 32'h600);
      if (bank_of(addr) != 1) begin
        hot.push_back(addr);
      end
    end
    warm(hot);

    for (int phase = 0; phase < 12; phase++) begin
      fill_dirty(1, 6 + phase, 32'h300, lines);
      foreach (lines[i]) begin
        all_dirty.push_back(lines[i]);
      end
      settle();
      set_read_latency(12 + phase, 12 + phase);
      if (phase < 8) begin
        core.read(make_addr(1, 6 + phase, 32'h308));
      end
      else begin
        core.writeback(make_addr(1, 6 + phase, 32'h308), random_line());
      end
      for (int i = 0; i < 80; i++) begin
        core.read(hot[i % hot.size()]);
      end
      core.drain();
    end
    settle();
    set_read_latency(20, 60);
    foreach (all_dirty[i]) begin
      core.read(all_dirty[i]);
    end
    core.drain();
  endtask

  // DR-5 paired fills
  task automatic miss_paired_fills();
    line_addr_t lines [$];
    int reads_before;
    for (int pair = 0; pair < 16; pair++) begin
      line_addr_t first;
      line_addr_t second;
      first  = make_addr(1, 30 + pair, 32'h480);
      second = make_addr(2, 30 + pair, 32'h480);
      lines.push_back(first);
      lines.push_back(second);
      set_read_latency(30, 30 + int'(random_below(2)));
      core.read(first);
      core.read(second);
      if (pair % 2 == 1) begin
        core.drain();
      end
    end
    core.drain();
    settle();
    reads_before = mesh.read_requests;
    foreach (lines[i]) begin
      core.read(lines[i]);
    end
    core.drain();
    if (mesh.read_requests != reads_before) begin
      fail("miss: lines filled in pairs missed again");
    end
    set_read_latency(20, 60);
  endtask

  // Ordering cases
  task automatic miss_ordering();
    line_addr_t addr;
    line_addr_t lines [$];
    int reads_before;
    int log_from;
    line_t data;

    // Two reads
    addr = make_addr(0, 50, 32'h700);
    log_from = mesh.read_log.size();
    core.read(addr);
    core.read(addr);
    core.drain();
    core.read(addr);
    core.read(addr);
    core.drain();
    if (count_in(mesh.read_log, addr, log_from) != 1) begin
      fail("miss: two reads of one line fetched it twice");
    end

    // Write-back then read
    core.writeback(addr, random_line());
    core.read(addr);
    addr = make_addr(0, 51, 32'h701);
    log_from = mesh.read_log.size();
    core.writeback(addr, random_line());
    core.read(addr);
    core.drain();
    if (count_in(mesh.read_log, addr, log_from) != 0) begin
      fail("miss: a read after a write-back miss went to the mesh");
    end

    // Read then write-back
    core.read(addr);
    core.writeback(addr, random_line());
    core.read(addr);
    addr = make_addr(0, 52, 32'h702);
    set_read_latency(80, 80);
    core.read(addr);
    core.writeback(addr, random_line());
    core.read(addr);
    core.drain();
    settle();
    core.read(addr);
    core.drain();

    // Two write-backs of one line
    set_read_latency(20, 60);
    core.writeback(addr, random_line());
    core.writeback(addr, random_line(), 2);
    core.read(addr);
    addr = make_addr(2, 53, 32'h703);
    core.writeback(addr, random_line());
    core.writeback(addr, random_line());
    core.read(addr);
    core.drain();

    // One set back to back
    for (int i = 0; i < 6; i++) begin
      core.read(make_addr(3, 54, 32'h710 + i));
    end
    core.writeback(make_addr(3, 54, 32'h710), random_line());
    for (int i = 0; i < 6; i++) begin
      core.read(make_addr(3, 54, 32'h710 + i));
    end
    core.drain();

    // Read behind a miss
    addr = make_addr(2, 55, 32'h720);
    set_read_latency(150, 150);
    log_from = mesh.read_log.size();
    core.read(addr);
    cycles(40);
    core.read(addr);
    cycles(40);
    core.writeback(addr, random_line());
    core.read(addr);
    core.drain();
    if (count_in(mesh.read_log, addr, log_from) != 1) begin
      fail("miss: a read of a line with an outstanding miss fetched it again");
    end

    // Write-back meets fill
    set_read_latency(40, 40);
    for (int offset = 34; offset < 50; offset++) begin
      addr = make_addr(1, 56, 32'h730 + offset);
      core.read(addr);
      cycles(offset);
      data = random_line();
      core.writeback(addr, data);
      core.read(addr);
      core.drain();
    end
    settle();

    // Victim then reads
    set_read_latency(5, 8);
    for (int round = 0; round < 4; round++) begin
      fill_dirty(3, 57 + round, 32'h740, lines);
      settle();
      if (round % 2 == 0) begin
        core.read(make_addr(3, 57 + round, 32'h748));
      end
      else begin
        core.writeback(make_addr(3, 57 + round, 32'h748), random_line());
      end
      foreach (lines[i]) begin
        core.read(lines[i]);
      end
      core.drain();
    end
    set_read_latency(20, 60);
    settle();
  endtask

  // DR-6 bank not blocked
  task automatic miss_mshr_wait();
    line_addr_t hot [$];
    line_addr_t addr;
    int waited;
    for (int i = 0; i < 16; i++) begin
      hot.push_back(make_addr(0, 30 + i, 32'h800));
    end
    warm(hot);
    settle();
    addr = make_addr(0, 60, 32'h801);
    set_read_latency(700, 700);
    core.read(addr);
    cycles(10);
    core.read(addr);
    for (int i = 0; i < 48; i++) begin
      core.read(hot[i % 16]);
    end
    core.wait_accepted();
    waited = 0;
    while (core.outstanding > 2) begin
      @(posedge clk);
      waited++;
      if (waited > 400) begin
        fail("miss: hits to a bank held up behind a read waiting on an MSHR");
        break;
      end
    end
    core.drain();
    set_read_latency(20, 60);
  endtask

  // Tree PLRU model
  // Each node keeps the side of its last touch, which holds for any bit
  // order. Entries are indexed by set * 4 + bank.
  logic [6:0]  plru_last [256];
  logic [31:0] plru_tags [256][8];

  function automatic void plru_touch(int index, int way);
    plru_last[index][0]                   = way[2];
    plru_last[index][1 + int'(way[2])]    = way[1];
    plru_last[index][3 + int'(way[2:1])]  = way[0];
  endfunction

  function automatic int plru_victim(int index);
    logic [2:0] way;
    way[2] = ~plru_last[index][0];
    way[1] = ~plru_last[index][1 + int'(way[2])];
    way[0] = ~plru_last[index][3 + int'(way[2:1])];
    return int'(way);
  endfunction

  // Target way of a round
  // Two passes, one up and one down, so every node is set both ways. The
  // start depends on both halves of the set number, so that sets 8 apart
  // hold different trees.
  function automatic int plru_target(int round, int set);
    int start;
    start = set + set / 8;
    if (round < 8) begin
      return (start + round) % 8;
    end
    return (start + 15 - round) % 8;
  endfunction

  // Tree PLRU victims in every set of every bank. Each round touches the
  // target's pair partner, a way of the other pair and a way of the other
  // half, then evicts by a write-back miss. Requests go round the 256 sets,
  // so each set sees one request at a time and line t lands in way t.
  task automatic miss_plru(input int rounds, input logic [31:0] base_tag);
    line_addr_t expected [256][$];
    int log_from;
    settle();
    log_from = mesh.writeback_log.size();

    // Fill in order
    for (int way = 0; way < 8; way++) begin
      for (int index = 0; index < 256; index++) begin
        plru_tags[index][way] = base_tag + way;
        plru_touch(index, way);
        core.writeback(make_addr(index % 4, index / 4, plru_tags[index][way]), random_line());
      end
    end

    for (int round = 0; round < rounds; round++) begin
      for (int step = 0; step < 4; step++) begin
        for (int index = 0; index < 256; index++) begin
          int target;
          int way;
          int set;
          line_addr_t addr;
          set    = index / 4;
          target = plru_target(round, set);
          case (step)
            0:       way = target ^ 1;
            1:       way = target ^ 2 ^ ((round + set) % 2);
            2:       way = target ^ 4 ^ ((3 * round + set) % 4);
            default: way = plru_victim(index);
          endcase
          addr = make_addr(index % 4, set, plru_tags[index][way]);
          if (step < 3) begin
            if ((round + set + step) % 5 == 0) begin
              core.writeback(addr, random_line());
            end
            else begin
              core.read(addr);
            end
          end
          else begin
            if (way != target) begin
              fail($sformatf("miss: tree PLRU model gives way %0d, expected %0d", way, target));
            end
            expected[index].push_back(addr);
            plru_tags[index][way] = base_tag + 8 + round;
            core.writeback(make_addr(index % 4, set, plru_tags[index][way]), random_line());
          end
          plru_touch(index, way);
        end
      end
    end
    core.drain();
    settle();

    // Victims in order, per set
    for (int i = log_from; i < mesh.writeback_log.size(); i++) begin
      line_addr_t victim;
      int index;
      victim = mesh.writeback_log[i];
      index  = int'(victim[9:4]) * 4 + bank_of(victim);
      if (expected[index].size() == 0) begin
        fail($sformatf("miss: victim %h in bank %0d set %0d with no eviction due", victim, bank_of(victim),
                       int'(victim[9:4])));
      end
      else if (victim != expected[index][0]) begin
        fail($sformatf("miss: victim %h in bank %0d set %0d, tree PLRU gives %h", victim, bank_of(victim),
                       int'(victim[9:4]), expected[index][0]));
      end
      else if (memory_line(victim) != current_line(victim)) begin
        fail($sformatf("miss: evicted line %h reached memory with wrong data", victim));
      end
      if (expected[index].size() != 0) begin
        void'(expected[index].pop_front());
      end
    end
    for (int index = 0; index < 256; index++) begin
      if (expected[index].size() != 0) begin
        fail($sformatf("miss: %0d tree PLRU victims of bank %0d set %0d never left", expected[index].size(),
                       index % 4, index / 4));
        break;
      end
    end
  endtask

  // Empty cache
  task automatic empty_cache();
    int waited;
    settle();
    assert_core_reset();
    cycles(20);
    release_core_reset();
    wait_ready_after_reset(waited);
  endtask

  // Write-back id wrap
  task automatic miss_id_wrap();
    line_addr_t lines [$];
    int requests_before;
    settle();
    requests_before = mesh.writeback_requests;
    mesh.held_response_id = 0;
    mesh.held_until = mesh.cycle + 2000;
    for (int i = 0; i < 41; i++) begin
      lines.push_back(make_addr(0, 62, 32'h900 + i));
      core.writeback(lines[i], random_line());
      cycles(8);
    end
    settle();
    if (mesh.writeback_requests - requests_before != 33) begin
      fail($sformatf("miss: %0d write-backs for 33 dirty evictions", mesh.writeback_requests - requests_before));
    end
    foreach (lines[i]) begin
      core.read(lines[i]);
    end
    core.drain();
    mesh.held_response_id = -1;
  endtask

  task automatic test_miss();
    act_mode = ACT_RANDOM;
    set_read_latency(20, 60);
    miss_plru(16, 32'hA40);
    empty_cache();
    miss_plru(8, 32'hC40);
    empty_cache();
    miss_fill_and_evict();
    miss_victim_readout();
    miss_paired_fills();
    miss_ordering();
    miss_mshr_wait();
    miss_id_wrap();
    mesh.credit_delay_max = 10;
    core.bubble_percent = 20;
    random_traffic(1500, 4'hF, 0, 2, 12, 40);
    core.drain();
    core.bubble_percent = 0;
  endtask

  // ==========================================================================
  // Run: successor_wait
  // ==========================================================================

  // Two reads of one absent line arrive back to back, so the second parks
  // behind the first and must move to the first one's MSHR when it misses.
  // An older slow miss and its parked reads take the lower buffer entries.
  task automatic test_successor_wait();
    line_addr_t slow;
    line_addr_t fast;
    int sent;
    int waited;

    act_mode = ACT_RANDOM;
    for (int p = 0; p < 31; p++) begin
      slow = make_addr(0, 40, 32'hE00 + p);
      fast = make_addr(1 + p % 3, 41, 32'hE40 + p);
      set_read_latency(300 + 2 * p, 300 + 2 * p);
      sent = mesh.read_requests;
      core.read(slow);
      waited = 0;
      while (mesh.read_requests == sent && waited < 200) begin
        @(posedge clk);
        waited++;
      end

      set_read_latency(40, 40);
      for (int i = 0; i < p; i++) begin
        core.read(slow);
      end
      core.read(fast);
      core.read(fast);
      core.wait_accepted(100);
      waited = 0;
      while (core.outstanding > 1 + p && waited < 150 + 2 * p) begin
        @(posedge clk);
        waited++;
      end
      if (core.outstanding > 1 + p) begin
        fail($sformatf("successor_wait: reads of a line not answered with its fill, %0d reads parked ahead",
                       p));
      end
      core.drain();
    end
    set_read_latency(20, 60);
  endtask

  // ==========================================================================
  // Run: credits
  // ==========================================================================

  task automatic credits_request();
    int reads_before;
    mesh.hold_req_credits = 1'b1;
    reads_before = mesh.read_requests;
    for (int i = 0; i < 30; i++) begin
      core.read(make_addr(i % 4, 40 + i / 4, 32'hA00));
    end
    cycles(300);
    if (mesh.read_requests - reads_before != 4) begin
      fail($sformatf("credits: %0d mesh reads with four request credits and none returned",
                     mesh.read_requests - reads_before));
    end
    mesh.release_credits();
    core.drain();
    settle();
  endtask

  // DR-4 victim without credit
  task automatic credits_data_out();
    line_addr_t lines [$];
    line_addr_t dirty [$];
    int beats_before;
    for (int set = 40; set < 43; set++) begin
      fill_dirty(2, set, 32'hB00, lines);
      foreach (lines[i]) begin
        dirty.push_back(lines[i]);
      end
    end
    settle();
    mesh.hold_dout_credits = 1'b1;
    beats_before = mesh.dout_beats;
    core.read(make_addr(2, 40, 32'hB08));
    core.read(make_addr(2, 41, 32'hB08));
    core.drain();
    cycles(50);
    core.writeback(make_addr(2, 42, 32'hB08), random_line());
    core.wait_accepted();
    cycles(300);
    if (mesh.dout_beats - beats_before != 4) begin
      fail($sformatf("credits: %0d data-out beats with four data-out credits and none returned",
                     mesh.dout_beats - beats_before));
    end
    mesh.release_credits();
    settle();
    foreach (dirty[i]) begin
      core.read(dirty[i]);
    end
    core.read(make_addr(2, 42, 32'hB08));
    core.drain();
  endtask

  // DR-9 buffer full
  task automatic credits_full();
    logic [31:0] value;
    int waited;
    set_read_latency(2500, 2500);
    for (int i = 0; i < 32; i++) begin
      core.read(make_addr(i % 4, i / 4, 32'hC00));
    end
    cycles(200);
    reg_read(REG_OCCUPANCY, value);
    if (int'(value[5:0]) != mshr_entries) begin
      fail($sformatf("credits: OCCUPANCY %h with %0d misses outstanding, expected %0d MSHRs busy",
                     value, 32, mshr_entries));
    end
    // Back to back to one bank, so the core port's slots fill: new lines
    // that miss with every MSHR busy and lines whose miss is outstanding
    for (int i = 0; i < 30; i++) begin
      if (i % 2 == 0) begin
        core.read(make_addr(0, 8 + i / 2, 32'hC01));
      end
      else begin
        core.read(make_addr(0, (i / 2) % 8, 32'hC00));
      end
    end

    // Parked write-backs
    for (int i = 0; i < 4; i++) begin
      core.writeback(make_addr(i % 4, i / 4, 32'hC00), random_line());
    end
    waited = 0;
    while (core.ready_low_run < 50) begin
      @(posedge clk);
      waited++;
      if (waited > 600) begin
        fail("credits: core_req_ready stayed high with the delayed-access buffer full");
        break;
      end
    end
    reg_read(REG_OCCUPANCY, value);
    if (int'(value[5:0]) != mshr_entries || value[13:8] != 6'd32) begin
      fail($sformatf("credits: OCCUPANCY %h with the buffer full, expected 32 entries and %0d MSHRs",
                     value, mshr_entries));
    end
    core.drain();
    set_read_latency(20, 60);
    settle();
  endtask

  // Parked read order
  task automatic credits_parked_order();
    line_addr_t addr;
    int log_from;
    set_read_latency(600, 600);
    for (int i = 0; i < 32; i++) begin
      core.read(make_addr(1 + i % 3, 40 + i / 3, 32'hC80));
    end
    cycles(40);
    addr = make_addr(0, 0, 32'hC81);
    log_from = mesh.read_log.size();
    core.read(addr);
    core.writeback(addr, random_line());
    core.drain();
    settle();
    if (count_in(mesh.read_log, addr, log_from) != 1) begin
      fail("credits: a read parked with every MSHR busy was served without its mesh read");
    end
    set_read_latency(20, 60);
    core.read(addr);
    core.drain();
  endtask

  task automatic test_credits();
    act_mode = ACT_RANDOM;
    set_read_latency(20, 60);
    credits_request();
    credits_data_out();
    credits_full();
    credits_parked_order();

    // Slow credit returns under traffic
    mesh.credit_delay_min = 5;
    mesh.credit_delay_max = 40;
    random_traffic(800, 4'hF, 0, 2, 12, 50);
    core.drain();
    mesh.credit_delay_min = 1;
    mesh.credit_delay_max = 4;
  endtask

  // ==========================================================================
  // Run: buffer_edge
  // ==========================================================================

  // Reads parked on their lines' misses fill the delayed-access buffer with
  // nothing else in flight, so the 31st and 32nd entries show where ready falls.
  task automatic test_buffer_edge();
    line_addr_t  lines [$];
    logic [31:0] value;
    int          used;
    int          accepted;
    int          waited;

    act_mode = ACT_RANDOM;
    set_read_latency(1500, 1500);
    for (int i = 0; i < mshr_entries; i++) begin
      lines.push_back(make_addr(i % 4, 48 + i / 4, 32'hC90));
      core.read(lines[i]);
    end
    core.wait_accepted();
    cycles(40);
    reg_read(REG_OCCUPANCY, value);
    if (int'(value[5:0]) != mshr_entries) begin
      fail($sformatf("buffer_edge: OCCUPANCY %h, expected %0d MSHRs busy", value, mshr_entries));
    end
    used = int'(value[13:8]);

    // One entry left free
    for (int i = used; i < 31; i++) begin
      core.read(lines[i % mshr_entries]);
    end
    core.wait_accepted(200);
    cycles(20);
    reg_read(REG_OCCUPANCY, value);
    if (value[13:8] != 6'd31) begin
      fail($sformatf("buffer_edge: OCCUPANCY %h, expected 31 entries in use", value));
    end
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      if (!core_req_ready) begin
        fail("buffer_edge: core_req_ready low with one entry free and no request in flight");
        break;
      end
    end

    // The last entry
    accepted = core.reads_accepted;
    core.read(lines[0]);
    waited = 0;
    while (core.reads_accepted == accepted && waited < 10) begin
      @(posedge clk);
      waited++;
    end
    if (core.reads_accepted == accepted) begin
      fail("buffer_edge: a read into the last free entry not accepted within 10 cycles");
    end
    cycles(20);
    reg_read(REG_OCCUPANCY, value);
    if (value[13:8] != 6'd32) begin
      fail($sformatf("buffer_edge: OCCUPANCY %h, expected all 32 entries in use", value));
    end

    // Full buffer
    accepted = core.reads_accepted;
    core.read(lines[1]);
    cycles(100);
    if (core.reads_accepted != accepted) begin
      fail("buffer_edge: a read accepted with every entry in use");
    end
    core.drain();
    set_read_latency(20, 60);
  endtask

  // ==========================================================================
  // Run: mshr_send_order
  // ==========================================================================

  localparam int SEND_ORDER_LIMIT = 300;

  // Four dirty victims spend the slice's request credits, and the mesh stop
  // keeps their returns, so every MSHR takes a miss and waits to send. Once
  // the credits return, MSHR 0 sends while every other MSHR still waits.
  task automatic test_mshr_send_order();
    line_addr_t  dirty [$];
    line_addr_t  lines [$];
    logic [31:0] value;
    bit          seen [32];
    string       missing;
    int          writebacks_before;
    int          reads_before;
    int          log_from;
    int          absent;
    int          waited;
    longint      released;

    act_mode = ACT_RANDOM;
    set_read_latency(20, 60);
    fill_dirty(0, 60, 32'h5400, dirty);
    settle();

    // Request credits spent on victims
    mesh.hold_req_credits = 1'b1;
    writebacks_before = mesh.writeback_requests;
    for (int i = 0; i < 4; i++) begin
      core.writeback(make_addr(0, 60, 32'h5408 + i), random_line());
    end
    core.wait_accepted();
    waited = 0;
    while (mesh.writeback_requests - writebacks_before < 4 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    cycles(10);
    if (mesh.writeback_requests - writebacks_before != 4 || protocol.req_credits != 0) begin
      fail($sformatf("mshr_send_order: %0d victims written back, slice holds %0d request credits, expected 4 and 0",
                     mesh.writeback_requests - writebacks_before, protocol.req_credits));
    end

    // A miss in every MSHR
    reads_before = mesh.read_requests;
    log_from     = mesh.read_log.size();
    for (int i = 0; i < mshr_entries; i++) begin
      lines.push_back(make_addr(i % 4, 52 + i / 4, 32'h5410));
      core.read(lines[i]);
    end
    core.wait_accepted();
    cycles(20);
    reg_read(REG_OCCUPANCY, value);
    if (int'(value[5:0]) != mshr_entries || mesh.read_requests != reads_before) begin
      fail($sformatf("mshr_send_order: OCCUPANCY %h and %0d mesh reads without credits, expected %0d MSHRs and none",
                     value, mesh.read_requests - reads_before, mshr_entries));
    end

    // Credits back
    mesh.release_credits();
    released = cycle;
    waited   = 0;
    while (mesh.read_requests - reads_before < mshr_entries && waited < SEND_ORDER_LIMIT) begin
      @(posedge clk);
      waited++;
    end

    // One mesh read for each miss
    absent = 0;
    foreach (lines[i]) begin
      if (count_in(mesh.read_log, lines[i], log_from) != 1) begin
        absent++;
      end
    end
    for (int i = log_from; i < mesh.read_log.size(); i++) begin
      seen[mesh.read_id_log[i]] = 1'b1;
    end
    missing = "";
    for (int i = 0; i < mshr_entries; i++) begin
      if (!seen[i]) begin
        missing = {missing, $sformatf(" %0d", i)};
      end
    end
    if (mesh.read_log.size() > log_from) begin
      $display("mshr_send_order: %0d mesh reads, MSHR %0d first, the last %0d cycles after the credits returned",
               mesh.read_log.size() - log_from, mesh.read_id_log[log_from],
               mesh.read_cycle_log[mesh.read_log.size() - 1] - released);
    end
    if (absent != 0 || mesh.read_log.size() - log_from != mshr_entries) begin
      fail($sformatf("mshr_send_order: %0d of %0d misses without one mesh read %0d cycles after the credits, none from MSHR%s",
                     absent, mshr_entries, SEND_ORDER_LIMIT, missing));
    end

    // A pass counts only if every other MSHR waited through a lower one's send
    else if (mesh.read_id_log[log_from] != 0) begin
      fail($sformatf("mshr_send_order: MSHR %0d sent first, so MSHRs below it were not passed, too few for the check",
                     mesh.read_id_log[log_from]));
    end
    core.drain();
  endtask

  // ==========================================================================
  // Run: sleep_idle
  // ==========================================================================

  task automatic expect_bank_states(input logic [31:0] expected, input string what);
    reg_expect(REG_BANK_STATE, expected, what);
  endtask

  task automatic expect_no_standby(input string what);
    logic [31:0] value;
    reg_read(REG_BANK_STATE, value);
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_state(value, bank) == STATE_STANDBY || bank_state(value, bank) == 3) begin
        fail($sformatf("%s: BANK_STATE %h, bank %0d not awake", what, value, bank));
      end
    end
  endtask

  task automatic wait_until(input longint target_cycle);
    while (cycle < target_cycle) begin
      @(posedge clk);
    end
  endtask

  task automatic test_sleep_idle();
    line_addr_t hot [$];
    line_addr_t addr;
    logic [31:0] value;
    longint start;
    int reads_before;
    int waited;

    act_mode = ACT_LOW;
    set_read_latency(20, 20);
    for (int i = 0; i < 32; i++) begin
      hot.push_back(hot_line(i, 8, 32'hD00));
    end
    warm(hot);
    settle();
    reg_write(REG_QUIET_CYCLES, 16);
    reg_write(REG_MISS_LATENCY, 400);
    reg_write(REG_WAKE_DELAY, 4);
    reg_write(REG_MODE, 1);
    expect_bank_states(32'h0, "idle-time mode, no miss waiting");
    clear_counters();

    // Age wake (DR-2)
    set_read_latency(1000, 1000);
    start = cycle;
    core.read(make_addr(0, 20, 32'hD10));
    cycles(120);
    expect_bank_states(32'h55, "idle-time mode, miss waiting and quiet");
    wait_until(start + 440);
    expect_bank_states(32'h0, "idle-time mode, oldest miss past MISS_LATENCY - WAKE_DELAY");
    while (cycle < start + 900) begin
      expect_no_standby("idle-time mode, aged miss still waiting");
      cycles(60);
    end
    core.drain();
    reg_read(REG_STANDBY_COUNT, value);
    if (value < 300 || value > 420) begin
      fail($sformatf("idle-time mode: STANDBY_COUNT %0d for about 390 cycles asleep", value));
    end

    // Fill wake
    reg_write(REG_MISS_LATENCY, 3000);
    set_read_latency(300, 300);
    addr = make_addr(1, 21, 32'hD11);
    core.read(addr);
    cycles(120);
    expect_bank_states(32'h55, "idle-time mode, second miss waiting");
    core.drain();
    cycles(60);
    expect_bank_states(32'h0, "idle-time mode, no miss waiting after the fill");
    reads_before = mesh.read_requests;
    core.read(addr);
    core.drain();
    if (mesh.read_requests != reads_before) begin
      fail("idle-time mode: the fill was not written while the banks slept");
    end

    // Buffer level wake
    set_read_latency(2500, 2500);
    core.read(make_addr(2, 22, 32'hD12));
    cycles(120);
    expect_bank_states(32'h55, "idle-time mode, third miss waiting");
    for (int i = 0; i < 24; i++) begin
      core.read(hot[i]);
    end
    core.wait_accepted();
    waited = 0;
    while (core.outstanding > 1) begin
      @(posedge clk);
      waited++;
      if (waited > 600) begin
        reg_read(REG_BANK_STATE, value);
        fail($sformatf("idle-time mode: %0d of 24 parked requests unanswered 600 cycles after the banks woke (BANK_STATE %h)",
                       core.outstanding - 1, value));
        break;
      end
    end
    core.drain();

    // Failed read wake
    reg_write(REG_MESH_ERRORS, 0);
    set_read_latency(500, 500);
    addr = make_addr(3, 23, 32'hD13);
    mesh.fail_reads[addr] = 1;
    core.read(addr);
    cycles(120);
    expect_bank_states(32'h55, "idle-time mode, failing miss waiting");
    core.drain();
    cycles(50);
    expect_bank_states(32'h0, "idle-time mode, failed read answered");
    reg_expect(REG_MESH_ERRORS, 32'h1, "idle-time mode, one failed read");

    // Failed reads in every MSHR
    set_read_latency(400, 400);
    for (int i = 0; i < mshr_entries; i++) begin
      addr = make_addr(i % 4, 30 + i / 4, 32'hD20);
      mesh.fail_reads[addr] = 1;
      core.read(addr);
    end
    cycles(150);
    expect_bank_states(32'h55, "idle-time mode, every MSHR waiting on a failing read");
    core.drain();
    cycles(50);
    expect_bank_states(32'h0, "idle-time mode, every failing read answered");

    // Activity keeps the banks awake
    reg_write(REG_STANDBY_COUNT, 0);
    set_read_latency(600, 600);
    act_mode = ACT_ISSUE_8;
    cycles(50);
    core.read(make_addr(0, 24, 32'hD14));
    cycles(200);
    expect_bank_states(32'h0, "idle-time mode, act_issue every eighth cycle");
    core.drain();
    act_mode = ACT_EXEC_8;
    cycles(50);
    core.read(make_addr(1, 24, 32'hD14));
    cycles(200);
    expect_bank_states(32'h0, "idle-time mode, act_exec every eighth cycle");
    core.drain();
    reg_expect(REG_STANDBY_COUNT, 32'h0, "idle-time mode, never quiet");
    act_mode = ACT_LOW;

    // MODE write wake
    reg_write(REG_QUIET_CYCLES, 400);
    reg_write(REG_MISS_LATENCY, 5000);
    set_read_latency(3000, 3000);
    core.read(make_addr(2, 25, 32'hD15));
    cycles(600);
    expect_bank_states(32'h55, "idle-time mode, long quiet count");
    reg_write(REG_MODE, 1);
    expect_bank_states(32'h0, "idle-time mode, after a MODE write");
    cycles(600);
    expect_bank_states(32'h55, "idle-time mode, quiet again");
    reg_write(REG_MODE, 0);
    expect_bank_states(32'h0, "mode off");
    cycles(500);
    expect_bank_states(32'h0, "mode off, later");
    core.drain();

    // DR-2 case
    reg_write(REG_QUIET_CYCLES, 16);
    reg_write(REG_MISS_LATENCY, 200);
    reg_write(REG_WAKE_DELAY, 2);
    reg_write(REG_MODE, 1);
    cycles(50);
    set_read_latency(230, 230);
    addr = make_addr(3, 26, 32'hD16);
    start = cycle;
    core.read(addr);
    wait_until(start + 205);
    expect_no_standby("idle-time mode, miss aged before its fill");
    core.drain();
    cycles(20);
    reads_before = mesh.read_requests;
    core.read(addr);
    core.drain();
    if (mesh.read_requests != reads_before) begin
      fail("idle-time mode: the fill after an age wake was not written");
    end
    expect_bank_states(32'h0, "idle-time mode, nothing outstanding");
    set_read_latency(20, 60);

    // Traffic in idle-time mode
    act_mode = ACT_RANDOM;
    random_traffic(600, 4'hF, 30, 2, 12, 40);
    core.drain();
    reg_write(REG_MODE, 0);
  endtask

  // ==========================================================================
  // Run: mshr_alone
  // ==========================================================================

  // Each MSHR in turn holds the only waiting miss. Shorter misses take the
  // MSHRs below it and are answered first, then the banks must sleep on it.
  // Activity keeps the banks awake until every miss of a round is sent,
  // because a miss parked for a sleeping bank would take a later MSHR.
  task automatic test_mshr_alone();
    int latency;
    int sent;
    int waited;

    act_mode = ACT_LOW;
    reg_write(REG_QUIET_CYCLES, 16);
    reg_write(REG_MISS_LATENCY, 5000);
    reg_write(REG_WAKE_DELAY, 4);
    reg_write(REG_MODE, 1);
    for (int k = 0; k < mshr_entries; k++) begin
      act_mode = ACT_ISSUE_8;
      cycles(20);
      latency = 80 + 4 * k;
      set_read_latency(latency, latency);
      sent = mesh.read_requests;
      for (int i = 0; i < k; i++) begin
        core.read(make_addr(i % 4, 8 + i / 4, 32'hD40 + k));
      end
      waited = 0;
      while (mesh.read_requests != sent + k && waited < 200) begin
        @(posedge clk);
        waited++;
      end

      // The waiting miss
      set_read_latency(latency + 200, latency + 200);
      core.read(make_addr(k % 4, 20 + k / 4, 32'hD80));
      core.wait_accepted(100);
      waited = 0;
      while (mesh.read_requests != sent + k + 1 && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      act_mode = ACT_LOW;
      waited = 0;
      while (core.outstanding > 1 && waited < latency + 150) begin
        @(posedge clk);
        waited++;
      end
      if (core.outstanding != 1) begin
        fail($sformatf("mshr_alone: %0d short misses unanswered in round %0d", core.outstanding - 1, k));
      end
      cycles(40);
      expect_bank_states(32'h55, $sformatf("mshr_alone: one miss waiting, %0d answered", k));
      core.drain();
    end
    reg_write(REG_MODE, 0);
    set_read_latency(20, 60);
  endtask

  // ==========================================================================
  // Run: sleep_standby
  // ==========================================================================

  task automatic test_sleep_standby();
    line_addr_t hot [$];
    line_addr_t addr;
    logic [31:0] value;
    longint write_start;
    longint write_end;
    int latency;
    int worst;
    int reads_before;
    line_addr_t lines [$];

    act_mode = ACT_RANDOM;
    set_read_latency(20, 20);
    for (int i = 0; i < 32; i++) begin
      hot.push_back(hot_line(i, 8, 32'hE00));
    end
    warm(hot);
    settle();
    reg_write(REG_AWAKE_WINDOW, 16);
    reg_write(REG_WAKE_DELAY, 2);

    // No miss of this sequence may age, so that its fills still meet a
    // sleeping bank in the early-wake revision
    reg_write(REG_MISS_LATENCY, 5000);
    reg_write(REG_MODE, 2);
    cycles(100);
    expect_bank_states(32'h55, "standby mode, idle");

    // STANDBY_COUNT against the clock
    reg_write(REG_STANDBY_COUNT, 0);
    write_start = regs.last_start_cycle;
    write_end   = regs.last_end_cycle;
    cycles(1000);
    reg_read(REG_STANDBY_COUNT, value);
    if (longint'(value) < regs.last_start_cycle - write_end - 8
        || longint'(value) > regs.last_end_cycle - write_start + 8) begin
      fail($sformatf("standby mode: STANDBY_COUNT %0d, expected %0d to %0d", value,
                     regs.last_start_cycle - write_end - 8, regs.last_end_cycle - write_start + 8));
    end

    // Wake delay
    reg_write(REG_WAKE_DELAY, 40);
    cycles(100);
    core.completions.delete();
    core.read(hot[2]);
    core.drain();
    latency = int'(core.completions[0].beat0_cycle - core.completions[0].accept_cycle);
    if (latency < 49 || latency > 120) begin
      fail($sformatf("standby mode: read of a sleeping bank took %0d cycles with WAKE_DELAY 40", latency));
    end

    // Parked write-backs replay back to back
    cycles(100);
    for (int i = 0; i < 16; i++) begin
      core.writeback(hot[i], random_line());
    end
    for (int i = 0; i < 16; i++) begin
      core.read(hot[i]);
    end
    core.drain();

    // WAKING seen in BANK_STATE
    reg_write(REG_WAKE_DELAY, 255);
    cycles(100);
    core.read(hot[3]);
    core.wait_accepted();
    expect_bank_states(32'h95, "standby mode, bank 3 waking for 255 cycles");
    core.drain();
    reg_write(REG_WAKE_DELAY, 2);

    // One busy bank stays awake
    cycles(100);
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          core.read(hot[4 * (i % 8)]);
          cycles(8);
        end
      end
      begin
        cycles(100);
        expect_bank_states(32'h54, "standby mode, bank 0 read every eighth cycle");
      end
    join
    core.drain();

    // DR-1: a request arriving as its bank enters STANDBY. A hit must wake
    // the bank in the cycle after it is parked, so its latency is bounded.
    worst = 0;
    for (int variant = 0; variant < 3; variant++) begin
      for (int delay = 6; delay < 32; delay++) begin
        core.read(hot[2]);
        core.drain();
        cycles(delay);
        core.completions.delete();
        case (variant)
          0: core.read(hot[6]);
          1: core.writeback(hot[6], random_line());
          default: core.read(make_addr(2, 40 + delay, 32'hE10 + variant));
        endcase
        core.read(hot[6]);
        core.drain(400);
        foreach (core.completions[i]) begin
          latency = int'(core.completions[i].beat0_cycle - core.completions[i].accept_cycle);
          if (latency > 150) begin
            fail($sformatf("standby mode: request %0d cycles after the last access took %0d cycles", delay, latency));
          end
        end
        if (variant == 0) begin
          latency = int'(core.completions[0].beat0_cycle - core.completions[0].accept_cycle);
          if (latency > worst) begin
            worst = latency;
          end
        end
      end
    end
    $display("standby mode: slowest hit across the window's end, %0d cycles", worst);
    if (worst > 9 + 2 * 2 + 6) begin
      fail($sformatf("standby mode: a hit across the window's end took %0d cycles with WAKE_DELAY 2", worst));
    end

    // Fill while asleep
    set_read_latency(200, 200);
    addr = make_addr(1, 50, 32'hE20);
    core.read(addr);
    cycles(100);
    expect_bank_states(32'h55, "standby mode, fill outstanding");
    core.drain();
    settle();
    reads_before = mesh.read_requests;
    core.read(addr);
    core.drain();
    if (mesh.read_requests != reads_before) begin
      fail("standby mode: the fill for a sleeping bank was not written");
    end
    set_read_latency(20, 60);

    // A parked write-back waiting for credits keeps its bank awake
    fill_dirty(2, 60, 32'hE40, lines);
    fill_dirty(2, 61, 32'hE40, lines);
    settle();
    mesh.hold_dout_credits = 1'b1;
    core.read(make_addr(2, 60, 32'hE48));
    core.read(make_addr(2, 61, 32'hE48));
    core.drain();
    cycles(100);
    addr = make_addr(0, 62, 32'hE49);
    core.writeback(addr, random_line());
    core.read(addr);
    core.wait_accepted();
    for (int i = 0; i < 3; i++) begin
      cycles(40);
      reg_read(REG_BANK_STATE, value);
      if (bank_state(value, 0) == STATE_STANDBY) begin
        fail($sformatf("standby mode: BANK_STATE %h with a write-back parked for bank 0", value));
      end
    end
    mesh.release_credits();
    core.drain();

    // A read parked on a fill wakes its bank
    set_read_latency(800, 800);
    addr = make_addr(3, 51, 32'hE21);
    core.read(addr);
    cycles(100);
    expect_bank_states(32'h55, "standby mode, second fill outstanding");
    core.read(addr);
    core.wait_accepted();
    for (int i = 0; i < 3; i++) begin
      reg_read(REG_BANK_STATE, value);
      if (bank_state(value, 3) == STATE_STANDBY) begin
        fail($sformatf("standby mode: BANK_STATE %h with a read parked for bank 3", value));
      end
      cycles(20);
    end
    core.drain();
    set_read_latency(20, 60);

    // A request for a sleeping bank wakes it from every buffer entry. Reads
    // parked on one long miss fill the entries below it.
    set_read_latency(3000, 3000);
    addr = make_addr(1, 52, 32'hE30);
    core.read(addr);
    cycles(50);
    for (int entry = 0; entry < 30; entry++) begin
      int completed;
      int waited;
      core.read(addr);
      cycles(30);
      completed = core.reads_completed;
      core.read(hot[3]);
      core.wait_accepted();
      waited = 0;
      while (core.reads_completed == completed) begin
        @(posedge clk);
        waited++;
        if (waited > 150) begin
          fail($sformatf("standby mode: read of sleeping bank 3 unanswered with %0d requests parked", entry + 1));
          break;
        end
      end
    end
    core.drain();
    set_read_latency(20, 60);

    // MODE write wake
    cycles(100);
    expect_bank_states(32'h55, "standby mode, idle again");
    reg_write(REG_AWAKE_WINDOW, 3000);
    reg_write(REG_MODE, 2);
    expect_bank_states(32'h0, "standby mode, after a MODE write");
    reg_write(REG_AWAKE_WINDOW, 16);
    reg_write(REG_MODE, 2);
    cycles(100);
    expect_bank_states(32'h55, "standby mode, window 16 again");

    // MODE writes mid-traffic
    fork
      begin
        random_traffic(900, 4'hF, 10, 3, 12, 40);
        core.drain();
      end
      begin
        logic [1:0] modes [8] = '{2'd2, 2'd1, 2'd0, 2'd3, 2'd2, 2'd1, 2'd2, 2'd0};
        for (int i = 0; i < 8; i++) begin
          cycles(int'(random_range(50, 250)));
          reg_write(REG_MODE, {30'h0, modes[i]});
          reg_expect(REG_MODE, modes[i] == 2'd3 ? 32'h0 : {30'h0, modes[i]}, "MODE write mid-traffic");
          reg_read(REG_BANK_STATE, value);
          for (int bank = 0; bank < 4; bank++) begin
            if (bank_state(value, bank) == 3) begin
              fail($sformatf("standby mode: BANK_STATE %h holds an unused state", value));
            end
          end
        end
      end
    join
    reg_write(REG_MODE, 0);
    expect_bank_states(32'h0, "mode off after traffic");
  endtask

  // ==========================================================================
  // Run: early_wake
  // ==========================================================================

  // Mode 2 wake on an aged miss, in the early-wake revision, and the old rule
  // of revision 0, in which the fill wakes its bank and waits WAKE_DELAY
  localparam int EARLY_WAKE_DELAY   = 6;
  localparam int EARLY_MISS_LATENCY = 400;

  int fill_reference = 0;

  // Cycles from a fill's first data-in beat to beat 0 of its read's response
  function automatic int fill_to_response(input line_addr_t addr);
    if (!mesh.fill_arrival.exists(addr)) begin
      fail($sformatf("early_wake: no fill seen for line %h", addr));
      return -1;
    end
    for (int i = core.completions.size() - 1; i >= 0; i--) begin
      if (core.completions[i].addr == addr) begin
        return int'(core.completions[i].beat0_cycle - mesh.fill_arrival[addr]);
      end
    end
    fail($sformatf("early_wake: no response for line %h", addr));
    return -1;
  endfunction

  // BANK_STATE with one bank awake and the others in STANDBY
  function automatic logic [31:0] one_awake(input int bank);
    return 32'h55 & ~(32'h3 << (2 * bank));
  endfunction

  task automatic early_miss(input line_addr_t addr, input int latency, output longint request_cycle);
    int sent;
    int waited;
    set_read_latency(latency, latency);
    sent = mesh.read_requests;
    core.read(addr);
    waited = 0;
    while (mesh.read_requests == sent && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (mesh.read_requests == sent) begin
      fail($sformatf("early_wake: no mesh read of line %h after 300 cycles", addr));
    end
    request_cycle = mesh.last_read_cycle;
  endtask

  // Fill to response against the rule of the revision. asleep_at_fill says
  // whether the bank may still be in STANDBY when the fill arrives.
  task automatic early_check_fill(input line_addr_t addr, input bit asleep_at_fill, input string what,
                                  inout int worst);
    int taken;
    taken = fill_to_response(addr);
    if (taken > worst) begin
      worst = taken;
    end
    if (asleep_at_fill && taken != fill_reference + EARLY_WAKE_DELAY) begin
      fail($sformatf("early_wake: %s, fill answered after %0d cycles, expected %0d (bank in STANDBY)", what,
                     taken, fill_reference + EARLY_WAKE_DELAY));
    end
    if (!asleep_at_fill && taken != fill_reference) begin
      fail($sformatf("early_wake: %s, fill answered after %0d cycles, expected %0d (bank AWAKE)", what, taken,
                     fill_reference));
    end
  endtask

  // Round k: k shorter misses to the other banks take the MSHRs below the
  // target's and are answered, then the target's age must wake its bank
  // alone before its fill returns.
  task automatic early_wake_round(input int k, inout int worst, ref bit covered [32]);
    int bank;
    int sent;
    int waited;
    longint request_cycle;
    line_addr_t target;

    bank   = k % 4;
    target = make_addr(bank, 10 + k / 4, 32'hF200 + k);
    cycles(40);
    expect_bank_states(32'h55, $sformatf("early_wake round %0d: idle banks", k));
    set_read_latency(100, 100);
    sent = mesh.read_requests;
    for (int i = 0; i < k; i++) begin
      core.read(make_addr((bank + 1 + i % 3) % 4, 20 + i / 3, 32'hF300 + k));
    end
    waited = 0;
    while (mesh.read_requests != sent + k && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    early_miss(target, EARLY_MISS_LATENCY + 100, request_cycle);
    covered[mesh.last_read_id] = 1'b1;

    // Before the age: every bank asleep
    waited = 0;
    while (core.outstanding > 1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    cycles(30);
    expect_bank_states(32'h55, $sformatf("early_wake round %0d: one young miss waiting", k));
    if (regs.last_end_cycle >= request_cycle + EARLY_MISS_LATENCY - EARLY_WAKE_DELAY) begin
      fail($sformatf("early_wake round %0d: the short misses ended too late for the check", k));
    end

    // After the age: the target's bank alone awake in revision 1
    wait_until(request_cycle + EARLY_MISS_LATENCY + 10);
    expect_bank_states(REVISION >= 1 ? one_awake(bank) : 32'h55,
                       $sformatf("early_wake round %0d: miss in MSHR %0d aged, bank %0d", k, mesh.last_read_id,
                                 bank));
    if (regs.last_end_cycle >= request_cycle + EARLY_MISS_LATENCY + 100) begin
      fail($sformatf("early_wake round %0d: BANK_STATE read after the fill", k));
    end
    core.drain();
    early_check_fill(target, REVISION == 0, $sformatf("round %0d", k), worst);
  endtask

  // Fill latency swept across the age at which the bank wakes
  task automatic early_wake_sweep();
    int taken [$];
    string listing;
    longint request_cycle;
    line_addr_t addr;

    reg_write(REG_MISS_LATENCY, 100);
    for (int latency = 100 - EARLY_WAKE_DELAY - 8; latency <= 102; latency++) begin
      cycles(40);
      addr = make_addr(1, 40 + latency % 16, 32'hF400 + latency);
      early_miss(addr, latency, request_cycle);
      core.drain();
      taken.push_back(fill_to_response(addr));
    end
    foreach (taken[i]) begin
      listing = {listing, $sformatf(" %0d", taken[i])};
    end
    $display("early_wake: fill to response for fill latencies %0d to 102:%s", 100 - EARLY_WAKE_DELAY - 8, listing);

    // A fill that meets its bank WAKING waits out the rest of the delay
    foreach (taken[i]) begin
      if (i != 0 && (taken[i] > taken[i - 1] || taken[i] < taken[i - 1] - 1)) begin
        fail($sformatf("early_wake: fill to response over the sweep:%s", listing));
      end
      if (taken[i] < fill_reference || taken[i] > fill_reference + EARLY_WAKE_DELAY) begin
        fail($sformatf("early_wake: fill answered after %0d cycles, outside %0d to %0d", taken[i], fill_reference,
                       fill_reference + EARLY_WAKE_DELAY));
      end
    end
    if (taken[0] != fill_reference + EARLY_WAKE_DELAY) begin
      fail($sformatf("early_wake: a fill %0d cycles before the age took %0d cycles, expected %0d", 8, taken[0],
                     fill_reference + EARLY_WAKE_DELAY));
    end
    if (taken[taken.size() - 3] != (REVISION >= 1 ? fill_reference : fill_reference + EARLY_WAKE_DELAY)) begin
      fail($sformatf("early_wake: a fill at MISS_LATENCY took %0d cycles in revision %0d",
                     taken[taken.size() - 3], REVISION));
    end
  endtask

  // Rules that stay: the age limit is taken at allocation, and a MODE write
  // reloads it
  task automatic early_wake_rules(inout int worst);
    longint first_cycle;
    longint request_cycle;
    line_addr_t addr;

    // Two aged misses wake their two banks
    reg_write(REG_MISS_LATENCY, 100);
    cycles(40);
    early_miss(make_addr(0, 51, 32'hF500), 200, first_cycle);
    early_miss(make_addr(3, 51, 32'hF500), 200, request_cycle);
    wait_until(request_cycle + 110);
    expect_bank_states(REVISION >= 1 ? 32'h14 : 32'h55, "early_wake: aged misses to banks 0 and 3");
    if (regs.last_end_cycle >= first_cycle + 200) begin
      fail("early_wake: BANK_STATE read after the fills of banks 0 and 3");
    end
    core.drain();

    // Two aged misses to one bank. The second must hold the bank awake
    // after the first fill.
    cycles(40);
    early_miss(make_addr(2, 52, 32'hF500), 200, first_cycle);
    early_miss(make_addr(2, 53, 32'hF500), 260, request_cycle);
    core.drain();
    early_check_fill(make_addr(2, 52, 32'hF500), REVISION == 0, "first of two aged misses to bank 2", worst);
    early_check_fill(make_addr(2, 53, 32'hF500), REVISION == 0, "second of two aged misses to bank 2", worst);

    // WAKE_DELAY lowered after the miss. The miss keeps its limit of
    // 200 - 40 cycles, and its bank wakes with the new delay.
    reg_write(REG_MISS_LATENCY, 200);
    reg_write(REG_WAKE_DELAY, 40);
    cycles(60);
    addr = make_addr(1, 50, 32'hF500);
    early_miss(addr, 180, request_cycle);
    reg_write(REG_WAKE_DELAY, EARLY_WAKE_DELAY);
    if (regs.last_end_cycle >= request_cycle + 150) begin
      fail("early_wake: WAKE_DELAY write ended too late for the check");
    end
    core.drain();
    early_check_fill(addr, REVISION == 0, "WAKE_DELAY lowered to 6 after the miss", worst);

    // MISS_LATENCY raised after the miss
    reg_write(REG_MISS_LATENCY, 100);
    cycles(40);
    addr = make_addr(2, 50, 32'hF500);
    early_miss(addr, 160, request_cycle);
    reg_write(REG_MISS_LATENCY, 5000);
    if (regs.last_end_cycle >= request_cycle + 90) begin
      fail("early_wake: MISS_LATENCY write ended too late for the check");
    end
    core.drain();
    early_check_fill(addr, REVISION == 0, "MISS_LATENCY raised to 5000 after the miss", worst);

    // MISS_LATENCY lowered after the miss
    cycles(40);
    addr = make_addr(3, 50, 32'hF500);
    early_miss(addr, 160, request_cycle);
    reg_write(REG_MISS_LATENCY, 100);
    core.drain();
    early_check_fill(addr, 1'b1, "MISS_LATENCY lowered to 100 after the miss", worst);

    // MODE write 150 cycles after the miss. Without the reload the bank
    // would be awake from 194 cycles on.
    reg_write(REG_MISS_LATENCY, 200);
    cycles(40);
    addr = make_addr(0, 50, 32'hF500);
    early_miss(addr, 280, request_cycle);
    wait_until(request_cycle + 150);
    reg_write(REG_MODE, 2);
    if (regs.last_end_cycle > request_cycle + 280 - EARLY_WAKE_DELAY - 16 - 5) begin
      fail("early_wake: MODE write ended too late for the check");
    end
    core.drain();
    early_check_fill(addr, 1'b1, "MODE write 150 cycles after the miss", worst);
  endtask

  task automatic test_early_wake();
    bit covered [32];
    int worst;
    longint request_cycle;
    line_addr_t addr;

    act_mode = ACT_RANDOM;
    reg_write(REG_WAKE_DELAY, EARLY_WAKE_DELAY);
    reg_write(REG_AWAKE_WINDOW, 16);
    reg_write(REG_MISS_LATENCY, EARLY_MISS_LATENCY);

    // Reference: a fill to an awake bank, in mode 0
    addr = make_addr(1, 2, 32'hF100);
    early_miss(addr, 150, request_cycle);
    core.drain();
    fill_reference = fill_to_response(addr);
    $display("early_wake: fill to response with the bank awake, %0d cycles", fill_reference);

    reg_write(REG_MODE, 2);
    worst = 0;
    foreach (covered[i]) begin
      covered[i] = 1'b0;
    end
    for (int k = 0; k < mshr_entries; k++) begin
      early_wake_round(k, worst, covered);
    end
    for (int i = 0; i < mshr_entries; i++) begin
      if (!covered[i]) begin
        fail($sformatf("early_wake: no aged miss held MSHR %0d", i));
      end
    end
    $display("FIGURE standby_fill_response_cycles %0d", worst);

    early_wake_sweep();
    early_wake_rules(worst);
    reg_write(REG_MODE, 0);
    reg_write(REG_MISS_LATENCY, 200);
    reg_write(REG_WAKE_DELAY, 2);
    set_read_latency(20, 60);
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  // Data macro fault
  task automatic flip_data(input int bank, input int set, input int way, input int quarter, input logic [127:0] mask);
    int claims;
    claims = l2c_fault_pkg::claims;
    @(negedge clk);
    l2c_fault_pkg::arm($sformatf("u_bank%0d.u_data%0d.u_macro", bank, (way / 4) * 4 + quarter),
                       set * 4 + way % 4, 256'(mask));
    cycles(2);
    if (l2c_fault_pkg::claims == claims) begin
      fail($sformatf("errors: no macro took the fault for u_bank%0d.u_data%0d", bank, (way / 4) * 4 + quarter));
      l2c_fault_pkg::armed = 1'b0;
    end
  endtask

  // Check macro fault
  task automatic flip_check(input int bank, input int set, input int way, input int quarter, input logic [31:0] mask);
    int claims;
    claims = l2c_fault_pkg::claims;
    @(negedge clk);
    l2c_fault_pkg::arm($sformatf("u_bank%0d.u_check%0d.u_macro", bank, ((way / 4) * 4 + quarter) / 2),
                       set * 4 + way % 4, 256'(mask));
    cycles(2);
    if (l2c_fault_pkg::claims == claims) begin
      fail($sformatf("errors: no macro took the fault for u_bank%0d check macro", bank));
      l2c_fault_pkg::armed = 1'b0;
    end
  endtask

  // Tag macro fault
  task automatic flip_tag(input int bank, input int set, input int way, input logic [63:0] mask);
    int claims;
    claims = l2c_fault_pkg::claims;
    @(negedge clk);
    l2c_fault_pkg::arm($sformatf("u_bank%0d.u_tag%0d.u_macro", bank, way / 4), set,
                       256'(mask) << (64 * (way % 4)));
    cycles(2);
    if (l2c_fault_pkg::claims == claims) begin
      fail($sformatf("errors: no macro took the fault for u_bank%0d.u_tag%0d", bank, way / 4));
      l2c_fault_pkg::armed = 1'b0;
    end
  endtask

  // Any macro row
  task automatic flip_macro(input string name, input int row, input logic [255:0] mask);
    int claims;
    claims = l2c_fault_pkg::claims;
    @(negedge clk);
    l2c_fault_pkg::arm(name, row, mask);
    cycles(2);
    if (l2c_fault_pkg::claims == claims) begin
      fail($sformatf("errors: no macro took the fault for %s", name));
      l2c_fault_pkg::armed = 1'b0;
    end
  endtask

  // Single tag errors at every bit of the (41,34) word, in every way of a
  // set of bank 0, one tag macro at a time. The set is then read and
  // evicted whole, so a wrong correction of a tag, valid or dirty bit shows.
  task automatic errors_tag_positions();
    line_addr_t lines [$];
    int reads_before;
    int log_from;
    fill_dirty_in_order(0, 21, 32'hE00, lines);
    settle();
    reads_before = mesh.read_requests;
    reg_write(REG_TAG_ERRORS, 0);
    for (int position = 0; position < 41; position++) begin
      for (int macro = 0; macro < 2; macro++) begin
        flip_macro($sformatf("u_bank0.u_tag%0d.u_macro", macro), 21, {4{64'h1 << position}});
        core.read(lines[(position + 3 * macro) % 8]);
        core.drain();
      end
    end
    reg_expect(REG_TAG_ERRORS, 32'd82, "82 tag single errors, one for each bit of each macro");
    foreach (lines[i]) begin
      core.read(lines[i]);
    end
    core.drain();
    if (mesh.read_requests != reads_before) begin
      fail("errors: a corrected tag gave a false miss");
    end
    log_from = mesh.writeback_log.size();
    for (int i = 0; i < 8; i++) begin
      core.writeback(make_addr(0, 21, 32'hE10 + i), random_line());
    end
    settle();
    if (mesh.writeback_log.size() != log_from + 8) begin
      fail($sformatf("errors: %0d write-backs for eight dirty lines with corrected tags",
                     mesh.writeback_log.size() - log_from));
    end
    foreach (lines[i]) begin
      if (count_in(mesh.writeback_log, lines[i], log_from) != 1) begin
        fail($sformatf("errors: line %h with a corrected tag left %0d times", lines[i],
                       count_in(mesh.writeback_log, lines[i], log_from)));
      end
      else if (memory_line(lines[i]) != current_line(lines[i])) begin
        fail($sformatf("errors: line %h with a corrected tag reached memory with wrong data", lines[i]));
      end
    end
    reg_write(REG_TAG_ERRORS, 0);
  endtask

  // Single data errors at every bit of the (72,64) word, in all eight words
  // of a line of bank 0, then a double error in each word of both beats.
  // The line is written again after each read, because a corrected beat is
  // not written back.
  task automatic errors_data_positions();
    line_addr_t addr;
    int row;
    addr = make_addr(0, 22, 32'hE20);
    core.writeback(addr, random_line());
    settle();
    reg_write(REG_DATA_ERRORS, 0);

    // Way 0, so data macros 0 to 3 and check macros 0 and 1
    row = 22 * 4;
    for (int position = 0; position < 72; position++) begin
      if (position < 64) begin
        for (int macro = 0; macro < 4; macro++) begin
          flip_macro($sformatf("u_bank0.u_data%0d.u_macro", macro), row, {2{64'h1 << position}});
        end
      end
      else begin
        for (int macro = 0; macro < 2; macro++) begin
          flip_macro($sformatf("u_bank0.u_check%0d.u_macro", macro), row, 256'h0101_0101 << (position - 64));
        end
      end
      core.read(addr);
      core.drain();
      core.writeback(addr, random_line());
      core.wait_accepted();
      cycles(10);
    end
    reg_expect(REG_DATA_ERRORS, 32'd144, "72 lines with a single error in every word");

    // Double errors
    reg_write(REG_DATA_ERRORS, 0);
    for (int word = 0; word < 4; word++) begin
      for (int macro = 0; macro < 4; macro += 2) begin
        flip_macro($sformatf("u_bank0.u_data%0d.u_macro", macro + word / 2), row,
                   256'h3 << (64 * (word % 2) + 17 * word));
      end
      core.read(addr, POLICY_ERR_BOTH);
      core.drain();
      core.writeback(addr, random_line());
      core.wait_accepted();
      cycles(10);
    end
    reg_expect(REG_DATA_ERRORS, 32'h0008_0000, "a double error in each word of both beats");
    core.read(addr);
    core.drain();
    reg_write(REG_DATA_ERRORS, 0);
  endtask

  // Invalid ways first. Double tag errors invalidate ways 2 and 5 of a full
  // set in bank 0. Two write-back misses must take way 2 and then way 5 with
  // no eviction, which the tree PLRU victims that follow tell apart.
  task automatic errors_invalid_ways();
    line_addr_t lines [$];
    line_addr_t added [$];
    line_addr_t victim;
    int log_from;
    int index;
    fill_dirty_in_order(0, 23, 32'hE40, lines);
    settle();
    index = 23 * 4;
    for (int way = 0; way < 8; way++) begin
      plru_tags[index][way] = 32'hE40 + way;
      plru_touch(index, way);
    end
    reg_write(REG_TAG_ERRORS, 0);
    flip_macro("u_bank0.u_tag0.u_macro", 23, 256'h3 << 128);
    flip_macro("u_bank0.u_tag1.u_macro", 23, 256'h5 << 64);
    core.read(lines[0], POLICY_ERR_BOTH);
    core.drain();
    reg_expect(REG_TAG_ERRORS, 32'h0001_0000, "tag double errors in two ways of a set");
    shadow.delete(lines[2]);
    shadow.delete(lines[5]);
    log_from = mesh.writeback_log.size();
    for (int i = 0; i < 2; i++) begin
      added.push_back(make_addr(0, 23, 32'hE48 + i));
      core.writeback(added[i], random_line());
      core.wait_accepted();
      cycles(20);
    end
    plru_tags[index][2] = 32'hE48;
    plru_touch(index, 2);
    plru_tags[index][5] = 32'hE49;
    plru_touch(index, 5);
    settle();
    if (mesh.writeback_log.size() != log_from) begin
      fail("errors: a write-back miss evicted a line while the set had invalid ways");
    end

    // Victims way 2, then way 5
    foreach (added[i]) begin
      int target;
      target = i == 0 ? 2 : 5;
      for (int step = 0; step < 3; step++) begin
        int way;
        way = target ^ (1 << step);
        core.read(make_addr(0, 23, plru_tags[index][way]));
        core.drain();
        plru_touch(index, way);
      end
      log_from = mesh.writeback_log.size();
      core.writeback(make_addr(0, 23, 32'hE50 + i), random_line());
      settle();
      victim = mesh.writeback_log.size() > log_from ? mesh.writeback_log[log_from] : '0;
      if (mesh.writeback_log.size() != log_from + 1 || victim != added[i]) begin
        fail($sformatf("errors: victim %h after two invalid ways were refilled, expected %h in way %0d",
                       victim, added[i], target));
      end
      plru_tags[index][target] = 32'hE50 + i;
      plru_touch(index, target);
    end
    reg_write(REG_TAG_ERRORS, 0);
  endtask

  task automatic test_errors();
    line_addr_t lines [$];
    line_addr_t clean [$];
    line_addr_t addr;
    int reads_before;
    int beats_before;
    int log_from;

    act_mode = ACT_RANDOM;
    set_read_latency(20, 40);

    // Dirty and clean sets
    fill_dirty_in_order(1, 10, 32'hF00, lines);
    for (int i = 0; i < 4; i++) begin
      clean.push_back(make_addr(2, 11, 32'hF10 + i));
      core.read(clean[i]);
      core.drain();
    end
    settle();
    clear_counters();

    // Data single errors
    flip_data(1, 10, 1, 0, 128'h8);
    core.read(lines[1]);
    core.drain();
    reg_expect(REG_DATA_ERRORS, 32'h0000_0001, "data single error, beat 0");
    reg_write(REG_DATA_ERRORS, 0);
    flip_data(1, 10, 0, 3, 128'h1 << 70);
    core.read(lines[0]);
    core.drain();
    reg_expect(REG_DATA_ERRORS, 32'h0000_0001, "data single error, beat 1");
    reg_write(REG_DATA_ERRORS, 0);
    flip_check(1, 10, 4, 0, 32'h1);
    core.read(lines[4]);
    core.drain();
    reg_expect(REG_DATA_ERRORS, 32'h0000_0001, "check-bit single error");
    reg_write(REG_DATA_ERRORS, 0);

    // Data double errors
    flip_data(1, 10, 2, 0, 128'h3);
    core.read(lines[2], POLICY_ERR_BEAT0);
    core.drain();
    reg_expect(REG_DATA_ERRORS, 32'h0001_0000, "data double error, beat 0");
    reg_write(REG_DATA_ERRORS, 0);
    flip_data(2, 11, 1, 2, 128'hC00);
    core.read(clean[1], POLICY_ERR_BEAT1);
    core.drain();
    reg_expect(REG_DATA_ERRORS, 32'h0001_0000, "data double error, beat 1");
    core.writeback(clean[1], random_line());
    core.read(clean[1]);
    core.drain();

    // A dirty line with a double error leaves marked with mesh_dout_err.
    // Every way gets one, so the step does not depend on the victim choice.
    for (int way = 0; way < 8; way++) begin
      if (way != 2) begin
        flip_data(1, 10, way, 0, 128'h3 << 64);
      end
    end
    beats_before = mesh.dout_err_beats;
    log_from = mesh.writeback_log.size();
    core.read(make_addr(1, 10, 32'hF08));
    settle();
    if (mesh.writeback_log.size() != log_from + 1) begin
      fail($sformatf("errors: %0d write-backs for one dirty eviction", mesh.writeback_log.size() - log_from));
    end
    if (mesh.dout_err_beats - beats_before != 1) begin
      fail($sformatf("errors: %0d data-out beats marked for one double error", mesh.dout_err_beats - beats_before));
    end
    foreach (lines[i]) begin
      if (mesh.writeback_log.size() > log_from && lines[i] == mesh.writeback_log[log_from]) begin
        core.read(lines[i]);
      end
      else begin
        core.read(lines[i], POLICY_ERR_BEAT0);
      end
      core.drain();
      core.writeback(lines[i], random_line());
      core.read(lines[i]);
      core.drain();
    end
    settle();
    clear_counters();

    // DR-7 tag single error
    fill_dirty_in_order(1, 12, 32'hF20, lines);
    settle();
    reg_write(REG_HIT_COUNT, 0);
    flip_tag(1, 12, 5, 64'h1);
    reads_before = mesh.read_requests;
    core.read(lines[5]);
    core.drain();
    if (mesh.read_requests != reads_before) begin
      fail("errors: a single tag error gave a false miss");
    end
    reg_expect(REG_TAG_ERRORS, 32'h0000_0001, "tag single error");
    reg_expect(REG_HIT_COUNT, 32'h1, "hit replayed after a tag correction");
    reg_write(REG_TAG_ERRORS, 0);

    // Single error, other way
    flip_tag(1, 12, 6, 64'h8);
    core.read(lines[7]);
    core.drain();
    reg_expect(REG_TAG_ERRORS, 32'h0000_0001, "tag single error in another way");
    reg_write(REG_TAG_ERRORS, 0);
    core.read(lines[6]);
    core.drain();
    reg_expect(REG_TAG_ERRORS, 32'h0000_0000, "tag corrected in the array");
    if (mesh.read_requests != reads_before) begin
      fail("errors: a corrected tag gave a false miss");
    end

    // Tag double error
    log_from = mesh.writeback_log.size();
    flip_tag(1, 12, 7, 64'h3);
    core.read(lines[7], POLICY_ERR_BOTH);
    core.drain();
    reg_expect(REG_TAG_ERRORS, 32'h0001_0000, "tag double error");
    reg_write(REG_TAG_ERRORS, 0);
    shadow.delete(lines[7]);
    core.read(lines[7]);
    core.drain();

    // Double error, other line
    flip_tag(1, 12, 3, 64'h6);
    core.read(lines[0], POLICY_ERR_BOTH);
    core.drain();
    shadow.delete(lines[3]);
    core.read(lines[0]);
    core.read(lines[3]);
    core.drain();
    reg_expect(REG_TAG_ERRORS, 32'h0001_0000, "tag double error met by another line");
    reg_write(REG_TAG_ERRORS, 0);

    // Double error, write-back
    flip_tag(1, 12, 4, 64'h3);
    core.writeback(lines[4], random_line());
    core.read(lines[4]);
    core.drain();
    reg_expect(REG_TAG_ERRORS, 32'h0001_0000, "tag double error met by a write-back");
    reg_write(REG_TAG_ERRORS, 0);

    // Double error, fill
    set_read_latency(200, 200);
    addr = make_addr(1, 12, 32'hF30);
    core.read(addr);
    cycles(60);
    flip_tag(1, 12, 1, 64'h5);
    core.drain();
    shadow.delete(lines[1]);
    settle();
    reads_before = mesh.read_requests;
    core.read(addr);
    core.drain();
    if (mesh.read_requests != reads_before) begin
      fail("errors: the fill that met a tag double error was not written");
    end
    set_read_latency(20, 40);
    core.read(lines[1]);
    core.drain();
    settle();
    for (int i = log_from; i < mesh.writeback_log.size(); i++) begin
      if (mesh.writeback_log[i] == lines[7] || mesh.writeback_log[i] == lines[3] || mesh.writeback_log[i] == lines[1]) begin
        fail($sformatf("errors: line %h, lost to a tag double error, was written back", mesh.writeback_log[i]));
      end
    end

    // Every bit position and the invalid-way choice
    errors_tag_positions();
    errors_data_positions();
    errors_invalid_ways();

    // Replay order
    fill_dirty_in_order(0, 0, 32'hF38, lines);
    settle();
    reg_write(REG_TAG_ERRORS, 0);
    flip_tag(0, 0, 0, 64'h10);
    core.read(lines[0]);
    core.writeback(lines[0], random_line());
    core.drain();
    cycles(30);
    core.read(lines[0]);
    core.drain();
    reg_expect(REG_TAG_ERRORS, 32'h0000_0001, "tag single error met by a read with a write-back behind it");
    reg_write(REG_TAG_ERRORS, 0);

    // Failed mesh read
    reg_write(REG_MESH_ERRORS, 0);
    addr = make_addr(0, 13, 32'hF40);
    mesh.fail_reads[addr] = 1;
    set_read_latency(60, 60);
    log_from = mesh.read_log.size();
    core.read(addr);
    cycles(5);
    core.read(addr);
    core.drain();
    if (count_in(mesh.read_log, addr, log_from) != 2) begin
      fail($sformatf("errors: %0d mesh reads for a failed read and its parked read", count_in(mesh.read_log, addr, log_from)));
    end
    reg_expect(REG_MESH_ERRORS, 32'h0000_0001, "failed mesh read");

    // Failed write-back
    reg_write(REG_MESH_ERRORS, 0);
    fill_dirty_in_order(3, 14, 32'hF50, lines);
    settle();
    mesh.fail_next_writebacks = 1;
    core.read(make_addr(3, 14, 32'hF58));
    settle();
    reg_expect(REG_MESH_ERRORS, 32'h0001_0000, "failed write-back");
    set_read_latency(20, 60);
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic check_reset_values(input string what);
    logic [31:0] value;
    for (int addr = 0; addr < 64; addr++) begin
      logic [31:0] expected;
      case (6'(addr))
        REG_QUIET_CYCLES: expected = 32'd16;
        REG_MISS_LATENCY: expected = 32'd200;
        REG_WAKE_DELAY:   expected = 32'd2;
        REG_AWAKE_WINDOW: expected = 32'd16;
        default:          expected = 32'd0;
      endcase
      reg_read(6'(addr), value);
      if (6'(addr) == REG_ID) begin
        expected = ID_VALUE;
      end
      if (value != expected) begin
        fail($sformatf("%s: address %h reads %h, expected %h", what, addr, value, expected));
      end
    end
  endtask

  task automatic check_write(input logic [5:0] addr, input logic [31:0] written, input logic [31:0] expected);
    reg_write(addr, written);
    reg_expect(addr, expected, $sformatf("write of %h", written));
  endtask

  task automatic test_registers();
    logic [31:0] id;
    line_addr_t addr;

    act_mode = ACT_RANDOM;
    check_reset_values("reset value");
    reg_read(REG_ID, id);

    // Read-write fields
    check_write(REG_MODE, 32'h1, 32'h1);
    check_write(REG_MODE, 32'hFFFF_FFFE, 32'h2);
    check_write(REG_MODE, 32'h3, 32'h0);
    check_write(REG_MODE, 32'hFFFF_FFFF, 32'h0);
    check_write(REG_MODE, 32'h0000_0005, 32'h1);
    check_write(REG_MODE, 32'h0, 32'h0);
    check_write(REG_QUIET_CYCLES, 32'hFFFF_1234, 32'h1234);
    check_write(REG_QUIET_CYCLES, 32'h0000_FFFF, 32'hFFFF);
    check_write(REG_MISS_LATENCY, 32'hABCD_5678, 32'h5678);
    check_write(REG_WAKE_DELAY, 32'h0, 32'h1);
    check_write(REG_WAKE_DELAY, 32'h0000_01FF, 32'hFF);
    check_write(REG_WAKE_DELAY, 32'h0000_0100, 32'h1);
    check_write(REG_WAKE_DELAY, 32'h0000_0007, 32'h7);
    check_write(REG_AWAKE_WINDOW, 32'h1234_5678, 32'h5678);

    // Read-only registers ignore writes
    check_write(REG_BANK_STATE, 32'hFFFF_FFFF, 32'h0);
    check_write(REG_OCCUPANCY, 32'hFFFF_FFFF, 32'h0);
    check_write(REG_ID, 32'h0, id);

    // Unlisted addresses
    for (int a = 16; a < 64; a++) begin
      reg_write(6'(a), 32'hFFFF_FFFF);
    end
    reg_write(6'h0D, 32'hFFFF_FFFF);
    reg_write(6'h0E, 32'hFFFF_FFFF);
    reg_write(REG_QUIET_CYCLES, 16);
    reg_write(REG_MISS_LATENCY, 200);
    reg_write(REG_WAKE_DELAY, 2);
    reg_write(REG_AWAKE_WINDOW, 16);
    reg_write(REG_STANDBY_COUNT, 0);
    check_reset_values("after writes to unlisted addresses");

    // Hit and miss counts
    set_read_latency(20, 40);
    clear_counters();
    for (int i = 0; i < 8; i++) begin
      core.read(make_addr(i % 4, 3 + i, 32'h1100));
    end
    core.drain();
    for (int i = 0; i < 8; i++) begin
      core.read(make_addr(i % 4, 3 + i, 32'h1100));
    end
    core.writeback(make_addr(0, 3, 32'h1100), random_line());
    core.writeback(make_addr(1, 4, 32'h1100), random_line());
    core.writeback(make_addr(2, 30, 32'h1101), random_line());
    core.writeback(make_addr(3, 31, 32'h1101), random_line());
    core.drain();
    settle();
    reg_expect(REG_HIT_COUNT, 32'd10, "HIT_COUNT");
    reg_expect(REG_MISS_COUNT, 32'd10, "MISS_COUNT");
    check_write(REG_HIT_COUNT, 32'h1234, 32'h0);
    check_write(REG_MISS_COUNT, 32'hFFFF_FFFF, 32'h0);

    // Parked read count
    set_read_latency(300, 300);
    addr = make_addr(2, 40, 32'h1102);
    core.read(addr);
    cycles(60);
    core.read(addr);
    cycles(120);
    reg_expect(REG_OCCUPANCY, 32'h0000_0101, "one MSHR busy and one read parked");
    core.drain();
    settle();
    reg_expect(REG_HIT_COUNT, 32'd1, "HIT_COUNT after a parked read");
    reg_expect(REG_MISS_COUNT, 32'd1, "MISS_COUNT after a parked read");
    reg_expect(REG_OCCUPANCY, 32'h0, "OCCUPANCY idle");

    // Mesh error counts
    set_read_latency(20, 40);
    addr = make_addr(1, 41, 32'h1103);
    mesh.fail_reads[addr] = 1;
    core.read(addr);
    core.drain();
    reg_expect(REG_MESH_ERRORS, 32'h0000_0001, "MESH_ERRORS after a failed read");
    check_write(REG_MESH_ERRORS, 32'h5555_5555, 32'h0);
    check_write(REG_TAG_ERRORS, 32'hFFFF_FFFF, 32'h0);
    check_write(REG_DATA_ERRORS, 32'hFFFF_FFFF, 32'h0);
    check_write(REG_STANDBY_COUNT, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_ID, id, "ID unchanged");
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  task automatic test_reset_core();
    line_addr_t dirty [$];
    line_addr_t first;
    int offsets [6] = '{0, 7, 8, 9, 12, 40};
    int waited;
    int reads_before;

    act_mode = ACT_RANDOM;
    for (int round = 0; round < 6; round++) begin
      logic [31:0] value;
      bit ok;
      bit acknowledged_before;
      string when;
      longint reset_cycle;
      longint release_cycle;

      // Traffic before reset
      reg_write(REG_QUIET_CYCLES, 77);
      reg_write(REG_AWAKE_WINDOW, 99);
      reg_write(REG_MODE, round % 3);
      set_read_latency(100, 300);
      dirty.delete();
      for (int i = 0; i < 12; i++) begin
        dirty.push_back(make_addr(i % 4, 2 * round + i / 4, 32'h1200 + round));
        core.writeback(dirty[i], random_line());
      end
      random_traffic(60, 4'hF, 20, 2, 12, 40);
      cycles(40);
      mesh.hold_req_credits = 1'b1;
      for (int i = 0; i < 6; i++) begin
        core.read(make_addr(i % 4, 40 + i, 32'h1280 + round));
      end
      cycles(100);

      // DR-10 register read
      acknowledged_before = 1'b0;
      fork
        begin
          regs.timeout_cycles = 200;
          regs.access(1'b0, REG_QUIET_CYCLES, 32'h0, value, ok);
          regs.timeout_cycles = 100;
        end
        begin
          while (!reg_req) begin
            @(posedge clk);
          end
          cycles(offsets[round]);
          acknowledged_before = reg_ack;
          assert_core_reset();
          reset_cycle = cycle;
          first = dirty[round];
          core.read(first);
          cycles(300);
          release_core_reset();
          release_cycle = cycle;
          reads_before  = mesh.read_requests;
          wait_ready_after_reset(waited);
          $display("reset: core_req_ready %0d cycles after rst_n rose", waited);
        end
      join
      // An access made before the reset keeps its acknowledge and its data,
      // one not yet made is answered after the reset from reset values
      when = "after";
      if (acknowledged_before) begin
        when = "before";
      end
      else if (regs.last_end_cycle < release_cycle) begin
        when = "during";
      end
      $display("reset: register read %0d cycles ahead of rst_n answered %s the reset with %0d", offsets[round],
               when, value);
      if (!ok) begin
        fail("reset: register read in flight across rst_n was dropped");
      end
      else if (!acknowledged_before && regs.last_end_cycle < release_cycle) begin
        if (offsets[round] == 0 || value != 32'd77) begin
          fail($sformatf("reset: register read answered with %0d during the reset, %0d cycles after its request",
                         value, offsets[round]));
        end
      end
      else if (!acknowledged_before && value != 32'd16) begin
        fail($sformatf("reset: register read answered after the reset with %0d, expected the reset value 16", value));
      end

      // Credits full again
      for (int i = 0; i < 7; i++) begin
        core.read(make_addr(i % 4, 50 + i, 32'h1300 + round));
      end
      cycles(200);
      if (mesh.read_requests - reads_before != 4) begin
        fail($sformatf("reset: %0d mesh reads after rst_n with four request credits and none returned",
                       mesh.read_requests - reads_before));
      end
      mesh.release_credits();
      core.drain();

      // Lines lost, registers reset
      foreach (dirty[i]) begin
        core.read(dirty[i]);
      end
      core.drain();
      reg_expect(REG_QUIET_CYCLES, 32'd16, "QUIET_CYCLES after rst_n");
      reg_expect(REG_AWAKE_WINDOW, 32'd16, "AWAKE_WINDOW after rst_n");
      reg_expect(REG_MODE, 32'd0, "MODE after rst_n");
      settle();
    end

    // Reset values
    reg_write(REG_QUIET_CYCLES, 77);
    reg_write(REG_MISS_LATENCY, 777);
    reg_write(REG_WAKE_DELAY, 7);
    reg_write(REG_AWAKE_WINDOW, 99);
    reg_write(REG_MODE, 2);
    cycles(200);
    assert_core_reset();
    cycles(50);
    release_core_reset();
    wait_ready_after_reset(waited);
    check_reset_values("after rst_n");
  endtask

  // ==========================================================================
  // Run: reset_reg
  // ==========================================================================

  task automatic test_reset_reg();
    act_mode = ACT_RANDOM;
    set_read_latency(20, 120);
    reg_write(REG_QUIET_CYCLES, 55);
    reg_write(REG_MISS_LATENCY, 555);
    reg_write(REG_WAKE_DELAY, 5);
    reg_write(REG_AWAKE_WINDOW, 50);
    reg_write(REG_MODE, 2);

    fork
      begin
        random_traffic(1500, 4'hF, 0, 3, 12, 40);
        core.drain();
      end
      begin
        for (int round = 0; round < 6; round++) begin
          logic [31:0] value;
          bit ok;

          // Request in flight
          fork
            begin
              if (round % 2 == 0) begin
                regs.access(1'b0, REG_MISS_LATENCY, 32'h0, value, ok);
              end
              else begin
                regs.access(1'b1, REG_AWAKE_WINDOW, 32'h77, value, ok);
              end
            end
            begin
              while (!reg_req) begin
                @(posedge clk);
              end
              cycles(int'(random_range(0, 30)) + 4 * round);
              @(negedge reg_clk);
              reg_rst_n = 1'b0;
            end
          join

          // First cycle after reset
          fork
            regs.access_after_reset(1'b0, REG_QUIET_CYCLES, 32'h0, value, ok);
            begin
              repeat (3) begin
                @(posedge reg_clk);
              end
              @(negedge reg_clk);
              reg_rst_n = 1'b1;
            end
          join
          if (!ok || value != 32'd55) begin
            fail($sformatf("reg reset: QUIET_CYCLES reads %0d after reg_rst_n, expected 55", value));
          end
          reg_expect(REG_MISS_LATENCY, 32'd555, "MISS_LATENCY kept over reg_rst_n");
          reg_expect(REG_WAKE_DELAY, 32'd5, "WAKE_DELAY kept over reg_rst_n");
          reg_expect(REG_MODE, 32'd2, "MODE kept over reg_rst_n");
          reg_read(REG_AWAKE_WINDOW, value);
          if (value != 32'd50 && value != 32'h77) begin
            fail($sformatf("reg reset: AWAKE_WINDOW reads %h", value));
          end
          cycles(int'(random_range(100, 400)));
        end
      end
    join
    reg_write(REG_MODE, 0);
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic test_random();
    bit traffic_done;
    traffic_done = 1'b0;
    act_mode = ACT_RANDOM;
    set_read_latency(int'(random_range(5, 40)), int'(random_range(60, 300)));
    mesh.credit_delay_max = int'(random_range(2, 16));
    core.bubble_percent   = int'(random_range(0, 40));
    fork
      begin
        for (int block = 0; block < 8; block++) begin
          random_traffic(400, 4'hF, int'(random_below(4)) * 8, 3, 12, 35);
          if (random_below(3) == 0) begin
            line_addr_t addr;
            addr = make_addr(int'(random_below(4)), int'(random_below(64)), 32'h1400 + random_below(8));
            mesh.fail_reads[addr] = 1;
            core.read(addr);
          end
          if (random_below(4) == 0) begin
            mesh.fail_next_writebacks = 1;
          end
          if (random_below(2) == 0) begin
            mesh.hold_req_credits  = random_below(2) == 1;
            mesh.hold_dout_credits = random_below(2) == 1;
            cycles(int'(random_range(20, 120)));
            mesh.release_credits();
          end
        end
        core.drain();
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          logic [31:0] value;
          logic [1:0] mode;
          cycles(int'(random_range(100, 400)));
          case (random_below(4))
            0: begin
              reg_write(REG_QUIET_CYCLES, random_range(4, 64));
              reg_write(REG_AWAKE_WINDOW, random_range(4, 64));
              reg_write(REG_WAKE_DELAY, random_range(0, 8));
              reg_write(REG_MISS_LATENCY, random_range(40, 400));
            end
            1: begin
              mode = 2'(random_below(4));
              reg_write(REG_MODE, {30'h0, mode});
              reg_expect(REG_MODE, mode == 2'd3 ? 32'h0 : {30'h0, mode}, "random MODE write");
            end
            2: begin
              reg_read(REG_BANK_STATE, value);
              for (int bank = 0; bank < 4; bank++) begin
                if (bank_state(value, bank) == 3) begin
                  fail($sformatf("random: BANK_STATE %h holds an unused state", value));
                end
              end
            end
            default: begin
              reg_read(REG_OCCUPANCY, value);
              if (value[5:0] > 6'd32 || value[13:8] > 6'd32 || value[31:14] != 0 || value[7:6] != 0) begin
                fail($sformatf("random: OCCUPANCY reads %h", value));
              end
            end
          endcase
        end
      end
    join
    reg_write(REG_MODE, 0);
    core.bubble_percent = 0;
  endtask

  // ==========================================================================
  // Tag arrays seen from the bench
  // ==========================================================================

  // A tag word holds the tag in bits 31:0, valid in bit 32 and dirty in 33.
  // The image is indexed by {bank, set, way}, and its loops run to its size
  // so that the simulator does not unroll them.
  logic [63:0] tag_image [];

  function automatic line_addr_t tag_line(ref logic [63:0] image [], input int index);
    return make_addr(index / 512, (index / 8) % 64, image[index][31:0]);
  endfunction

  task automatic read_tag_arrays();
    int starts [];
    @(negedge clk);
    l2c_fault_pkg::dump_tags();
    #0.05;
    tag_image = new[2048];
    starts    = new[tag_image.size() / 256];
    foreach (starts[macro]) begin
      starts[macro] = l2c_fault_pkg::dump_start($sformatf("u_bank%0d.u_tag%0d.u_macro", macro / 2, macro % 2));
      if (starts[macro] < 0) begin
        fail($sformatf("tags: no model of u_bank%0d.u_tag%0d answered the read-out", macro / 2, macro % 2));
      end
    end
    foreach (tag_image[index]) begin
      int start;
      start = starts[(index / 512) * 2 + (index % 8) / 4];
      tag_image[index] = start < 0 ? 64'hx : l2c_fault_pkg::dump_rows[start + (index / 8) % 64][64 * (index % 4) +: 64];
    end
  endtask

  // No set holds one tag in two valid ways
  task automatic check_one_copy(input string what);
    read_tag_arrays();
    for (int index = 0; index < tag_image.size(); index++) begin
      for (int other = index + 1; other < index - index % 8 + 8; other++) begin
        if (tag_image[index][32] === 1'b1 && tag_image[other][32] === 1'b1
            && tag_image[index][31:0] === tag_image[other][31:0]) begin
          fail($sformatf("%s: line %h is valid in ways %0d and %0d", what, tag_line(tag_image, index),
                         index % 8, other % 8));
        end
      end
    end
  endtask

  // Tag clearing after rst_n, checked when core_req_ready is first seen high
  int tag_macros = 8;

  task automatic watch_tag_clear();
    l2c_fault_pkg::written_rows.delete();
    l2c_fault_pkg::watch_writes = 1'b1;
  endtask

  task automatic check_tag_clear(input int waited);
    int valid_ways;
    #0.05;
    l2c_fault_pkg::watch_writes = 1'b0;
    for (int macro = 0; macro < tag_macros; macro++) begin
      logic [63:0] rows;
      rows = l2c_fault_pkg::rows_written($sformatf("u_bank%0d.u_tag%0d.u_macro", macro / 2, macro % 2));
      if (rows != '1) begin
        fail($sformatf("reset: core_req_ready high %0d cycles after rst_n rose with %0d rows of u_bank%0d.u_tag%0d not written",
                       waited, 64 - $countones(rows), macro / 2, macro % 2));
      end
    end
    read_tag_arrays();
    valid_ways = 0;
    foreach (tag_image[index]) begin
      valid_ways += int'(tag_image[index][32] !== 1'b0);
    end
    if (valid_ways != 0) begin
      fail($sformatf("reset: %0d tag words not invalid when core_req_ready rose", valid_ways));
    end
  endtask

  // ==========================================================================
  // Run: power_up
  // ==========================================================================

  logic [63:0] junk_image [];

  // Random tag contents, taken before rst_n rises
  task automatic load_tag_junk(input int unsigned start_seed, input int percent);
    l2c_fault_pkg::fill_tags(start_seed, percent);
    read_tag_arrays();
    junk_image = tag_image;
    watch_tag_clear();
  endtask

  // Every line that the junk names is read, then one more line in each set.
  // All must miss and return memory data, and nothing may be written back.
  task automatic read_junk_lines(input int sets, input string what);
    bit listed [line_addr_t];
    int reads_before;
    int writebacks_before;
    int count;
    reads_before      = mesh.read_requests;
    writebacks_before = mesh.writeback_requests;
    count = 0;
    for (int index = 0; index < junk_image.size(); index++) begin
      line_addr_t addr;
      if (((index / 8) % 64) % (64 / sets) == 0) begin
        addr = tag_line(junk_image, index);
        if (!listed.exists(addr)) begin
          listed[addr] = 1'b1;
          core.read(addr);
          count++;
        end
        if (index % 8 == 7) begin
          core.read(make_addr(index / 512, (index / 8) % 64, 32'h7000_0000 + index));
          count++;
        end
      end
    end
    settle();
    if (mesh.read_requests - reads_before != count) begin
      fail($sformatf("%s: %0d mesh reads for %0d reads of lines never written", what,
                     mesh.read_requests - reads_before, count));
    end
    if (mesh.writeback_requests != writebacks_before) begin
      fail($sformatf("%s: %0d write-backs of lines never written", what, mesh.writeback_requests - writebacks_before));
    end
  endtask

  task automatic test_power_up();
    line_addr_t dirty [$];
    int reads_before;
    int writebacks_before;
    int waited;

    // Junk from power-up, cleared by the first reset
    act_mode = ACT_RANDOM;
    set_read_latency(10, 30);
    read_junk_lines(16, "power-up");

    // Warm reset with every way of 16 sets a bank dirty
    for (int set = 0; set < 16; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int way = 0; way < 8; way++) begin
          dirty.push_back(make_addr(bank, 4 * set + 1, 32'h7100 + way));
          core.writeback(dirty[dirty.size() - 1], random_line());
        end
      end
    end
    settle();
    read_tag_arrays();
    l2c_fault_pkg::fill_pool.delete();
    foreach (tag_image[index]) begin
      if (tag_image[index][33:32] == 2'b11) begin
        l2c_fault_pkg::fill_pool.push_back(tag_image[index]);
      end
    end
    if (l2c_fault_pkg::fill_pool.size() != dirty.size()) begin
      fail($sformatf("power-up: %0d valid dirty tag words after %0d write-backs", l2c_fault_pkg::fill_pool.size(),
                     dirty.size()));
    end
    assert_core_reset();
    cycles(20);
    watch_tag_clear();
    release_core_reset();
    wait_ready_after_reset(waited);
    reads_before      = mesh.read_requests;
    writebacks_before = mesh.writeback_requests;
    foreach (dirty[i]) begin
      core.read(dirty[i]);
    end
    settle();
    if (mesh.read_requests - reads_before != dirty.size()) begin
      fail($sformatf("warm reset: %0d of %0d dirty lines from before rst_n hit", dirty.size() -
                     (mesh.read_requests - reads_before), dirty.size()));
    end
    if (mesh.writeback_requests != writebacks_before) begin
      fail($sformatf("warm reset: %0d write-backs of lines lost at rst_n", mesh.writeback_requests - writebacks_before));
    end

    // Valid dirty codewords in every set, moved to other sets and banks
    assert_core_reset();
    cycles(5);
    load_tag_junk(seed + 17, 70);
    cycles(15);
    release_core_reset();
    wait_ready_after_reset(waited);
    read_junk_lines(16, "valid codewords at reset");
    l2c_fault_pkg::fill_pool.delete();
  endtask

  // ==========================================================================
  // Run: line_race
  // ==========================================================================

  // A write-back and a read of one absent line, 0 to 8 idle cycles apart
  task automatic test_line_race();
    line_addr_t lines [$];
    int sets [$];
    int log_from;

    act_mode = ACT_RANDOM;
    for (int order = 0; order < 3; order++) begin
      for (int spacing = 0; spacing <= 8; spacing++) begin
        line_addr_t addr;
        addr = make_addr(2, order * 9 + spacing, 32'h2000 + order * 16 + spacing);
        lines.push_back(addr);
        sets.push_back(order * 9 + spacing);
        set_read_latency(5 + spacing, 5 + 3 * spacing);
        case (order)
          // Read first, as from the instruction side
          0: begin
            core.read(addr);
            core.pause(spacing);
            core.writeback(addr, random_line());
          end
          1: begin
            core.writeback(addr, random_line());
            core.pause(spacing);
            core.read(addr);
          end
          default: begin
            core.read(addr);
            core.pause(spacing);
            core.writeback(addr, random_line());
            core.read(addr);
          end
        endcase
        core.drain();
        core.read(addr);
        core.drain();
      end
    end
    settle();
    check_one_copy("line_race");

    // Each line leaves exactly once, with its newest data
    log_from = mesh.writeback_log.size();
    foreach (sets[i]) begin
      for (int way = 0; way < 16; way++) begin
        core.writeback(make_addr(2, sets[i], 32'h2100 + way), random_line());
      end
    end
    settle();
    foreach (lines[i]) begin
      int count;
      count = count_in(mesh.writeback_log, lines[i], log_from);
      if (count != 1) begin
        fail($sformatf("line_race: line %h written back %0d times when its set was refilled", lines[i], count));
      end
      else if (memory_line(lines[i]) != current_line(lines[i])) begin
        fail($sformatf("line_race: line %h reached memory with old data", lines[i]));
      end
    end
    check_one_copy("line_race after refill");
    set_read_latency(20, 60);
  endtask

  // ==========================================================================
  // Run: tag_replay
  // ==========================================================================

  task automatic test_tag_replay();
    line_addr_t lines [$];
    line_addr_t others [$];
    line_addr_t fresh;
    int reads_before;
    int corrected;

    act_mode = ACT_RANDOM;
    set_read_latency(20, 40);
    fill_dirty_in_order(0, 30, 32'h3000, lines);
    for (int i = 0; i < 4; i++) begin
      others.push_back(make_addr(1 + i % 3, 31, 32'h3010 + i));
      core.writeback(others[i], random_line());
    end
    settle();
    reg_write(REG_TAG_ERRORS, 0);
    reads_before = mesh.read_requests;
    corrected = 0;

    // Read with a corrected tag, then a read of another bank 1 to 8 cycles later
    for (int gap = 1; gap <= 8; gap++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int way;
        way = (3 * gap + variant) % 8;
        flip_tag(0, 30, variant == 0 ? way : (way + 5) % 8, 64'h1 << ((7 * gap + 13 * variant) % 41));
        core.read(lines[way]);
        core.pause(gap - 1);
        core.read(others[(gap + variant) % 4]);
        core.drain();
        corrected++;
      end
    end

    // Write-back with a corrected tag, then a read of its line
    for (int gap = 0; gap <= 6; gap++) begin
      int way;
      way = gap % 8;
      flip_tag(0, 30, (way + 2 * (gap % 2)) % 8, 64'h1 << ((5 * gap + 3) % 41));
      core.writeback(lines[way], random_line());
      core.pause(gap);
      core.read(lines[way]);
      core.drain();
      corrected++;
    end
    if (mesh.read_requests != reads_before) begin
      fail($sformatf("tag_replay: %0d mesh reads for lines that were present", mesh.read_requests - reads_before));
    end

    // Absent line: the write-back takes a victim after its replay
    for (int gap = 0; gap <= 6; gap++) begin
      fresh = make_addr(0, 32, 32'h3100 + gap);
      if (gap != 0) begin
        flip_tag(0, 32, gap % 8, 64'h1 << ((11 * gap) % 41));
        corrected++;
      end
      core.writeback(fresh, random_line());
      core.pause(gap);
      core.read(fresh);
      core.drain();
    end
    settle();
    reg_expect(REG_TAG_ERRORS, corrected, "one corrected tag error for each flip");
    reg_write(REG_TAG_ERRORS, 0);
  endtask

  // ==========================================================================
  // Run: reset_mesh
  // ==========================================================================

  // rst_n falls with mesh reads and write-backs in flight. The mesh stop
  // discards their answers during the reset, and new misses reuse the
  // MSHR indices after it.
  task automatic test_reset_mesh();
    line_addr_t dirty [$];
    int waited;
    int discarded;

    act_mode = ACT_RANDOM;
    for (int round = 0; round < 3; round++) begin
      discarded = mesh.stale_discarded;
      set_read_latency(60, 160);
      mesh.response_latency_min = 40;
      mesh.response_latency_max = 120;
      fill_dirty(round, 50, 32'h4000 + 16 * round, dirty);
      for (int i = 0; i < 16; i++) begin
        core.read(make_addr(i % 4, 52 + round, 32'h4100 + 16 * round + i));
      end
      for (int i = 0; i < 4; i++) begin
        core.read(make_addr(round, 50, 32'h4200 + 16 * round + i));
      end
      cycles(40 + 30 * round);
      assert_core_reset();
      cycles(20);
      release_core_reset();
      wait_ready_after_reset(waited);
      if (mesh.stale_discarded == discarded) begin
        fail("reset_mesh: no mesh answer was in flight across rst_n");
      end

      // New misses take the same MSHR indices
      for (int i = 0; i < 16; i++) begin
        core.read(make_addr(i % 4, 54 + round, 32'h4300 + 16 * round + i));
      end
      foreach (dirty[i]) begin
        core.read(dirty[i]);
      end
      core.drain();
      settle();
    end
    mesh.response_latency_min = 5;
    mesh.response_latency_max = 30;
    set_read_latency(20, 60);
  endtask

  // ==========================================================================
  // Run: mesh_fail
  // ==========================================================================

  task automatic test_mesh_fail();
    line_addr_t failed [$];
    line_addr_t lines [$];
    line_addr_t victim;
    int log_from;
    int beats_before;
    int expected;

    act_mode = ACT_RANDOM;
    set_read_latency(40, 80);
    reg_write(REG_MESH_ERRORS, 0);

    // More failed reads than MSHRs, with parked reads and write-backs
    log_from = mesh.read_log.size();
    for (int i = 0; i < 30; i++) begin
      failed.push_back(make_addr(i % 4, 10 + i / 4, 32'h5000 + i));
      mesh.fail_reads[failed[i]] = 1;
      core.read(failed[i], POLICY_MESH_FAIL);
    end
    for (int i = 0; i < 30; i++) begin
      if (i % 3 == 0) begin
        core.read(failed[i]);
        core.read(failed[i]);
      end
      else if (i % 3 == 1) begin
        core.writeback(failed[i], random_line());
      end
    end
    core.drain(3000);
    settle();
    reg_expect(REG_MESH_ERRORS, 32'd30, "30 failed mesh reads");

    // The failed lines were not installed, so a read of one misses again
    foreach (failed[i]) begin
      core.read(failed[i]);
    end
    core.drain(3000);
    settle();
    foreach (failed[i]) begin
      expected = i % 3 == 1 ? 1 : 2;
      if (count_in(mesh.read_log, failed[i], log_from) != expected) begin
        fail($sformatf("mesh_fail: %0d mesh reads of line %h, expected %0d", count_in(mesh.read_log, failed[i], log_from),
                       failed[i], expected));
      end
    end
    reg_expect(REG_MESH_ERRORS, 32'd30, "no failed read after the failures");

    // A victim that left with mesh_dout_err reads back as a failed read
    fill_dirty_in_order(3, 50, 32'h5100, lines);
    settle();
    for (int way = 0; way < 8; way++) begin
      flip_data(3, 50, way, 0, 128'h3 << 64);
    end
    reg_write(REG_MESH_ERRORS, 0);
    beats_before = mesh.dout_err_beats;
    log_from = mesh.writeback_log.size();
    core.read(make_addr(3, 50, 32'h5108));
    settle();
    if (mesh.writeback_log.size() != log_from + 1 || mesh.dout_err_beats != beats_before + 1) begin
      fail($sformatf("mesh_fail: %0d write-backs and %0d marked beats for one victim with a double error",
                     mesh.writeback_log.size() - log_from, mesh.dout_err_beats - beats_before));
    end
    else begin
      victim = mesh.writeback_log[log_from];
      log_from = mesh.read_log.size();
      core.read(victim, POLICY_MESH_FAIL);
      core.drain();
      core.read(victim, POLICY_MESH_FAIL);
      core.drain();
      if (count_in(mesh.read_log, victim, log_from) != 2) begin
        fail($sformatf("mesh_fail: %0d mesh reads for two reads of a failed line", count_in(mesh.read_log, victim, log_from)));
      end
      reg_expect(REG_MESH_ERRORS, 32'd2, "two reads of a line written with mesh_dout_err");
    end

    // Lines still holding the double error, then the failed line written again
    foreach (lines[i]) begin
      if (lines[i] != victim) begin
        core.read(lines[i], POLICY_ERR_BEAT0);
        core.drain();
        core.writeback(lines[i], random_line());
      end
    end
    core.writeback(victim, random_line());
    core.read(victim);
    core.drain();
    settle();
    reg_expect(REG_DATA_ERRORS, 32'h0008_0000, "one victim and seven lines read with a data double error");
    reg_write(REG_MESH_ERRORS, 0);
    reg_write(REG_DATA_ERRORS, 0);
    set_read_latency(20, 60);
  endtask

  // ==========================================================================
  // Run: tag_double
  // ==========================================================================

  task automatic test_tag_double();
    line_addr_t lines [$];
    line_addr_t lost [$];
    line_addr_t addr;
    int reads_before;
    int log_from;

    act_mode = ACT_RANDOM;
    set_read_latency(20, 40);

    // Fill meets a double error in another way, with two reads parked on it
    fill_dirty_in_order(3, 20, 32'h6000, lines);
    settle();
    reg_write(REG_TAG_ERRORS, 0);
    log_from = mesh.writeback_log.size();
    set_read_latency(200, 200);
    addr = make_addr(3, 20, 32'h6008);
    reads_before = mesh.read_requests;
    core.read(addr);
    cycles(20);
    core.read(addr);
    core.read(addr);
    cycles(40);
    flip_tag(3, 20, 6, 64'h3 << 8);
    core.drain(1000);
    shadow.delete(lines[6]);
    lost.push_back(lines[6]);
    settle();
    set_read_latency(20, 40);
    core.read(addr);
    for (int way = 0; way < 8; way++) begin
      if (way != 6) begin
        core.read(lines[way]);
      end
    end
    core.drain();
    if (mesh.read_requests != reads_before + 1) begin
      fail($sformatf("tag_double: %0d mesh reads for a fill that met a double tag error and 8 hits",
                     mesh.read_requests - reads_before));
    end
    reg_expect(REG_TAG_ERRORS, 32'h0001_0000, "double tag error met by a fill");
    reg_write(REG_TAG_ERRORS, 0);

    // Fill meets a single and a double error
    addr = make_addr(3, 20, 32'h6009);
    set_read_latency(200, 200);
    reads_before = mesh.read_requests;
    core.read(addr);
    cycles(20);
    core.read(addr);
    cycles(40);
    flip_tag(3, 20, 2, 64'h1 << 20);
    flip_tag(3, 20, 4, 64'h6 << 30);
    core.drain(1000);
    shadow.delete(lines[4]);
    lost.push_back(lines[4]);
    settle();
    set_read_latency(20, 40);
    core.read(addr);
    core.read(lines[2]);
    core.drain();
    if (mesh.read_requests != reads_before + 1) begin
      fail($sformatf("tag_double: %0d mesh reads for a fill that met a single and a double tag error",
                     mesh.read_requests - reads_before));
    end
    reg_expect(REG_TAG_ERRORS, 32'h0001_0001, "single and double tag error met by a fill");
    reg_write(REG_TAG_ERRORS, 0);

    // Write-back hit and write-back miss meet a double error in another way
    fill_dirty_in_order(3, 21, 32'h6100, lines);
    settle();
    reg_write(REG_TAG_ERRORS, 0);
    reads_before = mesh.read_requests;
    flip_tag(3, 21, 5, 64'h5 << 3);
    core.writeback(lines[2], random_line());
    core.read(lines[2]);
    core.drain();
    shadow.delete(lines[5]);
    lost.push_back(lines[5]);
    reg_expect(REG_TAG_ERRORS, 32'h0001_0000, "double tag error met by a write-back hit");
    reg_write(REG_TAG_ERRORS, 0);
    addr = make_addr(3, 21, 32'h6108);
    flip_tag(3, 21, 1, 64'h9 << 12);
    core.writeback(addr, random_line());
    core.read(addr);
    core.drain();
    shadow.delete(lines[1]);
    lost.push_back(lines[1]);
    reg_expect(REG_TAG_ERRORS, 32'h0001_0000, "double tag error met by a write-back miss");
    reg_write(REG_TAG_ERRORS, 0);
    if (mesh.read_requests != reads_before) begin
      fail("tag_double: a line written back into a set with a double tag error was not kept");
    end

    // Refill both sets: the written lines leave once with their data, the
    // lost ones never
    for (int way = 0; way < 16; way++) begin
      core.writeback(make_addr(3, 20, 32'h6200 + way), random_line());
      core.writeback(make_addr(3, 21, 32'h6200 + way), random_line());
    end
    settle();
    foreach (lost[i]) begin
      if (count_in(mesh.writeback_log, lost[i], log_from) != 0) begin
        fail($sformatf("tag_double: line %h, lost to a double tag error, was written back", lost[i]));
      end
    end
    if (count_in(mesh.writeback_log, lines[2], log_from) != 1 || count_in(mesh.writeback_log, addr, log_from) != 1
        || memory_line(lines[2]) != current_line(lines[2]) || memory_line(addr) != current_line(addr)) begin
      fail("tag_double: a write-back that met a double tag error did not reach memory once with its data");
    end
    reg_expect(REG_TAG_ERRORS, 32'h0, "sets refilled after their double tag errors");
  endtask

  // ==========================================================================
  // Run: replayed_fill
  // ==========================================================================

  // A fill that meets a corrected tag error replays after its read has been
  // answered from the fill buffer, so the replay reserves no answer slots
  // and the answer of a failed mesh read can issue in the cycle behind it.
  // The failed read's latency steps over 24 cycles around the fill's, so
  // one step meets that cycle. The line must then hit with its fill data.
  task automatic test_replayed_fill();
    line_addr_t filled;
    line_addr_t failed;
    int sent;
    int waited;
    int reads_before;

    act_mode = ACT_RANDOM;
    mesh.swap_beats_allowed = 1'b0;
    reg_write(REG_TAG_ERRORS, 0);
    reg_write(REG_MESH_ERRORS, 0);
    for (int offset = 0; offset < 24; offset++) begin
      filled = make_addr(offset % 4, 36 + offset / 4, 32'h6400 + offset);
      failed = make_addr((offset + 2) % 4, 44 + offset / 4, 32'h6440 + offset);
      mesh.fail_reads[failed] = 1;

      // Mesh reads of both lines, the failed one answered later
      set_read_latency(60, 60);
      sent = mesh.read_requests;
      core.read(filled);
      waited = 0;
      while (mesh.read_requests == sent && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      set_read_latency(50 + offset, 50 + offset);
      core.read(failed, POLICY_MESH_FAIL);
      waited = 0;
      while (mesh.read_requests != sent + 2 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (mesh.read_requests != sent + 2) begin
        fail($sformatf("replayed_fill: %0d mesh reads for two misses", mesh.read_requests - sent));
      end

      // Corrected tag error in the fill's set, met by the fill
      flip_tag(bank_of(filled), 36 + offset / 4, offset % 8, 64'h1 << ((7 * offset + 3) % 41));
      core.drain(1000);

      reads_before = mesh.read_requests;
      core.read(filled);
      core.drain();
      if (mesh.read_requests != reads_before) begin
        fail($sformatf("replayed_fill: line %h read from the mesh again after its fill", filled));
      end
    end
    settle();
    reg_expect(REG_TAG_ERRORS, 32'd24, "one corrected tag error for each replayed fill");
    reg_expect(REG_MESH_ERRORS, 32'd24, "24 failed mesh reads");
    reg_write(REG_TAG_ERRORS, 0);
    reg_write(REG_MESH_ERRORS, 0);
    mesh.swap_beats_allowed = 1'b1;
    set_read_latency(20, 60);
  endtask

  // ==========================================================================
  // Run: plru_clear
  // ==========================================================================

  // The reset sweep clears the PLRU bits, so every set whose ways all became
  // valid without an access since rst_n must pick the same victim. Before
  // the reset the sets hold 0 to 8 lines, so the sweep meets different
  // contents. After it the bench makes all eight ways of every set valid
  // through the fault path, with clean tag words that the slice wrote
  // itself, and one read misses in each set.
  task automatic test_plru_clear();
    logic [63:0] words [8];
    int          taken [];
    int          waited;
    int          reads_before;
    int          writebacks_before;

    act_mode = ACT_RANDOM;
    set_read_latency(10, 30);

    // Clean tag words from eight fills of one set
    for (int way = 0; way < 8; way++) begin
      core.read(make_addr(0, 0, 32'h7400 + way));
    end
    core.drain();
    settle();
    read_tag_arrays();
    for (int way = 0; way < 8; way++) begin
      words[way] = tag_image[way];
      if (words[way][33:32] != 2'b01) begin
        fail($sformatf("plru_clear: way %0d of bank 0 set 0 holds %h, not a clean valid word", way, words[way]));
      end
    end

    // Set k of each bank holds k mod 8 lines at the reset
    for (int set = 1; set < 64; set++) begin
      for (int line = 0; line < set % 8; line++) begin
        for (int bank = 0; bank < 4; bank++) begin
          core.writeback(make_addr(bank, set, 32'h7500 + 8 * set + line), random_line());
        end
      end
    end
    settle();
    assert_core_reset();
    cycles(20);
    release_core_reset();
    wait_ready_after_reset(waited);

    // Every way valid, with no access since the reset
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < 64; set++) begin
        flip_macro($sformatf("u_bank%0d.u_tag0.u_macro", bank), set, {words[3], words[2], words[1], words[0]});
        flip_macro($sformatf("u_bank%0d.u_tag1.u_macro", bank), set, {words[7], words[6], words[5], words[4]});
      end
    end

    // One miss in each set
    reads_before      = mesh.read_requests;
    writebacks_before = mesh.writeback_requests;
    for (int set = 0; set < 64; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        core.read(make_addr(bank, set, 32'h7800 + set));
      end
    end
    core.drain();
    settle();
    if (mesh.read_requests - reads_before != 256 || mesh.writeback_requests != writebacks_before) begin
      fail($sformatf("plru_clear: %0d mesh reads and %0d write-backs for 256 misses with clean victims",
                     mesh.read_requests - reads_before, mesh.writeback_requests - writebacks_before));
    end

    // The way that took each line
    read_tag_arrays();
    taken = new[256];
    foreach (taken[index]) begin
      taken[index] = -1;
    end
    for (int index = 0; index < tag_image.size(); index++) begin
      if (tag_image[index][32] === 1'b1 && tag_image[index][31:0] === 32'h7800 + (index / 8) % 64) begin
        taken[index / 8] = index % 8;
      end
    end
    foreach (taken[index]) begin
      if (taken[index] < 0) begin
        fail($sformatf("plru_clear: the missed line of bank %0d set %0d is in no way", index / 64, index % 64));
      end
      else if (taken[index] != taken[0]) begin
        fail($sformatf("plru_clear: bank %0d set %0d gave way %0d as victim, bank 0 set 0 way %0d", index / 64,
                       index % 64, taken[index], taken[0]));
      end
    end
    set_read_latency(20, 60);
  endtask

  // ==========================================================================
  // Run: data_double
  // ==========================================================================

  // Word k of beat b is line bits 256b + 64k + 63 to 256b + 64k
  function automatic line_t word_flips(input int beat, input int word, input logic [63:0] data_mask);
    return line_t'(data_mask) << (256 * beat + 64 * word);
  endfunction

  // Data and check bits of one word
  task automatic flip_word(input int bank, input int set, input int way, input int beat, input int word,
                           input logic [63:0] data_mask, input logic [7:0] check_mask);
    if (data_mask != 0) begin
      flip_data(bank, set, way, 2 * beat + word / 2, 128'(data_mask) << (64 * (word % 2)));
    end
    if (check_mask != 0) begin
      flip_check(bank, set, way, 2 * beat, 32'(check_mask) << (8 * word));
    end
  endtask

  // A read leaves the stored errors in place, so the line is written again
  task automatic rewrite_line(input line_addr_t addr);
    core.writeback(addr, random_line());
    core.wait_accepted();
    cycles(20);
  endtask

  // A beat with a data double error returns each double-error word exactly
  // as read and corrects every other word, on the core response and in a
  // victim's write-back. Data bit 60 and check bit 6 of one word give
  // syndrome 0x7D, which differs from data bit 60's column 0x3D only in
  // check bit 6, so a decoder that drops that bit flips data bit 60 back.
  task automatic test_data_double();
    line_addr_t addr;
    line_addr_t lines [$];
    line_addr_t victim;
    line_t flips;
    line_t written;
    int log_from;
    int beats_before;

    act_mode = ACT_RANDOM;
    set_read_latency(20, 40);

    // Line in way 0, the first invalid way
    addr = make_addr(0, 24, 32'h6800);
    core.writeback(addr, random_line());
    settle();
    reg_write(REG_DATA_ERRORS, 0);

    // Data bit 60 and check bit 6, each word of both beats
    for (int beat = 0; beat < 2; beat++) begin
      for (int word = 0; word < 4; word++) begin
        flip_word(0, 24, 0, beat, word, 64'h1 << 60, 8'h40);
        core.read(addr, beat == 0 ? POLICY_ERR_BEAT0 : POLICY_ERR_BEAT1, 1'b1, word_flips(beat, word, 64'h1 << 60));
        core.drain();
        rewrite_line(addr);
      end
    end
    reg_expect(REG_DATA_ERRORS, 32'h0008_0000, "data bit 60 and check bit 6 in each word of both beats");
    reg_write(REG_DATA_ERRORS, 0);

    // Two data bits in word 2 and a single error in word 0 of beat 0
    flip_word(0, 24, 0, 0, 2, (64'h1 << 5) | (64'h1 << 41), 8'h0);
    flip_word(0, 24, 0, 0, 0, 64'h1 << 13, 8'h0);
    core.read(addr, POLICY_ERR_BEAT0, 1'b1, word_flips(0, 2, (64'h1 << 5) | (64'h1 << 41)));
    core.drain();
    reg_expect(REG_DATA_ERRORS, 32'h0001_0001, "beat 0 with a double error in word 2 and a single one in word 0");
    reg_write(REG_DATA_ERRORS, 0);
    rewrite_line(addr);

    // Beat 1: a data and a check bit in word 3, two data bits in word 0 and
    // a single check-bit error in word 1
    flip_word(0, 24, 0, 1, 3, 64'h1 << 33, 8'h01);
    flip_word(0, 24, 0, 1, 0, (64'h1 << 7) | (64'h1 << 63), 8'h0);
    flip_word(0, 24, 0, 1, 1, 64'h0, 8'h04);
    flips = word_flips(1, 3, 64'h1 << 33) | word_flips(1, 0, (64'h1 << 7) | (64'h1 << 63));
    core.read(addr, POLICY_ERR_BEAT1, 1'b1, flips);
    core.drain();
    reg_expect(REG_DATA_ERRORS, 32'h0001_0001, "beat 1 with double errors in words 0 and 3 and a single one in word 1");
    reg_write(REG_DATA_ERRORS, 0);
    rewrite_line(addr);

    // Both beats: two data bits in word 1 of beat 0, two check bits in word 2
    // of beat 1, whose data is then returned as stored
    flip_word(0, 24, 0, 0, 1, 64'h3, 8'h0);
    flip_word(0, 24, 0, 1, 2, 64'h0, 8'h12);
    core.read(addr, POLICY_ERR_BOTH, 1'b1, word_flips(0, 1, 64'h3));
    core.drain();
    reg_expect(REG_DATA_ERRORS, 32'h0002_0000, "double errors in both beats, one in check bits only");
    reg_write(REG_DATA_ERRORS, 0);
    rewrite_line(addr);
    core.read(addr);
    core.drain();

    // Dirty victim with double errors in words 1 and 3 of beat 1 and a single
    // error in word 0. Every way gets them, so the step does not depend on
    // the victim choice.
    fill_dirty_in_order(0, 25, 32'h6810, lines);
    settle();
    reg_write(REG_DATA_ERRORS, 0);
    for (int way = 0; way < 8; way++) begin
      flip_word(0, 25, way, 1, 1, 64'h1 << 60, 8'h40);
      flip_word(0, 25, way, 1, 3, (64'h1 << 20) | (64'h1 << 50), 8'h0);
      flip_word(0, 25, way, 1, 0, 64'h1 << 9, 8'h0);
    end
    flips = word_flips(1, 1, 64'h1 << 60) | word_flips(1, 3, (64'h1 << 20) | (64'h1 << 50));
    victim = '0;
    beats_before = mesh.dout_err_beats;
    log_from = mesh.writeback_log.size();
    core.read(make_addr(0, 25, 32'h6818));
    settle();
    if (mesh.writeback_log.size() != log_from + 1 || mesh.dout_err_beats != beats_before + 1) begin
      fail($sformatf("data_double: %0d write-backs and %0d marked beats for one victim with double errors",
                     mesh.writeback_log.size() - log_from, mesh.dout_err_beats - beats_before));
    end
    else begin
      victim  = mesh.writeback_log[log_from];
      written = memory_line(victim);
      if (written !== (current_line(victim) ^ flips)) begin
        fail($sformatf("data_double: victim %h reached memory differing in %h", victim,
                       written ^ current_line(victim) ^ flips));
      end
    end

    // The lines left in the set, read with the same errors
    foreach (lines[i]) begin
      if (lines[i] != victim) begin
        core.read(lines[i], POLICY_ERR_BEAT1, 1'b1, flips);
        core.drain();
      end
    end
    reg_expect(REG_DATA_ERRORS, 32'h0008_0008, "one victim and seven lines with two double errors and a single one");
    reg_write(REG_DATA_ERRORS, 0);
    set_read_latency(20, 60);
  endtask

  // ==========================================================================
  // Runs: fill_priority, mshr_wait_order, fill_rotation and replay_priority
  // ==========================================================================

  // Legal traffic must not hold a fill, a replay or a parked miss back for
  // as long as it lasts (plan, Sections 3.1 and 4). Each sequence offers a
  // stream that lasts well beyond its limit, so an answer held back until
  // the stream ends fails it.

  // Beat 0 of the last answer to a line, -1 if none
  function automatic longint answer_cycle(input line_addr_t addr);
    for (int i = core.completions.size() - 1; i >= 0; i--) begin
      if (core.completions[i].addr == addr) begin
        return core.completions[i].beat0_cycle;
      end
    end
    return -1;
  endfunction

  task automatic wait_mesh_reads(input int count, input string what);
    int waited;
    waited = 0;
    while (mesh.read_requests < count && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (mesh.read_requests < count) begin
      fail($sformatf("%s: %0d mesh reads missing after 400 cycles", what, count - mesh.read_requests));
    end
  endtask

  // ------------------------------------------------------------------------
  // fill_priority
  // ------------------------------------------------------------------------

  localparam int FILL_PRIORITY_LIMIT = 40;

  // X misses in bank 3 with its mesh read held. Reads of resident lines
  // follow, spacing cycles apart (1 is back to back), for about 320 cycles,
  // and 40 cycles after the first is accepted the mesh returns X's data, or
  // a failed response.
  task automatic fill_priority_case(input int k, input int spacing, input bit failed, ref line_addr_t hot [$]);
    line_addr_t x;
    string      what;
    string      event_name;
    int         count;
    int         started;
    int         waited;
    longint     arrival;
    longint     answer;
    longint     last_accept;

    x          = make_addr(3, 40 + k, 32'h5100 + k);
    event_name = failed ? string'("failed response") : string'("second data beat");
    what       = $sformatf("fill_priority: %s of X, reads %s",
                           failed ? string'("failed mesh read") : string'("fill"),
                           spacing == 1 ? string'("back to back") : $sformatf("%0d cycles apart", spacing));
    mesh.hold_reads = 1'b1;
    if (failed) begin
      mesh.fail_reads[x] = 1;
    end
    started = mesh.read_requests;
    core.read(x, failed ? POLICY_MESH_FAIL : POLICY_CLEAN);
    wait_mesh_reads(started + 1, what);
    mesh.hold_reads = 1'b0;

    count   = 320 / (spacing < 2 ? 2 : spacing);
    started = core.reads_accepted;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          if (i != 0 && spacing > 1) begin
            core.pause(spacing - 1);
          end
          core.read(hot[i % hot.size()]);
        end
        core.wait_accepted();
        last_accept = cycle;
      end
      begin
        waited = 0;
        while (core.reads_accepted == started && waited < 100) begin
          @(posedge clk);
          waited++;
        end
        cycles(40);
        if (!mesh.release_read(x, 0)) begin
          fail($sformatf("%s: no held mesh read of X", what));
        end
      end
    join
    core.drain();

    arrival = failed ? (mesh.fail_arrival.exists(x) ? mesh.fail_arrival[x] : -1)
                     : (mesh.fill_complete.exists(x) ? mesh.fill_complete[x] : -1);
    answer  = answer_cycle(x);
    $display("%s: answered %0d cycles after the %s", what, answer - arrival, event_name);
    if (arrival < 0 || answer < 0) begin
      fail($sformatf("%s: no %s or no answer seen", what, event_name));
    end
    else if (answer - arrival > FILL_PRIORITY_LIMIT) begin
      fail($sformatf("%s: answered %0d cycles after the %s, limit %0d", what, answer - arrival, event_name,
                     FILL_PRIORITY_LIMIT));
    end
    if (last_accept < arrival + FILL_PRIORITY_LIMIT + 40) begin
      fail($sformatf("%s: the stream ended %0d cycles after the %s, too early for the check", what,
                     last_accept - arrival, event_name));
    end
  endtask

  // Plan, Section 3.1: a fill goes first, then a DAB replay, then a new
  // request. Plan, Section 4: a failed mesh read is answered through the same
  // response cycles.
  task automatic test_fill_priority();
    line_addr_t hot [$];

    act_mode = ACT_RANDOM;
    for (int i = 0; i < 64; i++) begin
      hot.push_back(hot_line(i, 16, 32'h5000));
      core.writeback(hot[i], random_line());
    end
    core.wait_accepted();
    settle();
    reg_write(REG_MESH_ERRORS, 0);
    fill_priority_case(0, 1, 1'b0, hot);
    fill_priority_case(1, 1, 1'b1, hot);
    fill_priority_case(2, 2, 1'b0, hot);
    fill_priority_case(3, 3, 1'b1, hot);
    fill_priority_case(4, 4, 1'b0, hot);
    reg_expect(REG_MESH_ERRORS, 32'h2, "fill_priority: two failed mesh reads");
    reg_write(REG_MESH_ERRORS, 0);
  endtask

  // ------------------------------------------------------------------------
  // mshr_wait_order
  // ------------------------------------------------------------------------

  // Mesh reads of later reads that may leave before R's
  localparam int MSHR_WAIT_MARGIN = 0;

  // Every MSHR holds a read whose mesh read is held, and R is parked. A
  // stream of misses follows, one every 6 to 8 cycles, answered 600 cycles
  // after their requests, while the held reads are answered one every 12
  // cycles from the stream's start.
  task automatic mshr_wait_round(input int round, input int count);
    line_addr_t held [$];
    line_addr_t r;
    string      what;
    int         sent;
    int         log_from;
    int         r_index;
    longint     first_free;
    longint     last_accept;

    what = $sformatf("mshr_wait_order round %0d", round);
    set_read_latency(600, 600);
    mesh.hold_reads = 1'b1;
    sent = mesh.read_requests;
    for (int i = 0; i < mshr_entries; i++) begin
      held.push_back(make_addr(i % 4, 16 + i / 4, 32'h5200 + round));
      core.read(held[i]);
    end
    wait_mesh_reads(sent + mshr_entries, what);
    mesh.hold_reads = 1'b0;
    cycles(10);
    r = make_addr(1, 60, 32'h5210 + round);
    core.read(r);
    core.wait_accepted(100);
    cycles(10);
    log_from = mesh.read_log.size();

    fork
      begin
        for (int i = 0; i < count; i++) begin
          core.pause(int'(random_range(5, 7)));
          core.read(make_addr(i % 4, 24 + (i / 4) % 32, 32'h5220 + 2 * round + i / 128));
        end
        core.wait_accepted();
        last_accept = cycle;
      end
      begin
        foreach (held[i]) begin
          if (!mesh.release_read(held[i], 0)) begin
            fail($sformatf("%s: no held mesh read of line %h", what, held[i]));
          end
          cycles(12);
        end
      end
    join
    core.drain();

    // Every mesh read after log_from is R's or one of a read accepted after R
    r_index = -1;
    for (int i = log_from; i < mesh.read_log.size(); i++) begin
      if (mesh.read_log[i] == r && r_index < 0) begin
        r_index = i;
      end
    end
    first_free = -1;
    foreach (held[i]) begin
      if (first_free < 0 || answer_cycle(held[i]) < first_free) begin
        first_free = answer_cycle(held[i]);
      end
    end
    if (r_index < 0) begin
      fail($sformatf("%s: no mesh read of R", what));
    end
    else begin
      $display("%s: %0d mesh reads of later reads before R's, which left %0d cycles after the first answer",
               what, r_index - log_from, mesh.read_cycle_log[r_index] - first_free);
      if (r_index - log_from > MSHR_WAIT_MARGIN) begin
        fail($sformatf("%s: %0d mesh reads of reads accepted after R left before R's, limit %0d", what,
                       r_index - log_from, MSHR_WAIT_MARGIN));
      end

      // A pass counts only if misses were still offered when R's mesh read left
      else if (last_accept <= mesh.read_cycle_log[r_index]) begin
        fail($sformatf("%s: the stream ended %0d cycles before R's mesh read, too early for the check", what,
                       mesh.read_cycle_log[r_index] - last_accept));
      end
    end
    set_read_latency(20, 60);
  endtask

  // Plan, Section 3.1: a DAB replay goes before a new request. Plan,
  // Section 4: a read that finds all MSHRs busy is parked.
  task automatic test_mshr_wait_order();
    act_mode = ACT_RANDOM;
    mshr_wait_round(0, 40);
    mshr_wait_round(1, 40);
  endtask

  // ------------------------------------------------------------------------
  // fill_rotation
  // ------------------------------------------------------------------------

  // R takes the last MSHR while the other misses' mesh reads are held. All
  // are answered at once, then a stream of misses follows, one every 6 to 8
  // cycles, answered latency cycles after their requests.
  task automatic fill_rotation_round(input int round, input int latency, input int count);
    line_addr_t held [$];
    line_addr_t r;
    string      what;
    int         sent;
    int         r_mshr;
    int         others;
    int         after;
    int         limit;
    longint     arrival;
    longint     answer;

    what = $sformatf("fill_rotation round %0d (data %0d cycles after each request)", round, latency);
    mesh.hold_reads = 1'b1;
    sent = mesh.read_requests;
    for (int i = 0; i < mshr_entries - 1; i++) begin
      held.push_back(make_addr(i % 4, 16 + i / 4, 32'h5300 + round));
      core.read(held[i]);
    end
    wait_mesh_reads(sent + mshr_entries - 1, what);
    r = make_addr(2, 60, 32'h5310 + round);
    core.read(r);
    wait_mesh_reads(sent + mshr_entries, what);
    r_mshr = mesh.last_read_id;
    held.push_back(r);
    mesh.hold_reads = 1'b0;
    cycles(10);
    set_read_latency(latency, latency);
    core.completions.delete();
    foreach (held[i]) begin
      if (!mesh.release_read(held[i], 0)) begin
        fail($sformatf("%s: no held mesh read of line %h", what, held[i]));
      end
    end
    for (int i = 0; i < count; i++) begin
      core.pause(int'(random_range(5, 7)));
      core.read(make_addr(i % 4, 24 + (i / 4) % 32, 32'h5320 + 2 * round + i / 128));
    end
    core.drain();

    // Answers of other misses after both of R's beats are in. Up to three
    // fills issued before R's data were complete may still answer after.
    limit   = mshr_entries - 1 + 3;
    arrival = mesh.fill_complete.exists(r) ? mesh.fill_complete[r] : -1;
    answer  = answer_cycle(r);
    others  = 0;
    after   = 0;
    foreach (core.completions[i]) begin
      if (core.completions[i].addr != r && core.completions[i].beat0_cycle > arrival) begin
        after++;
        if (core.completions[i].beat0_cycle < answer) begin
          others++;
        end
      end
    end
    $display("%s: R in MSHR %0d answered %0d cycles after its data, after %0d other answers", what, r_mshr,
             answer - arrival, others);
    if (arrival < 0 || answer < 0) begin
      fail($sformatf("%s: no fill or no answer of R", what));
    end
    else if (others > limit) begin
      fail($sformatf("%s: %0d other misses answered between R's data and R's answer, limit %0d", what, others,
                     limit));
    end
    if (after <= limit) begin
      fail($sformatf("%s: only %0d other answers after R's data, too few for the check", what, after));
    end
    set_read_latency(20, 60);
  endtask

  // Plan, Section 4: when both beats are in, the arbiter issues a fill.
  // Plan, Section 3.1: fills go first.
  task automatic test_fill_rotation();
    act_mode = ACT_RANDOM;
    fill_rotation_round(0, 0, 60);
    fill_rotation_round(1, 20, 60);
    fill_rotation_round(2, 60, 60);
  endtask

  // ------------------------------------------------------------------------
  // replay_priority
  // ------------------------------------------------------------------------

  localparam int REPLAY_PRIORITY_LIMIT = 100;
  localparam int REPLAY_PARKED [4] = '{1, 3, 4, 6};

  // Mode 2, AWAKE_WINDOW 4: parked reads of bank 3, which is in STANDBY,
  // then a stream of back-to-back reads to bank 3 or bank 0
  task automatic replay_priority_case(input int delay, input int parked, input int bank,
                                      ref line_addr_t park [$], ref line_addr_t stream [$]);
    logic [31:0] value;
    string       what;
    int          count;
    int          worst;
    longint      first_accept;
    longint      last_accept;

    what = $sformatf("replay_priority: WAKE_DELAY %0d, %0d parked reads, stream to bank %0d", delay, parked, bank);
    cycles(20);
    reg_read(REG_BANK_STATE, value);
    if (bank_state(value, 3) != STATE_STANDBY) begin
      fail($sformatf("%s: BANK_STATE %h, bank 3 not in STANDBY", what, value));
    end
    core.completions.delete();
    count = 120;
    for (int j = 0; j < parked; j++) begin
      core.read(park[j]);
    end
    for (int i = 0; i < count; i++) begin
      core.read(stream[(bank == 3 ? 0 : 16) + i % 16]);
    end
    core.wait_accepted();
    last_accept = cycle;
    core.drain();

    worst = 0;
    first_accept = -1;
    foreach (core.completions[i]) begin
      if (core.completions[i].addr inside {park}) begin
        int taken;
        taken = int'(core.completions[i].beat0_cycle - core.completions[i].accept_cycle);
        if (taken > worst) begin
          worst = taken;
        end
        if (first_accept < 0 || core.completions[i].accept_cycle < first_accept) begin
          first_accept = core.completions[i].accept_cycle;
        end
      end
    end
    $display("%s: slowest parked read answered after %0d cycles", what, worst);
    if (worst > REPLAY_PRIORITY_LIMIT) begin
      fail($sformatf("%s: a parked read answered %0d cycles after acceptance, limit %0d", what, worst,
                     REPLAY_PRIORITY_LIMIT));
    end
    if (last_accept < first_accept + REPLAY_PRIORITY_LIMIT + 40) begin
      fail($sformatf("%s: the stream ended %0d cycles after the first parked read, too early for the check",
                     what, last_accept - first_accept));
    end
  endtask

  // Plan, Section 3.1: a fill goes first, then a DAB replay, then a new
  // request, and a new request waits while a replay for its bank is pending
  task automatic test_replay_priority();
    line_addr_t park [$];
    line_addr_t stream [$];

    act_mode = ACT_RANDOM;
    for (int i = 0; i < 6; i++) begin
      park.push_back(make_addr(3, 40 + i, 32'h5400));
      core.writeback(park[i], random_line());
    end
    for (int i = 0; i < 16; i++) begin
      stream.push_back(make_addr(3, i, 32'h5401));
      core.writeback(stream[i], random_line());
    end
    for (int i = 0; i < 16; i++) begin
      stream.push_back(make_addr(0, i, 32'h5401));
      core.writeback(stream[16 + i], random_line());
    end
    core.wait_accepted();
    settle();
    reg_write(REG_AWAKE_WINDOW, 4);
    reg_write(REG_MODE, 2);
    for (int delay = 1; delay <= 4; delay++) begin
      reg_write(REG_WAKE_DELAY, delay);
      foreach (REPLAY_PARKED[j]) begin
        replay_priority_case(delay, REPLAY_PARKED[j], 3, park, stream);
        replay_priority_case(delay, REPLAY_PARKED[j], 0, park, stream);
      end
    end
    reg_write(REG_MODE, 0);
    reg_write(REG_AWAKE_WINDOW, 16);
    reg_write(REG_WAKE_DELAY, 2);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // A run is a list of sequences. The review runs are folded into the
  // sign-off runs of the same theme, and each can still run alone.
  int    watchdog_cycles = 60000;
  string sequences [$];
  string sequence_now  = "";
  int    sequence_count = 0;
  bit    sequence_busy  = 1'b0;

  function automatic void plan_run(input string name);
    sequences.delete();
    case (name)
      "miss": begin
        sequences.push_back("miss");
        sequences.push_back("line_race");
        sequences.push_back("successor_wait");
        sequences.push_back("fill_priority");
        sequences.push_back("mshr_wait_order");
        sequences.push_back("fill_rotation");
      end
      "credits": begin
        sequences.push_back("credits");
        sequences.push_back("buffer_edge");
        sequences.push_back("mshr_send_order");
      end
      "sleep_idle": begin
        sequences.push_back("sleep_idle");
        sequences.push_back("mshr_alone");
      end
      "sleep_standby": begin
        sequences.push_back("sleep_standby");
        sequences.push_back("early_wake");
        sequences.push_back("replay_priority");
      end
      "errors": begin
        sequences.push_back("errors");
        sequences.push_back("tag_replay");
        sequences.push_back("mesh_fail");
        sequences.push_back("tag_double");
        sequences.push_back("replayed_fill");
        sequences.push_back("data_double");
      end
      "reset_core": begin
        sequences.push_back("power_up");
        sequences.push_back("reset_core");
        sequences.push_back("reset_mesh");
        sequences.push_back("plru_clear");
      end
      "workload", "latency", "early_wake", "registers", "reset_reg", "random", "power_up", "line_race",
      "tag_replay", "reset_mesh", "mesh_fail", "tag_double", "successor_wait", "buffer_edge",
      "mshr_alone", "replayed_fill", "plru_clear", "data_double", "fill_priority", "mshr_wait_order",
      "fill_rotation", "replay_priority", "mshr_send_order": begin
        sequences.push_back(name);
      end
      default: begin
      end
    endcase
    case (name)
      "workload":   watchdog_cycles = 40000;
      "latency":    watchdog_cycles = 8000;
      "miss":       watchdog_cycles = 180000;
      "sleep_standby": watchdog_cycles = 80000;
      "reset_core": watchdog_cycles = 80000;
      default:      watchdog_cycles = 60000;
    endcase
  endfunction

  task automatic run_sequence(input string name);
    $display("sequence %s from cycle %0d", name, cycle);
    sequence_now  = name;
    sequence_busy = 1'b1;
    sequence_count++;
    wait (!sequence_busy);
  endtask

  // Bench models back to their start settings
  task automatic model_defaults();
    act_mode = ACT_RANDOM;
    mesh.release_credits();
    set_read_latency(20, 60);
    mesh.response_latency_min = 5;
    mesh.response_latency_max = 30;
    mesh.credit_delay_min     = 1;
    mesh.credit_delay_max     = 4;
    mesh.held_response_id     = -1;
    mesh.hold_reads           = 1'b0;
    core.bubble_percent       = 0;
  endtask

  // Each sequence ends with the checks that ended its run when it ran alone.
  // A warm rst_n then gives the next one an empty slice.
  task automatic next_sequence();
    final_checks();
    model_defaults();
    empty_cache();
  endtask

  // One process per sequence keeps each compiled coroutine small
  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "workload") begin
        test_workload();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "latency") begin
        test_latency();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "miss") begin
        test_miss();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "credits") begin
        test_credits();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "sleep_idle") begin
        test_sleep_idle();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "sleep_standby") begin
        test_sleep_standby();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "early_wake") begin
        test_early_wake();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "errors") begin
        test_errors();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "registers") begin
        test_registers();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "reset_core") begin
        test_reset_core();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "reset_reg") begin
        test_reset_reg();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "random") begin
        test_random();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "power_up") begin
        test_power_up();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "line_race") begin
        test_line_race();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "tag_replay") begin
        test_tag_replay();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "reset_mesh") begin
        test_reset_mesh();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "mesh_fail") begin
        test_mesh_fail();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "tag_double") begin
        test_tag_double();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "successor_wait") begin
        test_successor_wait();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "buffer_edge") begin
        test_buffer_edge();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "mshr_send_order") begin
        test_mshr_send_order();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "mshr_alone") begin
        test_mshr_alone();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "replayed_fill") begin
        test_replayed_fill();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "plru_clear") begin
        test_plru_clear();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "data_double") begin
        test_data_double();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "fill_priority") begin
        test_fill_priority();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "mshr_wait_order") begin
        test_mshr_wait_order();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "fill_rotation") begin
        test_fill_rotation();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(sequence_count);
      if (sequence_now == "replay_priority") begin
        test_replay_priority();
        sequence_busy = 1'b0;
      end
    end
  end

  initial begin
    int waited;
    logic [31:0] id_value;
    #0.001;
    random_seed(seed);
    plan_run(test_name);

    // Power-on reset of both domains
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    core.reset_state();
    forget_core_state();
    cycles(20);

    // Tag macros power up with random words, as SRAMs do. +tag_junk_off
    // leaves them out, except where the power-up sequence reads them back.
    if (!$test$plusargs("tag_junk_off") || sequences.size() != 0 && sequences[0] == "power_up") begin
      load_tag_junk(seed, 0);
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    release_core_reset();
    wait_ready_after_reset(waited);
    reg_read(REG_ID, id_value);
    mshr_entries = int'(id_value[7:0]);

    if (sequences.size() == 0) begin
      fail($sformatf("no run named %s", test_name));
    end
    foreach (sequences[i]) begin
      if (i != 0) begin
        next_sequence();
      end
      run_sequence(sequences[i]);
    end

    final_checks();
    if (failures == 0) begin
      $display("run %s: %0d reads, %0d write-backs, %0d cycles", test_name, core.reads_accepted,
               core.writebacks_accepted, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #0.002;
    while (cycle < longint'(watchdog_cycles)) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    $fatal(1, "watchdog");
  end

endmodule
