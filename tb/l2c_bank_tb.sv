// ===========================================================================
// l2c_bank_tb.sv  Bank partition bench at the bank's own ports
// ===========================================================================

`timescale 1ns/1ps

module l2c_bank_tb;

  import l2c_pkg::*;

  // ==========================================================================
  // Clock, reset and run selection
  // ==========================================================================

  localparam int LAST_EDGE       = 12;
  localparam int INIT_CYCLES     = 80;
  localparam int WATCHDOG_CYCLES = 20000;

  real   period_ns = 0.980;
  string test_name = "reset_pulse";

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // ==========================================================================
  // Bank
  // ==========================================================================

  logic                   standby     = 1'b0;
  logic                   init_done;
  logic                   idle;
  logic                   req_valid   = 1'b0;
  logic [1:0]             req_op      = '0;
  logic [SET_BITS-1:0]    req_set     = '0;
  logic [TAG_BITS-1:0]    req_tag     = '0;
  logic [CTX_BITS-1:0]    req_ctx     = '0;
  logic [BEAT_BITS-1:0]   wbus_data   = '0;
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
  logic                   scan_en     = 1'b0;
  logic [BANK_CHAINS-1:0] scan_in     = '0;
  logic [BANK_CHAINS-1:0] scan_out;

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
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Samples and checks
  // ==========================================================================

  // Outputs between two edges
  typedef struct {
    logic                 rsl_valid;
    logic [CTX_BITS-1:0]  rsl_ctx;
    logic                 rsl_hit;
    logic                 rsl_replay;
    logic                 rsl_tag_err;
    logic                 rsl_victim_dirty;
    logic [TAG_BITS-1:0]  rsl_victim_tag;
    logic                 rd_valid;
    logic                 rd_beat;
    logic                 rd_err;
    logic [CTX_BITS-1:0]  rd_ctx;
    logic [BEAT_BITS-1:0] rd_data;
    logic                 err_tag_ce;
    logic                 err_data_ce;
    logic                 err_data_ue;
    logic                 init_done;
    logic                 idle;
  } sample_t;

  sample_t samples [LAST_EDGE + 1];

  function automatic sample_t sample_outputs();
    sample_t now;
    now.rsl_valid        = rsl_valid;
    now.rsl_ctx          = rsl_ctx;
    now.rsl_hit          = rsl_hit;
    now.rsl_replay       = rsl_replay;
    now.rsl_tag_err      = rsl_tag_err;
    now.rsl_victim_dirty = rsl_victim_dirty;
    now.rsl_victim_tag   = rsl_victim_tag;
    now.rd_valid         = rd_valid;
    now.rd_beat          = rd_beat;
    now.rd_err           = rd_err;
    now.rd_ctx           = rd_ctx;
    now.rd_data          = rd_data;
    now.err_tag_ce       = err_tag_ce;
    now.err_data_ce      = err_data_ce;
    now.err_data_ue      = err_data_ue;
    now.init_done        = init_done;
    now.idle             = idle;
    return now;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    $finish;
  endfunction

  // Every rd_*, rsl_* and err_* output zero
  function automatic bit outputs_quiet(sample_t now);
    return !(now.rsl_valid | now.rsl_hit | now.rsl_replay | now.rsl_tag_err | now.rsl_victim_dirty
             | (|now.rsl_ctx) | (|now.rsl_victim_tag)
             | now.rd_valid | now.rd_beat | now.rd_err | (|now.rd_ctx) | (|now.rd_data)
             | now.err_tag_ce | now.err_data_ce | now.err_data_ue);
  endfunction

  // Zero while valid low
  function automatic void check_idle_fields(sample_t now, string where);
    if (!now.rsl_valid && (now.rsl_hit | now.rsl_replay | now.rsl_tag_err | now.rsl_victim_dirty
                           | (|now.rsl_ctx) | (|now.rsl_victim_tag))) begin
      fail($sformatf("%s: rsl fields nonzero while rsl_valid is low", where));
    end
    if (!now.rd_valid && (now.rd_beat | now.rd_err | (|now.rd_ctx) | (|now.rd_data))) begin
      fail($sformatf("%s: rd fields nonzero while rd_valid is low", where));
    end
    if (now.err_tag_ce | now.err_data_ce | now.err_data_ue) begin
      fail($sformatf("%s: err pulse without an injected single or data error", where));
    end
  endfunction

  // Quiet cycles
  task automatic quiet_cycles(input int count, input string where);
    repeat (count) begin
      @(negedge clk);
      if (!outputs_quiet(sample_outputs())) begin
        fail($sformatf("%s: rd, rsl or err output with no request in flight", where));
      end
    end
  endtask

  // Tag clearing, then idle
  task automatic wait_init_done(input string where);
    int waited;
    waited = 0;
    while (!init_done) begin
      quiet_cycles(1, where);
      waited++;
      if (waited > INIT_CYCLES) begin
        fail($sformatf("%s: init_done not high %0d cycles after rst_n rose", where, INIT_CYCLES));
      end
    end
    quiet_cycles(2, where);
    if (!idle) begin
      fail($sformatf("%s: idle low after init_done with no request", where));
    end
  endtask

  // Reset of several cycles
  task automatic long_reset(input string where);
    @(negedge clk);
    rst_n = 1'b0;
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(negedge clk);
      if (edge_index >= 3 && !outputs_quiet(sample_outputs())) begin
        fail($sformatf("%s: rd, rsl or err output from the third edge of reset", where));
      end
      if (edge_index >= 3 && init_done) begin
        fail($sformatf("%s: init_done high during reset", where));
      end
    end
    rst_n = 1'b1;
    wait_init_done(where);
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  // One request from edge 1 to LAST_EDGE. Inputs change after a falling
  // edge; samples[n] holds the outputs between edges n and n+1. rst_n is low
  // at pulse_edge alone (0 for none).
  task automatic request(input logic [1:0] op, input logic [SET_BITS-1:0] set, input logic [TAG_BITS-1:0] tag,
                         input logic [CTX_BITS-1:0] request_context, input logic [BEAT_BITS-1:0] beat0,
                         input logic [BEAT_BITS-1:0] beat1, input int pulse_edge);
    @(negedge clk);
    req_valid = 1'b1;
    req_op    = op;
    req_set   = set;
    req_tag   = tag;
    req_ctx   = request_context;

    for (int edge_index = 2; edge_index <= LAST_EDGE; edge_index++) begin
      @(negedge clk);
      samples[edge_index] = sample_outputs();
      req_valid = 1'b0;
      req_op    = '0;
      req_set   = '0;
      req_tag   = '0;
      req_ctx   = '0;
      wbus_data = '0;
      if (op != BANK_OP_READ && edge_index == 5) begin
        wbus_data = beat0;
      end
      if (op != BANK_OP_READ && edge_index == 6) begin
        wbus_data = beat1;
      end
      rst_n = !(edge_index + 1 == pulse_edge);
    end
  endtask

  // Result at edge 4 alone
  function automatic void check_result(input logic [CTX_BITS-1:0] request_context, input logic hit,
                                       input logic tag_err, string where);
    for (int edge_index = 2; edge_index <= LAST_EDGE; edge_index++) begin
      if (samples[edge_index].rsl_valid != (edge_index == 4)) begin
        fail($sformatf("%s: rsl_valid %b between edges %0d and %0d", where, samples[edge_index].rsl_valid,
                       edge_index, edge_index + 1));
      end
    end
    if (samples[4].rsl_ctx != request_context) begin
      fail($sformatf("%s: rsl_ctx %h, expected %h", where, samples[4].rsl_ctx, request_context));
    end
    if (samples[4].rsl_hit != hit) begin
      fail($sformatf("%s: rsl_hit %b, expected %b", where, samples[4].rsl_hit, hit));
    end
    if (samples[4].rsl_replay) begin
      fail($sformatf("%s: rsl_replay with no single tag error", where));
    end
    if (samples[4].rsl_tag_err != tag_err) begin
      fail($sformatf("%s: rsl_tag_err %b, expected %b", where, samples[4].rsl_tag_err, tag_err));
    end
    if (samples[4].rsl_victim_dirty) begin
      fail($sformatf("%s: rsl_victim_dirty with only clean lines in the set", where));
    end
  endfunction

  // Beats at edges 7 and 8, or none
  function automatic void check_beats(input logic [CTX_BITS-1:0] request_context, input bit beats, input logic error,
                                      input logic [BEAT_BITS-1:0] beat0, input logic [BEAT_BITS-1:0] beat1,
                                      string where);
    for (int edge_index = 2; edge_index <= LAST_EDGE; edge_index++) begin
      sample_t now;
      now = samples[edge_index];
      check_idle_fields(now, $sformatf("%s, edge %0d", where, edge_index));
      if (now.rd_valid != (beats && (edge_index == 7 || edge_index == 8))) begin
        fail($sformatf("%s: rd_valid %b between edges %0d and %0d", where, now.rd_valid,
                       edge_index, edge_index + 1));
      end
      if (now.rd_valid && now.rd_beat != (edge_index == 8)) begin
        fail($sformatf("%s: rd_beat %b after edge %0d", where, now.rd_beat, edge_index));
      end
      if (now.rd_valid && now.rd_ctx != request_context) begin
        fail($sformatf("%s: rd_ctx %h, expected %h", where, now.rd_ctx, request_context));
      end
      if (now.rd_valid && now.rd_err != error) begin
        fail($sformatf("%s: rd_err %b on beat %0d", where, now.rd_err, now.rd_beat));
      end

      // Data of an error beat is undefined
      if (now.rd_valid && !error && now.rd_data != (now.rd_beat ? beat1 : beat0)) begin
        fail($sformatf("%s: beat %0d data %h, expected %h", where, now.rd_beat, now.rd_data,
                       now.rd_beat ? beat1 : beat0));
      end
    end
    if (!samples[LAST_EDGE].idle) begin
      fail($sformatf("%s: idle low after the request", where));
    end
  endfunction

  // Read, write or fill with every check of a clean set
  task automatic checked_request(input logic [1:0] op, input logic [SET_BITS-1:0] set,
                                 input logic [TAG_BITS-1:0] tag, input logic [CTX_BITS-1:0] request_context,
                                 input logic hit, input logic [BEAT_BITS-1:0] beat0,
                                 input logic [BEAT_BITS-1:0] beat1, input string where);
    request(op, set, tag, request_context, beat0, beat1, 0);
    check_result(request_context, hit, 1'b0, where);
    check_beats(request_context, op == BANK_OP_READ && hit, 1'b0, beat0, beat1, where);
  endtask

  // Tag double error in way 0, which the first fill of an empty set takes
  task automatic flip_tag_way0(input logic [SET_BITS-1:0] set);
    int unsigned claims;
    claims = l2c_fault_pkg::claims;
    @(negedge clk);
    l2c_fault_pkg::arm("dut.u_tag0.u_macro", 32'(set), 256'h3);
    quiet_cycles(2, "fault");
    if (l2c_fault_pkg::claims == claims) begin
      fail("fault: no macro took the fault for dut.u_tag0.u_macro");
    end
  endtask

  // ==========================================================================
  // Run: reset_pulse
  // ==========================================================================

  // The datasheet (Section 7) clears the outputs from the third edge of a
  // reset, counted from the first edge that samples rst_n low, and leaves a
  // reset of one edge otherwise open. This bench reads it as a reset like
  // any other: from the third edge on, no rd, rsl or err output of a request
  // accepted before it, init_done low until the tags are cleared again, and
  // the cache empty afterwards. Before the third edge, a result or beat may
  // still leave but must be the request's own.
  task automatic pulse_checks(input int pulse_edge, input logic [CTX_BITS-1:0] request_context, input string where);
    for (int edge_index = 2; edge_index <= LAST_EDGE; edge_index++) begin
      sample_t now;
      now = samples[edge_index];
      if (edge_index >= pulse_edge + 2) begin
        if (!outputs_quiet(now)) begin
          fail($sformatf("%s: rd, rsl or err output at edge %0d, after a reset at edge %0d", where,
                         edge_index, pulse_edge));
        end
        if (now.init_done) begin
          fail($sformatf("%s: init_done high at edge %0d, after a reset at edge %0d", where, edge_index,
                         pulse_edge));
        end
        continue;
      end

      // Fields beside a low valid are free until the third edge
      if (now.rsl_valid && (edge_index != 4 || now.rsl_ctx != request_context || !now.rsl_tag_err || now.rsl_hit
                            || now.rsl_replay)) begin
        fail($sformatf("%s: wrong result at edge %0d before the reset acted", where, edge_index));
      end
      if (now.rd_valid && (edge_index < 7 || now.rd_beat != (edge_index == 8) || now.rd_ctx != request_context
                           || !now.rd_err)) begin
        fail($sformatf("%s: wrong beat at edge %0d before the reset acted", where, edge_index));
      end
    end

    // Result before the reset
    if (pulse_edge > 4 && !(samples[4].rsl_valid && samples[4].rsl_tag_err)) begin
      fail($sformatf("%s: no rsl_tag_err result at edge 4 before a reset at edge %0d", where, pulse_edge));
    end
  endtask

  // One round: fill, hit, tag double error, then the error read with rst_n
  // low at pulse_edge alone (0 for none)
  task automatic pulse_round(input int pulse_edge);
    logic [SET_BITS-1:0]  set;
    logic [TAG_BITS-1:0]  tag;
    logic [CTX_BITS-1:0]  request_context;
    logic [BEAT_BITS-1:0] beat0;
    logic [BEAT_BITS-1:0] beat1;
    string                where;

    set     = SET_BITS'(5 + 9 * pulse_edge);
    tag     = 32'hC0DE_0000 + 32'(pulse_edge * 32'h1357);
    request_context = CTX_BITS'(8'h40 + pulse_edge);
    beat0   = {8{32'hA5A5_0000 + 32'(pulse_edge)}};
    beat1   = {8{32'h5A5A_0000 + 32'(pulse_edge)}};
    where   = $sformatf("reset at edge %0d", pulse_edge);

    long_reset({where, ", power-on"});

    // Miss, fill, hit
    checked_request(BANK_OP_READ, set, tag, request_context, 1'b0, '0, '0, {where, ", read of an empty set"});
    checked_request(BANK_OP_FILL, set, tag, request_context + 8'h10, 1'b0, beat0, beat1, {where, ", fill"});
    checked_request(BANK_OP_READ, set, tag, request_context + 8'h20, 1'b1, beat0, beat1, {where, ", read hit"});

    // Error read
    flip_tag_way0(set);
    request(BANK_OP_READ, set, tag, request_context, '0, '0, pulse_edge);

    if (pulse_edge == 0) begin
      check_result(request_context, 1'b0, 1'b1, {where, ", tag double error"});
      check_beats(request_context, 1'b1, 1'b1, '0, '0, {where, ", tag double error"});

      // Way invalidated
      checked_request(BANK_OP_READ, set, tag, request_context, 1'b0, '0, '0, {where, ", read after the error"});
    end
    else begin
      pulse_checks(pulse_edge, request_context, where);
      wait_init_done({where, ", tag clearing"});

      // Cache empty
      checked_request(BANK_OP_READ, set, tag, request_context, 1'b0, '0, '0, {where, ", read after the reset"});
    end
  endtask

  // Pulses from the edge after the request's lookup to the edge of beat 0
  task automatic test_reset_pulse();
    pulse_round(0);
    for (int pulse_edge = 3; pulse_edge <= 7; pulse_edge++) begin
      pulse_round(pulse_edge);
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    #0.001;
    case (test_name)
      "reset_pulse": test_reset_pulse();
      default:       fail($sformatf("no run named %s", test_name));
    endcase
    if (l2c_fault_pkg::armed) begin
      fail($sformatf("no macro claimed the fault for %s", l2c_fault_pkg::target));
    end
    $display("run %s: %0d cycles", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #0.001;
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: %0d cycles", WATCHDOG_CYCLES));
  end

endmodule
