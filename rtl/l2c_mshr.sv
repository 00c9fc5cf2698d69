// ===========================================================================
// l2c_mshr.sv  Miss-status registers, mesh reads and fill tracking
// ===========================================================================

module l2c_mshr
  import l2c_pkg::*;
#(
  parameter int ENTRIES    = 32,
  parameter bit EARLY_WAKE = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Line match for the request at the head
  input  logic [15:0]                head_key,
  input  logic [15:0]                skid_key,
  input  logic [15:0]                core_key,
  input  logic                       head_load,
  input  logic                       head_from_skid,
  input  logic                       skid_load,
  output logic                       head_match,
  output logic [4:0]                 head_match_index,

  // Allocation
  output logic                       alloc_ok,
  output logic [4:0]                 alloc_index,
  input  logic                       alloc_valid,
  input  logic [LINE_ADDR_BITS-1:0]  alloc_addr,
  input  logic [CORE_ID_BITS-1:0]    alloc_id,

  // Fill issue and result
  input  logic                       fill_issue_valid,
  input  logic [4:0]                 fill_issue_index,
  input  logic                       fill_replay_valid,
  input  logic                       free_valid,
  input  logic [4:0]                 result_index,

  // Mesh data in and responses
  input  logic                       din_valid,
  input  logic [4:0]                 din_index,
  input  logic                       din_beat,
  input  logic                       read_error_valid,
  input  logic [4:0]                 read_error_index,

  // Mesh read request
  input  logic                       send_enable,
  output logic                       send_pending,
  output logic                       send_valid,
  output logic [4:0]                 send_index,
  output logic [LINE_ADDR_BITS-1:0]  send_addr,

  // Fill candidate
  input  logic [BANKS-1:0]           bank_awake,
  output logic                       fill_cand_valid,
  output logic [4:0]                 fill_cand_index,
  output logic                       fill_cand_error,
  output logic                       fill_cand_answer,
  output logic [LINE_ADDR_BITS-1:0]  fill_cand_addr,
  output logic [CORE_ID_BITS-1:0]    fill_cand_id,

  // Sleep and status
  input  logic                       clear_ages,
  input  logic [15:0]                age_threshold,
  output logic                       aged,
  output logic                       miss_waiting,
  output logic                       fill_waiting,
  output logic [BANKS-1:0]           fill_for_bank,
  output logic [BANKS-1:0]           aged_for_bank,
  output logic [5:0]                 count
);

  localparam int N = ENTRIES;

  logic [N-1:0]              valid;
  logic [N-1:0]              need_read;
  logic [N-1:0]              beat0_in;
  logic [N-1:0]              beat1_in;
  logic [N-1:0]              error;
  logic [N-1:0]              fill_issued;
  logic [N-1:0]              answered;
  logic [LINE_ADDR_BITS-1:0] addr  [N];
  logic [CORE_ID_BITS-1:0]   id    [N];
  logic [15:0]               age   [N];

  logic [N-1:0]              head_eq;
  logic [N-1:0]              skid_eq;
  logic [N-1:0]              head_stay;
  logic [N-1:0]              skid_stay;
  logic [N-1:0]              core_eq;
  logic [N-1:0]              waiting;
  logic [N-1:0]              alloc_onehot;
  logic [N-1:0]              free_onehot;
  logic [N-1:0]              fill_cand_onehot;
  logic [N-1:0]              ready;
  logic [N-1:0]              aged_vector;
  logic [N-1:0]              send_wanted;
  logic [N-1:0]              send_onehot;
  logic [N-1:0]              pick_onehot;
  logic [N-1:0]              upper;
  logic [N-1:0]              upper_ready;

  logic                      pick_valid;
  logic                      cand_hold;

  // Key matches of the input slots
  // As in the delayed-access buffer, the head and skid matches are
  // flip-flops set up from the entries' next state.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      head_stay[i] = alloc_onehot[i] ? (alloc_addr[15:0] == head_key) : (head_eq[i] & ~free_onehot[i]);
      skid_stay[i] = alloc_onehot[i] ? (alloc_addr[15:0] == skid_key) : (skid_eq[i] & ~free_onehot[i]);
      core_eq[i]   = alloc_onehot[i] ? (alloc_addr[15:0] == core_key)
                                     : (valid[i] & ~free_onehot[i] & (addr[i][15:0] == core_key));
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

  // Head match
  always_comb begin
    head_match_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (head_eq[i]) begin
        head_match_index = 5'(i);
      end
    end
  end

  assign head_match = |head_eq;

  assign alloc_onehot     = alloc_valid ? (N'(1) << alloc_index) : '0;
  assign free_onehot      = free_valid ? (N'(1) << result_index) : '0;

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~free_onehot) | alloc_onehot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (alloc_onehot[i]) begin
        addr[i]        <= alloc_addr;
        id[i]          <= alloc_id;
        need_read[i]   <= 1'b1;
        beat0_in[i]    <= 1'b0;
        beat1_in[i]    <= 1'b0;
        error[i]       <= 1'b0;
        fill_issued[i] <= 1'b0;
        answered[i]    <= 1'b0;
      end else begin
        if (send_valid && send_index == 5'(i)) begin
          need_read[i] <= 1'b0;
        end
        if (din_valid && din_index == 5'(i)) begin
          if (din_beat) begin
            beat1_in[i] <= 1'b1;
          end else begin
            beat0_in[i] <= 1'b1;
          end
        end
        if (read_error_valid && read_error_index == 5'(i)) begin
          error[i] <= 1'b1;
        end
        if (fill_issue_valid && fill_issue_index == 5'(i)) begin
          fill_issued[i] <= 1'b1;
          answered[i]    <= 1'b1;
        end
        if (fill_replay_valid && result_index == 5'(i)) begin
          fill_issued[i] <= 1'b0;
        end
      end
    end
  end

  // Miss ages
  // Each age counts down from the limit taken at allocation, so a new limit
  // applies to misses allocated after it and to all after a mode write.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      waiting[i]     = valid[i] & ~error[i] & ~(beat0_in[i] & beat1_in[i]);
      aged_vector[i] = waiting[i] & (age[i] == 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (alloc_onehot[i] || clear_ages) begin
        age[i] <= age_threshold;
      end else if (waiting[i] && age[i] != 16'd0) begin
        age[i] <= age[i] - 16'd1;
      end
    end
  end

  assign aged         = |aged_vector;
  assign miss_waiting = |waiting;

  // Aged misses by the bank of their line, for the early wake in standby
  if (EARLY_WAKE) begin : g_aged_for_bank
    always_comb begin
      aged_for_bank = '0;
      for (int i = 0; i < N; i++) begin
        if (aged_vector[i]) begin
          aged_for_bank[addr[i][3:2]] = 1'b1;
        end
      end
    end
  end else begin : g_no_aged_for_bank
    assign aged_for_bank = '0;
  end

  always_comb begin
    fill_waiting  = 1'b0;
    fill_for_bank = '0;
    for (int i = 0; i < N; i++) begin
      if (valid[i] && !error[i] && (beat0_in[i] || beat1_in[i])) begin
        fill_waiting = 1'b1;
        fill_for_bank[addr[i][3:2]] = 1'b1;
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

  // Index of a one-hot vector
  function automatic logic [4:0] index_of(input logic [N-1:0] onehot);
    index_of = '0;
    for (int i = 0; i < N; i++) begin
      if (onehot[i]) begin
        index_of = index_of | 5'(i);
      end
    end
  endfunction

  // Mesh read pick
  assign send_wanted  = valid & need_read;
  assign send_onehot  = lowest(send_wanted);
  assign send_index   = index_of(send_onehot);
  assign send_pending = |send_wanted;
  assign send_valid   = send_pending & send_enable;

  // Fill candidate pick, round robin
  // Picks are one-hot and read the entries through AND-OR trees, because an
  // encoded index followed by a multiplexer was too deep for the cycle. The
  // pointer is a mask of the entries above the last pick.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      ready[i] = valid[i] & ~fill_issued[i] & ~fill_cand_onehot[i]
               & (error[i] | (beat0_in[i] & beat1_in[i] & bank_awake[addr[i][3:2]]));
    end
  end

  assign upper_ready = ready & upper;
  assign pick_onehot = (|upper_ready) ? lowest(upper_ready) : lowest(ready);
  assign pick_valid  = |ready;

  // Entry reads
  // The mesh read and the fill candidate each have their own AND-OR read of
  // the addresses, so the mesh request register does not wait for the fill
  // pick. A mesh read still goes first, and the candidate then waits a cycle.
  logic [LINE_ADDR_BITS-1:0] pick_addr;
  logic [CORE_ID_BITS-1:0]   pick_id;
  logic                      pick_error;
  logic                      pick_answered;
  logic                      cand_load;

  always_comb begin
    send_addr     = '0;
    pick_addr     = '0;
    pick_id       = '0;
    pick_error    = 1'b0;
    pick_answered = 1'b0;
    for (int i = 0; i < N; i++) begin
      send_addr     = send_addr | (addr[i] & {LINE_ADDR_BITS{send_onehot[i]}});
      pick_addr     = pick_addr | (addr[i] & {LINE_ADDR_BITS{pick_onehot[i]}});
      pick_id       = pick_id | (id[i] & {CORE_ID_BITS{pick_onehot[i]}});
      pick_error    = pick_error | (error[i] & pick_onehot[i]);
      pick_answered = pick_answered | (answered[i] & pick_onehot[i]);
    end
  end

  // The candidate stays until it issues, so that a fill is offered to the
  // arbiter in every cycle. A non-error candidate whose bank has left AWAKE
  // is dropped and picked again once the bank is back.
  assign cand_hold = fill_cand_valid & ~fill_issue_valid
                   & (fill_cand_error | bank_awake[fill_cand_addr[3:2]]);
  assign cand_load = pick_valid & ~send_valid & ~cand_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_cand_valid  <= 1'b0;
      fill_cand_onehot <= '0;
      upper            <= '1;
    end else if (!cand_hold) begin
      fill_cand_valid  <= cand_load;
      fill_cand_onehot <= cand_load ? pick_onehot : '0;
      if (cand_load) begin
        upper <= pick_onehot[N-1] ? '1 : above_lowest(pick_onehot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_load) begin
      fill_cand_index  <= index_of(pick_onehot);
      fill_cand_error  <= pick_error;
      fill_cand_answer <= ~pick_answered;
      fill_cand_addr   <= pick_addr;
      fill_cand_id     <= pick_id;
    end
  end

  // Next free entry
  logic [N-1:0] free_all;
  logic [N-1:0] free_but_current;
  logic         first_ok;
  logic [4:0]   first_index;
  logic         second_ok;
  logic [4:0]   second_index;

  assign free_all         = ~valid;
  assign free_but_current = ~valid & ~(N'(1) << alloc_index);

  always_comb begin
    first_ok     = 1'b0;
    first_index  = '0;
    second_ok    = 1'b0;
    second_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (free_all[i]) begin
        first_ok    = 1'b1;
        first_index = 5'(i);
      end
      if (free_but_current[i]) begin
        second_ok    = 1'b1;
        second_index = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ok    <= 1'b0;
      alloc_index <= '0;
      count       <= '0;
    end else begin
      alloc_ok    <= alloc_valid ? second_ok : first_ok;
      alloc_index <= alloc_valid ? second_index : first_index;
      count       <= count + {5'd0, alloc_valid} - {5'd0, free_valid};
    end
  end

  // Registered matches against a direct compare
  // Each entry is compared in the assertion itself, so that every operand
  // takes its sampled value, as the registered matches do. The skid key has
  // no reset and stays X until the first request waits in the skid slot, so
  // its check starts once the key is known.
  for (genvar index = 0; index < N; index++) begin : gen_match_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     head_eq[index] == (valid[index] & (addr[index][15:0] == head_key)));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !$isunknown(skid_key) |-> skid_eq[index] == (valid[index] & (addr[index][15:0] == skid_key)));
  end

endmodule
