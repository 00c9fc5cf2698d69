// ===========================================================================
// mutant_90.sv  Arbiter against its copy with mutant 90
// ===========================================================================

module mutant_90
  import l2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       head_valid,
  input  logic                       head_op,
  input  logic [LINE_ADDR_BITS-1:0]  head_addr,
  input  logic [CORE_ID_BITS-1:0]    head_id,
  input  logic                       head_beat,
  input  logic                       dab_head_match,
  input  logic                       dab_alloc_ok,
  input  logic [4:0]                 dab_alloc_entry,
  input  logic                       writeback_has_pred,
  input  logic                       cand_valid,
  input  logic [4:0]                 cand_entry,
  input  logic                       cand_op,
  input  logic [15:0]                cand_key,
  input  logic [LINE_ADDR_BITS-1:0]  cand_addr,
  input  logic [CORE_ID_BITS-1:0]    cand_id,
  input  logic                       cand_wait,
  input  logic                       dab_waiting,
  input  logic                       mshr_head_match,
  input  logic [4:0]                 mshr_head_index,
  input  logic                       mshr_alloc_ok,
  input  logic [5:0]                 mshr_count,
  input  logic                       fill_cand_valid,
  input  logic [4:0]                 fill_cand_index,
  input  logic                       fill_cand_error,
  input  logic                       fill_cand_answer,
  input  logic [LINE_ADDR_BITS-1:0]  fill_cand_addr,
  input  logic [CORE_ID_BITS-1:0]    fill_cand_id,
  input  logic                       issue_credits_ok,
  input  logic [BANKS-1:0]           bank_awake,
  input  logic [BANKS-1:0]           rsl_valid,
  input  logic [BANKS*CTX_BITS-1:0]  rsl_ctx,
  input  logic [BANKS-1:0]           rsl_hit,
  input  logic [BANKS-1:0]           rsl_replay,
  input  logic [BANKS-1:0]           rsl_tag_err,
  input  logic [BANKS-1:0]           rsl_victim_dirty,
  input  logic [BANKS*TAG_BITS-1:0]  rsl_victim_tag,

  // Macro read data
  input  logic [BEAT_BITS-1:0]       fill_read_data,
  input  logic [BEAT_BITS-1:0]       data_read
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam int         STAGES    = 5;

  // Both copies
  l2c_arbiter #(.MSHR_ENTRIES(24)) original (
    .*,
    .head_take(), .dab_alloc_valid(), .dab_alloc_complete(), .dab_alloc_parked(),
    .dab_alloc_wait(), .dab_alloc_mshr(), .writeback_entry(), .complete_valid(),
    .complete_parked(), .complete_wait(), .complete_mshr(), .data_write_valid(),
    .data_write_row(), .data_read_valid(), .data_read_row(), .replay_issue(),
    .result_free(), .result_park(), .result_wait_any(), .result_entry(), .waiter_room(),
    .mshr_alloc_valid(), .mshr_alloc_addr(), .mshr_alloc_id(), .fill_issue_valid(),
    .fill_replay_valid(), .mshr_free_valid(), .mshr_result_index(), .fill_read_valid(),
    .fill_read_row(), .wbus_load(), .wbus_from_fill(), .answer_valid(), .answer_beat(),
    .answer_err(), .answer_id(), .credit_hold(), .credit_return(), .victim_valid(),
    .victim_addr(), .pipe_busy(), .pending(), .hit(), .miss(), .tag_uncorrectable(),
    .req_valid(), .req_op(), .req_set(), .req_tag(), .req_ctx()
  );

  l2c_arbiter_mutant #(.MSHR_ENTRIES(24)) mutant (
    .*,
    .head_take(), .dab_alloc_valid(), .dab_alloc_complete(), .dab_alloc_parked(),
    .dab_alloc_wait(), .dab_alloc_mshr(), .writeback_entry(), .complete_valid(),
    .complete_parked(), .complete_wait(), .complete_mshr(), .data_write_valid(),
    .data_write_row(), .data_read_valid(), .data_read_row(), .replay_issue(),
    .result_free(), .result_park(), .result_wait_any(), .result_entry(), .waiter_room(),
    .mshr_alloc_valid(), .mshr_alloc_addr(), .mshr_alloc_id(), .fill_issue_valid(),
    .fill_replay_valid(), .mshr_free_valid(), .mshr_result_index(), .fill_read_valid(),
    .fill_read_row(), .wbus_load(), .wbus_from_fill(), .answer_valid(), .answer_beat(),
    .answer_err(), .answer_id(), .credit_hold(), .credit_return(), .victim_valid(),
    .victim_addr(), .pipe_busy(), .pending(), .hit(), .miss(), .tag_uncorrectable(),
    .req_valid(), .req_op(), .req_set(), .req_tag(), .req_ctx()
  );

  // Write-bus register of each copy
  logic [BEAT_BITS-1:0] original_wbus;
  logic [BEAT_BITS-1:0] mutant_wbus;

  always_ff @(posedge clk) begin
    if (original.wbus_load) begin
      original_wbus <= original.wbus_from_fill ? fill_read_data : data_read;
    end
    if (mutant.wbus_load) begin
      mutant_wbus <= mutant.wbus_from_fill ? fill_read_data : data_read;
    end
  end

  // Cycles in which a bank takes a write's beats
  // A write or fill chosen in cycle t has its beat 0 on the write bus in
  // cycle t+5 and its beat 1 in t+6. The stages are cleared by rst_n as the
  // arbiter's are, because a bank never sees a write that the reset caught.
  logic [STAGES:0] write_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_stage <= '0;
    end else begin
      write_stage <= {write_stage[STAGES-1:0], original.credit_hold};
    end
  end

  // Compared outputs
  always_comb begin
    assert (original.head_take          == mutant.head_take);
    assert (original.dab_alloc_valid    == mutant.dab_alloc_valid);
    assert (original.dab_alloc_complete == mutant.dab_alloc_complete);
    assert (original.dab_alloc_parked   == mutant.dab_alloc_parked);
    assert (original.dab_alloc_wait     == mutant.dab_alloc_wait);
    assert (original.dab_alloc_mshr     == mutant.dab_alloc_mshr);
    assert (original.writeback_entry    == mutant.writeback_entry);
    assert (original.complete_valid     == mutant.complete_valid);
    assert (original.complete_parked    == mutant.complete_parked);
    assert (original.complete_wait      == mutant.complete_wait);
    assert (original.complete_mshr      == mutant.complete_mshr);
    assert (original.data_write_valid   == mutant.data_write_valid);
    assert (original.data_write_row     == mutant.data_write_row);
    assert (original.replay_issue       == mutant.replay_issue);
    assert (original.result_free        == mutant.result_free);
    assert (original.result_park        == mutant.result_park);
    assert (original.result_wait_any    == mutant.result_wait_any);
    assert (original.result_entry       == mutant.result_entry);
    assert (original.waiter_room        == mutant.waiter_room);
    assert (original.mshr_alloc_valid   == mutant.mshr_alloc_valid);
    assert (original.mshr_alloc_addr    == mutant.mshr_alloc_addr);
    assert (original.mshr_alloc_id      == mutant.mshr_alloc_id);
    assert (original.fill_issue_valid   == mutant.fill_issue_valid);
    assert (original.fill_replay_valid  == mutant.fill_replay_valid);
    assert (original.mshr_free_valid    == mutant.mshr_free_valid);
    assert (original.mshr_result_index  == mutant.mshr_result_index);
    assert (original.answer_valid       == mutant.answer_valid);
    assert (original.answer_beat        == mutant.answer_beat);
    assert (original.answer_err         == mutant.answer_err);
    assert (original.answer_id          == mutant.answer_id);
    assert (original.credit_hold        == mutant.credit_hold);
    assert (original.credit_return      == mutant.credit_return);
    assert (original.victim_valid       == mutant.victim_valid);
    assert (original.victim_addr        == mutant.victim_addr);
    assert (original.pipe_busy          == mutant.pipe_busy);
    assert (original.pending            == mutant.pending);
    assert (original.hit                == mutant.hit);
    assert (original.miss               == mutant.miss);
    assert (original.tag_uncorrectable  == mutant.tag_uncorrectable);
    assert (original.req_valid          == mutant.req_valid);
    assert (original.req_op             == mutant.req_op);
    assert (original.req_set            == mutant.req_set);
    assert (original.req_tag            == mutant.req_tag);
    assert (original.req_ctx            == mutant.req_ctx);
  end

  // Macro reads
  // A macro's port clock runs only with its read enable, so a row matters
  // only in a cycle with the enable.
  always_comb begin
    assert (original.fill_read_valid == mutant.fill_read_valid);
    assert (original.data_read_valid == mutant.data_read_valid);
    if (original.fill_read_valid) begin
      assert (original.fill_read_row == mutant.fill_read_row);
    end
    if (original.data_read_valid) begin
      assert (original.data_read_row == mutant.data_read_row);
    end
  end

  // Write bus at the banks
  always_comb begin
    if (write_stage[STAGES-1] || write_stage[STAGES]) begin
      assert (original_wbus == mutant_wbus);
    end
  end

  // Lemma of equal state
  always_comb begin
    assert (original.stage_valid      == mutant.stage_valid);
    assert (original.stage_bankop     == mutant.stage_bankop);
    assert (original.stage_answer     == mutant.stage_answer);
    assert (original.stage_waiter     == mutant.stage_waiter);
    assert (original.rbus_table       == mutant.rbus_table);
    assert (original.resp_table       == mutant.resp_table);
    assert (original.wbus_table       == mutant.wbus_table);
    assert (original.rsl_valid_q      == mutant.rsl_valid_q);
    assert (original.rsl_hit_q        == mutant.rsl_hit_q);
    assert (original.rsl_replay_q     == mutant.rsl_replay_q);
    assert (original.rsl_tag_err_q    == mutant.rsl_tag_err_q);
    assert (original.rsl_dirty_q      == mutant.rsl_dirty_q);
    assert (original.rsl_victim_tag_q == mutant.rsl_victim_tag_q);
    assert (original.rsl_ctx_q        == mutant.rsl_ctx_q);
    for (int k = 0; k < STAGES; k++) begin
      assert (original.stage_kind[k]  == mutant.stage_kind[k]);
      assert (original.stage_addr[k]  == mutant.stage_addr[k]);
      assert (original.stage_entry[k] == mutant.stage_entry[k]);
      assert (original.stage_mshr[k]  == mutant.stage_mshr[k]);
      assert (original.stage_id[k]    == mutant.stage_id[k]);
    end
  end

  // Lemma of bank spacing
  always_comb begin
    for (int k = 0; k < STAGES - 1; k++) begin
      assert (!(original.stage_bankop[k] && original.stage_bankop[k+1]));
    end
  end

endmodule
