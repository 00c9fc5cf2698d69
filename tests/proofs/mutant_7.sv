// ===========================================================================
// mutant_7.sv  Bank against its copy with mutant 7
// ===========================================================================

module mutant_7
  import l2c_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        standby,
  input  logic                        req_valid,
  input  logic [1:0]                  req_op,
  input  logic [SET_BITS-1:0]         req_set,
  input  logic [TAG_BITS-1:0]         req_tag,
  input  logic [CTX_BITS-1:0]         req_ctx,
  input  logic [BEAT_BITS-1:0]        wbus_data,
  input  logic                        scan_en,
  input  logic [BANK_CHAINS-1:0]      scan_in,

  // Macro contents
  input  logic [1:0][255:0]           tag_start,
  input  logic [1:0][255:0]           tag_next,
  input  logic [1:0][BEAT_BITS+31:0]  beat0_start,
  input  logic [1:0][BEAT_BITS+31:0]  beat0_next,
  input  logic [1:0][BEAT_BITS+31:0]  beat1_start,
  input  logic [1:0][BEAT_BITS+31:0]  beat1_next
);

  l2c_bank_miter miter (.*);

  // Lemma of equal contexts
  always_comb begin
    assert (miter.original.input_ctx  == miter.mutant.input_ctx);
    assert (miter.original.hit_ctx    == miter.mutant.hit_ctx);
    assert (miter.original.stage5_ctx == miter.mutant.stage5_ctx);
    assert (miter.original.stage6_ctx == miter.mutant.stage6_ctx);
  end

  // Lemma of no tag access in standby
  always_comb begin
    if (standby) begin
      assert (miter.original.tag_chip_enable == 2'b00);
    end
  end

endmodule
