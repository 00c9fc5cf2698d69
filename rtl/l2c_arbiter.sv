// ===========================================================================
// l2c_arbiter.sv  Bank issue, park decision and result handling
// ===========================================================================

module l2c_arbiter
  import l2c_pkg::*;
#(
  parameter int MSHR_ENTRIES = 24
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Request at the head of the input slots
  input  logic                       head_valid,
  input  logic                       head_op,
  input  logic [LINE_ADDR_BITS-1:0]  head_addr,
  input  logic [CORE_ID_BITS-1:0]    head_id,
  input  logic                       head_beat,
  output logic                       head_take,

  // Delayed-access buffer allocation
  input  logic                       dab_head_match,
  input  logic                       dab_alloc_ok,
  input  logic [4:0]                 dab_alloc_entry,
  output logic                       dab_alloc_valid,
  output logic                       dab_alloc_complete,
  output logic                       dab_alloc_parked,
  output logic                       dab_alloc_wait,
  output logic [4:0]                 dab_alloc_mshr,

  // Write-back in progress
  output logic [4:0]                 writeback_entry,
  input  logic                       writeback_has_pred,
  output logic                       complete_valid,
  output logic                       complete_parked,
  output logic                       complete_wait,
  output logic [4:0]                 complete_mshr,
  output logic                       data_write_valid,
  output logic [5:0]                 data_write_row,
  output logic                       data_read_valid,
  output logic [5:0]                 data_read_row,

  // Replay candidate
  input  logic                       cand_valid,
  input  logic [4:0]                 cand_entry,
  input  logic                       cand_op,
  input  logic [15:0]                cand_key,
  input  logic [LINE_ADDR_BITS-1:0]  cand_addr,
  input  logic [CORE_ID_BITS-1:0]    cand_id,
  input  logic                       cand_wait,
  output logic                       replay_issue,

  // Results for the delayed-access buffer
  output logic                       result_free,
  output logic                       result_park,
  output logic                       result_wait_any,
  output logic [4:0]                 result_entry,
  input  logic                       dab_waiting,
  output logic                       waiter_room,

  // Miss-status registers
  input  logic                       mshr_head_match,
  input  logic [4:0]                 mshr_head_index,
  input  logic                       mshr_alloc_ok,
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

  // Fill buffer and write bus
  output logic                       fill_read_valid,
  output logic [5:0]                 fill_read_row,
  output logic                       wbus_load,
  output logic                       wbus_from_fill,

  // Answer from the fill buffer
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

  // Sleep controller
  input  logic [BANKS-1:0]           bank_awake,
  output logic [BANKS-1:0]           pipe_busy,
  output logic [BANKS-1:0]           pending,

  // Counts
  output logic                       hit,
  output logic                       miss,
  output logic                       tag_uncorrectable,

  // Bank requests
  output logic [BANKS-1:0]           req_valid,
  output logic [1:0]                 req_op,
  output logic [SET_BITS-1:0]        req_set,
  output logic [TAG_BITS-1:0]        req_tag,
  output logic [CTX_BITS-1:0]        req_ctx,

  // Bank results
  input  logic [BANKS-1:0]           rsl_valid,
  input  logic [BANKS*CTX_BITS-1:0]  rsl_ctx,
  input  logic [BANKS-1:0]           rsl_hit,
  input  logic [BANKS-1:0]           rsl_replay,
  input  logic [BANKS-1:0]           rsl_tag_err,
  input  logic [BANKS-1:0]           rsl_victim_dirty,
  input  logic [BANKS*TAG_BITS-1:0]  rsl_victim_tag
);

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_FILL  = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam int STAGES = 5;

  // Issue register (stage 0) and its shadow stages
  logic [STAGES-1:0]         stage_valid;
  logic [STAGES-1:0]         stage_bankop;
  logic [STAGES-1:0]         stage_answer;
  logic [STAGES-1:0]         stage_waiter;
  logic [1:0]                stage_kind  [STAGES];
  logic [LINE_ADDR_BITS-1:0] stage_addr  [STAGES];
  logic [4:0]                stage_entry [STAGES];
  logic [4:0]                stage_mshr  [STAGES];
  logic [CORE_ID_BITS-1:0]   stage_id    [STAGES];

  // Reservation tables, bit k is the edge or slot k cycles ahead
  logic [8:0]                rbus_table;
  logic [9:0]                resp_table;
  logic [6:0]                wbus_table;
  logic [8:0]                rbus_set;
  logic [9:0]                resp_set;
  logic [6:0]                wbus_set;
  logic [8:0]                rbus_release;

  logic                      read_room;
  logic                      write_room;
  logic                      answer_room;
  logic [BANKS-1:0]          bank_busy;

  // Result register
  logic                      rsl_valid_q;
  logic                      rsl_hit_q;
  logic                      rsl_replay_q;
  logic                      rsl_tag_err_q;
  logic                      rsl_dirty_q;
  logic [TAG_BITS-1:0]       rsl_victim_tag_q;
  logic [CTX_BITS-1:0]       rsl_ctx_q;

  // Stage conflicts
  // Sources: 0 fill candidate, 1 replay candidate, 2 new request
  logic [7:0]  source_bank_set [3];
  logic [15:0] source_key      [3];
  logic [2:0]  set_conflict;
  logic [2:0]  line_conflict;

  assign source_bank_set[0] = fill_cand_addr[9:2];
  assign source_bank_set[1] = cand_key[9:2];
  assign source_bank_set[2] = head_addr[9:2];
  assign source_key[0]      = fill_cand_addr[15:0];
  assign source_key[1]      = cand_key;
  assign source_key[2]      = head_addr[15:0];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      set_conflict[s]  = 1'b0;
      line_conflict[s] = 1'b0;
      for (int k = 0; k < STAGES; k++) begin
        if (stage_bankop[k] && stage_addr[k][15:0] == source_key[s]) begin
          line_conflict[s] = 1'b1;
        end
        if (k < 3 && stage_bankop[k] && stage_addr[k][9:2] == source_bank_set[s]) begin
          set_conflict[s] = 1'b1;
        end
      end
    end
  end

  // Bank spacing
  // A read may follow anything two cycles later, while a write or fill keeps
  // its bank for four.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_busy[b] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        if (stage_bankop[k] && stage_addr[k][3:2] == 2'(b) &&
            (k == 0 || stage_kind[k] != KIND_READ)) begin
          bank_busy[b] = 1'b1;
        end
      end
    end
  end

  // Bus room
  assign read_room   = ~rbus_table[7] & ~rbus_table[8] & ~resp_table[8] & ~resp_table[9];
  assign write_room  = ~rbus_table[7] & ~rbus_table[8] & ~wbus_table[5] & ~wbus_table[6]
                     & issue_credits_ok;
  assign answer_room = ~resp_table[5] & ~resp_table[6];

  // Fill candidate
  logic [1:0] fill_bank;
  logic       fill_go;

  assign fill_bank = fill_cand_addr[3:2];
  assign fill_go   = fill_cand_valid
                   & (fill_cand_error
                      ? answer_room
                      : (bank_awake[fill_bank] & ~bank_busy[fill_bank]
                         & ~set_conflict[0]
                         & ~line_conflict[0]
                         & write_room & (answer_room | ~fill_cand_answer)));

  // Replay candidate
  // A replay or a new request waits for as long as a fill candidate is
  // pending, and the candidates hold until they issue. Priority inside one
  // cycle alone lets a stream of reads keep the bus slots that a fill needs.
  logic [1:0] cand_bank;
  logic       replay_go;

  assign cand_bank = cand_key[3:2];
  assign replay_go = cand_valid & ~fill_cand_valid
                   & bank_awake[cand_bank] & ~bank_busy[cand_bank]
                   & ~set_conflict[1] & ~line_conflict[1]
                   & (cand_op ? write_room : read_room);

  // New request
  logic [1:0] head_bank;
  logic       head_writeback;
  logic       head_first_beat;
  logic       head_bankop;
  logic       head_park_cond;
  logic       new_go;
  logic       new_park;

  assign head_bank       = head_addr[3:2];
  assign head_writeback  = head_op == CORE_OP_WRITEBACK;
  assign head_first_beat = head_valid & head_writeback & ~head_beat;
  assign head_bankop     = head_valid & (~head_writeback | head_beat);

  assign head_park_cond = ~bank_awake[head_bank]
                        | mshr_head_match
                        | (head_writeback ? writeback_has_pred : dab_head_match)
                        | line_conflict[2]
                        | set_conflict[2];

  assign new_go = head_bankop & ~head_park_cond & ~fill_cand_valid & ~replay_go
                & ~bank_busy[head_bank]
                & ~(cand_valid & (cand_bank == head_bank))
                & (head_writeback ? write_room : (read_room & dab_alloc_ok));

  assign new_park = head_bankop & head_park_cond & (head_writeback | dab_alloc_ok);

  assign head_take = (head_first_beat & dab_alloc_ok) | new_go | new_park;

  // Delayed-access buffer updates from the head
  assign dab_alloc_valid    = (head_first_beat & dab_alloc_ok)
                            | (~head_writeback & (new_go | new_park));
  assign dab_alloc_complete = ~head_writeback;
  assign dab_alloc_parked   = new_park;
  assign dab_alloc_wait     = mshr_head_match;
  assign dab_alloc_mshr     = mshr_head_index;

  assign complete_valid  = head_writeback & (new_go | new_park);
  assign complete_parked = new_park;
  assign complete_wait   = mshr_head_match;
  assign complete_mshr   = mshr_head_index;

  assign data_write_valid = head_take & head_writeback;
  assign data_write_row   = {head_beat ? writeback_entry : dab_alloc_entry, head_beat};

  always_ff @(posedge clk) begin
    if (head_first_beat && dab_alloc_ok) begin
      writeback_entry <= dab_alloc_entry;
    end
  end

  // Issue events
  logic       issue_write;
  logic       issue_read;
  logic       issue_answer;

  assign replay_issue     = replay_go;
  assign fill_issue_valid = fill_go;

  assign issue_write  = (fill_go & ~fill_cand_error) | (replay_go & cand_op) | (new_go & head_writeback);
  assign issue_read   = (replay_go & ~cand_op) | (new_go & ~head_writeback);
  assign issue_answer = fill_go & (fill_cand_error | fill_cand_answer);
  assign credit_hold  = issue_write;

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0]  <= 1'b0;
      stage_bankop[0] <= 1'b0;
      stage_waiter[0] <= 1'b0;
    end else begin
      stage_valid[0]  <= fill_go | replay_go | new_go;
      stage_bankop[0] <= issue_write | issue_read;
      stage_waiter[0] <= replay_go & cand_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_go) begin
      stage_kind[0]   <= fill_cand_error ? KIND_ERROR : KIND_FILL;
      stage_addr[0]   <= fill_cand_addr;
      stage_mshr[0]   <= fill_cand_index;
      stage_id[0]     <= fill_cand_id;
      stage_answer[0] <= fill_cand_error | fill_cand_answer;
    end else if (replay_go) begin
      stage_kind[0]   <= cand_op ? KIND_WRITE : KIND_READ;
      stage_addr[0]   <= cand_addr;
      stage_entry[0]  <= cand_entry;
      stage_id[0]     <= cand_id;
      stage_answer[0] <= 1'b0;
    end else if (new_go) begin
      stage_kind[0]   <= head_writeback ? KIND_WRITE : KIND_READ;
      stage_addr[0]   <= head_addr;
      stage_entry[0]  <= head_writeback ? writeback_entry : dab_alloc_entry;
      stage_id[0]     <= head_id;
      stage_answer[0] <= 1'b0;
    end
  end

  // Shadow stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[STAGES-1:1]  <= '0;
      stage_bankop[STAGES-1:1] <= '0;
      stage_waiter[STAGES-1:1] <= '0;
    end else begin
      stage_valid[STAGES-1:1]  <= stage_valid[STAGES-2:0];
      stage_bankop[STAGES-1:1] <= stage_bankop[STAGES-2:0];
      stage_waiter[STAGES-1:1] <= stage_waiter[STAGES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < STAGES; k++) begin
      stage_answer[k] <= stage_answer[k-1];
      stage_kind[k]   <= stage_kind[k-1];
      stage_addr[k]   <= stage_addr[k-1];
      stage_entry[k]  <= stage_entry[k-1];
      stage_mshr[k]   <= stage_mshr[k-1];
      stage_id[k]     <= stage_id[k-1];
    end
  end

  // Bank request
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      req_valid[b] = stage_bankop[0] & (stage_addr[0][3:2] == 2'(b));
    end
  end

  always_comb begin
    case (stage_kind[0])
      KIND_WRITE: req_op = BANK_OP_WRITE;
      KIND_FILL:  req_op = BANK_OP_FILL;
      default:    req_op = BANK_OP_READ;
    endcase
  end

  assign req_set = stage_addr[0][9:4];
  assign req_tag = {stage_addr[0][39:10], stage_addr[0][1:0]};

  function automatic logic [CTX_BITS-1:0] context_of(
    input logic [1:0]              kind,
    input logic [4:0]              entry,
    input logic [4:0]              mshr,
    input logic [CORE_ID_BITS-1:0] id
  );
    case (kind)
      KIND_WRITE: context_of = {2'b01, 1'b0, entry};
      KIND_FILL:  context_of = {2'b10, 1'b0, mshr};
      default:    context_of = {2'b00, id};
    endcase
  endfunction

  assign req_ctx = context_of(stage_kind[0], stage_entry[0], stage_mshr[0], stage_id[0]);

  // Reservations
  always_comb begin
    rbus_set = '0;
    resp_set = '0;
    wbus_set = '0;
    if (issue_read || issue_write) begin
      rbus_set[7] = 1'b1;
      rbus_set[8] = 1'b1;
    end
    if (issue_read) begin
      resp_set[8] = 1'b1;
      resp_set[9] = 1'b1;
    end
    if (issue_answer) begin
      resp_set[5] = 1'b1;
      resp_set[6] = 1'b1;
    end
    if (issue_write) begin
      wbus_set[5] = 1'b1;
      wbus_set[6] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbus_table <= '0;
      resp_table <= '0;
      wbus_table <= '0;
    end else begin
      rbus_table <= ((rbus_table & ~rbus_release) | rbus_set) >> 1;
      resp_table <= (resp_table | resp_set) >> 1;
      wbus_table <= (wbus_table | wbus_set) >> 1;
    end
  end

  // Write-bus data reads, one cycle ahead of the write-bus register
  logic stage2_write;
  logic stage3_write;
  logic stage4_write;

  assign stage2_write = stage_bankop[2] & (stage_kind[2] != KIND_READ);
  assign stage3_write = stage_bankop[3] & (stage_kind[3] != KIND_READ);
  assign stage4_write = stage_bankop[4] & (stage_kind[4] != KIND_READ);

  always_comb begin
    fill_read_valid = 1'b0;
    fill_read_row   = '0;
    data_read_valid = 1'b0;
    data_read_row   = '0;
    if (stage2_write) begin
      fill_read_valid = stage_kind[2] == KIND_FILL;
      fill_read_row   = {stage_mshr[2], 1'b0};
      data_read_valid = stage_kind[2] == KIND_WRITE;
      data_read_row   = {stage_entry[2], 1'b0};
    end else if (stage3_write) begin
      fill_read_valid = stage_kind[3] == KIND_FILL;
      fill_read_row   = {stage_mshr[3], 1'b1};
      data_read_valid = stage_kind[3] == KIND_WRITE;
      data_read_row   = {stage_entry[3], 1'b1};
    end
  end

  assign wbus_load      = stage3_write | stage4_write;
  assign wbus_from_fill = stage3_write ? (stage_kind[3] == KIND_FILL) : (stage_kind[4] == KIND_FILL);

  // Answers from the fill buffer
  logic stage3_answer;
  logic stage4_answer;

  assign stage3_answer = stage_valid[3] & stage_answer[3] & stage_kind[3][1];
  assign stage4_answer = stage_valid[4] & stage_answer[4] & stage_kind[4][1];

  assign answer_valid = stage3_answer | stage4_answer;
  assign answer_beat  = ~stage3_answer;
  assign answer_err   = stage3_answer ? (stage_kind[3] == KIND_ERROR) : (stage_kind[4] == KIND_ERROR);
  assign answer_id    = stage3_answer ? stage_id[3] : stage_id[4];

  // Result register
  logic [CTX_BITS-1:0] ctx_merge;
  logic [TAG_BITS-1:0] tag_merge;

  always_comb begin
    ctx_merge = '0;
    tag_merge = '0;
    for (int b = 0; b < BANKS; b++) begin
      ctx_merge = ctx_merge | rsl_ctx[b*CTX_BITS +: CTX_BITS];
      tag_merge = tag_merge | rsl_victim_tag[b*TAG_BITS +: TAG_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsl_valid_q      <= 1'b0;
      rsl_hit_q        <= 1'b0;
      rsl_replay_q     <= 1'b0;
      rsl_tag_err_q    <= 1'b0;
      rsl_dirty_q      <= 1'b0;
      rsl_victim_tag_q <= '0;
      rsl_ctx_q        <= '0;
    end else begin
      rsl_valid_q      <= |rsl_valid;
      rsl_hit_q        <= |rsl_hit;
      rsl_replay_q     <= |rsl_replay;
      rsl_tag_err_q    <= |rsl_tag_err;
      rsl_dirty_q      <= |rsl_victim_dirty;
      rsl_victim_tag_q <= tag_merge;
      rsl_ctx_q        <= ctx_merge;
    end
  end

  // Result handling
  logic result_read;
  logic result_write;
  logic result_fill;
  logic result_error;
  logic read_miss;
  logic mshr_reserved;
  logic mshr_take;

  assign result_read  = stage_bankop[4] & (stage_kind[4] == KIND_READ);
  assign result_write = stage_bankop[4] & (stage_kind[4] == KIND_WRITE);
  assign result_fill  = stage_bankop[4] & (stage_kind[4] == KIND_FILL);
  assign result_error = stage_valid[4] & (stage_kind[4] == KIND_ERROR);
  assign read_miss    = result_read & ~rsl_replay_q & ~rsl_tag_err_q & ~rsl_hit_q;

  // Free MSHRs are kept for reads that already wait for one, so a miss
  // that is not such a replay parks behind them while any waits or is in
  // the stages.
  assign mshr_reserved = dab_waiting | (|stage_waiter[STAGES-2:0]);
  assign mshr_take     = mshr_alloc_ok & (stage_waiter[4] | ~mshr_reserved);

  assign result_entry    = stage_entry[4];
  assign result_free     = (result_read & ~rsl_replay_q & (rsl_tag_err_q | rsl_hit_q | mshr_take))
                         | (result_write & ~rsl_replay_q);
  assign result_park     = ((result_read | result_write) & rsl_replay_q) | (read_miss & ~mshr_take);
  assign result_wait_any = read_miss & ~mshr_take;

  assign mshr_alloc_valid = read_miss & mshr_take;
  assign mshr_alloc_addr  = stage_addr[4];
  assign mshr_alloc_id    = stage_id[4];

  assign fill_replay_valid = result_fill & rsl_replay_q;
  assign mshr_free_valid   = (result_fill & ~rsl_replay_q) | result_error;
  assign mshr_result_index = stage_mshr[4];

  assign victim_valid  = (result_write | result_fill) & ~rsl_replay_q & rsl_dirty_q;
  assign victim_addr   = {rsl_victim_tag_q[31:2], stage_addr[4][9:2], rsl_victim_tag_q[1:0]};
  assign credit_return = (result_write | result_fill) & (rsl_replay_q | ~rsl_dirty_q);

  // Read-bus slots of a lookup with no beats
  always_comb begin
    rbus_release = '0;
    if ((result_read & (rsl_replay_q | (~rsl_hit_q & ~rsl_tag_err_q))) ||
        ((result_write | result_fill) & (rsl_replay_q | ~rsl_dirty_q))) begin
      rbus_release[2] = 1'b1;
      rbus_release[3] = 1'b1;
    end
  end

  // Room for the next waiting read
  // Registered for the replay pick. It counts the free MSHRs without this
  // cycle's frees and the waiting reads in the stages with the candidate,
  // so it may be low a cycle late but never high while every free MSHR is
  // spoken for.
  logic [2:0] waiters_ahead;
  logic [5:0] free_after;

  always_comb begin
    waiters_ahead = {2'd0, cand_valid & cand_wait};
    for (int k = 0; k < STAGES - 1; k++) begin
      waiters_ahead = waiters_ahead + {2'd0, stage_waiter[k]};
    end
  end

  assign free_after = 6'(MSHR_ENTRIES) - mshr_count - {5'd0, mshr_alloc_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_room <= 1'b0;
    end else begin
      waiter_room <= free_after > {3'd0, waiters_ahead};
    end
  end

  assign hit  = (result_read | result_write) & ~rsl_replay_q & rsl_hit_q;
  assign miss = mshr_alloc_valid | (result_write & ~rsl_replay_q & ~rsl_hit_q);
  assign tag_uncorrectable = rsl_tag_err_q;

  // Sleep controller inputs
  always_comb begin
    pipe_busy = '0;
    pending   = '0;
    for (int k = 0; k < STAGES; k++) begin
      if (stage_bankop[k]) begin
        pipe_busy[stage_addr[k][3:2]] = 1'b1;
      end
    end
    if (head_valid) begin
      pending[head_bank] = 1'b1;
    end
    if (cand_valid) begin
      pending[cand_bank] = 1'b1;
    end
    if (fill_cand_valid && !fill_cand_error) begin
      pending[fill_bank] = 1'b1;
    end
  end

  // Result alignment
  property result_in_step;
    @(posedge clk) disable iff (!rst_n)
      rsl_valid_q == stage_bankop[4];
  endproperty

  property result_context;
    @(posedge clk) disable iff (!rst_n)
      rsl_valid_q |-> rsl_ctx_q == context_of(stage_kind[4], stage_entry[4], stage_mshr[4], stage_id[4]);
  endproperty

  assert property (result_in_step);
  assert property (result_context);

endmodule
