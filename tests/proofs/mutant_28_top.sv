// ===========================================================================
// mutant_28_top.sv  MSHRs against their copy with top mutant 28
// ===========================================================================

module mutant_28_top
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
  input  logic [LINE_ADDR_BITS-1:0]  alloc_addr,
  input  logic [CORE_ID_BITS-1:0]    alloc_id,
  input  logic                       fill_issue_valid,
  input  logic [4:0]                 fill_issue_index,
  input  logic                       fill_replay_valid,
  input  logic                       free_valid,
  input  logic [4:0]                 result_index,
  input  logic                       din_valid,
  input  logic [4:0]                 din_index,
  input  logic                       din_beat,
  input  logic                       read_error_valid,
  input  logic [4:0]                 read_error_index,
  input  logic                       send_enable,
  input  logic [BANKS-1:0]           bank_awake,
  input  logic                       clear_ages,
  input  logic [15:0]                age_threshold
);

  // MSHR count of the top
  localparam int N = 24;

  // Both copies, in the base and early-wake revisions
  for (genvar wake = 0; wake < 2; wake++) begin : g_revision
    l2c_mshr #(
      .ENTRIES    (N),
      .EARLY_WAKE (wake == 1)
    ) original (
      .*,
      .head_match(), .head_match_index(), .alloc_ok(), .alloc_index(), .send_pending(),
      .send_valid(), .send_index(), .send_addr(), .fill_cand_valid(), .fill_cand_index(),
      .fill_cand_error(), .fill_cand_answer(), .fill_cand_addr(), .fill_cand_id(), .aged(),
      .miss_waiting(), .fill_waiting(), .fill_for_bank(), .aged_for_bank(), .count()
    );

    l2c_mshr_mutant #(
      .ENTRIES    (N),
      .EARLY_WAKE (wake == 1)
    ) mutant (
      .*,
      .head_match(), .head_match_index(), .alloc_ok(), .alloc_index(), .send_pending(),
      .send_valid(), .send_index(), .send_addr(), .fill_cand_valid(), .fill_cand_index(),
      .fill_cand_error(), .fill_cand_answer(), .fill_cand_addr(), .fill_cand_id(), .aged(),
      .miss_waiting(), .fill_waiting(), .fill_for_bank(), .aged_for_bank(), .count()
    );

    // Compared outputs
    always_comb begin
      assert (original.head_match       == mutant.head_match);
      assert (original.head_match_index == mutant.head_match_index);
      assert (original.alloc_ok         == mutant.alloc_ok);
      assert (original.alloc_index      == mutant.alloc_index);
      assert (original.send_pending     == mutant.send_pending);
      assert (original.send_valid       == mutant.send_valid);
      assert (original.send_index       == mutant.send_index);
      assert (original.send_addr        == mutant.send_addr);
      assert (original.fill_cand_valid  == mutant.fill_cand_valid);
      assert (original.fill_cand_index  == mutant.fill_cand_index);
      assert (original.fill_cand_error  == mutant.fill_cand_error);
      assert (original.fill_cand_answer == mutant.fill_cand_answer);
      assert (original.fill_cand_addr   == mutant.fill_cand_addr);
      assert (original.fill_cand_id     == mutant.fill_cand_id);
      assert (original.aged             == mutant.aged);
      assert (original.miss_waiting     == mutant.miss_waiting);
      assert (original.fill_waiting     == mutant.fill_waiting);
      assert (original.fill_for_bank    == mutant.fill_for_bank);
      assert (original.aged_for_bank    == mutant.aged_for_bank);
      assert (original.count            == mutant.count);
    end

    // Lemma of equal state but a free MSHR 0's read flag
    // A send while MSHR 0 is valid and still needs its read is its own,
    // because the lowest such entry sends. A free entry's flag is set again
    // at its allocation before it is read.
    always_comb begin
      assert (original.valid                == mutant.valid);
      assert (original.need_read[N-1:1]     == mutant.need_read[N-1:1]);
      assert (!original.valid[0] || original.need_read[0] == mutant.need_read[0]);
      assert (original.beat0_in             == mutant.beat0_in);
      assert (original.beat1_in             == mutant.beat1_in);
      assert (original.error                == mutant.error);
      assert (original.fill_issued          == mutant.fill_issued);
      assert (original.answered             == mutant.answered);
      assert (original.head_eq              == mutant.head_eq);
      assert (original.skid_eq              == mutant.skid_eq);
      assert (original.fill_cand_onehot     == mutant.fill_cand_onehot);
      assert (original.upper                == mutant.upper);
      for (int i = 0; i < N; i++) begin
        assert (original.addr[i] == mutant.addr[i]);
        assert (original.id[i]   == mutant.id[i]);
        assert (original.age[i]  == mutant.age[i]);
      end
    end
  end

endmodule
