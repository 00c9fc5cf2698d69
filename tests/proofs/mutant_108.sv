// ===========================================================================
// mutant_108.sv  Delayed-access buffer against its copy with mutant 108
// ===========================================================================

module mutant_108
  import l2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [15:0]                head_key,
  input  logic [15:0]                skid_key,
  input  logic [15:0]                core_key,
  input  logic                       head_load,
  input  logic                       head_from_skid,
  input  logic                       skid_load,
  input  logic                       alloc_valid,
  input  logic                       alloc_op,
  input  logic [LINE_ADDR_BITS-1:0]  alloc_addr,
  input  logic [CORE_ID_BITS-1:0]    alloc_id,
  input  logic                       alloc_complete,
  input  logic                       alloc_parked,
  input  logic                       alloc_wait,
  input  logic [4:0]                 alloc_mshr,
  input  logic                       complete_valid,
  input  logic                       complete_parked,
  input  logic                       complete_wait,
  input  logic [4:0]                 complete_mshr,
  input  logic                       data_write_valid,
  input  logic [5:0]                 data_write_row,
  input  logic [BEAT_BITS-1:0]       data_write,
  input  logic                       data_read_valid,
  input  logic [5:0]                 data_read_row,
  input  logic                       replay_issue,
  input  logic                       result_free,
  input  logic                       result_park,
  input  logic                       result_wait_any,
  input  logic [4:0]                 result_entry,
  input  logic                       mshr_alloc_valid,
  input  logic [15:0]                mshr_alloc_key,
  input  logic [4:0]                 mshr_alloc_index,
  input  logic                       mshr_free_valid,
  input  logic [4:0]                 mshr_free_index,
  input  logic                       mshr_any_free,
  input  logic [BANKS-1:0]           bank_awake
);

  localparam int N = DAB_ENTRIES;

  // Entry taken by a write-back's first beat
  logic [4:0] writeback_entry;

  always_ff @(posedge clk) begin
    if (alloc_valid && !alloc_complete) begin
      writeback_entry <= original.alloc_entry;
    end
  end

  // Both copies
  l2c_dab original (
    .*,
    .head_key_match(), .alloc_ok(), .alloc_entry(), .free_after(),
    .writeback_has_pred(), .data_read(), .cand_valid(), .cand_entry(), .cand_op(),
    .cand_key(), .cand_addr(), .cand_id(), .parked_for_bank(), .count()
  );

  l2c_dab_mutant mutant (
    .*,
    .head_key_match(), .alloc_ok(), .alloc_entry(), .free_after(),
    .writeback_has_pred(), .data_read(), .cand_valid(), .cand_entry(), .cand_op(),
    .cand_key(), .cand_addr(), .cand_id(), .parked_for_bank(), .count()
  );

  // Rules of the arbiter
  // The second beat completes only the entry that the first beat took, and
  // every allocation waits for alloc_ok.
  always_comb begin
    if (complete_valid) begin
      assume (!original.complete[writeback_entry]);
    end
    if (alloc_valid) begin
      assume (original.alloc_ok);
    end
  end

  // Compared outputs
  // The header and data macros are cut out. Their read ports are driven by
  // module inputs or by the pick, which cand_valid and cand_entry carry out.
  always_comb begin
    assert (original.head_key_match     == mutant.head_key_match);
    assert (original.alloc_ok           == mutant.alloc_ok);
    assert (original.alloc_entry        == mutant.alloc_entry);
    assert (original.free_after         == mutant.free_after);
    assert (original.writeback_has_pred == mutant.writeback_has_pred);
    assert (original.cand_valid         == mutant.cand_valid);
    assert (original.cand_entry         == mutant.cand_entry);
    assert (original.cand_op            == mutant.cand_op);
    assert (original.cand_key           == mutant.cand_key);
    assert (original.parked_for_bank    == mutant.parked_for_bank);
    assert (original.count              == mutant.count);
  end

  // Lemma of equal state but wait_any
  always_comb begin
    assert (original.valid       == mutant.valid);
    assert (original.complete    == mutant.complete);
    assert (original.parked      == mutant.parked);
    assert (original.op          == mutant.op);
    assert (original.wait_mshr   == mutant.wait_mshr);
    assert (original.has_pred    == mutant.has_pred);
    assert (original.is_tail     == mutant.is_tail);
    assert (original.head_eq     == mutant.head_eq);
    assert (original.skid_eq     == mutant.skid_eq);
    assert (original.cand_onehot == mutant.cand_onehot);
    assert (original.upper       == mutant.upper);
    for (int i = 0; i < N; i++) begin
      assert (original.key[i]  == mutant.key[i]);
      assert (original.mshr[i] == mutant.mshr[i]);
      assert (original.pred[i] == mutant.pred[i]);
    end
  end

  // Lemma of wait_any off the pick
  // A replayed entry keeps its wait_any in the mutant, but it is not parked,
  // so the pick never reads it until a park or an allocation rewrites it.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (original.wait_any[i] != mutant.wait_any[i]) begin
        assert (original.complete[i] && !original.parked[i]);
      end
    end
  end

endmodule
