// ===========================================================================
// mutant_108.sv  Buffer and arbiter against their copy with mutant 108
// ===========================================================================

// ---------------------------------------------------------------------------
// Buffer and arbiter, wired as in the top
// ---------------------------------------------------------------------------
module mutant_108_pair
  import l2c_pkg::*;
#(
  parameter bit MUTATED = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Input slots
  input  logic                       head_valid,
  input  logic                       head_op,
  input  logic [LINE_ADDR_BITS-1:0]  head_addr,
  input  logic [CORE_ID_BITS-1:0]    head_id,
  input  logic                       head_beat,
  input  logic [BEAT_BITS-1:0]       head_wdata,
  input  logic [15:0]                skid_key,
  input  logic [15:0]                core_key,
  input  logic                       head_load,
  input  logic                       head_from_skid,
  input  logic                       skid_load,
  output logic                       head_take,
  output logic [5:0]                 dab_free_after,

  // Miss-status registers
  input  logic                       mshr_head_match,
  input  logic [4:0]                 mshr_head_index,
  input  logic                       mshr_alloc_ok,
  input  logic [4:0]                 mshr_alloc_index,
  input  logic [5:0]                 mshr_count,
  output logic                       mshr_alloc_valid,
  output logic [LINE_ADDR_BITS-1:0]  mshr_alloc_addr,
  output logic [CORE_ID_BITS-1:0]    mshr_alloc_id,
  input  logic                       fill_cand_valid,
  input  logic [4:0]                 fill_cand_index,
  input  logic                       fill_cand_error,
  input  logic                       fill_cand_answer,
  input  logic [LINE_ADDR_BITS-1:0]  fill_cand_addr,
  input  logic [CORE_ID_BITS-1:0]    fill_cand_id,
  output logic                       fill_issue_valid,
  output logic                       fill_replay_valid,
  output logic                       mshr_free_valid,
  output logic [4:0]                 mshr_result_index,

  // Fill buffer, write bus and answers
  output logic                       fill_read_valid,
  output logic [5:0]                 fill_read_row,
  output logic                       wbus_load,
  output logic                       wbus_from_fill,
  output logic [BEAT_BITS-1:0]       data_read,
  output logic                       answer_valid,
  output logic                       answer_beat,
  output logic                       answer_err,
  output logic [CORE_ID_BITS-1:0]    answer_id,

  // Mesh credits and victims
  input  logic                       issue_credits_ok,
  output logic                       credit_hold,
  output logic                       credit_return,
  output logic                       victim_valid,
  output logic [LINE_ADDR_BITS-1:0]  victim_addr,

  // Sleep controller and counts
  input  logic [BANKS-1:0]           bank_awake,
  output logic [BANKS-1:0]           pipe_busy,
  output logic [BANKS-1:0]           pending,
  output logic [BANKS-1:0]           parked_for_bank,
  output logic [5:0]                 dab_count,
  output logic                       hit,
  output logic                       miss,
  output logic                       tag_uncorrectable,

  // Banks
  output logic [BANKS-1:0]           req_valid,
  output logic [1:0]                 req_op,
  output logic [SET_BITS-1:0]        req_set,
  output logic [TAG_BITS-1:0]        req_tag,
  output logic [CTX_BITS-1:0]        req_ctx,
  input  logic [BANKS-1:0]           rsl_valid,
  input  logic [BANKS*CTX_BITS-1:0]  rsl_ctx,
  input  logic [BANKS-1:0]           rsl_hit,
  input  logic [BANKS-1:0]           rsl_replay,
  input  logic [BANKS-1:0]           rsl_tag_err,
  input  logic [BANKS-1:0]           rsl_victim_dirty,
  input  logic [BANKS*TAG_BITS-1:0]  rsl_victim_tag
);

  // Links between the two
  logic                      dab_head_match;
  logic                      dab_alloc_ok;
  logic [4:0]                dab_alloc_entry;
  logic                      dab_alloc_valid;
  logic                      dab_alloc_complete;
  logic                      dab_alloc_parked;
  logic                      dab_alloc_wait;
  logic [4:0]                dab_alloc_mshr;
  logic [4:0]                writeback_entry;
  logic                      writeback_has_pred;
  logic                      complete_valid;
  logic                      complete_parked;
  logic                      complete_wait;
  logic [4:0]                complete_mshr;
  logic                      data_write_valid;
  logic [5:0]                data_write_row;
  logic                      data_read_valid;
  logic [5:0]                data_read_row;
  logic                      cand_valid;
  logic [4:0]                cand_entry;
  logic                      cand_op;
  logic [15:0]               cand_key;
  logic [LINE_ADDR_BITS-1:0] cand_addr;
  logic [CORE_ID_BITS-1:0]   cand_id;
  logic                      cand_wait;
  logic                      replay_issue;
  logic                      result_free;
  logic                      result_park;
  logic                      result_wait_any;
  logic [4:0]                result_entry;
  logic                      dab_waiting;
  logic                      waiter_room;

  // The changed pair takes both changed copies. Either branch has the same
  // block name, so a path into the pair is the same in both.
  if (MUTATED) begin : g_arbiter
    l2c_arbiter_mutant #(.MSHR_ENTRIES(24)) u_arbiter (.*);
  end else begin : g_arbiter
    l2c_arbiter #(.MSHR_ENTRIES(24)) u_arbiter (.*);
  end

  if (MUTATED) begin : g_dab
    l2c_dab_mutant u_dab (
      .*,
      .head_key       (head_addr[15:0]),
      .head_key_match (dab_head_match),
      .alloc_ok       (dab_alloc_ok),
      .alloc_entry    (dab_alloc_entry),
      .free_after     (dab_free_after),
      .alloc_valid    (dab_alloc_valid),
      .alloc_op       (head_op),
      .alloc_addr     (head_addr),
      .alloc_id       (head_id),
      .alloc_complete (dab_alloc_complete),
      .alloc_parked   (dab_alloc_parked),
      .alloc_wait     (dab_alloc_wait),
      .alloc_mshr     (dab_alloc_mshr),
      .data_write     (head_wdata),
      .mshr_alloc_key (mshr_alloc_addr[15:0]),
      .mshr_free_index(mshr_result_index),
      .waiting        (dab_waiting),
      .count          (dab_count)
    );
  end else begin : g_dab
    l2c_dab u_dab (
      .*,
      .head_key       (head_addr[15:0]),
      .head_key_match (dab_head_match),
      .alloc_ok       (dab_alloc_ok),
      .alloc_entry    (dab_alloc_entry),
      .free_after     (dab_free_after),
      .alloc_valid    (dab_alloc_valid),
      .alloc_op       (head_op),
      .alloc_addr     (head_addr),
      .alloc_id       (head_id),
      .alloc_complete (dab_alloc_complete),
      .alloc_parked   (dab_alloc_parked),
      .alloc_wait     (dab_alloc_wait),
      .alloc_mshr     (dab_alloc_mshr),
      .data_write     (head_wdata),
      .mshr_alloc_key (mshr_alloc_addr[15:0]),
      .mshr_free_index(mshr_result_index),
      .waiting        (dab_waiting),
      .count          (dab_count)
    );
  end

endmodule

// ---------------------------------------------------------------------------
// Miter
// ---------------------------------------------------------------------------
module mutant_108
  import l2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       head_valid,
  input  logic                       head_op,
  input  logic [LINE_ADDR_BITS-1:0]  head_addr,
  input  logic [CORE_ID_BITS-1:0]    head_id,
  input  logic                       head_beat,
  input  logic [BEAT_BITS-1:0]       head_wdata,
  input  logic [15:0]                skid_key,
  input  logic [15:0]                core_key,
  input  logic                       head_load,
  input  logic                       head_from_skid,
  input  logic                       skid_load,
  input  logic                       mshr_head_match,
  input  logic [4:0]                 mshr_head_index,
  input  logic                       mshr_alloc_ok,
  input  logic [4:0]                 mshr_alloc_index,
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
  input  logic [BANKS*TAG_BITS-1:0]  rsl_victim_tag
);

  localparam int N      = DAB_ENTRIES;
  localparam int STAGES = 5;
  localparam bit LEMMAS = 1'b1;

  // Both pairs
  mutant_108_pair #(.MUTATED(1'b0)) original (
    .*,
    .head_take(), .dab_free_after(), .mshr_alloc_valid(), .mshr_alloc_addr(),
    .mshr_alloc_id(), .fill_issue_valid(), .fill_replay_valid(), .mshr_free_valid(),
    .mshr_result_index(), .fill_read_valid(), .fill_read_row(), .wbus_load(),
    .wbus_from_fill(), .data_read(), .answer_valid(), .answer_beat(), .answer_err(),
    .answer_id(), .credit_hold(), .credit_return(), .victim_valid(), .victim_addr(),
    .pipe_busy(), .pending(), .parked_for_bank(), .dab_count(), .hit(), .miss(),
    .tag_uncorrectable(), .req_valid(), .req_op(), .req_set(), .req_tag(), .req_ctx()
  );

  mutant_108_pair #(.MUTATED(1'b1)) mutant (
    .*,
    .head_take(), .dab_free_after(), .mshr_alloc_valid(), .mshr_alloc_addr(),
    .mshr_alloc_id(), .fill_issue_valid(), .fill_replay_valid(), .mshr_free_valid(),
    .mshr_result_index(), .fill_read_valid(), .fill_read_row(), .wbus_load(),
    .wbus_from_fill(), .data_read(), .answer_valid(), .answer_beat(), .answer_err(),
    .answer_id(), .credit_hold(), .credit_return(), .victim_valid(), .victim_addr(),
    .pipe_busy(), .pending(), .parked_for_bank(), .dab_count(), .hit(), .miss(),
    .tag_uncorrectable(), .req_valid(), .req_op(), .req_set(), .req_tag(), .req_ctx()
  );

  // Rule of the input slots
  // Beat 1 of a write-back comes right after its beat 0, so a completion
  // names the entry that beat 0 took, which is valid and not complete yet.
  always_comb begin
    if (original.complete_valid) begin
      assume (original.g_dab.u_dab.valid[original.writeback_entry]);
      assume (!original.g_dab.u_dab.complete[original.writeback_entry]);
    end
  end

  // Header macros
  // Their read data are cut out, and both pairs read the same value. This
  // stands for real macros because every pin of the macros is compared
  // below, and the data of a cycle follow from the pins before it.
  always_comb begin
    assume (original.g_dab.u_dab.header0_read == mutant.g_dab.u_dab.header0_read);
    assume (original.g_dab.u_dab.header1_read == mutant.g_dab.u_dab.header1_read);
  end

  // Compared outputs
  always_comb begin
    assert (original.head_take          == mutant.head_take);
    assert (original.dab_free_after     == mutant.dab_free_after);
    assert (original.mshr_alloc_valid   == mutant.mshr_alloc_valid);
    assert (original.mshr_alloc_addr    == mutant.mshr_alloc_addr);
    assert (original.mshr_alloc_id      == mutant.mshr_alloc_id);
    assert (original.fill_issue_valid   == mutant.fill_issue_valid);
    assert (original.fill_replay_valid  == mutant.fill_replay_valid);
    assert (original.mshr_free_valid    == mutant.mshr_free_valid);
    assert (original.mshr_result_index  == mutant.mshr_result_index);
    assert (original.fill_read_valid    == mutant.fill_read_valid);
    assert (original.fill_read_row      == mutant.fill_read_row);
    assert (original.wbus_load          == mutant.wbus_load);
    assert (original.wbus_from_fill     == mutant.wbus_from_fill);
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
    assert (original.parked_for_bank    == mutant.parked_for_bank);
    assert (original.dab_count          == mutant.dab_count);
    assert (original.hit                == mutant.hit);
    assert (original.miss               == mutant.miss);
    assert (original.tag_uncorrectable  == mutant.tag_uncorrectable);
    assert (original.req_valid          == mutant.req_valid);
    assert (original.req_op             == mutant.req_op);
    assert (original.req_set            == mutant.req_set);
    assert (original.req_tag            == mutant.req_tag);
    assert (original.req_ctx            == mutant.req_ctx);
  end

  // Macro pins
  // data_read is cut out with the data macros and not compared. Their pins
  // are, and the write data come from the shared head_wdata.
  always_comb begin
    assert (original.data_read_valid  == mutant.data_read_valid);
    assert (original.data_read_row    == mutant.data_read_row);
    assert (original.data_write_valid == mutant.data_write_valid);
    assert (original.data_write_row   == mutant.data_write_row);
    assert (original.dab_alloc_valid  == mutant.dab_alloc_valid);
    assert (original.dab_alloc_entry  == mutant.dab_alloc_entry);
    assert (original.g_dab.u_dab.cand_load == mutant.g_dab.u_dab.cand_load);
    assert (original.g_dab.u_dab.pick      == mutant.g_dab.u_dab.pick);
  end

  // Allocation rule
  // Asserted here, where the standalone buffer proof had to assume it.
  always_comb begin
    if (original.dab_alloc_valid) begin
      assert (original.dab_alloc_ok);
    end
  end

  // Lemmas
  // A seeded case leaves them out when it must fail at the compared
  // outputs, which a lemma would otherwise stop earlier.
  if (LEMMAS) begin : g_lemmas
    // Lemma of equal state but wait_any
    always_comb begin
      assert (original.g_dab.u_dab.valid       == mutant.g_dab.u_dab.valid);
      assert (original.g_dab.u_dab.complete    == mutant.g_dab.u_dab.complete);
      assert (original.g_dab.u_dab.parked      == mutant.g_dab.u_dab.parked);
      assert (original.g_dab.u_dab.op          == mutant.g_dab.u_dab.op);
      assert (original.g_dab.u_dab.wait_mshr   == mutant.g_dab.u_dab.wait_mshr);
      assert (original.g_dab.u_dab.has_pred    == mutant.g_dab.u_dab.has_pred);
      assert (original.g_dab.u_dab.is_tail     == mutant.g_dab.u_dab.is_tail);
      assert (original.g_dab.u_dab.head_eq     == mutant.g_dab.u_dab.head_eq);
      assert (original.g_dab.u_dab.skid_eq     == mutant.g_dab.u_dab.skid_eq);
      assert (original.g_dab.u_dab.ticket_tail == mutant.g_dab.u_dab.ticket_tail);
      assert (original.g_dab.u_dab.ticket_head == mutant.g_dab.u_dab.ticket_head);
      assert (original.g_dab.u_dab.cand_valid  == mutant.g_dab.u_dab.cand_valid);
      assert (original.g_dab.u_dab.cand_entry  == mutant.g_dab.u_dab.cand_entry);
      assert (original.g_dab.u_dab.cand_onehot == mutant.g_dab.u_dab.cand_onehot);
      assert (original.g_dab.u_dab.cand_op     == mutant.g_dab.u_dab.cand_op);
      assert (original.g_dab.u_dab.cand_wait   == mutant.g_dab.u_dab.cand_wait);
      assert (original.g_dab.u_dab.cand_key    == mutant.g_dab.u_dab.cand_key);
      assert (original.g_dab.u_dab.upper       == mutant.g_dab.u_dab.upper);
      assert (original.g_dab.u_dab.alloc_ok    == mutant.g_dab.u_dab.alloc_ok);
      assert (original.g_dab.u_dab.alloc_entry == mutant.g_dab.u_dab.alloc_entry);
      assert (original.g_dab.u_dab.count       == mutant.g_dab.u_dab.count);
      for (int i = 0; i < N; i++) begin
        assert (original.g_dab.u_dab.key[i]    == mutant.g_dab.u_dab.key[i]);
        assert (original.g_dab.u_dab.mshr[i]   == mutant.g_dab.u_dab.mshr[i]);
        assert (original.g_dab.u_dab.pred[i]   == mutant.g_dab.u_dab.pred[i]);
        assert (original.g_dab.u_dab.ticket[i] == mutant.g_dab.u_dab.ticket[i]);
      end
    end

    always_comb begin
      assert (original.writeback_entry                     == mutant.writeback_entry);
      assert (original.waiter_room                         == mutant.waiter_room);
      assert (original.g_arbiter.u_arbiter.stage_valid      == mutant.g_arbiter.u_arbiter.stage_valid);
      assert (original.g_arbiter.u_arbiter.stage_bankop     == mutant.g_arbiter.u_arbiter.stage_bankop);
      assert (original.g_arbiter.u_arbiter.stage_answer     == mutant.g_arbiter.u_arbiter.stage_answer);
      assert (original.g_arbiter.u_arbiter.stage_waiter     == mutant.g_arbiter.u_arbiter.stage_waiter);
      assert (original.g_arbiter.u_arbiter.rbus_table       == mutant.g_arbiter.u_arbiter.rbus_table);
      assert (original.g_arbiter.u_arbiter.resp_table       == mutant.g_arbiter.u_arbiter.resp_table);
      assert (original.g_arbiter.u_arbiter.wbus_table       == mutant.g_arbiter.u_arbiter.wbus_table);
      assert (original.g_arbiter.u_arbiter.rsl_valid_q      == mutant.g_arbiter.u_arbiter.rsl_valid_q);
      assert (original.g_arbiter.u_arbiter.rsl_hit_q        == mutant.g_arbiter.u_arbiter.rsl_hit_q);
      assert (original.g_arbiter.u_arbiter.rsl_replay_q     == mutant.g_arbiter.u_arbiter.rsl_replay_q);
      assert (original.g_arbiter.u_arbiter.rsl_tag_err_q    == mutant.g_arbiter.u_arbiter.rsl_tag_err_q);
      assert (original.g_arbiter.u_arbiter.rsl_dirty_q      == mutant.g_arbiter.u_arbiter.rsl_dirty_q);
      assert (original.g_arbiter.u_arbiter.rsl_victim_tag_q == mutant.g_arbiter.u_arbiter.rsl_victim_tag_q);
      assert (original.g_arbiter.u_arbiter.rsl_ctx_q        == mutant.g_arbiter.u_arbiter.rsl_ctx_q);
      for (int k = 0; k < STAGES; k++) begin
        assert (original.g_arbiter.u_arbiter.stage_kind[k]  == mutant.g_arbiter.u_arbiter.stage_kind[k]);
        assert (original.g_arbiter.u_arbiter.stage_addr[k]  == mutant.g_arbiter.u_arbiter.stage_addr[k]);
        assert (original.g_arbiter.u_arbiter.stage_entry[k] == mutant.g_arbiter.u_arbiter.stage_entry[k]);
        assert (original.g_arbiter.u_arbiter.stage_mshr[k]  == mutant.g_arbiter.u_arbiter.stage_mshr[k]);
        assert (original.g_arbiter.u_arbiter.stage_id[k]    == mutant.g_arbiter.u_arbiter.stage_id[k]);
      end
    end

    // Lemma of waiters in the stages
    // Each is a read or write-back replay, so it gives a result at stage 4.
    always_comb begin
      for (int k = 0; k < STAGES; k++) begin
        if (original.g_arbiter.u_arbiter.stage_waiter[k]) begin
          assert (original.g_arbiter.u_arbiter.stage_bankop[k]);
          assert (!original.g_arbiter.u_arbiter.stage_kind[k][1]);
        end
      end
    end

    // Lemma of the candidate
    always_comb begin
      if (original.g_dab.u_dab.cand_valid) begin
        assert (original.g_dab.u_dab.cand_onehot == N'(1) << original.cand_entry);
        assert (original.g_dab.u_dab.valid[original.cand_entry]);
        assert (original.g_dab.u_dab.complete[original.cand_entry]);
        assert (original.g_dab.u_dab.parked[original.cand_entry]);
        assert (original.cand_wait == original.g_dab.u_dab.wait_any[original.cand_entry]);
      end else begin
        assert (original.g_dab.u_dab.cand_onehot == '0);
      end
    end

    // Lemma of entries in the stages
    // A read or write-back in the stages holds a valid, complete entry that is
    // not parked, and no other stage holds the same entry.
    logic [STAGES-1:0] entry_op;

    always_comb begin
      for (int k = 0; k < STAGES; k++) begin
        entry_op[k] = original.g_arbiter.u_arbiter.stage_bankop[k] &&
                      !original.g_arbiter.u_arbiter.stage_kind[k][1];
      end
    end

    always_comb begin
      for (int k = 0; k < STAGES; k++) begin
        if (entry_op[k]) begin
          assert (original.g_dab.u_dab.valid[original.g_arbiter.u_arbiter.stage_entry[k]]);
          assert (original.g_dab.u_dab.complete[original.g_arbiter.u_arbiter.stage_entry[k]]);
          assert (!original.g_dab.u_dab.parked[original.g_arbiter.u_arbiter.stage_entry[k]]);
          for (int m = k + 1; m < STAGES; m++) begin
            if (entry_op[m]) begin
              assert (original.g_arbiter.u_arbiter.stage_entry[k] !=
                      original.g_arbiter.u_arbiter.stage_entry[m]);
            end
          end
        end
      end
    end

    // Lemma of the free entry
    always_comb begin
      if (original.g_dab.u_dab.alloc_ok) begin
        assert (!original.g_dab.u_dab.valid[original.g_dab.u_dab.alloc_entry]);
      end
    end

    // Lemma of the stale wait_any
    // The mutant keeps wait_any of a replayed read. It may be set there alone
    // while the entry is in the stages as a waiter, which reserves the MSHRs
    // in both pairs or is exempt at stage 4, or once the entry is free.
    logic [N-1:0] in_stages;

    always_comb begin
      for (int i = 0; i < N; i++) begin
        in_stages[i] = 1'b0;
        for (int k = 0; k < STAGES; k++) begin
          if (original.g_arbiter.u_arbiter.stage_waiter[k] &&
              original.g_arbiter.u_arbiter.stage_entry[k] == 5'(i)) begin
            in_stages[i] = 1'b1;
          end
        end
      end
    end

    always_comb begin
      for (int i = 0; i < N; i++) begin
        if (original.g_dab.u_dab.wait_any[i] != mutant.g_dab.u_dab.wait_any[i]) begin
          assert (mutant.g_dab.u_dab.wait_any[i]);
          if (original.g_dab.u_dab.valid[i]) begin
            assert (in_stages[i]);
          end
        end
      end
    end
  end

endmodule
