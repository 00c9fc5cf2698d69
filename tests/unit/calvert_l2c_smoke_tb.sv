// ===========================================================================
// calvert_l2c_smoke_tb.sv  Slice smoke test with the real banks
// ===========================================================================

`timescale 1ns / 1ps

module calvert_l2c_smoke_tb;
  import l2c_pkg::*;

  localparam int LINE_BITS = 2 * BEAT_BITS;

  // =========================================================================
  // Slice and bench signals
  // =========================================================================

  logic                      clk = 1'b0;
  logic                      reg_clk = 1'b0;
  logic                      rst_n;
  logic                      reg_rst_n;
  logic [SCAN_CHAINS-1:0]    scan_out;

  logic                      core_req_valid;
  logic                      core_req_ready;
  logic                      core_req_op;
  logic [LINE_ADDR_BITS-1:0] core_req_addr;
  logic [CORE_ID_BITS-1:0]   core_req_id;
  logic                      core_req_beat;
  logic [BEAT_BITS-1:0]      core_wdata;

  logic                      core_rsp_valid;
  logic [CORE_ID_BITS-1:0]   core_rsp_id;
  logic                      core_rsp_beat;
  logic                      core_rsp_err;
  logic [BEAT_BITS-1:0]      core_rsp_data;

  logic                      mesh_req_valid;
  logic                      mesh_req_op;
  logic [LINE_ADDR_BITS-1:0] mesh_req_addr;
  logic [MESH_ID_BITS-1:0]   mesh_req_id;
  logic                      mesh_req_credit;
  logic                      mesh_dout_valid;
  logic [MESH_ID_BITS-1:0]   mesh_dout_id;
  logic                      mesh_dout_beat;
  logic                      mesh_dout_err;
  logic [BEAT_BITS-1:0]      mesh_dout_data;
  logic                      mesh_dout_credit;
  logic                      mesh_rsp_valid;
  logic                      mesh_rsp_op;
  logic [MESH_ID_BITS-1:0]   mesh_rsp_id;
  logic                      mesh_rsp_err;
  logic                      mesh_rsp_credit;
  logic                      mesh_din_valid;
  logic [MESH_ID_BITS-1:0]   mesh_din_id;
  logic                      mesh_din_beat;
  logic [BEAT_BITS-1:0]      mesh_din_data;
  logic                      mesh_din_credit;

  logic                      reg_req;
  logic                      reg_we;
  logic [5:0]                reg_addr;
  logic [31:0]               reg_wdata;
  logic                      reg_ack;
  logic [31:0]               reg_rdata;

  always #0.49 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  calvert_l2c dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (1'b0),
    .scan_in          ('0),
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
    .act_issue        (1'b0),
    .act_exec         (1'b0),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  // =========================================================================
  // Reference contents
  // =========================================================================

  int unsigned               cycle;
  int unsigned               errors;
  logic [LINE_BITS-1:0]      memory  [logic [LINE_ADDR_BITS-1:0]];
  logic [LINE_BITS-1:0]      written [logic [LINE_ADDR_BITS-1:0]];

  function automatic logic [LINE_BITS-1:0] pattern(input logic [LINE_ADDR_BITS-1:0] line);
    logic [LINE_BITS-1:0] value;
    for (int w = 0; w < LINE_BITS / 64; w++) begin
      value[w*64 +: 64] = {line[31:0] ^ 32'hA5A5_0000, 24'h5EED00, 8'(w)};
    end
    return value;
  endfunction

  function automatic logic [LINE_BITS-1:0] stored(input logic [LINE_ADDR_BITS-1:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return pattern(line);
  endfunction

  function automatic logic [LINE_BITS-1:0] expected(input logic [LINE_ADDR_BITS-1:0] line);
    if (written.exists(line)) begin
      return written[line];
    end
    if (memory.exists(line)) begin
      return memory[line];
    end
    return pattern(line);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // =========================================================================
  // Mesh model
  // =========================================================================

  typedef struct {
    int unsigned               due;
    logic [MESH_ID_BITS-1:0]   id;
    logic [LINE_ADDR_BITS-1:0] line;
  } fetch_t;

  fetch_t                    fetches[$];
  logic [LINE_ADDR_BITS-1:0] writeback_line [32];
  logic [LINE_BITS-1:0]      writeback_data [32];
  int unsigned               writeback_beats[32];
  int unsigned               mesh_reads;
  int unsigned               mesh_writebacks;
  int                        req_credits_seen;
  int                        dout_credits_seen;
  int unsigned               rsp_pending;
  logic [MESH_ID_BITS-1:0]   rsp_ids[$];
  int unsigned               beat_step;

  always @(posedge clk) begin
    mesh_req_credit  <= 1'b0;
    mesh_dout_credit <= 1'b0;
    mesh_din_valid   <= 1'b0;
    mesh_rsp_valid   <= 1'b0;
    if (!rst_n) begin
      fetches.delete();
      rsp_ids.delete();
      req_credits_seen  <= 0;
      dout_credits_seen <= 0;
      beat_step         <= 0;
    end else begin
      if (mesh_req_valid) begin
        mesh_req_credit <= 1'b1;
        if (mesh_req_op == MESH_OP_READ) begin
          fetches.push_back('{cycle + 20, mesh_req_id, mesh_req_addr});
          mesh_reads <= mesh_reads + 1;
        end else begin
          writeback_line[mesh_req_id]  <= mesh_req_addr;
          writeback_beats[mesh_req_id] <= 0;
          mesh_writebacks <= mesh_writebacks + 1;
        end
      end

      if (mesh_dout_valid) begin
        mesh_dout_credit <= 1'b1;
        writeback_data[mesh_dout_id][mesh_dout_beat*BEAT_BITS +: BEAT_BITS] <= mesh_dout_data;
        if (mesh_dout_beat) begin
          rsp_ids.push_back(mesh_dout_id);
        end
      end

      // Write-back completes one cycle after its beat 1
      if (rsp_ids.size() != 0 && !(mesh_dout_valid && mesh_dout_beat)) begin
        memory[writeback_line[rsp_ids[0]]] = writeback_data[rsp_ids[0]];
        mesh_rsp_valid <= 1'b1;
        mesh_rsp_op    <= MESH_OP_WRITEBACK;
        mesh_rsp_id    <= rsp_ids[0];
        mesh_rsp_err   <= 1'b0;
        void'(rsp_ids.pop_front());
      end

      // Fill beats, beat 1 first to exercise either order
      if (fetches.size() != 0 && fetches[0].due <= cycle) begin
        mesh_din_valid <= 1'b1;
        mesh_din_id    <= fetches[0].id;
        mesh_din_beat  <= beat_step == 0;
        mesh_din_data  <= stored(fetches[0].line) >> ((beat_step == 0 ? 1 : 0) * BEAT_BITS);
        if (beat_step == 1) begin
          void'(fetches.pop_front());
          beat_step <= 0;
        end else begin
          beat_step <= 1;
        end
      end
    end
  end

  // =========================================================================
  // Response monitor
  // =========================================================================

  logic [LINE_ADDR_BITS-1:0] read_line   [64];
  logic [LINE_BITS-1:0]      read_want   [64];
  int unsigned               read_start  [64];
  logic                      read_busy   [64];
  logic                      read_next   [64];
  int unsigned               latency_last;
  int unsigned               responses;

  always @(posedge clk) begin
    if (rst_n && core_rsp_valid) begin
      automatic logic [CORE_ID_BITS-1:0] id = core_rsp_id;
      automatic logic [LINE_BITS-1:0] want = read_want[id];
      if (!read_busy[id] || core_rsp_beat != read_next[id]) begin
        $display("ERROR cycle %0d: unexpected beat %0d for id %0d", cycle, core_rsp_beat, id);
        errors++;
      end else if (core_rsp_err) begin
        $display("ERROR cycle %0d: error flag on id %0d", cycle, id);
        errors++;
      end else if (core_rsp_data != want[core_rsp_beat*BEAT_BITS +: BEAT_BITS]) begin
        $display("ERROR cycle %0d: wrong data on id %0d beat %0d line %h", cycle, id, core_rsp_beat, read_line[id]);
        errors++;
      end
      // The sample edge is one past the count read here
      if (!core_rsp_beat) begin
        latency_last = cycle + 1 - read_start[id];
        read_next[id] = 1'b1;
      end else begin
        read_busy[id] = 1'b0;
        responses++;
      end
    end
  end

  // =========================================================================
  // Core driver
  // =========================================================================

  // The driver works on the falling edge and the slice samples on the rising one
  logic taken;

  always @(posedge clk) begin
    taken = core_req_valid & core_req_ready;
  end

  task automatic send(input logic op, input logic [LINE_ADDR_BITS-1:0] line,
                      input logic [CORE_ID_BITS-1:0] id, input logic beat,
                      input logic [BEAT_BITS-1:0] data);
    core_req_valid = 1'b1;
    core_req_op    = op;
    core_req_addr  = line;
    core_req_id    = id;
    core_req_beat  = beat;
    core_wdata     = data;
    do begin
      @(negedge clk);
    end while (!taken);
    core_req_valid = 1'b0;
  endtask

  task automatic read(input logic [LINE_ADDR_BITS-1:0] line, input logic [CORE_ID_BITS-1:0] id);
    while (read_busy[id]) begin
      @(negedge clk);
    end
    read_line[id]  = line;
    read_want[id]  = expected(line);
    read_busy[id]  = 1'b1;
    read_next[id]  = 1'b0;
    send(CORE_OP_READ, line, id, 1'b0, '0);
    read_start[id] = cycle;
  endtask

  task automatic writeback(input logic [LINE_ADDR_BITS-1:0] line, input logic [CORE_ID_BITS-1:0] id,
                           input logic [LINE_BITS-1:0] data);
    written[line] = data;
    send(CORE_OP_WRITEBACK, line, id, 1'b0, data[BEAT_BITS-1:0]);
    send(CORE_OP_WRITEBACK, line, id, 1'b1, data[LINE_BITS-1:BEAT_BITS]);
  endtask

  task automatic drain();
    int unsigned quiet;
    quiet = 0;
    while (quiet < 60) begin
      @(negedge clk);
      quiet++;
      for (int i = 0; i < 64; i++) begin
        if (read_busy[i]) begin
          quiet = 0;
        end
      end
    end
  endtask

  task automatic register_access(input logic we, input logic [5:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    @(posedge reg_clk);
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    while (!reg_ack) begin
      @(posedge reg_clk);
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack) begin
      @(posedge reg_clk);
    end
  endtask

  function automatic logic [LINE_ADDR_BITS-1:0] line_of(input int bank, input int set, input int tag);
    return {tag[29:0], 6'(set), 2'(bank), 2'b00};
  endfunction

  function automatic logic [LINE_BITS-1:0] fresh(input int seed);
    logic [LINE_BITS-1:0] value;
    for (int w = 0; w < LINE_BITS / 32; w++) begin
      value[w*32 +: 32] = 32'(seed * 7919 + w * 104729);
    end
    return value;
  endfunction

  // =========================================================================
  // Test sequence
  // =========================================================================

  logic [31:0]               value;
  int unsigned               start;
  logic [LINE_ADDR_BITS-1:0] line;

  initial begin
    errors          = 0;
    responses       = 0;
    cycle           = 0;
    mesh_reads      = 0;
    mesh_writebacks = 0;
    for (int i = 0; i < 64; i++) begin
      read_busy[i] = 1'b0;
    end
    // A falling edge at the start asserts the asynchronous resets before the
    // first clock edge, whatever the flip-flops start with
    rst_n          = 1'b1;
    reg_rst_n      = 1'b1;
    #0.1;
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    core_req_valid = 1'b0;
    reg_req        = 1'b0;
    reg_we         = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    repeat (10) @(posedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    // Reset and tag clearing
    start = cycle;
    while (!core_req_ready) begin
      @(posedge clk);
    end
    $display("ready %0d cycles after reset", cycle - start);
    if (cycle - start > 80) begin
      $display("ERROR: ready later than 80 cycles");
      errors++;
    end

    // Identity register
    register_access(1'b0, REG_ID, '0, value);
    if (value != 32'h4C32_0018) begin
      $display("ERROR: ID reads %h", value);
      errors++;
    end

    $display("phase: misses at cycle %0d", cycle);
    @(negedge clk);

    // Read misses, one per bank, each filled by the mesh
    for (int b = 0; b < 4; b++) begin
      read(line_of(b, 5, 100 + b), 6'(b));
    end
    drain();
    if (mesh_reads != 4) begin
      $display("ERROR: %0d mesh reads for four misses", mesh_reads);
      errors++;
    end

    $display("phase: hits at cycle %0d", cycle);

    // Hits, isolated, with their latency
    for (int b = 0; b < 4; b++) begin
      read(line_of(b, 5, 100 + b), 6'(10 + b));
      drain();
      $display("hit latency bank %0d: %0d cycles", b, latency_last);
      if (latency_last != 9) begin
        $display("ERROR: hit latency %0d, expected 9", latency_last);
        errors++;
      end
    end

    // Back-to-back hits over the four banks
    for (int r = 0; r < 3; r++) begin
      for (int b = 0; b < 4; b++) begin
        read(line_of(b, 5, 100 + b), 6'(20 + 4 * r + b));
      end
    end
    drain();

    $display("phase: write-backs at cycle %0d", cycle);

    // Write-back miss, then a read of the same line
    line = line_of(2, 9, 777);
    writeback(line, 6'd40, fresh(1));
    read(line, 6'd41);
    drain();

    // Write-back hit on a filled line, then a read
    writeback(line_of(1, 5, 101), 6'd42, fresh(2));
    read(line_of(1, 5, 101), 6'd43);
    drain();

    // Nine dirty lines in one set force a dirty victim out to the mesh
    for (int t = 0; t < 9; t++) begin
      writeback(line_of(3, 20, 500 + t), 6'(44), fresh(10 + t));
    end
    drain();
    repeat (40) @(negedge clk);
    if (mesh_writebacks != 1) begin
      $display("ERROR: %0d mesh write-backs, expected 1", mesh_writebacks);
      errors++;
    end

    $display("phase: read-back at cycle %0d", cycle);

    // Every line of the set reads back its written data
    for (int t = 0; t < 9; t++) begin
      read(line_of(3, 20, 500 + t), 6'(t));
    end
    drain();

    // Second read of a line whose miss is outstanding, then a write-back of it
    line = line_of(0, 33, 900);
    read(line, 6'd50);
    read(line, 6'd51);
    repeat (12) @(negedge clk);
    read(line, 6'd52);
    drain();
    line = line_of(1, 34, 901);
    read(line, 6'd53);
    repeat (6) @(negedge clk);
    writeback(line, 6'd54, fresh(40));
    read(line, 6'd55);
    drain();
    // The read-back's fill goes ahead of the later reads of its set and
    // evicts one not yet read, which then misses too
    if (mesh_reads != 8) begin
      $display("ERROR: %0d mesh reads, expected 8", mesh_reads);
      errors++;
    end

    // Counters
    register_access(1'b0, REG_HIT_COUNT, '0, value);
    $display("HIT_COUNT %0d", value);
    register_access(1'b0, REG_MISS_COUNT, '0, value);
    $display("MISS_COUNT %0d", value);
    register_access(1'b0, REG_OCCUPANCY, '0, value);
    if (value != 0) begin
      $display("ERROR: occupancy %h after drain", value);
      errors++;
    end

    $display("%0d responses, %0d mesh reads, %0d mesh write-backs", responses, mesh_reads, mesh_writebacks);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Trace
  always @(posedge clk) begin
    if ($test$plusargs("trace") && rst_n && cycle < 700) begin
      if (core_req_valid && core_req_ready)
        $display("%0d transfer op%0d id%0d beat%0d addr %h", cycle, core_req_op, core_req_id, core_req_beat, core_req_addr);
      if (dut.u_arbiter.head_valid || dut.u_arbiter.stage_valid != 0 || mesh_req_valid || mesh_din_valid || core_rsp_valid || dut.u_arbiter.fill_cand_valid || dut.u_arbiter.cand_valid)
        $display("%0d head v%0d take%0d park%0d go%0d | fc v%0d go%0d | rc v%0d go%0d | st %b bk %b | rsl v%0d h%0d r%0d | mreq %0d op%0d id%0d | din %0d | rsp %0d id%0d b%0d",
          cycle, dut.u_arbiter.head_valid, dut.u_arbiter.head_take, dut.u_arbiter.new_park, dut.u_arbiter.new_go,
          dut.u_arbiter.fill_cand_valid, dut.u_arbiter.fill_go, dut.u_arbiter.cand_valid, dut.u_arbiter.replay_go,
          dut.u_arbiter.stage_valid, dut.u_arbiter.stage_bankop, dut.u_arbiter.rsl_valid_q, dut.u_arbiter.rsl_hit_q, dut.u_arbiter.rsl_replay_q,
          mesh_req_valid, mesh_req_op, mesh_req_id, mesh_din_valid, core_rsp_valid, core_rsp_id, core_rsp_beat);
    end
  end

  // Time-out
  initial begin
    #200000;
    $display("SMOKE FAIL, time-out");
    $finish;
  end

endmodule
