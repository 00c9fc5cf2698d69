// ===========================================================================
// l2c_bank_smoke_tb.sv  Bank smoke test against a small model
// ===========================================================================

`timescale 1ns / 1ps

module l2c_bank_smoke_tb;
  import l2c_pkg::*;

  localparam int SETS        = 1 << SET_BITS;
  localparam int LINE_BITS   = 2 * BEAT_BITS;
  localparam int RANDOM_REQS = 3000;

  typedef struct {
    logic [CTX_BITS-1:0] ctx;
    logic                hit;
    logic                replay;
    logic                tag_err;
    logic                victim_dirty;
    logic [TAG_BITS-1:0] victim_tag;
    logic                tag_ce;
  } result_t;

  typedef struct {
    logic                 beat;
    logic                 err;
    logic                 data_ce;
    logic                 data_ue;
    logic [CTX_BITS-1:0]  ctx;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  // =========================================================================
  // Bench signals and bank
  // =========================================================================

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   standby;
  logic                   init_done;
  logic                   idle;
  logic                   req_valid;
  logic [1:0]             req_op;
  logic [SET_BITS-1:0]    req_set;
  logic [TAG_BITS-1:0]    req_tag;
  logic [CTX_BITS-1:0]    req_ctx;
  logic [BEAT_BITS-1:0]   wbus_data;
  logic                   rsl_valid;
  logic [CTX_BITS-1:0]    rsl_ctx;
  logic                   rsl_hit;
  logic                   rsl_replay;
  logic                   rsl_tag_err;
  logic                   rsl_victim_dirty;
  logic [TAG_BITS-1:0]    rsl_victim_tag;
  logic                   rd_valid;
  logic                   rd_beat;
  logic                   rd_err;
  logic [CTX_BITS-1:0]    rd_ctx;
  logic [BEAT_BITS-1:0]   rd_data;
  logic                   err_tag_ce;
  logic                   err_data_ce;
  logic                   err_data_ue;
  logic [BANK_CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;

  l2c_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .standby          (standby),
    .init_done        (init_done),
    .idle             (idle),
    .req_valid        (req_valid),
    .req_op           (req_op),
    .req_set          (req_set),
    .req_tag          (req_tag),
    .req_ctx          (req_ctx),
    .wbus_data        (wbus_data),
    .rsl_valid        (rsl_valid),
    .rsl_ctx          (rsl_ctx),
    .rsl_hit          (rsl_hit),
    .rsl_replay       (rsl_replay),
    .rsl_tag_err      (rsl_tag_err),
    .rsl_victim_dirty (rsl_victim_dirty),
    .rsl_victim_tag   (rsl_victim_tag),
    .rd_valid         (rd_valid),
    .rd_beat          (rd_beat),
    .rd_err           (rd_err),
    .rd_ctx           (rd_ctx),
    .rd_data          (rd_data),
    .err_tag_ce       (err_tag_ce),
    .err_data_ce      (err_data_ce),
    .err_data_ue      (err_data_ue),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // =========================================================================
  // Model of the bank's contents
  // =========================================================================

  logic [TAG_BITS-1:0]  model_tag   [SETS][WAYS];
  bit                   model_valid [SETS][WAYS];
  bit                   model_dirty [SETS][WAYS];
  logic [LINE_BITS-1:0] model_line  [SETS][WAYS];
  logic [6:0]           model_plru  [SETS];

  result_t              expected_result [int];
  beat_t                expected_beat   [int];
  logic [BEAT_BITS-1:0] write_plan      [int];

  int                  cycle;
  int                  failures;
  int                  checked_results;
  int                  checked_beats;
  int                  count_hits;
  int                  count_victims;
  int                  count_standby;
  logic [CTX_BITS-1:0] next_ctx;

  function automatic int plru_victim(int set);
    logic [6:0] tree;
    int         way;
    tree = model_plru[set];
    way  = tree[0] ? 4 : 0;
    if (tree[0]) begin
      way += tree[2] ? 2 : 0;
    end else begin
      way += tree[1] ? 2 : 0;
    end
    way += tree[3 + way/2] ? 1 : 0;
    return way;
  endfunction

  function automatic void plru_touch(int set, int way);
    model_plru[set][0] = !way[2];
    model_plru[set][1 + way[2]] = !way[1];
    model_plru[set][3 + way/2] = !way[0];
  endfunction

  function automatic void expect_beats(int issue_cycle, logic [CTX_BITS-1:0] ctx, logic [LINE_BITS-1:0] line);
    expected_beat[issue_cycle + 7] = '{beat: 1'b0, err: 1'b0, data_ce: 1'b0, data_ue: 1'b0,
                                       ctx: ctx, data: line[BEAT_BITS-1:0]};
    expected_beat[issue_cycle + 8] = '{beat: 1'b1, err: 1'b0, data_ce: 1'b0, data_ue: 1'b0,
                                       ctx: ctx, data: line[LINE_BITS-1:BEAT_BITS]};
  endfunction

  // Expected outcome of a request without tag errors
  function automatic void model_access(int issue_cycle, logic [1:0] op, int set,
                                       logic [TAG_BITS-1:0] tag, logic [CTX_BITS-1:0] ctx,
                                       logic [LINE_BITS-1:0] line);
    result_t result;
    int      way;
    result = '{ctx: ctx, hit: 1'b0, replay: 1'b0, tag_err: 1'b0, victim_dirty: 1'b0,
               victim_tag: '0, tag_ce: 1'b0};
    way = -1;
    for (int index = 0; index < WAYS; index++) begin
      if (model_valid[set][index] && model_tag[set][index] == tag) begin
        way = index;
      end
    end
    result.hit = way >= 0;
    if (op == BANK_OP_READ) begin
      if (way >= 0) begin
        expect_beats(issue_cycle, ctx, model_line[set][way]);
        plru_touch(set, way);
        count_hits++;
      end
    end else begin
      if (way < 0) begin
        for (int index = WAYS - 1; index >= 0; index--) begin
          if (!model_valid[set][index]) begin
            way = index;
          end
        end
        if (way < 0) begin
          way = plru_victim(set);
        end
        if (model_valid[set][way] && model_dirty[set][way]) begin
          result.victim_dirty = 1'b1;
          result.victim_tag   = model_tag[set][way];
          expect_beats(issue_cycle, ctx, model_line[set][way]);
          count_victims++;
        end
      end
      model_tag[set][way]   = tag;
      model_valid[set][way] = 1'b1;
      model_dirty[set][way] = op == BANK_OP_WRITE;
      model_line[set][way]  = line;
      plru_touch(set, way);
      write_plan[issue_cycle + 4] = line[BEAT_BITS-1:0];
      write_plan[issue_cycle + 5] = line[LINE_BITS-1:BEAT_BITS];
    end
    expected_result[issue_cycle + 4] = result;
  endfunction

  // =========================================================================
  // Checks at every edge
  // =========================================================================

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    // The output registers start from random and are flushed by the third
    // edge with rst_n low.

    // Result, edge 4
    if (expected_result.exists(cycle)) begin
      result_t expected;
      expected = expected_result[cycle];
      checked_results++;
      if (rsl_valid !== 1'b1 || rsl_ctx !== expected.ctx || rsl_hit !== expected.hit
          || rsl_replay !== expected.replay || rsl_tag_err !== expected.tag_err
          || rsl_victim_dirty !== expected.victim_dirty || rsl_victim_tag !== expected.victim_tag
          || err_tag_ce !== expected.tag_ce) begin
        fail($sformatf("result: got v%b ctx%h h%b r%b te%b vd%b vt%h ce%b, expected ctx%h h%b r%b te%b vd%b vt%h ce%b",
                       rsl_valid, rsl_ctx, rsl_hit, rsl_replay, rsl_tag_err, rsl_victim_dirty,
                       rsl_victim_tag, err_tag_ce, expected.ctx, expected.hit, expected.replay,
                       expected.tag_err, expected.victim_dirty, expected.victim_tag, expected.tag_ce));
      end
      expected_result.delete(cycle);
    end else if (cycle > 3 && (rsl_valid !== 1'b0 || rsl_ctx !== '0 || rsl_hit !== 1'b0 || rsl_replay !== 1'b0
                 || rsl_tag_err !== 1'b0 || rsl_victim_dirty !== 1'b0 || rsl_victim_tag !== '0
                 || err_tag_ce !== 1'b0)) begin
      fail("result outputs not zero while no result is due");
    end

    // Read bus, edges 7 and 8
    if (expected_beat.exists(cycle)) begin
      beat_t expected;
      expected = expected_beat[cycle];
      checked_beats++;
      if (rd_valid !== 1'b1 || rd_beat !== expected.beat || rd_err !== expected.err
          || rd_ctx !== expected.ctx || err_data_ce !== expected.data_ce
          || err_data_ue !== expected.data_ue || (!expected.err && rd_data !== expected.data)) begin
        fail($sformatf("beat: got v%b b%b e%b ctx%h ce%b ue%b, expected b%b e%b ctx%h ce%b ue%b, data %s",
                       rd_valid, rd_beat, rd_err, rd_ctx, err_data_ce, err_data_ue, expected.beat,
                       expected.err, expected.ctx, expected.data_ce, expected.data_ue,
                       rd_data === expected.data ? "equal" : "differs"));
      end
      expected_beat.delete(cycle);
    end else if (cycle > 3 && (rd_valid !== 1'b0 || rd_beat !== 1'b0 || rd_err !== 1'b0 || rd_ctx !== '0
                 || rd_data !== '0 || err_data_ce !== 1'b0 || err_data_ue !== 1'b0)) begin
      fail("read bus outputs not zero while no beat is due");
    end

    // Macros quiet in standby
    if (standby === 1'b1) begin
      count_standby++;
      if (dut.tag_chip_enable !== 2'b00 || dut.beat0_chip_enable !== 2'b00
          || dut.beat1_chip_enable !== 2'b00 || dut.tag_clock_enable !== 1'b0
          || dut.beat0_clock_enable !== 1'b0 || dut.beat1_clock_enable !== 1'b0) begin
        fail("macro group active in standby");
      end
    end

    if (scan_out !== '0) begin
      fail("scan_out not held low");
    end
  end

  // =========================================================================
  // Stimulus helpers
  // =========================================================================

  // Inputs change just after an edge, so a request driven after edge c is
  // taken by the bank at edge c+1 and its result is seen at edge c+4.
  task automatic step();
    @(posedge clk);
    #0.1;
    req_valid = 1'b0;
    req_op    = 2'($urandom);
    req_set   = SET_BITS'($urandom);
    req_tag   = $urandom;
    req_ctx   = CTX_BITS'($urandom);
    for (int word = 0; word < BEAT_BITS / 32; word++) begin
      wbus_data[word*32 +: 32] = $urandom;
    end
    if (write_plan.exists(cycle)) begin
      wbus_data = write_plan[cycle];
      write_plan.delete(cycle);
    end
  endtask

  task automatic wait_cycles(int count);
    for (int index = 0; index < count; index++) begin
      step();
    end
  endtask

  task automatic drive(logic [1:0] op, int set, logic [TAG_BITS-1:0] tag, logic [CTX_BITS-1:0] ctx);
    req_valid = 1'b1;
    req_op    = op;
    req_set   = SET_BITS'(set);
    req_tag   = tag;
    req_ctx   = ctx;
  endtask

  function automatic logic [LINE_BITS-1:0] random_line();
    logic [LINE_BITS-1:0] line;
    for (int word = 0; word < LINE_BITS / 32; word++) begin
      line[word*32 +: 32] = $urandom;
    end
    return line;
  endfunction

  task automatic issue(logic [1:0] op, int set, logic [TAG_BITS-1:0] tag);
    drive(op, set, tag, next_ctx);
    model_access(cycle, op, set, tag, next_ctx, random_line());
    next_ctx++;
  endtask

  function automatic int find_way(int set, logic [TAG_BITS-1:0] tag);
    for (int way = 0; way < WAYS; way++) begin
      if (model_valid[set][way] && model_tag[set][way] == tag) begin
        return way;
      end
    end
    return -1;
  endfunction

  // Error injection through the macro models' fault hook
  task automatic inject(string target, int row, logic [255:0] mask);
    int claims_before;
    claims_before = l2c_fault_pkg::claims;
    l2c_fault_pkg::arm(target, row, mask);
    #0.001;
    if (l2c_fault_pkg::claims != claims_before + 1) begin
      fail($sformatf("fault for %s not claimed", target));
    end
  endtask

  task automatic flip_tag(int set, int way, logic [63:0] mask);
    inject($sformatf("u_tag%0d.u_macro", way / 4), set, 256'(mask) << ((way % 4) * 64));
  endtask

  task automatic flip_data(int macro, int row, logic [127:0] mask);
    inject($sformatf("u_data%0d.u_macro", macro), row, 256'(mask));
  endtask

  task automatic flip_check(int macro, int row, logic [31:0] mask);
    inject($sformatf("u_check%0d.u_macro", macro), row, 256'(mask));
  endtask

  function automatic logic [63:0] tag_slot(int set, int way);
    if (way < 4) begin
      return dut.u_tag0.u_macro.memory[set][way*64 +: 64];
    end
    return dut.u_tag1.u_macro.memory[set][(way-4)*64 +: 64];
  endfunction

  // =========================================================================
  // Test sequence
  // =========================================================================

  int                  set_free [SETS];
  int                  next_free;
  int                  issued;
  int                  done_cycle;
  int                  set;
  int                  way;
  int                  other_set;
  int                  other_way;
  int                  issue_cycle;
  logic [1:0]          op;
  logic [TAG_BITS-1:0] tag;
  logic [63:0]         slot_before;

  initial begin
    cycle           = 0;
    failures        = 0;
    checked_results = 0;
    checked_beats   = 0;
    count_hits      = 0;
    count_victims   = 0;
    count_standby   = 0;
    next_ctx        = '0;
    rst_n           = 1'b0;
    standby         = 1'b0;
    for (int index = 0; index < SETS; index++) begin
      model_plru[index] = '0;
      set_free[index]   = 0;
      for (int index_way = 0; index_way < WAYS; index_way++) begin
        model_valid[index][index_way] = 1'b0;
        model_dirty[index][index_way] = 1'b0;
      end
    end

    // Reset and tag sweep
    wait_cycles(5);
    rst_n = 1'b1;
    done_cycle = cycle;
    while (init_done !== 1'b1 && cycle < done_cycle + 200) begin
      if (idle !== 1'b0) begin
        fail("idle high during the sweep");
      end
      step();
    end
    if (cycle - done_cycle > 80) begin
      fail($sformatf("sweep took %0d cycles", cycle - done_cycle));
    end
    $display("sweep done %0d cycles after reset release", cycle - done_cycle);
    step();

    // Random traffic on four sets, with standby periods
    next_free = cycle;
    issued    = 0;
    while (issued < RANDOM_REQS) begin
      if (cycle >= next_free && $urandom_range(0, 99) < 70) begin
        set = $urandom_range(0, 3) * 17;
        if (cycle >= set_free[set]) begin
          case ($urandom_range(0, 3))
            0, 1:    op = BANK_OP_READ;
            2:       op = BANK_OP_WRITE;
            default: op = BANK_OP_FILL;
          endcase
          tag = 32'h00c0_0000 + set * 256 + $urandom_range(0, 11);
          issue(op, set, tag);
          set_free[set] = cycle + 4;
          next_free     = cycle + (op == BANK_OP_READ ? 2 : 4);
          issued++;
        end
      end else if (cycle >= next_free && $urandom_range(0, 99) < 2) begin
        while (idle !== 1'b1) begin
          step();
        end
        standby = 1'b1;
        wait_cycles($urandom_range(2, 8));
        standby   = 1'b0;
        next_free = cycle + 2;
      end
      step();
    end
    wait_cycles(12);

    // Data single error in beat 0, corrected on the way out
    set = 17;
    way = 0;
    while (!model_valid[set][way]) begin
      way++;
    end
    flip_data(way / 4 * 4, set * 4 + way % 4, 128'(1) << 9);
    issue_cycle = cycle;
    issue(BANK_OP_READ, set, model_tag[set][way]);
    expected_beat[issue_cycle + 7].data_ce = 1'b1;
    wait_cycles(12);
    flip_data(way / 4 * 4, set * 4 + way % 4, 128'(1) << 9);

    // Check bit single error in beat 1
    flip_check(way / 4 * 2 + 1, set * 4 + way % 4, 32'(1) << 20);
    issue_cycle = cycle;
    issue(BANK_OP_READ, set, model_tag[set][way]);
    expected_beat[issue_cycle + 8].data_ce = 1'b1;
    wait_cycles(12);
    flip_check(way / 4 * 2 + 1, set * 4 + way % 4, 32'(1) << 20);

    // Data double error in beat 1
    flip_data(way / 4 * 4 + 3, set * 4 + way % 4, 128'(3) << 70);
    issue_cycle = cycle;
    issue(BANK_OP_READ, set, model_tag[set][way]);
    expected_beat[issue_cycle + 8].data_ue = 1'b1;
    expected_beat[issue_cycle + 8].err     = 1'b1;
    wait_cycles(12);
    flip_data(way / 4 * 4 + 3, set * 4 + way % 4, 128'(3) << 70);

    // Tag single error: the read and a read two cycles behind it replay
    set       = 34;
    way       = 7;
    other_set = 51;
    other_way = 0;
    while (!model_valid[set][way]) begin
      way = (way + 1) % WAYS;
    end
    while (!model_valid[other_set][other_way]) begin
      other_way++;
    end
    slot_before = tag_slot(set, way);
    flip_tag(set, way, 64'(1) << 5);
    issue_cycle = cycle;
    drive(BANK_OP_READ, set, model_tag[set][way], 8'h5a);
    expected_result[issue_cycle + 4] = '{ctx: 8'h5a, hit: 1'b0, replay: 1'b1, tag_err: 1'b0,
                                         victim_dirty: 1'b0, victim_tag: '0, tag_ce: 1'b1};
    wait_cycles(2);
    drive(BANK_OP_READ, other_set, model_tag[other_set][other_way], 8'h5b);
    expected_result[issue_cycle + 6] = '{ctx: 8'h5b, hit: 1'b0, replay: 1'b1, tag_err: 1'b0,
                                         victim_dirty: 1'b0, victim_tag: '0, tag_ce: 1'b0};
    wait_cycles(8);
    if (tag_slot(set, way) !== slot_before) begin
      fail("tag single error not corrected in the array");
    end
    issue(BANK_OP_READ, set, model_tag[set][way]);
    wait_cycles(2);
    issue(BANK_OP_READ, other_set, model_tag[other_set][other_way]);
    wait_cycles(12);

    // Tag single error in a check bit, met by a write: replayed, then done
    set = 0;
    way = 3;
    while (!model_valid[set][way]) begin
      way = (way + 1) % WAYS;
    end
    slot_before = tag_slot(set, way);
    flip_tag(set, way, 64'(1) << 36);
    issue_cycle = cycle;
    drive(BANK_OP_WRITE, set, 32'h00ff_0001, 8'h61);
    expected_result[issue_cycle + 4] = '{ctx: 8'h61, hit: 1'b0, replay: 1'b1, tag_err: 1'b0,
                                         victim_dirty: 1'b0, victim_tag: '0, tag_ce: 1'b1};
    wait_cycles(8);
    if (tag_slot(set, way) !== slot_before) begin
      fail("tag check bit error not corrected in the array");
    end
    issue(BANK_OP_WRITE, set, 32'h00ff_0001);
    wait_cycles(8);
    issue(BANK_OP_READ, set, 32'h00ff_0001);
    wait_cycles(12);

    // Tag double error met by a read: error beats, way invalidated
    set = 51;
    way = 2;
    while (!model_valid[set][way]) begin
      way = (way + 1) % WAYS;
    end
    flip_tag(set, way, (64'(1) << 1) | (64'(1) << 30));
    issue_cycle = cycle;
    drive(BANK_OP_READ, set, model_tag[set][way], 8'h70);
    expected_result[issue_cycle + 4] = '{ctx: 8'h70, hit: 1'b0, replay: 1'b0, tag_err: 1'b1,
                                         victim_dirty: 1'b0, victim_tag: '0, tag_ce: 1'b0};
    expected_beat[issue_cycle + 7] = '{beat: 1'b0, err: 1'b1, data_ce: 1'b0, data_ue: 1'b0,
                                       ctx: 8'h70, data: '0};
    expected_beat[issue_cycle + 8] = '{beat: 1'b1, err: 1'b1, data_ce: 1'b0, data_ue: 1'b0,
                                       ctx: 8'h70, data: '0};
    model_valid[set][way] = 1'b0;
    wait_cycles(8);
    if (tag_slot(set, way) !== '0) begin
      fail("way with a tag double error not invalidated");
    end
    issue(BANK_OP_READ, set, model_tag[set][way]);
    wait_cycles(12);

    // Tag double error met by a write miss in a full set: that way is taken
    set = 17;
    for (int index = 0; index < WAYS; index++) begin
      if (!model_valid[set][index]) begin
        issue(BANK_OP_FILL, set, 32'h00ee_0000 + index);
        wait_cycles(4);
      end
    end
    wait_cycles(4);
    way = 5;
    flip_tag(set, way, (64'(1) << 33) | (64'(1) << 40));
    model_valid[set][way] = 1'b0;
    issue_cycle = cycle;
    issue(BANK_OP_WRITE, set, 32'h00dd_0000);
    expected_result[issue_cycle + 4].tag_err = 1'b1;
    wait_cycles(8);
    if (find_way(set, 32'h00dd_0000) != way) begin
      fail("model did not choose the invalidated way");
    end
    issue(BANK_OP_READ, set, 32'h00dd_0000);
    wait_cycles(12);

    // Back-to-back reads, one every two cycles across four sets
    for (int index = 0; index < 16; index++) begin
      set = (index % 4) * 17;
      way = index % WAYS;
      if (model_valid[set][way]) begin
        issue(BANK_OP_READ, set, model_tag[set][way]);
      end
      wait_cycles(2);
    end
    wait_cycles(12);

    // Summary
    if (idle !== 1'b1) begin
      fail("bank not idle at the end");
    end
    if (expected_result.num() != 0 || expected_beat.num() != 0) begin
      fail("expected outputs never seen");
    end
    $display("results %0d, beats %0d, read hits %0d, dirty victims %0d, standby cycles %0d",
             checked_results, checked_beats, count_hits, count_victims, count_standby);
    if (failures == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL, %0d failures", failures);
    end
    $finish;
  end

endmodule
