// ===========================================================================
// mutant_11.sv  Bank against its copy with mutant 11
// ===========================================================================

module mutant_11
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

  localparam logic [CTX_BITS-1:0] BIT_5 = CTX_BITS'(1 << 5);

  l2c_bank_miter miter (.*);

  // Phase of the inverted bit
  // The mutant inverts bit 5 at capture and again at every edge without a
  // request. Each flag below is high where the copies' context differs in
  // that bit, one register along the context path.
  logic input_flip;
  logic hit_flip;
  logic stage5_flip;
  logic stage6_flip;

  always_ff @(posedge clk) begin
    input_flip  <= req_valid | ~input_flip;
    hit_flip    <= input_flip;
    stage5_flip <= hit_flip;
    stage6_flip <= stage5_flip;
  end

  // Lemma of contexts apart by the phase
  always_comb begin
    assert (miter.mutant.input_ctx  == (miter.original.input_ctx  ^ (input_flip  ? BIT_5 : '0)));
    assert (miter.mutant.hit_ctx    == (miter.original.hit_ctx    ^ (hit_flip    ? BIT_5 : '0)));
    assert (miter.mutant.stage5_ctx == (miter.original.stage5_ctx ^ (stage5_flip ? BIT_5 : '0)));
    assert (miter.mutant.stage6_ctx == (miter.original.stage6_ctx ^ (stage6_flip ? BIT_5 : '0)));
  end

  // Lemma of contexts read only in step
  always_comb begin
    if (miter.original.lookup_valid) begin
      assert (!input_flip);
    end
    if (miter.original.hit_read_line || miter.original.hit_error_beats) begin
      assert (!hit_flip);
    end
    if (miter.original.stage5_read || miter.original.stage5_error_beats) begin
      assert (!stage5_flip);
    end
    if (miter.original.stage6_read || miter.original.stage6_error_beats) begin
      assert (!stage6_flip);
    end
  end

endmodule
