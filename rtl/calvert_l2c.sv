// ===========================================================================
// calvert_l2c.sv  Calvert-L2C slice top level
// ===========================================================================

// Revision 1 is built with L2C_REVISION defined as 1
`ifndef L2C_REVISION
`define L2C_REVISION 0
`endif

module calvert_l2c
  import l2c_pkg::*;
#(
  parameter int MSHR_ENTRIES = 24,
  parameter int REVISION     = `L2C_REVISION
) (
  // Clocks, resets and test
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic                       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]     scan_out,

  // Core request
  input  logic                       core_req_valid,
  output logic                       core_req_ready,
  input  logic                       core_req_op,
  input  logic [LINE_ADDR_BITS-1:0]  core_req_addr,
  input  logic [CORE_ID_BITS-1:0]    core_req_id,
  input  logic                       core_req_beat,
  input  logic [BEAT_BITS-1:0]       core_wdata,

  // Core response
  output logic                       core_rsp_valid,
  output logic [CORE_ID_BITS-1:0]    core_rsp_id,
  output logic                       core_rsp_beat,
  output logic                       core_rsp_err,
  output logic [BEAT_BITS-1:0]       core_rsp_data,

  // Mesh request
  output logic                       mesh_req_valid,
  output logic                       mesh_req_op,
  output logic [LINE_ADDR_BITS-1:0]  mesh_req_addr,
  output logic [MESH_ID_BITS-1:0]    mesh_req_id,
  input  logic                       mesh_req_credit,

  // Mesh data out
  output logic                       mesh_dout_valid,
  output logic [MESH_ID_BITS-1:0]    mesh_dout_id,
  output logic                       mesh_dout_beat,
  output logic                       mesh_dout_err,
  output logic [BEAT_BITS-1:0]       mesh_dout_data,
  input  logic                       mesh_dout_credit,

  // Mesh response
  input  logic                       mesh_rsp_valid,
  input  logic                       mesh_rsp_op,
  input  logic [MESH_ID_BITS-1:0]    mesh_rsp_id,
  input  logic                       mesh_rsp_err,
  output logic                       mesh_rsp_credit,

  // Mesh data in
  input  logic                       mesh_din_valid,
  input  logic [MESH_ID_BITS-1:0]    mesh_din_id,
  input  logic                       mesh_din_beat,
  input  logic [BEAT_BITS-1:0]       mesh_din_data,
  output logic                       mesh_din_credit,

  // Activity
  input  logic                       act_issue,
  input  logic                       act_exec,

  // Register port
  input  logic                       reg_req,
  input  logic                       reg_we,
  input  logic [5:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata
);

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  logic                      core_rst_n;
  logic                      reg_rst_sync_n;
  logic                      act_issue_q;
  logic                      act_exec_q;
  logic                      banks_ready;

  // Banks
  logic [BANKS*BANK_CHAINS-1:0] bank_scan_in;
  logic [BANKS*BANK_CHAINS-1:0] bank_scan_out;
  logic [BANKS-1:0]          bank_standby;
  logic [BANKS-1:0]          bank_init_done;
  logic [BANKS-1:0]          bank_idle;
  logic [BANKS-1:0]          req_valid;
  logic [1:0]                req_op;
  logic [SET_BITS-1:0]       req_set;
  logic [TAG_BITS-1:0]       req_tag;
  logic [CTX_BITS-1:0]       req_ctx;
  logic [BEAT_BITS-1:0]      wbus_data;
  logic [BANKS-1:0]          rsl_valid;
  logic [BANKS*CTX_BITS-1:0] rsl_ctx;
  logic [BANKS-1:0]          rsl_hit;
  logic [BANKS-1:0]          rsl_replay;
  logic [BANKS-1:0]          rsl_tag_err;
  logic [BANKS-1:0]          rsl_victim_dirty;
  logic [BANKS*TAG_BITS-1:0] rsl_victim_tag;
  logic [BANKS-1:0]          rd_valid;
  logic [BANKS-1:0]          rd_beat;
  logic [BANKS-1:0]          rd_err;
  logic [BANKS*CTX_BITS-1:0] rd_ctx;
  logic [BANKS*BEAT_BITS-1:0] rd_data;
  logic [BANKS-1:0]          err_tag_ce;
  logic [BANKS-1:0]          err_data_ce;
  logic [BANKS-1:0]          err_data_ue;

  // Input slots
  logic                      head_valid;
  logic                      head_op;
  logic [LINE_ADDR_BITS-1:0] head_addr;
  logic [CORE_ID_BITS-1:0]   head_id;
  logic                      head_beat;
  logic [BEAT_BITS-1:0]      head_wdata;
  logic                      head_take;
  logic                      head_load;
  logic                      head_from_skid;
  logic                      skid_load;
  logic [15:0]               skid_key;

  // Read bus
  logic                      bus_core_valid;
  logic [CORE_ID_BITS-1:0]   bus_core_id;
  logic                      bus_mesh_valid;
  logic                      bus_beat;
  logic                      bus_err;
  logic [BEAT_BITS-1:0]      bus_data;

  // Delayed-access buffer
  logic                      dab_head_match;
  logic                      dab_alloc_ok;
  logic [4:0]                dab_alloc_entry;
  logic [5:0]                dab_free_after;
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
  logic [BEAT_BITS-1:0]      data_read;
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
  logic [BANKS-1:0]          parked_for_bank;
  logic [5:0]                dab_count;

  // Miss-status registers
  logic                      mshr_head_match;
  logic [4:0]                mshr_head_index;
  logic                      mshr_alloc_ok;
  logic [4:0]                mshr_alloc_index;
  logic                      dab_waiting;
  logic                      waiter_room;
  logic                      mshr_alloc_valid;
  logic [LINE_ADDR_BITS-1:0] mshr_alloc_addr;
  logic [CORE_ID_BITS-1:0]   mshr_alloc_id;
  logic                      fill_issue_valid;
  logic                      fill_replay_valid;
  logic                      mshr_free_valid;
  logic [4:0]                mshr_result_index;
  logic                      send_pending;
  logic                      send_enable;
  logic                      send_valid;
  logic [4:0]                send_index;
  logic [LINE_ADDR_BITS-1:0] send_addr;
  logic                      fill_cand_valid;
  logic [4:0]                fill_cand_index;
  logic                      fill_cand_error;
  logic                      fill_cand_answer;
  logic [LINE_ADDR_BITS-1:0] fill_cand_addr;
  logic [CORE_ID_BITS-1:0]   fill_cand_id;
  logic                      aged;
  logic                      miss_waiting;
  logic                      fill_waiting;
  logic [BANKS-1:0]          fill_for_bank;
  logic [BANKS-1:0]          aged_for_bank;
  logic [5:0]                mshr_count;

  // Fill buffer and answers
  logic                      fill_read_valid;
  logic [5:0]                fill_read_row;
  logic [BEAT_BITS-1:0]      fill_read_data;
  logic                      wbus_load;
  logic                      wbus_from_fill;
  logic                      answer_valid;
  logic                      answer_beat;
  logic                      answer_err;
  logic [CORE_ID_BITS-1:0]   answer_id;

  // Mesh
  logic                      din_valid;
  logic [MESH_ID_BITS-1:0]   din_index;
  logic                      din_beat;
  logic [BEAT_BITS-1:0]      din_data;
  logic                      read_error_valid;
  logic [MESH_ID_BITS-1:0]   read_error_index;
  logic                      writeback_error;
  logic                      issue_credits_ok;
  logic                      credit_hold;
  logic                      credit_return;
  logic                      victim_valid;
  logic [LINE_ADDR_BITS-1:0] victim_addr;

  // Sleep and registers
  logic [BANKS-1:0]          bank_awake;
  logic [BANKS-1:0]          pipe_busy;
  logic [BANKS-1:0]          pending;
  logic [2*BANKS-1:0]        bank_state;
  logic                      any_standby;
  logic [1:0]                mode;
  logic                      mode_write;
  logic [15:0]               quiet_cycles;
  logic [7:0]                wake_delay;
  logic [15:0]               awake_window;
  logic [15:0]               age_threshold;
  logic                      hit;
  logic                      miss;
  logic                      tag_uncorrectable;
  logic                      access_valid;
  logic                      access_we;
  logic [5:0]                access_addr;
  logic [31:0]               access_wdata;
  logic [31:0]               access_rdata;

  // ---------------------------------------------------------------------------
  // Resets and pin registers
  // ---------------------------------------------------------------------------

  l2c_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  l2c_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      act_issue_q <= 1'b0;
      act_exec_q  <= 1'b0;
      banks_ready <= 1'b0;
    end else begin
      act_issue_q <= act_issue;
      act_exec_q  <= act_exec;
      banks_ready <= &bank_init_done;
    end
  end

  // Bank chains
  // Both ends of every bank chain are gated with scan_en, so that in
  // functional use the long wires between the banks and the west edge
  // carry constants and are not timed.
  assign bank_scan_in                    = scan_in[BANKS*BANK_CHAINS-1:0] & {BANKS*BANK_CHAINS{scan_en}};
  assign scan_out[BANKS*BANK_CHAINS-1:0] = bank_scan_out & {BANKS*BANK_CHAINS{scan_en}};

  // Top chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  l2c_bank u_bank0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .standby          (bank_standby[0]),
    .init_done        (bank_init_done[0]),
    .idle             (bank_idle[0]),
    .req_valid        (req_valid[0]),
    .req_op           (req_op),
    .req_set          (req_set),
    .req_tag          (req_tag),
    .req_ctx          (req_ctx),
    .wbus_data        (wbus_data),
    .rsl_valid        (rsl_valid[0]),
    .rsl_ctx          (rsl_ctx[0*CTX_BITS +: CTX_BITS]),
    .rsl_hit          (rsl_hit[0]),
    .rsl_replay       (rsl_replay[0]),
    .rsl_tag_err      (rsl_tag_err[0]),
    .rsl_victim_dirty (rsl_victim_dirty[0]),
    .rsl_victim_tag   (rsl_victim_tag[0*TAG_BITS +: TAG_BITS]),
    .rd_valid         (rd_valid[0]),
    .rd_beat          (rd_beat[0]),
    .rd_err           (rd_err[0]),
    .rd_ctx           (rd_ctx[0*CTX_BITS +: CTX_BITS]),
    .rd_data          (rd_data[0*BEAT_BITS +: BEAT_BITS]),
    .err_tag_ce       (err_tag_ce[0]),
    .err_data_ce      (err_data_ce[0]),
    .err_data_ue      (err_data_ue[0]),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_in[7:0]),
    .scan_out         (bank_scan_out[7:0])
  );

  l2c_bank u_bank1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .standby          (bank_standby[1]),
    .init_done        (bank_init_done[1]),
    .idle             (bank_idle[1]),
    .req_valid        (req_valid[1]),
    .req_op           (req_op),
    .req_set          (req_set),
    .req_tag          (req_tag),
    .req_ctx          (req_ctx),
    .wbus_data        (wbus_data),
    .rsl_valid        (rsl_valid[1]),
    .rsl_ctx          (rsl_ctx[1*CTX_BITS +: CTX_BITS]),
    .rsl_hit          (rsl_hit[1]),
    .rsl_replay       (rsl_replay[1]),
    .rsl_tag_err      (rsl_tag_err[1]),
    .rsl_victim_dirty (rsl_victim_dirty[1]),
    .rsl_victim_tag   (rsl_victim_tag[1*TAG_BITS +: TAG_BITS]),
    .rd_valid         (rd_valid[1]),
    .rd_beat          (rd_beat[1]),
    .rd_err           (rd_err[1]),
    .rd_ctx           (rd_ctx[1*CTX_BITS +: CTX_BITS]),
    .rd_data          (rd_data[1*BEAT_BITS +: BEAT_BITS]),
    .err_tag_ce       (err_tag_ce[1]),
    .err_data_ce      (err_data_ce[1]),
    .err_data_ue      (err_data_ue[1]),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_in[15:8]),
    .scan_out         (bank_scan_out[15:8])
  );

  l2c_bank u_bank2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .standby          (bank_standby[2]),
    .init_done        (bank_init_done[2]),
    .idle             (bank_idle[2]),
    .req_valid        (req_valid[2]),
    .req_op           (req_op),
    .req_set          (req_set),
    .req_tag          (req_tag),
    .req_ctx          (req_ctx),
    .wbus_data        (wbus_data),
    .rsl_valid        (rsl_valid[2]),
    .rsl_ctx          (rsl_ctx[2*CTX_BITS +: CTX_BITS]),
    .rsl_hit          (rsl_hit[2]),
    .rsl_replay       (rsl_replay[2]),
    .rsl_tag_err      (rsl_tag_err[2]),
    .rsl_victim_dirty (rsl_victim_dirty[2]),
    .rsl_victim_tag   (rsl_victim_tag[2*TAG_BITS +: TAG_BITS]),
    .rd_valid         (rd_valid[2]),
    .rd_beat          (rd_beat[2]),
    .rd_err           (rd_err[2]),
    .rd_ctx           (rd_ctx[2*CTX_BITS +: CTX_BITS]),
    .rd_data          (rd_data[2*BEAT_BITS +: BEAT_BITS]),
    .err_tag_ce       (err_tag_ce[2]),
    .err_data_ce      (err_data_ce[2]),
    .err_data_ue      (err_data_ue[2]),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_in[23:16]),
    .scan_out         (bank_scan_out[23:16])
  );

  l2c_bank u_bank3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .standby          (bank_standby[3]),
    .init_done        (bank_init_done[3]),
    .idle             (bank_idle[3]),
    .req_valid        (req_valid[3]),
    .req_op           (req_op),
    .req_set          (req_set),
    .req_tag          (req_tag),
    .req_ctx          (req_ctx),
    .wbus_data        (wbus_data),
    .rsl_valid        (rsl_valid[3]),
    .rsl_ctx          (rsl_ctx[3*CTX_BITS +: CTX_BITS]),
    .rsl_hit          (rsl_hit[3]),
    .rsl_replay       (rsl_replay[3]),
    .rsl_tag_err      (rsl_tag_err[3]),
    .rsl_victim_dirty (rsl_victim_dirty[3]),
    .rsl_victim_tag   (rsl_victim_tag[3*TAG_BITS +: TAG_BITS]),
    .rd_valid         (rd_valid[3]),
    .rd_beat          (rd_beat[3]),
    .rd_err           (rd_err[3]),
    .rd_ctx           (rd_ctx[3*CTX_BITS +: CTX_BITS]),
    .rd_data          (rd_data[3*BEAT_BITS +: BEAT_BITS]),
    .err_tag_ce       (err_tag_ce[3]),
    .err_data_ce      (err_data_ce[3]),
    .err_data_ue      (err_data_ue[3]),
    .scan_en          (scan_en),
    .scan_in          (bank_scan_in[31:24]),
    .scan_out         (bank_scan_out[31:24])
  );

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  l2c_core_if u_core_if (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_req_valid (core_req_valid),
    .core_req_ready (core_req_ready),
    .core_req_op    (core_req_op),
    .core_req_addr  (core_req_addr),
    .core_req_id    (core_req_id),
    .core_req_beat  (core_req_beat),
    .core_wdata     (core_wdata),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_id    (core_rsp_id),
    .core_rsp_beat  (core_rsp_beat),
    .core_rsp_err   (core_rsp_err),
    .core_rsp_data  (core_rsp_data),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_addr      (head_addr),
    .head_id        (head_id),
    .head_beat      (head_beat),
    .head_wdata     (head_wdata),
    .head_take      (head_take),
    .head_load      (head_load),
    .head_from_skid (head_from_skid),
    .skid_load      (skid_load),
    .skid_key       (skid_key),
    .banks_ready    (banks_ready),
    .dab_free_after (dab_free_after),
    .bus_valid      (bus_core_valid),
    .bus_id         (bus_core_id),
    .bus_beat       (bus_beat),
    .bus_err        (bus_err),
    .bus_data       (bus_data),
    .answer_valid   (answer_valid),
    .answer_id      (answer_id),
    .answer_beat    (answer_beat),
    .answer_err     (answer_err),
    .answer_data    (fill_read_data)
  );

  l2c_arbiter #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_arbiter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_addr          (head_addr),
    .head_id            (head_id),
    .head_beat          (head_beat),
    .head_take          (head_take),
    .dab_head_match     (dab_head_match),
    .dab_alloc_ok       (dab_alloc_ok),
    .dab_alloc_entry    (dab_alloc_entry),
    .dab_alloc_valid    (dab_alloc_valid),
    .dab_alloc_complete (dab_alloc_complete),
    .dab_alloc_parked   (dab_alloc_parked),
    .dab_alloc_wait     (dab_alloc_wait),
    .dab_alloc_mshr     (dab_alloc_mshr),
    .writeback_entry    (writeback_entry),
    .writeback_has_pred (writeback_has_pred),
    .complete_valid     (complete_valid),
    .complete_parked    (complete_parked),
    .complete_wait      (complete_wait),
    .complete_mshr      (complete_mshr),
    .data_write_valid   (data_write_valid),
    .data_write_row     (data_write_row),
    .data_read_valid    (data_read_valid),
    .data_read_row      (data_read_row),
    .cand_valid         (cand_valid),
    .cand_entry         (cand_entry),
    .cand_op            (cand_op),
    .cand_key           (cand_key),
    .cand_addr          (cand_addr),
    .cand_id            (cand_id),
    .cand_wait          (cand_wait),
    .replay_issue       (replay_issue),
    .result_free        (result_free),
    .result_park        (result_park),
    .result_wait_any    (result_wait_any),
    .result_entry       (result_entry),
    .dab_waiting        (dab_waiting),
    .waiter_room        (waiter_room),
    .mshr_head_match    (mshr_head_match),
    .mshr_head_index    (mshr_head_index),
    .mshr_alloc_ok      (mshr_alloc_ok),
    .mshr_count         (mshr_count),
    .mshr_alloc_valid   (mshr_alloc_valid),
    .mshr_alloc_addr    (mshr_alloc_addr),
    .mshr_alloc_id      (mshr_alloc_id),
    .fill_cand_valid    (fill_cand_valid),
    .fill_cand_index    (fill_cand_index),
    .fill_cand_error    (fill_cand_error),
    .fill_cand_answer   (fill_cand_answer),
    .fill_cand_addr     (fill_cand_addr),
    .fill_cand_id       (fill_cand_id),
    .fill_issue_valid   (fill_issue_valid),
    .fill_replay_valid  (fill_replay_valid),
    .mshr_free_valid    (mshr_free_valid),
    .mshr_result_index  (mshr_result_index),
    .fill_read_valid    (fill_read_valid),
    .fill_read_row      (fill_read_row),
    .wbus_load          (wbus_load),
    .wbus_from_fill     (wbus_from_fill),
    .answer_valid       (answer_valid),
    .answer_beat        (answer_beat),
    .answer_err         (answer_err),
    .answer_id          (answer_id),
    .issue_credits_ok   (issue_credits_ok),
    .credit_hold        (credit_hold),
    .credit_return      (credit_return),
    .victim_valid       (victim_valid),
    .victim_addr        (victim_addr),
    .bank_awake         (bank_awake),
    .pipe_busy          (pipe_busy),
    .pending            (pending),
    .hit                (hit),
    .miss               (miss),
    .tag_uncorrectable  (tag_uncorrectable),
    .req_valid          (req_valid),
    .req_op             (req_op),
    .req_set            (req_set),
    .req_tag            (req_tag),
    .req_ctx            (req_ctx),
    .rsl_valid          (rsl_valid),
    .rsl_ctx            (rsl_ctx),
    .rsl_hit            (rsl_hit),
    .rsl_replay         (rsl_replay),
    .rsl_tag_err        (rsl_tag_err),
    .rsl_victim_dirty   (rsl_victim_dirty),
    .rsl_victim_tag     (rsl_victim_tag)
  );

  l2c_dab u_dab (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .head_key           (head_addr[15:0]),
    .skid_key           (skid_key),
    .core_key           (core_req_addr[15:0]),
    .head_load          (head_load),
    .head_from_skid     (head_from_skid),
    .skid_load          (skid_load),
    .head_key_match     (dab_head_match),
    .alloc_ok           (dab_alloc_ok),
    .alloc_entry        (dab_alloc_entry),
    .free_after         (dab_free_after),
    .alloc_valid        (dab_alloc_valid),
    .alloc_op           (head_op),
    .alloc_addr         (head_addr),
    .alloc_id           (head_id),
    .alloc_complete     (dab_alloc_complete),
    .alloc_parked       (dab_alloc_parked),
    .alloc_wait         (dab_alloc_wait),
    .alloc_mshr         (dab_alloc_mshr),
    .writeback_entry    (writeback_entry),
    .writeback_has_pred (writeback_has_pred),
    .complete_valid     (complete_valid),
    .complete_parked    (complete_parked),
    .complete_wait      (complete_wait),
    .complete_mshr      (complete_mshr),
    .data_write_valid   (data_write_valid),
    .data_write_row     (data_write_row),
    .data_write         (head_wdata),
    .data_read_valid    (data_read_valid),
    .data_read_row      (data_read_row),
    .data_read          (data_read),
    .cand_valid         (cand_valid),
    .cand_entry         (cand_entry),
    .cand_op            (cand_op),
    .cand_key           (cand_key),
    .cand_addr          (cand_addr),
    .cand_id            (cand_id),
    .cand_wait          (cand_wait),
    .replay_issue       (replay_issue),
    .result_free        (result_free),
    .result_park        (result_park),
    .result_wait_any    (result_wait_any),
    .result_entry       (result_entry),
    .mshr_alloc_valid   (mshr_alloc_valid),
    .mshr_alloc_key     (mshr_alloc_addr[15:0]),
    .mshr_alloc_index   (mshr_alloc_index),
    .mshr_free_valid    (mshr_free_valid),
    .mshr_free_index    (mshr_result_index),
    .waiting            (dab_waiting),
    .waiter_room        (waiter_room),
    .bank_awake         (bank_awake),
    .parked_for_bank    (parked_for_bank),
    .count              (dab_count)
  );

  l2c_mshr #(
    .ENTRIES    (MSHR_ENTRIES),
    .EARLY_WAKE (REVISION >= 1)
  ) u_mshr (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .head_key          (head_addr[15:0]),
    .skid_key          (skid_key),
    .core_key          (core_req_addr[15:0]),
    .head_load         (head_load),
    .head_from_skid    (head_from_skid),
    .skid_load         (skid_load),
    .head_match        (mshr_head_match),
    .head_match_index  (mshr_head_index),
    .alloc_ok          (mshr_alloc_ok),
    .alloc_index       (mshr_alloc_index),
    .alloc_valid       (mshr_alloc_valid),
    .alloc_addr        (mshr_alloc_addr),
    .alloc_id          (mshr_alloc_id),
    .fill_issue_valid  (fill_issue_valid),
    .fill_issue_index  (fill_cand_index),
    .fill_replay_valid (fill_replay_valid),
    .free_valid        (mshr_free_valid),
    .result_index      (mshr_result_index),
    .din_valid         (din_valid),
    .din_index         (din_index),
    .din_beat          (din_beat),
    .read_error_valid  (read_error_valid),
    .read_error_index  (read_error_index),
    .send_enable       (send_enable),
    .send_pending      (send_pending),
    .send_valid        (send_valid),
    .send_index        (send_index),
    .send_addr         (send_addr),
    .bank_awake        (bank_awake),
    .fill_cand_valid   (fill_cand_valid),
    .fill_cand_index   (fill_cand_index),
    .fill_cand_error   (fill_cand_error),
    .fill_cand_answer  (fill_cand_answer),
    .fill_cand_addr    (fill_cand_addr),
    .fill_cand_id      (fill_cand_id),
    .clear_ages        (mode_write),
    .age_threshold     (age_threshold),
    .aged              (aged),
    .miss_waiting      (miss_waiting),
    .fill_waiting      (fill_waiting),
    .fill_for_bank     (fill_for_bank),
    .aged_for_bank     (aged_for_bank),
    .count             (mshr_count)
  );

  l2c_fill_buffer u_fill_buffer (
    .clk            (clk),
    .din_valid      (din_valid),
    .din_index      (din_index),
    .din_beat       (din_beat),
    .din_data       (din_data),
    .read_valid     (fill_read_valid),
    .read_row       (fill_read_row),
    .read_data      (fill_read_data),
    .wbus_load      (wbus_load),
    .wbus_from_fill (wbus_from_fill),
    .writeback_data (data_read),
    .wbus_data      (wbus_data)
  );

  l2c_mesh_if u_mesh_if (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_op      (mesh_req_op),
    .mesh_req_addr    (mesh_req_addr),
    .mesh_req_id      (mesh_req_id),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_dout_valid  (mesh_dout_valid),
    .mesh_dout_id     (mesh_dout_id),
    .mesh_dout_beat   (mesh_dout_beat),
    .mesh_dout_err    (mesh_dout_err),
    .mesh_dout_data   (mesh_dout_data),
    .mesh_dout_credit (mesh_dout_credit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_op      (mesh_rsp_op),
    .mesh_rsp_id      (mesh_rsp_id),
    .mesh_rsp_err     (mesh_rsp_err),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .mesh_din_valid   (mesh_din_valid),
    .mesh_din_id      (mesh_din_id),
    .mesh_din_beat    (mesh_din_beat),
    .mesh_din_data    (mesh_din_data),
    .mesh_din_credit  (mesh_din_credit),
    .din_valid        (din_valid),
    .din_index        (din_index),
    .din_beat         (din_beat),
    .din_data         (din_data),
    .read_error_valid (read_error_valid),
    .read_error_index (read_error_index),
    .writeback_error  (writeback_error),
    .send_pending     (send_pending),
    .send_enable      (send_enable),
    .send_valid       (send_valid),
    .send_index       (send_index),
    .send_addr        (send_addr),
    .issue_credits_ok (issue_credits_ok),
    .credit_hold      (credit_hold),
    .credit_return    (credit_return),
    .victim_valid     (victim_valid),
    .victim_addr      (victim_addr),
    .bus_valid        (bus_mesh_valid),
    .bus_beat         (bus_beat),
    .bus_err          (bus_err),
    .bus_data         (bus_data)
  );

  l2c_read_bus u_read_bus (
    .bank_rd_valid (rd_valid),
    .bank_rd_beat  (rd_beat),
    .bank_rd_err   (rd_err),
    .bank_rd_ctx   (rd_ctx),
    .bank_rd_data  (rd_data),
    .core_valid    (bus_core_valid),
    .core_id       (bus_core_id),
    .mesh_valid    (bus_mesh_valid),
    .beat          (bus_beat),
    .err           (bus_err),
    .data          (bus_data)
  );

  l2c_sleep_ctrl #(
    .EARLY_WAKE (REVISION >= 1)
  ) u_sleep_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mode            (mode),
    .mode_write      (mode_write),
    .quiet_cycles    (quiet_cycles),
    .wake_delay      (wake_delay),
    .awake_window    (awake_window),
    .act_issue       (act_issue_q),
    .act_exec        (act_exec_q),
    .bank_idle       (bank_idle),
    .pipe_busy       (pipe_busy),
    .pending         (pending),
    .access          (req_valid),
    .miss_waiting    (miss_waiting),
    .aged            (aged),
    .fill_waiting    (fill_waiting),
    .dab_count       (dab_count),
    .parked_for_bank (parked_for_bank),
    .fill_for_bank   (fill_for_bank),
    .aged_for_bank   (aged_for_bank),
    .bank_state      (bank_state),
    .bank_awake      (bank_awake),
    .standby         (bank_standby),
    .any_standby     (any_standby)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  l2c_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  l2c_regs #(
    .MSHR_COUNT (MSHR_ENTRIES),
    .REVISION   (REVISION)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .access_valid       (access_valid),
    .access_we          (access_we),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .mode               (mode),
    .mode_write         (mode_write),
    .quiet_cycles       (quiet_cycles),
    .wake_delay         (wake_delay),
    .awake_window       (awake_window),
    .age_threshold      (age_threshold),
    .bank_state         (bank_state),
    .any_standby        (any_standby),
    .mshr_count         (mshr_count),
    .dab_count          (dab_count),
    .tag_corrected      (err_tag_ce),
    .tag_uncorrectable  (tag_uncorrectable),
    .data_corrected     (err_data_ce),
    .data_uncorrectable (err_data_ue),
    .read_failed        (read_error_valid),
    .writeback_failed   (writeback_error),
    .hit                (hit),
    .miss               (miss)
  );

endmodule
