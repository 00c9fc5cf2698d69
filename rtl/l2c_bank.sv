// ===========================================================================
// l2c_bank.sv  Cache bank partition with tag and data arrays
// ===========================================================================

module l2c_bank
  import l2c_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   standby,
  output logic                   init_done,
  output logic                   idle,

  input  logic                   req_valid,
  input  logic [1:0]             req_op,
  input  logic [SET_BITS-1:0]    req_set,
  input  logic [TAG_BITS-1:0]    req_tag,
  input  logic [CTX_BITS-1:0]    req_ctx,
  input  logic [BEAT_BITS-1:0]   wbus_data,

  output logic                   rsl_valid,
  output logic [CTX_BITS-1:0]    rsl_ctx,
  output logic                   rsl_hit,
  output logic                   rsl_replay,
  output logic                   rsl_tag_err,
  output logic                   rsl_victim_dirty,
  output logic [TAG_BITS-1:0]    rsl_victim_tag,

  output logic                   rd_valid,
  output logic                   rd_beat,
  output logic                   rd_err,
  output logic [CTX_BITS-1:0]    rd_ctx,
  output logic [BEAT_BITS-1:0]   rd_data,

  output logic                   err_tag_ce,
  output logic                   err_data_ce,
  output logic                   err_data_ue,

  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BANK_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BANK_CHAINS-1:0] scan_out
);

  // Tag word and data word codes
  localparam int TAG_CHECK_BITS  = 7;
  localparam int TAG_CODE_BITS   = TAG_BITS + 2 + TAG_CHECK_BITS;
  localparam int TAG_SLOT_BITS   = 64;
  localparam int TAG_ROW_BITS    = 4 * TAG_SLOT_BITS;
  localparam int WORD_BITS       = 64;
  localparam int WORD_CHECK_BITS = 8;
  localparam int BEAT_WORDS      = BEAT_BITS / WORD_BITS;
  localparam int BEAT_CHECK_BITS = BEAT_WORDS * WORD_CHECK_BITS;
  localparam int QUARTER_BITS    = BEAT_BITS / 2;
  localparam int ROW_BITS        = SET_BITS + 2;

  // =========================================================================
  // Reset sweep and standby
  // =========================================================================

  logic                reset_n;
  logic                sweeping;
  logic [SET_BITS-1:0] sweep_set;

  // The reset is registered at the input before it fans out, so the wire
  // from the top's synchronizer gets a cycle of its own.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeping  <= 1'b0;
      init_done <= 1'b0;
      sweep_set <= '0;
    end else if (!init_done && !sweeping) begin
      sweeping <= 1'b1;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      if (&sweep_set) begin
        sweeping  <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Standby also forces the macro clock gates off. The top raises it only
  // while the bank is idle, so in legal use the access-driven enables are
  // already low and this gating is a second guard.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_n) standby |-> idle && !req_valid);

  // The pipeline relies on requests at least two cycles apart
  assert property (@(posedge clk) disable iff (!rst_n || !reset_n) !(req_valid && input_valid));

  // =========================================================================
  // Input register, edge 2
  // =========================================================================

  logic                input_valid;
  logic [1:0]          input_op;
  logic [SET_BITS-1:0] input_set;
  logic [TAG_BITS-1:0] input_tag;
  logic [CTX_BITS-1:0] input_ctx;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid;
    end
  end

  // The fields hold until the next request, at edge 4 at the earliest, so the
  // lookup after edge 3 still reads them here.
  always_ff @(posedge clk) begin
    if (req_valid) begin
      input_op  <= req_op;
      input_set <= req_set;
      input_tag <= req_tag;
      input_ctx <= req_ctx;
    end
  end

  // =========================================================================
  // Tag array, edge 3 read and edge 5 write
  // =========================================================================

  logic                         lookup_valid;
  logic                         lookup_lost;
  logic [1:0]                   hit_tag_write;
  logic [SET_BITS-1:0]          hit_set;
  logic [1:0]                   tag_write;
  logic [1:0]                   tag_chip_enable;
  logic                         tag_clock_enable;
  logic                         tag_clock;
  logic [SET_BITS-1:0]          tag_address;
  logic [1:0][TAG_ROW_BITS-1:0] tag_write_data;
  logic [1:0][TAG_ROW_BITS-1:0] tag_read_data;

  // A tag write at edge 5 takes the macros from a request issued two cycles
  // later, which is then replayed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_lost  <= 1'b0;
    end else begin
      lookup_valid <= input_valid;
      lookup_lost  <= input_valid & (|hit_tag_write);
    end
  end

  assign tag_write        = hit_tag_write | {2{sweeping}};
  assign tag_chip_enable  = tag_write | {2{input_valid}};
  assign tag_clock_enable = |tag_chip_enable & ~standby;

  always_comb begin
    if (sweeping) begin
      tag_address = sweep_set;
    end else if (|hit_tag_write) begin
      tag_address = hit_set;
    end else begin
      tag_address = input_set;
    end
  end

  l2c_clock_gate u_tag_clock_gate (
    .clk         (clk),
    .enable      (tag_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  l2c_sram_tag u_tag0 (
    .clk          (tag_clock),
    .chip_enable  (tag_chip_enable[0]),
    .write_enable (tag_write[0]),
    .address      (tag_address),
    .write_data   (tag_write_data[0]),
    .read_data    (tag_read_data[0])
  );

  l2c_sram_tag u_tag1 (
    .clk          (tag_clock),
    .chip_enable  (tag_chip_enable[1]),
    .write_enable (tag_write[1]),
    .address      (tag_address),
    .write_data   (tag_write_data[1]),
    .read_data    (tag_read_data[1])
  );

  // =========================================================================
  // Lookup, edge 3 to edge 4
  // =========================================================================

  logic [2:0]                    plru_way;
  logic [WAYS*TAG_CODE_BITS-1:0] corrected_words;
  logic [TAG_CODE_BITS-1:0]      new_word;
  logic                          lookup_hit;
  logic                          lookup_replay;
  logic                          lookup_tag_error;
  logic                          lookup_tag_corrected;
  logic                          lookup_victim_dirty;
  logic [TAG_BITS-1:0]           lookup_victim_tag;
  logic [2:0]                    lookup_way;
  logic                          lookup_read_line;
  logic                          lookup_error_beats;
  logic                          lookup_write_line;
  logic [1:0]                    lookup_tag_write;
  logic [WAYS-1:0]               lookup_uncorrectable;
  logic                          lookup_plru_update;

  l2c_bank_lookup #(
    .SLOT_BITS  (TAG_SLOT_BITS),
    .CHECK_BITS (TAG_CHECK_BITS)
  ) u_lookup (
    .valid           (lookup_valid),
    .lost            (lookup_lost),
    .op              (input_op),
    .tag             (input_tag),
    .plru_way        (plru_way),
    .tag_row         (tag_read_data),
    .corrected_words (corrected_words),
    .new_word        (new_word),
    .hit             (lookup_hit),
    .replay          (lookup_replay),
    .tag_error       (lookup_tag_error),
    .tag_corrected   (lookup_tag_corrected),
    .victim_dirty    (lookup_victim_dirty),
    .victim_tag      (lookup_victim_tag),
    .way             (lookup_way),
    .read_line       (lookup_read_line),
    .error_beats     (lookup_error_beats),
    .write_line      (lookup_write_line),
    .tag_write       (lookup_tag_write),
    .uncorrectable   (lookup_uncorrectable),
    .plru_update     (lookup_plru_update)
  );

  // =========================================================================
  // Hit register and result, edge 4
  // =========================================================================

  logic                     hit_read_line;
  logic                     hit_error_beats;
  logic                     hit_write_line;
  logic                     hit_plru_update;
  logic [2:0]               hit_way;
  logic [CTX_BITS-1:0]      hit_ctx;
  logic [WAYS-1:0]          hit_uncorrectable;
  logic [TAG_CODE_BITS-1:0] hit_new_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_read_line    <= 1'b0;
      hit_error_beats  <= 1'b0;
      hit_write_line   <= 1'b0;
      hit_plru_update  <= 1'b0;
      hit_tag_write    <= '0;
      rsl_valid        <= 1'b0;
      rsl_hit          <= 1'b0;
      rsl_replay       <= 1'b0;
      rsl_tag_err      <= 1'b0;
      rsl_victim_dirty <= 1'b0;
      err_tag_ce       <= 1'b0;
    end else begin
      hit_read_line    <= lookup_read_line;
      hit_error_beats  <= lookup_error_beats;
      hit_write_line   <= lookup_write_line;
      hit_plru_update  <= lookup_plru_update;
      hit_tag_write    <= lookup_tag_write;
      rsl_valid        <= lookup_valid;
      rsl_hit          <= lookup_hit;
      rsl_replay       <= lookup_replay;
      rsl_tag_err      <= lookup_tag_error;
      rsl_victim_dirty <= lookup_victim_dirty;
      err_tag_ce       <= lookup_tag_corrected;
    end
  end

  always_ff @(posedge clk) begin
    rsl_ctx           <= input_ctx & {CTX_BITS{lookup_valid}};
    rsl_victim_tag    <= lookup_victim_tag;
    hit_set           <= input_set;
    hit_way           <= lookup_way;
    hit_ctx           <= input_ctx;
    hit_uncorrectable <= lookup_uncorrectable;
    hit_new_word      <= new_word;
  end

  // =========================================================================
  // Tag write-back and pseudo-LRU, edge 4 to edge 5
  // =========================================================================

  // The tag rows stay on the macro outputs from edge 3 to edge 5, because no
  // tag access can fall on edge 4 of a request. The write row is therefore
  // built from the corrected read words without a register.
  always_comb begin
    tag_write_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (hit_write_line && hit_way == 3'(way)) begin
        tag_write_data[way/4][(way%4)*TAG_SLOT_BITS +: TAG_CODE_BITS] = hit_new_word;
      end else if (!hit_uncorrectable[way] && !sweeping) begin
        tag_write_data[way/4][(way%4)*TAG_SLOT_BITS +: TAG_CODE_BITS] =
          corrected_words[way*TAG_CODE_BITS +: TAG_CODE_BITS];
      end
    end
  end

  l2c_bank_plru u_plru (
    .clk        (clk),
    .read_set   (input_set),
    .victim_way (plru_way),
    .update     (hit_plru_update),
    .update_set (hit_set),
    .update_way (hit_way),
    .clear      (sweeping),
    .clear_set  (sweep_set)
  );

  // =========================================================================
  // Data pipeline control, edges 5 to 7
  // =========================================================================

  logic                stage5_read;
  logic                stage5_error_beats;
  logic                stage5_write;
  logic [SET_BITS-1:0] stage5_set;
  logic [2:0]          stage5_way;
  logic [CTX_BITS-1:0] stage5_ctx;
  logic                stage6_read;
  logic                stage6_error_beats;
  logic                stage6_write;
  logic [SET_BITS-1:0] stage6_set;
  logic [2:0]          stage6_way;
  logic [CTX_BITS-1:0] stage6_ctx;
  logic                stage7_write;
  logic [SET_BITS-1:0] stage7_set;
  logic [2:0]          stage7_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage5_read        <= 1'b0;
      stage5_error_beats <= 1'b0;
      stage5_write       <= 1'b0;
      stage6_read        <= 1'b0;
      stage6_error_beats <= 1'b0;
      stage6_write       <= 1'b0;
      stage7_write       <= 1'b0;
    end else begin
      stage5_read        <= hit_read_line;
      stage5_error_beats <= hit_error_beats;
      stage5_write       <= hit_write_line;
      stage6_read        <= stage5_read;
      stage6_error_beats <= stage5_error_beats;
      stage6_write       <= stage5_write;
      stage7_write       <= stage6_write;
    end
  end

  always_ff @(posedge clk) begin
    stage5_set <= hit_set;
    stage5_way <= hit_way;
    stage5_ctx <= hit_ctx;
    stage6_set <= stage5_set;
    stage6_way <= stage5_way;
    stage6_ctx <= stage5_ctx;
    stage7_set <= stage6_set;
    stage7_way <= stage6_way;
  end

  // =========================================================================
  // Write bus register and data check bits
  // =========================================================================

  logic [BEAT_BITS-1:0]       write_beat;
  logic [BEAT_CHECK_BITS-1:0] write_check;

  // Beat 0 is taken at edge 6 and beat 1 at edge 7. Other cycles load values
  // that no macro write uses.
  always_ff @(posedge clk) begin
    write_beat <= wbus_data;
  end

  for (genvar word = 0; word < BEAT_WORDS; word++) begin : gen_write_check
    l2c_secded_encode #(
      .DATA_BITS  (WORD_BITS),
      .CHECK_BITS (WORD_CHECK_BITS)
    ) u_encode (
      .data  (write_beat[word*WORD_BITS +: WORD_BITS]),
      .check (write_check[word*WORD_CHECK_BITS +: WORD_CHECK_BITS])
    );
  end

  // =========================================================================
  // Data and check arrays
  // =========================================================================

  // Beat 0 group: read at edge 5, written at edge 7
  logic                            beat0_write;
  logic                            beat0_half;
  logic [1:0]                      beat0_chip_enable;
  logic                            beat0_clock_enable;
  logic                            beat0_clock;
  logic [ROW_BITS-1:0]             beat0_row;
  logic [1:0][BEAT_BITS-1:0]       beat0_read_data;
  logic [1:0][BEAT_CHECK_BITS-1:0] beat0_read_check;

  assign beat0_write        = stage6_write;
  assign beat0_half         = beat0_write ? stage6_way[2] : hit_way[2];
  assign beat0_row          = beat0_write ? {stage6_set, stage6_way[1:0]} : {hit_set, hit_way[1:0]};
  assign beat0_clock_enable = (hit_read_line | beat0_write) & ~standby;
  assign beat0_chip_enable  = {beat0_half, ~beat0_half} & {2{beat0_clock_enable}};

  // Beat 1 group: read at edge 6, written at edge 8
  logic                            beat1_write;
  logic                            beat1_half;
  logic [1:0]                      beat1_chip_enable;
  logic                            beat1_clock_enable;
  logic                            beat1_clock;
  logic [ROW_BITS-1:0]             beat1_row;
  logic [1:0][BEAT_BITS-1:0]       beat1_read_data;
  logic [1:0][BEAT_CHECK_BITS-1:0] beat1_read_check;

  assign beat1_write        = stage7_write;
  assign beat1_half         = beat1_write ? stage7_way[2] : stage5_way[2];
  assign beat1_row          = beat1_write ? {stage7_set, stage7_way[1:0]} : {stage5_set, stage5_way[1:0]};
  assign beat1_clock_enable = (stage5_read | beat1_write) & ~standby;
  assign beat1_chip_enable  = {beat1_half, ~beat1_half} & {2{beat1_clock_enable}};

  l2c_clock_gate u_beat0_clock_gate (
    .clk         (clk),
    .enable      (beat0_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (beat0_clock)
  );

  l2c_clock_gate u_beat1_clock_gate (
    .clk         (clk),
    .enable      (beat1_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (beat1_clock)
  );

  // A read and a write never share a beat group in one cycle. The only
  // request that could meet a write there is issued two cycles behind it,
  // and that one loses its tag read to the write's tag update and replays.

  // Data macro index is way[2] * 4 + quarter, check macro k covers 2k and 2k+1
  l2c_sram_data u_data0 (
    .clk          (beat0_clock),
    .chip_enable  (beat0_chip_enable[0]),
    .write_enable (beat0_write),
    .address      (beat0_row),
    .write_data   (write_beat[0 +: QUARTER_BITS]),
    .read_data    (beat0_read_data[0][0 +: QUARTER_BITS])
  );

  l2c_sram_data u_data1 (
    .clk          (beat0_clock),
    .chip_enable  (beat0_chip_enable[0]),
    .write_enable (beat0_write),
    .address      (beat0_row),
    .write_data   (write_beat[QUARTER_BITS +: QUARTER_BITS]),
    .read_data    (beat0_read_data[0][QUARTER_BITS +: QUARTER_BITS])
  );

  l2c_sram_data u_data2 (
    .clk          (beat1_clock),
    .chip_enable  (beat1_chip_enable[0]),
    .write_enable (beat1_write),
    .address      (beat1_row),
    .write_data   (write_beat[0 +: QUARTER_BITS]),
    .read_data    (beat1_read_data[0][0 +: QUARTER_BITS])
  );

  l2c_sram_data u_data3 (
    .clk          (beat1_clock),
    .chip_enable  (beat1_chip_enable[0]),
    .write_enable (beat1_write),
    .address      (beat1_row),
    .write_data   (write_beat[QUARTER_BITS +: QUARTER_BITS]),
    .read_data    (beat1_read_data[0][QUARTER_BITS +: QUARTER_BITS])
  );

  l2c_sram_data u_data4 (
    .clk          (beat0_clock),
    .chip_enable  (beat0_chip_enable[1]),
    .write_enable (beat0_write),
    .address      (beat0_row),
    .write_data   (write_beat[0 +: QUARTER_BITS]),
    .read_data    (beat0_read_data[1][0 +: QUARTER_BITS])
  );

  l2c_sram_data u_data5 (
    .clk          (beat0_clock),
    .chip_enable  (beat0_chip_enable[1]),
    .write_enable (beat0_write),
    .address      (beat0_row),
    .write_data   (write_beat[QUARTER_BITS +: QUARTER_BITS]),
    .read_data    (beat0_read_data[1][QUARTER_BITS +: QUARTER_BITS])
  );

  l2c_sram_data u_data6 (
    .clk          (beat1_clock),
    .chip_enable  (beat1_chip_enable[1]),
    .write_enable (beat1_write),
    .address      (beat1_row),
    .write_data   (write_beat[0 +: QUARTER_BITS]),
    .read_data    (beat1_read_data[1][0 +: QUARTER_BITS])
  );

  l2c_sram_data u_data7 (
    .clk          (beat1_clock),
    .chip_enable  (beat1_chip_enable[1]),
    .write_enable (beat1_write),
    .address      (beat1_row),
    .write_data   (write_beat[QUARTER_BITS +: QUARTER_BITS]),
    .read_data    (beat1_read_data[1][QUARTER_BITS +: QUARTER_BITS])
  );

  l2c_sram_check u_check0 (
    .clk          (beat0_clock),
    .chip_enable  (beat0_chip_enable[0]),
    .write_enable (beat0_write),
    .address      (beat0_row),
    .write_data   (write_check),
    .read_data    (beat0_read_check[0])
  );

  l2c_sram_check u_check1 (
    .clk          (beat1_clock),
    .chip_enable  (beat1_chip_enable[0]),
    .write_enable (beat1_write),
    .address      (beat1_row),
    .write_data   (write_check),
    .read_data    (beat1_read_check[0])
  );

  l2c_sram_check u_check2 (
    .clk          (beat0_clock),
    .chip_enable  (beat0_chip_enable[1]),
    .write_enable (beat0_write),
    .address      (beat0_row),
    .write_data   (write_check),
    .read_data    (beat0_read_check[1])
  );

  l2c_sram_check u_check3 (
    .clk          (beat1_clock),
    .chip_enable  (beat1_chip_enable[1]),
    .write_enable (beat1_write),
    .address      (beat1_row),
    .write_data   (write_check),
    .read_data    (beat1_read_check[1])
  );

  // =========================================================================
  // Raw beat register, edges 6 and 7
  // =========================================================================

  logic [3:0]                 raw_select;
  logic                       raw_valid;
  logic                       raw_beat;
  logic                       raw_error_beats;
  logic [CTX_BITS-1:0]        raw_ctx;
  logic [BEAT_BITS-1:0]       raw_data;
  logic [BEAT_CHECK_BITS-1:0] raw_check;

  // Beat 0 of a request and beat 1 of the one before it never meet, because
  // requests to a bank are at least two cycles apart. The selects also drop
  // with the registered reset, so the output data are zero by the third edge
  // of a reset although the stages clear one edge later.
  assign raw_select[0] = stage5_read & ~stage5_way[2] & reset_n;
  assign raw_select[1] = stage5_read & stage5_way[2] & reset_n;
  assign raw_select[2] = stage6_read & ~stage6_way[2] & reset_n;
  assign raw_select[3] = stage6_read & stage6_way[2] & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_valid       <= 1'b0;
      raw_beat        <= 1'b0;
      raw_error_beats <= 1'b0;
    end else begin
      raw_valid       <= stage5_read | stage5_error_beats | stage6_read | stage6_error_beats;
      raw_beat        <= stage6_read | stage6_error_beats;
      raw_error_beats <= stage5_error_beats | stage6_error_beats;
    end
  end

  // Unselected beats load zeros, so the output register needs no gating
  always_ff @(posedge clk) begin
    raw_data  <= (beat0_read_data[0]  & {BEAT_BITS{raw_select[0]}})
               | (beat0_read_data[1]  & {BEAT_BITS{raw_select[1]}})
               | (beat1_read_data[0]  & {BEAT_BITS{raw_select[2]}})
               | (beat1_read_data[1]  & {BEAT_BITS{raw_select[3]}});
    raw_check <= (beat0_read_check[0] & {BEAT_CHECK_BITS{raw_select[0]}})
               | (beat0_read_check[1] & {BEAT_CHECK_BITS{raw_select[1]}})
               | (beat1_read_check[0] & {BEAT_CHECK_BITS{raw_select[2]}})
               | (beat1_read_check[1] & {BEAT_CHECK_BITS{raw_select[3]}});
    raw_ctx   <= (stage5_ctx & {CTX_BITS{(stage5_read | stage5_error_beats) & reset_n}})
               | (stage6_ctx & {CTX_BITS{(stage6_read | stage6_error_beats) & reset_n}});
  end

  // =========================================================================
  // Correction and output register, edges 7 and 8
  // =========================================================================

  logic [BEAT_BITS-1:0]  corrected_beat;
  logic [BEAT_WORDS-1:0] word_single;
  logic [BEAT_WORDS-1:0] word_double;

  for (genvar word = 0; word < BEAT_WORDS; word++) begin : gen_read_check
    // verilator lint_off PINCONNECTEMPTY
    l2c_secded_decode #(
      .DATA_BITS  (WORD_BITS),
      .CHECK_BITS (WORD_CHECK_BITS)
    ) u_decode (
      .data            (raw_data[word*WORD_BITS +: WORD_BITS]),
      .check           (raw_check[word*WORD_CHECK_BITS +: WORD_CHECK_BITS]),
      .corrected_data  (corrected_beat[word*WORD_BITS +: WORD_BITS]),
      .corrected_check (),
      .single_error    (word_single[word]),
      .double_error    (word_double[word])
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid    <= 1'b0;
      rd_beat     <= 1'b0;
      rd_err      <= 1'b0;
      err_data_ce <= 1'b0;
      err_data_ue <= 1'b0;
    end else begin
      rd_valid    <= raw_valid;
      rd_beat     <= raw_beat;
      rd_err      <= raw_error_beats | (|word_double);
      err_data_ce <= |word_single;
      err_data_ue <= |word_double;
    end
  end

  always_ff @(posedge clk) begin
    rd_ctx  <= raw_ctx;
    rd_data <= corrected_beat;
  end

  // =========================================================================
  // Status and scan
  // =========================================================================

  // Idle is registered from the next values of the stage flags, so the top
  // sees a flip-flop with the same timing as the flags themselves.
  logic idle_next;

  assign idle_next = (init_done | (sweeping & (&sweep_set)))
                   & ~(req_valid | input_valid | lookup_valid)
                   & ~(hit_read_line | hit_error_beats | hit_write_line)
                   & ~(stage5_read | stage5_error_beats | stage5_write)
                   & ~(stage6_read | stage6_error_beats | stage6_write)
                   & ~raw_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_next;
    end
  end

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
