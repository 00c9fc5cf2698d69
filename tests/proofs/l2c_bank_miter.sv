// ===========================================================================
// l2c_bank_miter.sv  Bank against its changed copy on shared macros
// ===========================================================================

module l2c_bank_miter
  import l2c_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              standby,
  input  logic                              req_valid,
  input  logic [1:0]                        req_op,
  input  logic [SET_BITS-1:0]               req_set,
  input  logic [TAG_BITS-1:0]               req_tag,
  input  logic [CTX_BITS-1:0]               req_ctx,
  input  logic [BEAT_BITS-1:0]              wbus_data,
  input  logic                              scan_en,
  input  logic [BANK_CHAINS-1:0]            scan_in,

  // Free macro contents, at the start and at each edge that a macro takes
  input  logic [1:0][255:0]                 tag_start,
  input  logic [1:0][255:0]                 tag_next,
  input  logic [1:0][BEAT_BITS+31:0]        beat0_start,
  input  logic [1:0][BEAT_BITS+31:0]        beat0_next,
  input  logic [1:0][BEAT_BITS+31:0]        beat1_start,
  input  logic [1:0][BEAT_BITS+31:0]        beat1_next
);

  localparam int TAG_ROW_BITS   = 256;
  localparam int BEAT_READ_BITS = BEAT_BITS + 32;
  localparam int SETS           = 1 << SET_BITS;

  // =========================================================================
  // Both copies
  // =========================================================================

  l2c_bank original (
    .*,
    .init_done(), .idle(), .rsl_valid(), .rsl_ctx(), .rsl_hit(), .rsl_replay(),
    .rsl_tag_err(), .rsl_victim_dirty(), .rsl_victim_tag(), .rd_valid(), .rd_beat(),
    .rd_err(), .rd_ctx(), .rd_data(), .err_tag_ce(), .err_data_ce(), .err_data_ue(),
    .scan_out()
  );

  l2c_bank_mutant mutant (
    .*,
    .init_done(), .idle(), .rsl_valid(), .rsl_ctx(), .rsl_hit(), .rsl_replay(),
    .rsl_tag_err(), .rsl_victim_dirty(), .rsl_victim_tag(), .rd_valid(), .rd_beat(),
    .rd_err(), .rd_ctx(), .rd_data(), .err_tag_ce(), .err_data_ce(), .err_data_ue(),
    .scan_out()
  );

  // =========================================================================
  // Macro contents
  // =========================================================================

  // A macro takes an edge only through its clock gate and acts on it only
  // with its chip select. Its read data change at such an edge and hold
  // otherwise. Both copies read the same data, which the comparison of the
  // macro pins below keeps sound.
  logic [1:0] tag_acts;
  logic [1:0] beat0_acts;
  logic [1:0] beat1_acts;
  logic [1:0] mutant_tag_acts;
  logic [1:0] mutant_beat0_acts;
  logic [1:0] mutant_beat1_acts;

  assign tag_acts          = {2{original.tag_clock}}   & original.tag_chip_enable;
  assign beat0_acts        = {2{original.beat0_clock}} & original.beat0_chip_enable;
  assign beat1_acts        = {2{original.beat1_clock}} & original.beat1_chip_enable;
  assign mutant_tag_acts   = {2{mutant.tag_clock}}     & mutant.tag_chip_enable;
  assign mutant_beat0_acts = {2{mutant.beat0_clock}}   & mutant.beat0_chip_enable;
  assign mutant_beat1_acts = {2{mutant.beat1_clock}}   & mutant.beat1_chip_enable;

  logic                            started;
  logic [1:0][TAG_ROW_BITS-1:0]    tag_held;
  logic [1:0][BEAT_READ_BITS-1:0]  beat0_held;
  logic [1:0][BEAT_READ_BITS-1:0]  beat1_held;
  logic [1:0][TAG_ROW_BITS-1:0]    tag_shown;
  logic [1:0][BEAT_BITS-1:0]       beat0_data_shown;
  logic [1:0][31:0]                beat0_check_shown;
  logic [1:0][BEAT_BITS-1:0]       beat1_data_shown;
  logic [1:0][31:0]                beat1_check_shown;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    for (int half = 0; half < 2; half++) begin
      tag_held[half]   <= tag_acts[half]   ? tag_next[half]   : tag_shown[half];
      beat0_held[half] <= beat0_acts[half] ? beat0_next[half]
                                           : {beat0_check_shown[half], beat0_data_shown[half]};
      beat1_held[half] <= beat1_acts[half] ? beat1_next[half]
                                           : {beat1_check_shown[half], beat1_data_shown[half]};
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      tag_shown[half] = started ? tag_held[half] : tag_start[half];
      {beat0_check_shown[half], beat0_data_shown[half]} = started ? beat0_held[half] : beat0_start[half];
      {beat1_check_shown[half], beat1_data_shown[half]} = started ? beat1_held[half] : beat1_start[half];
    end
  end

  // The proof script removes the macros and drives their read data from
  // these signals, so that both copies share one net. The rules below then
  // hold by construction and stay as a statement of the environment.
  always_comb begin
    assume (original.tag_read_data    == tag_shown);
    assume (mutant.tag_read_data      == tag_shown);
    assume (original.beat0_read_data  == beat0_data_shown);
    assume (mutant.beat0_read_data    == beat0_data_shown);
    assume (original.beat0_read_check == beat0_check_shown);
    assume (mutant.beat0_read_check   == beat0_check_shown);
    assume (original.beat1_read_data  == beat1_data_shown);
    assume (mutant.beat1_read_data    == beat1_data_shown);
    assume (original.beat1_read_check == beat1_check_shown);
    assume (mutant.beat1_read_check   == beat1_check_shown);
  end

  // =========================================================================
  // Rules of the top
  // =========================================================================

  // Reset from the start and for at least two edges
  logic       begun;
  logic [1:0] low_edges;

  always_ff @(posedge clk) begin
    begun     <= 1'b1;
    low_edges <= rst_n ? 2'd0 : (low_edges == 2'd2 ? 2'd2 : low_edges + 2'd1);
  end

  always_comb begin
    if (!begun || low_edges == 2'd1) begin
      assume (!rst_n);
    end
  end

  // Requests two cycles apart, after the sweep
  logic req_last;

  always_ff @(posedge clk) begin
    req_last <= req_valid;
  end

  always_comb begin
    if (req_valid) begin
      assume (!req_last);
      assume (original.init_done);
    end
  end

  // Standby only in an idle bank
  always_comb begin
    if (standby) begin
      assume (original.idle && !req_valid);
    end
  end

  // =========================================================================
  // Compared ports
  // =========================================================================

  always_comb begin
    assert (original.init_done        == mutant.init_done);
    assert (original.idle             == mutant.idle);
    assert (original.rsl_valid        == mutant.rsl_valid);
    assert (original.rsl_ctx          == mutant.rsl_ctx);
    assert (original.rsl_hit          == mutant.rsl_hit);
    assert (original.rsl_replay       == mutant.rsl_replay);
    assert (original.rsl_tag_err      == mutant.rsl_tag_err);
    assert (original.rsl_victim_dirty == mutant.rsl_victim_dirty);
    assert (original.rsl_victim_tag   == mutant.rsl_victim_tag);
    assert (original.rd_valid         == mutant.rd_valid);
    assert (original.rd_beat          == mutant.rd_beat);
    assert (original.rd_err           == mutant.rd_err);
    assert (original.rd_ctx           == mutant.rd_ctx);
    assert (original.rd_data          == mutant.rd_data);
    assert (original.err_tag_ce       == mutant.err_tag_ce);
    assert (original.err_data_ce      == mutant.err_data_ce);
    assert (original.err_data_ue      == mutant.err_data_ue);
    assert (original.scan_out         == mutant.scan_out);
  end

  // =========================================================================
  // Compared macro pins
  // =========================================================================

  // Address and write enable count at an edge that the macro acts on, and
  // write data only at a write.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      assert (tag_acts[half]   == mutant_tag_acts[half]);
      assert (beat0_acts[half] == mutant_beat0_acts[half]);
      assert (beat1_acts[half] == mutant_beat1_acts[half]);
      if (tag_acts[half]) begin
        assert (original.tag_write[half] == mutant.tag_write[half]);
        assert (original.tag_address     == mutant.tag_address);
        if (original.tag_write[half]) begin
          assert (original.tag_write_data[half] == mutant.tag_write_data[half]);
        end
      end
      if (beat0_acts[half]) begin
        assert (original.beat0_write == mutant.beat0_write);
        assert (original.beat0_row   == mutant.beat0_row);
        if (original.beat0_write) begin
          assert (original.write_beat  == mutant.write_beat);
          assert (original.write_check == mutant.write_check);
        end
      end
      if (beat1_acts[half]) begin
        assert (original.beat1_write == mutant.beat1_write);
        assert (original.beat1_row   == mutant.beat1_row);
        if (original.beat1_write) begin
          assert (original.write_beat  == mutant.write_beat);
          assert (original.write_check == mutant.write_check);
        end
      end
    end
  end

  // =========================================================================
  // Lemmas
  // =========================================================================

  // The sweep ends as init_done rises
  always_comb begin
    assert (!(original.init_done && original.sweeping));
  end

  // Equal state but the request contexts, which each proof states itself
  always_comb begin
    assert (original.reset_n            == mutant.reset_n);
    assert (original.sweeping           == mutant.sweeping);
    assert (original.sweep_set          == mutant.sweep_set);
    assert (original.input_valid        == mutant.input_valid);
    assert (original.input_op           == mutant.input_op);
    assert (original.input_set          == mutant.input_set);
    assert (original.input_tag          == mutant.input_tag);
    assert (original.lookup_valid       == mutant.lookup_valid);
    assert (original.lookup_lost        == mutant.lookup_lost);
    assert (original.hit_read_line      == mutant.hit_read_line);
    assert (original.hit_error_beats    == mutant.hit_error_beats);
    assert (original.hit_write_line     == mutant.hit_write_line);
    assert (original.hit_plru_update    == mutant.hit_plru_update);
    assert (original.hit_tag_write      == mutant.hit_tag_write);
    assert (original.hit_set            == mutant.hit_set);
    assert (original.hit_way            == mutant.hit_way);
    assert (original.hit_uncorrectable  == mutant.hit_uncorrectable);
    assert (original.hit_new_word       == mutant.hit_new_word);
    assert (original.stage5_read        == mutant.stage5_read);
    assert (original.stage5_error_beats == mutant.stage5_error_beats);
    assert (original.stage5_write       == mutant.stage5_write);
    assert (original.stage5_set         == mutant.stage5_set);
    assert (original.stage5_way         == mutant.stage5_way);
    assert (original.stage6_read        == mutant.stage6_read);
    assert (original.stage6_error_beats == mutant.stage6_error_beats);
    assert (original.stage6_write       == mutant.stage6_write);
    assert (original.stage6_set         == mutant.stage6_set);
    assert (original.stage6_way         == mutant.stage6_way);
    assert (original.stage7_write       == mutant.stage7_write);
    assert (original.stage7_set         == mutant.stage7_set);
    assert (original.stage7_way         == mutant.stage7_way);
    assert (original.write_beat         == mutant.write_beat);
    assert (original.raw_valid          == mutant.raw_valid);
    assert (original.raw_beat           == mutant.raw_beat);
    assert (original.raw_error_beats    == mutant.raw_error_beats);
    assert (original.raw_data           == mutant.raw_data);
    assert (original.raw_check          == mutant.raw_check);
    assert (original.raw_ctx            == mutant.raw_ctx);
    for (int set = 0; set < SETS; set++) begin
      assert (original.u_plru.tree[set] == mutant.u_plru.tree[set]);
    end
  end

endmodule
