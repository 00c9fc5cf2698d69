// ===========================================================================
// l2c_dab.sv  Delayed-access buffer entries, order and replay pick
// ===========================================================================

module l2c_dab
  import l2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Allocation for the request at the head
  input  logic [15:0]                head_key,
  input  logic [15:0]                skid_key,
  input  logic [15:0]                core_key,
  input  logic                       head_load,
  input  logic                       head_from_skid,
  input  logic                       skid_load,
  output logic                       head_key_match,
  output logic                       alloc_ok,
  output logic [4:0]                 alloc_entry,
  output logic [5:0]                 free_after,
  input  logic                       alloc_valid,
  input  logic                       alloc_op,
  input  logic [LINE_ADDR_BITS-1:0]  alloc_addr,
  input  logic [CORE_ID_BITS-1:0]    alloc_id,
  input  logic                       alloc_complete,
  input  logic                       alloc_parked,
  input  logic                       alloc_wait,
  input  logic [4:0]                 alloc_mshr,

  // Second beat of a write-back
  input  logic [4:0]                 writeback_entry,
  output logic                       writeback_has_pred,
  input  logic                       complete_valid,
  input  logic                       complete_parked,
  input  logic                       complete_wait,
  input  logic [4:0]                 complete_mshr,

  // Write-back data
  input  logic                       data_write_valid,
  input  logic [5:0]                 data_write_row,
  input  logic [BEAT_BITS-1:0]       data_write,
  input  logic                       data_read_valid,
  input  logic [5:0]                 data_read_row,
  output logic [BEAT_BITS-1:0]       data_read,

  // Replay candidate
  output logic                       cand_valid,
  output logic [4:0]                 cand_entry,
  output logic                       cand_op,
  output logic [15:0]                cand_key,
  output logic [LINE_ADDR_BITS-1:0]  cand_addr,
  output logic [CORE_ID_BITS-1:0]    cand_id,
  output logic                       cand_wait,
  input  logic                       replay_issue,

  // Results
  input  logic                       result_free,
  input  logic                       result_park,
  input  logic                       result_wait_any,
  input  logic [4:0]                 result_entry,
  output logic                       waiting,
  input  logic                       waiter_room,

  // Miss-status events
  input  logic                       mshr_alloc_valid,
  input  logic [15:0]                mshr_alloc_key,
  input  logic [4:0]                 mshr_alloc_index,
  input  logic                       mshr_free_valid,
  input  logic [4:0]                 mshr_free_index,

  // Sleep
  input  logic [BANKS-1:0]           bank_awake,
  output logic [BANKS-1:0]           parked_for_bank,
  output logic [5:0]                 count
);

  localparam int N = DAB_ENTRIES;

  logic [N-1:0] valid;
  logic [N-1:0] complete;
  logic [N-1:0] parked;
  logic [N-1:0] op;
  logic [N-1:0] wait_mshr;
  logic [N-1:0] wait_any;
  logic [N-1:0] has_pred;
  logic [N-1:0] is_tail;
  logic [15:0]  key       [N];
  logic [4:0]   mshr      [N];
  logic [4:0]   pred      [N];
  logic [4:0]   ticket    [N];
  logic [4:0]   ticket_tail;
  logic [4:0]   ticket_head;

  logic [N-1:0] head_eq;
  logic [N-1:0] skid_eq;
  logic [N-1:0] head_stay;
  logic [N-1:0] skid_stay;
  logic [N-1:0] core_eq;
  logic [N-1:0] freed;
  logic [N-1:0] release_eq;
  logic [N-1:0] pred_eq;
  logic [N-1:0] tail_match;
  logic [N-1:0] alloc_onehot;
  logic [N-1:0] result_onehot;
  logic [N-1:0] cand_onehot;
  logic [N-1:0] eligible;
  logic         new_has_pred;
  logic [4:0]   new_pred;
  logic         new_release;
  logic         new_rule_wait;
  logic         complete_release;

  logic         pick_valid;
  logic         cand_hold;
  logic         cand_load;
  logic [4:0]   pick;
  logic [N-1:0] pick_onehot;
  logic [N-1:0] upper;
  logic [N-1:0] upper_eligible;
  logic         next_alloc_ok;
  logic [4:0]   next_alloc_entry;

  logic [45:0]  header0_write;
  logic [45:0]  header1_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0]  header0_read;
  logic [45:0]  header1_read;
  // verilator lint_on UNUSEDSIGNAL

  // Key matches of the input slots
  // The matches of the head and skid keys are flip-flops, set up a cycle
  // ahead from the entries' next state, because the match decides the park
  // in the same cycle as the issue. Only the key arriving from the core is
  // compared with every entry.
  assign freed = result_free ? result_onehot : '0;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      head_stay[i] = alloc_onehot[i] | (head_eq[i] & ~freed[i]);
      skid_stay[i] = alloc_onehot[i] ? (head_key == skid_key) : (skid_eq[i] & ~freed[i]);
      core_eq[i]   = alloc_onehot[i] ? (head_key == core_key) : (valid[i] & ~freed[i] & (key[i] == core_key));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_eq <= '0;
      skid_eq <= '0;
    end else begin
      head_eq <= head_load ? (head_from_skid ? skid_stay : core_eq) : head_stay;
      skid_eq <= skid_load ? core_eq : skid_stay;
    end
  end

  // Comparators
  always_comb begin
    for (int i = 0; i < N; i++) begin
      release_eq[i] = valid[i] & wait_mshr[i] & (mshr[i] == mshr_free_index);
      pred_eq[i]    = valid[i] & has_pred[i] & (pred[i] == result_entry);
    end
  end

  assign head_key_match = |head_eq;
  assign writeback_has_pred = has_pred[writeback_entry];

  assign alloc_onehot  = alloc_valid ? (N'(1) << alloc_entry) : '0;
  assign result_onehot = (result_free | result_park) ? (N'(1) << result_entry) : '0;

  // Chain link for a new entry
  // The tail of a freed entry's chain is that entry alone, so a tail freed in
  // this cycle gives the new entry no predecessor.
  assign tail_match   = head_eq & is_tail & ~freed;
  assign new_has_pred = |tail_match;

  always_comb begin
    new_pred = '0;
    for (int i = 0; i < N; i++) begin
      if (tail_match[i]) begin
        new_pred = 5'(i);
      end
    end
  end

  // Waits of a new or completed entry
  assign new_release      = mshr_free_valid & (alloc_mshr == mshr_free_index);
  assign new_rule_wait    = mshr_alloc_valid & (head_key == mshr_alloc_key);
  assign complete_release = mshr_free_valid & (complete_mshr == mshr_free_index);

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~(result_free ? result_onehot : '0)) | alloc_onehot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (alloc_onehot[i]) begin
        key[i]       <= head_key;
        op[i]        <= alloc_op;
        complete[i]  <= alloc_complete;
        parked[i]    <= alloc_parked;
        wait_any[i]  <= 1'b0;
        has_pred[i]  <= new_has_pred;
        pred[i]      <= new_pred;
        is_tail[i]   <= 1'b1;
        if (new_rule_wait) begin
          wait_mshr[i] <= 1'b1;
          mshr[i]      <= mshr_alloc_index;
        end else begin
          wait_mshr[i] <= alloc_wait & ~new_release;
          mshr[i]      <= alloc_mshr;
        end
      end else begin
        // Chain
        if (tail_match[i] && alloc_valid) begin
          is_tail[i] <= 1'b0;
        end
        if (pred_eq[i] && result_free) begin
          has_pred[i] <= 1'b0;
        end

        // Miss-status waits
        // An allocating read is the head of its key's chain, so only its
        // direct successor needs the new wait; the rest follow it in order.
        if (pred_eq[i] && mshr_alloc_valid) begin
          wait_mshr[i] <= 1'b1;
          mshr[i]      <= mshr_alloc_index;
        end else if (complete_valid && complete_parked && complete_wait &&
                     !complete_release && writeback_entry == 5'(i)) begin
          wait_mshr[i] <= 1'b1;
          mshr[i]      <= complete_mshr;
        end else if (release_eq[i] && mshr_free_valid) begin
          wait_mshr[i] <= 1'b0;
        end

        // Life cycle
        if (complete_valid && writeback_entry == 5'(i)) begin
          complete[i] <= 1'b1;
          parked[i]   <= complete_parked;
        end
        if (replay_issue && cand_onehot[i]) begin
          parked[i]   <= 1'b0;
          wait_any[i] <= 1'b0;
        end
        if (result_park && result_onehot[i]) begin
          parked[i]   <= 1'b1;
          wait_any[i] <= result_wait_any;
          ticket[i]   <= ticket_tail;
        end
      end
    end
  end

  // Bits above the lowest set bit
  function automatic logic [N-1:0] above_lowest(input logic [N-1:0] requests);
    above_lowest = requests << 1;
    for (int step = 1; step < N; step *= 2) begin
      above_lowest = above_lowest | (above_lowest << step);
    end
  endfunction

  // Lowest set bit
  function automatic logic [N-1:0] lowest(input logic [N-1:0] requests);
    lowest = requests & ~above_lowest(requests);
  endfunction

  // Reads waiting for any MSHR
  // Each takes a ticket when it parks, and only the oldest ticket may
  // replay, once the arbiter has room for it. A new miss parks behind them,
  // so a freed MSHR goes to the read that has waited longest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticket_tail <= '0;
      ticket_head <= '0;
    end else begin
      if (result_park && result_wait_any) begin
        ticket_tail <= ticket_tail + 5'd1;
      end
      if (replay_issue && cand_wait) begin
        ticket_head <= ticket_head + 5'd1;
      end
    end
  end

  assign waiting = |(valid & wait_any);

  // Replay pick, round robin
  // The candidate stays until it issues. Were it left out of the next pick,
  // a lone candidate would be there only every other cycle, and a stream of
  // new requests could keep in step with it.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      eligible[i] = valid[i] & complete[i] & parked[i] & ~wait_mshr[i] & ~has_pred[i]
                  & (~wait_any[i] | (waiter_room & (ticket[i] == ticket_head)))
                  & bank_awake[key[i][3:2]] & ~cand_onehot[i];
    end
  end

  // The round-robin pointer is kept as a mask of the entries at or above it,
  // so the pick is two lowest-bit searches and no compare.
  assign upper_eligible = eligible & upper;
  assign pick_valid     = |eligible;
  assign pick_onehot    = (|upper_eligible) ? lowest(upper_eligible) : lowest(eligible);

  always_comb begin
    pick = '0;
    for (int i = 0; i < N; i++) begin
      if (pick_onehot[i]) begin
        pick = pick | 5'(i);
      end
    end
  end

  assign cand_hold = cand_valid & ~replay_issue & bank_awake[cand_key[3:2]];
  assign cand_load = pick_valid & ~cand_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid  <= 1'b0;
      cand_entry  <= '0;
      cand_onehot <= '0;
      upper       <= '1;
    end else if (!cand_hold) begin
      cand_valid  <= pick_valid;
      cand_onehot <= pick_onehot;
      if (pick_valid) begin
        cand_entry <= pick;
        upper      <= pick_onehot[N-1] ? '1 : above_lowest(pick_onehot);
      end
    end
  end

  logic [15:0] pick_key;

  always_comb begin
    pick_key = '0;
    for (int i = 0; i < N; i++) begin
      pick_key = pick_key | (key[i] & {16{pick_onehot[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (cand_load) begin
      cand_op   <= |(op & pick_onehot);
      cand_wait <= |(wait_any & pick_onehot);
      cand_key  <= pick_key;
    end
  end

  // Headers
  // The header is split over the two macros, id and low address in the
  // first and high address in the second. The candidate's op comes from
  // flip-flops, which keeps a macro read off the issue path.
  assign header0_write = {20'd0, alloc_id, alloc_addr[19:0]};
  assign header1_write = {26'd0, alloc_addr[39:20]};

  l2c_sram_dab_header u_header0 (
    .clk           (clk),
    .read_enable   (cand_load),
    .read_address  (pick),
    .read_data     (header0_read),
    .write_enable  (alloc_valid),
    .write_address (alloc_entry),
    .write_data    (header0_write)
  );

  l2c_sram_dab_header u_header1 (
    .clk           (clk),
    .read_enable   (cand_load),
    .read_address  (pick),
    .read_data     (header1_read),
    .write_enable  (alloc_valid),
    .write_address (alloc_entry),
    .write_data    (header1_write)
  );

  assign cand_addr = {header1_read[19:0], header0_read[19:0]};
  assign cand_id   = header0_read[25:20];

  // Write-back data
  for (genvar m = 0; m < 4; m++) begin : g_data
    l2c_sram_dab_data u_data (
      .clk           (clk),
      .read_enable   (data_read_valid),
      .read_address  (data_read_row),
      .read_data     (data_read[m*64 +: 64]),
      .write_enable  (data_write_valid),
      .write_address (data_write_row),
      .write_data    (data_write[m*64 +: 64])
    );
  end

  // Next free entry
  // Entries freed in this cycle are left out until the next one, and the
  // admission count in free_after is kept to the same view.
  logic [N-1:0] free_all;
  logic [N-1:0] free_but_current;
  logic         first_ok;
  logic [4:0]   first_entry;
  logic         second_ok;
  logic [4:0]   second_entry;

  assign free_all         = ~valid;
  assign free_but_current = ~valid & ~(N'(1) << alloc_entry);

  always_comb begin
    first_ok     = 1'b0;
    first_entry  = '0;
    second_ok    = 1'b0;
    second_entry = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (free_all[i]) begin
        first_ok    = 1'b1;
        first_entry = 5'(i);
      end
      if (free_but_current[i]) begin
        second_ok    = 1'b1;
        second_entry = 5'(i);
      end
    end
  end

  assign next_alloc_ok    = alloc_valid ? second_ok : first_ok;
  assign next_alloc_entry = alloc_valid ? second_entry : first_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ok    <= 1'b0;
      alloc_entry <= '0;
      count       <= '0;
    end else begin
      alloc_ok    <= next_alloc_ok;
      alloc_entry <= next_alloc_entry;
      count       <= count + {5'd0, alloc_valid} - {5'd0, result_free};
    end
  end

  assign free_after = 6'd32 - count - {5'd0, alloc_valid};

  // Parked work for each bank
  always_comb begin
    parked_for_bank = '0;
    for (int i = 0; i < N; i++) begin
      if (valid[i] && complete[i] && parked[i]) begin
        parked_for_bank[key[i][3:2]] = 1'b1;
      end
    end
  end

  // Registered matches against a direct compare
  // Each entry is compared in the assertion itself, so that every operand
  // takes its sampled value, as the registered matches do. The skid key has
  // no reset and stays X until the first request waits in the skid slot, so
  // its check starts once the key is known.
  for (genvar index = 0; index < N; index++) begin : gen_match_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     head_eq[index] == (valid[index] & (key[index] == head_key)));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !$isunknown(skid_key) |-> skid_eq[index] == (valid[index] & (key[index] == skid_key)));
  end

endmodule
