// ===========================================================================
// l2c_tb_mesh.sv  Mesh stop model with memory and credits
// ===========================================================================

`timescale 1ns/1ps

module l2c_tb_mesh
  import l2c_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mesh_req_valid,
  input  logic         mesh_req_op,
  input  logic [39:0]  mesh_req_addr,
  input  logic [4:0]   mesh_req_id,
  output logic         mesh_req_credit,

  input  logic         mesh_dout_valid,
  input  logic [4:0]   mesh_dout_id,
  input  logic         mesh_dout_beat,
  input  logic         mesh_dout_err,
  input  logic [255:0] mesh_dout_data,
  output logic         mesh_dout_credit,

  output logic         mesh_rsp_valid,
  output logic         mesh_rsp_op,
  output logic [4:0]   mesh_rsp_id,
  output logic         mesh_rsp_err,
  input  logic         mesh_rsp_credit,

  output logic         mesh_din_valid,
  output logic [4:0]   mesh_din_id,
  output logic         mesh_din_beat,
  output logic [255:0] mesh_din_data,
  input  logic         mesh_din_credit
);

  localparam int STOP_CREDITS = 4;

  // ------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------

  int read_latency_min     = 20;
  int read_latency_max     = 60;
  int response_latency_min = 5;
  int response_latency_max = 30;
  int credit_delay_min     = 1;
  int credit_delay_max     = 4;
  bit hold_req_credits     = 1'b0;
  bit hold_dout_credits    = 1'b0;
  bit swap_beats_allowed   = 1'b1;
  int fail_next_writebacks = 0;
  int fail_reads [line_addr_t];
  int held_response_id     = -1;
  longint held_until       = 0;
  // A read requested while hold_reads is set is answered only after
  // release_read names its line
  bit hold_reads           = 1'b0;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  typedef struct {
    bit         busy;
    line_addr_t addr;
    longint     due;
    bit         captured;
    line_t      data;
    bit         failed;
    logic [1:0] sent;
    bit         beat1_first;
    bit         held;
  } mesh_read_t;

  typedef struct {
    bit         busy;
    line_addr_t addr;
    int         beats;
    line_t      data;
    bit         err;
  } mesh_writeback_t;

  typedef struct {
    logic       op;
    logic [4:0] id;
    logic       err;
    longint     due;
    line_addr_t addr;
  } mesh_response_t;

  mesh_read_t      read_table [32];
  mesh_writeback_t writeback_table [32];
  mesh_response_t  responses [$];
  longint          req_credit_due [$];
  longint          dout_credit_due [$];
  int              req_credits_held  = 0;
  int              dout_credits_held = 0;
  int              pending_writebacks [line_addr_t];
  int              rsp_credits = STOP_CREDITS;
  int              din_credits = STOP_CREDITS;
  int              writeback_next_id = 0;
  bit              dout_beat1_due = 1'b0;
  logic [4:0]      dout_beat1_id;
  longint          cycle = 0;

  // Counters the tests read
  int              read_requests = 0;
  int              writeback_requests = 0;
  int              dout_beats = 0;
  int              dout_err_beats = 0;
  line_addr_t      writeback_log [$];
  line_addr_t      read_log [$];
  longint          read_cycle_log [$];
  int              read_id_log [$];
  int              last_read_id = -1;
  longint          last_read_cycle = 0;

  // Cycle in which the slice samples the first data-in beat of a line's fill
  longint          fill_arrival [line_addr_t];
  // Cycle in which it samples the last one, or the failed read response
  longint          fill_complete [line_addr_t];
  longint          fail_arrival [line_addr_t];

  // ------------------------------------------------------------------------
  // Requests from before a reset
  // ------------------------------------------------------------------------

  // Requests that have passed the stop are not recalled by rst_n. Their
  // beats and responses still come back, and the stop discards them while
  // rst_n is low. The bench keeps rst_n low until none is left, so one that
  // reaches the slice after the release breaks the reset rule.
  typedef struct {
    logic [4:0] id;
    line_addr_t addr;
    longint     due;
    bit         failed;
    logic [1:0] sent;
  } stale_read_t;

  stale_read_t     stale_reads [$];
  mesh_response_t  stale_responses [$];
  int              stale_discarded = 0;
  int              stale_delivered = 0;
  bit              in_reset = 1'b0;

  function automatic int in_flight_before_reset();
    return stale_reads.size() + stale_responses.size();
  endfunction

  function automatic void keep_in_flight();
    for (int i = 0; i < 32; i++) begin
      if (read_table[i].busy) begin
        stale_read_t entry;
        entry.id     = 5'(i);
        entry.addr   = read_table[i].addr;
        entry.due    = read_table[i].held ? cycle + 1 : read_table[i].due;
        entry.failed = read_table[i].failed;
        entry.sent   = read_table[i].sent;
        stale_reads.push_back(entry);
      end
    end
    foreach (responses[i]) begin
      stale_responses.push_back(responses[i]);
    end
  endfunction

  function automatic int latency(int low, int high);
    return int'(random_range(low, high));
  endfunction

  function automatic bit idle();
    for (int i = 0; i < 32; i++) begin
      if (read_table[i].busy || writeback_table[i].busy) begin
        return 1'b0;
      end
    end
    return responses.size() == 0;
  endfunction

  function automatic void reset_state();
    for (int i = 0; i < 32; i++) begin
      read_table[i].busy      = 1'b0;
      writeback_table[i].busy = 1'b0;
    end
    responses.delete();
    req_credit_due.delete();
    dout_credit_due.delete();
    pending_writebacks.delete();
    req_credits_held  = 0;
    dout_credits_held = 0;
    rsp_credits       = STOP_CREDITS;
    din_credits       = STOP_CREDITS;
    writeback_next_id = 0;
    dout_beat1_due    = 1'b0;
  endfunction

  function automatic void release_credits();
    hold_req_credits  = 1'b0;
    hold_dout_credits = 1'b0;
    repeat (req_credits_held) begin
      req_credit_due.push_back(cycle + 1);
    end
    repeat (dout_credits_held) begin
      dout_credit_due.push_back(cycle + 1);
    end
    req_credits_held  = 0;
    dout_credits_held = 0;
  endfunction

  // A held read of the line is answered delay cycles from now, or as soon
  // after as credits allow. Returns 0 when no held read of the line is open.
  function automatic bit release_read(input line_addr_t addr, input int delay);
    for (int i = 0; i < 32; i++) begin
      if (read_table[i].busy && read_table[i].held && read_table[i].addr == addr) begin
        read_table[i].held = 1'b0;
        read_table[i].due  = cycle + longint'(delay);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    mesh_req_credit  = 1'b0;
    mesh_dout_credit = 1'b0;
    mesh_rsp_valid   = 1'b0;
    mesh_rsp_op      = 1'b0;
    mesh_rsp_id      = '0;
    mesh_rsp_err     = 1'b0;
    mesh_din_valid   = 1'b0;
    mesh_din_id      = '0;
    mesh_din_beat    = 1'b0;
    mesh_din_data    = '0;
    reset_state();
  end

  // ------------------------------------------------------------------------
  // Receive side
  // ------------------------------------------------------------------------

  task automatic take_request();
    int id;
    id = int'(mesh_req_id);
    if (trace) begin
      $display("%0d mesh request op %0d id %0d line %h", cycle, mesh_req_op, id, mesh_req_addr);
    end
    if (mesh_req_op == 1'b0) begin
      read_requests++;
      read_log.push_back(mesh_req_addr);
      read_cycle_log.push_back(cycle);
      read_id_log.push_back(id);
      last_read_id    = id;
      last_read_cycle = cycle;
      if (read_table[id].busy) begin
        fail($sformatf("mesh: read with MSHR id %0d still outstanding", id));
      end
      for (int i = 0; i < 32; i++) begin
        if (read_table[i].busy && read_table[i].addr == mesh_req_addr) begin
          fail($sformatf("mesh: second read of line %h while MSHR %0d reads it", mesh_req_addr, i));
        end
      end
      read_table[id].busy        = 1'b1;
      read_table[id].addr        = mesh_req_addr;
      read_table[id].due         = cycle + longint'(latency(read_latency_min, read_latency_max));
      read_table[id].captured    = 1'b0;
      read_table[id].sent        = 2'b00;
      read_table[id].beat1_first = swap_beats_allowed && random_below(2) == 1;
      read_table[id].failed      = 1'b0;
      read_table[id].held        = hold_reads;
      if (fail_reads.exists(mesh_req_addr) && fail_reads[mesh_req_addr] > 0) begin
        fail_reads[mesh_req_addr] = fail_reads[mesh_req_addr] - 1;
        read_table[id].failed = 1'b1;
      end
      if (poisoned.exists(mesh_req_addr)) begin
        read_table[id].failed = 1'b1;
      end
    end
    else begin
      writeback_requests++;
      writeback_log.push_back(mesh_req_addr);
      if (id != writeback_next_id) begin
        fail($sformatf("mesh: write-back id %0d, expected %0d", id, writeback_next_id));
      end
      writeback_next_id = (id + 1) % 32;
      if (writeback_table[id].busy) begin
        fail($sformatf("mesh: write-back id %0d still outstanding", id));
      end
      writeback_table[id].busy  = 1'b1;
      writeback_table[id].addr  = mesh_req_addr;
      writeback_table[id].beats = 0;
      writeback_table[id].err   = 1'b0;
      if (pending_writebacks.exists(mesh_req_addr)) begin
        pending_writebacks[mesh_req_addr] = pending_writebacks[mesh_req_addr] + 1;
      end
      else begin
        pending_writebacks[mesh_req_addr] = 1;
      end
    end
    req_credit_due.push_back(cycle + longint'(latency(credit_delay_min, credit_delay_max)));
  endtask

  task automatic take_data();
    int id;
    mesh_response_t response;
    id = int'(mesh_dout_id);
    dout_beats++;
    if (trace) begin
      $display("%0d mesh data-out id %0d beat %0d err %0d data %h", cycle, id, mesh_dout_beat, mesh_dout_err,
               mesh_dout_data[31:0]);
    end
    dout_credit_due.push_back(cycle + longint'(latency(credit_delay_min, credit_delay_max)));

    if (!writeback_table[id].busy) begin
      fail($sformatf("mesh: data-out beat for id %0d with no write-back request", id));
      return;
    end
    if (int'(mesh_dout_beat) != writeback_table[id].beats) begin
      fail($sformatf("mesh: data-out beat %0d of id %0d out of order", mesh_dout_beat, id));
    end
    if (mesh_dout_err) begin
      dout_err_beats++;
      writeback_table[id].err = 1'b1;
    end
    if (mesh_dout_beat) begin
      writeback_table[id].data[511:256] = mesh_dout_data;
    end
    else begin
      writeback_table[id].data[255:0] = mesh_dout_data;
    end
    writeback_table[id].beats++;

    if (writeback_table[id].beats == 2) begin
      line_addr_t addr;
      addr = writeback_table[id].addr;
      response.op   = 1'b1;
      response.id   = 5'(id);
      response.err  = 1'b0;
      response.addr = addr;
      response.due  = cycle + longint'(latency(response_latency_min, response_latency_max));
      if (fail_next_writebacks > 0) begin
        fail_next_writebacks--;
        response.err = 1'b1;
        lose_line(addr);
      end
      else begin
        memory[addr] = writeback_table[id].data;
        if (writeback_table[id].err) begin
          poisoned[addr] = 1'b1;
        end
        else if (poisoned.exists(addr)) begin
          poisoned.delete(addr);
        end
      end
      responses.push_back(response);
      pending_writebacks[addr] = pending_writebacks[addr] - 1;
      writeback_table[id].busy = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!in_reset) begin
        keep_in_flight();
      end
      in_reset = 1'b1;
      reset_state();
    end
    else begin
      in_reset = 1'b0;

      // Data-out beat pairing
      if (dout_beat1_due && !(mesh_dout_valid && mesh_dout_beat && mesh_dout_id == dout_beat1_id)) begin
        fail($sformatf("mesh: beat 1 of write-back %0d not in the cycle after beat 0", dout_beat1_id));
      end
      dout_beat1_due = mesh_dout_valid && !mesh_dout_beat;
      dout_beat1_id  = mesh_dout_id;

      if (mesh_req_valid) begin
        take_request();
      end
      if (mesh_dout_valid) begin
        take_data();
      end
      if (mesh_rsp_credit) begin
        rsp_credits++;
        if (rsp_credits > STOP_CREDITS) begin
          fail("mesh: response credit returned that was never spent");
          rsp_credits = STOP_CREDITS;
        end
      end
      if (mesh_din_credit) begin
        din_credits++;
        if (din_credits > STOP_CREDITS) begin
          fail("mesh: data-in credit returned that was never spent");
          din_credits = STOP_CREDITS;
        end
      end

      // A read sees memory once no earlier write-back of its line is pending
      for (int i = 0; i < 32; i++) begin
        if (read_table[i].busy && !read_table[i].captured) begin
          if (!pending_writebacks.exists(read_table[i].addr) || pending_writebacks[read_table[i].addr] == 0) begin
            read_table[i].captured = 1'b1;
            read_table[i].data     = memory_line(read_table[i].addr);
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Send side
  // ------------------------------------------------------------------------

  function automatic bit take_due(ref longint due_list [$]);
    foreach (due_list[i]) begin
      if (due_list[i] <= cycle) begin
        due_list.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Discarded in reset, else passed on and flagged
  task automatic send_stale();
    int pick;
    pick = -1;
    foreach (stale_responses[i]) begin
      if (pick < 0 && stale_responses[i].due <= cycle) begin
        pick = i;
      end
    end
    if (pick >= 0 && !rst_n) begin
      stale_responses.delete(pick);
      stale_discarded++;
    end
    else if (pick >= 0 && rsp_credits > 0) begin
      fail($sformatf("protocol: write-back response id %0d from before rst_n reached the slice after it",
                     stale_responses[pick].id));
      mesh_rsp_valid = 1'b1;
      mesh_rsp_op    = stale_responses[pick].op;
      mesh_rsp_id    = stale_responses[pick].id;
      mesh_rsp_err   = stale_responses[pick].err;
      stale_responses.delete(pick);
      stale_delivered++;
      rsp_credits--;
    end

    pick = -1;
    foreach (stale_reads[i]) begin
      if (pick < 0 && stale_reads[i].due <= cycle) begin
        pick = i;
      end
    end
    if (pick >= 0 && !rst_n) begin
      stale_reads.delete(pick);
      stale_discarded++;
    end
    else if (pick >= 0 && stale_reads[pick].failed && rsp_credits > 0 && !mesh_rsp_valid) begin
      fail($sformatf("protocol: failed-read response for MSHR %0d from before rst_n reached the slice after it",
                     stale_reads[pick].id));
      mesh_rsp_valid = 1'b1;
      mesh_rsp_op    = 1'b0;
      mesh_rsp_id    = stale_reads[pick].id;
      mesh_rsp_err   = 1'b1;
      stale_reads.delete(pick);
      stale_delivered++;
      rsp_credits--;
    end
    else if (pick >= 0 && !stale_reads[pick].failed && din_credits > 0) begin
      int beat;
      line_t data;
      beat = stale_reads[pick].sent[0] ? 1 : 0;
      data = memory_line(stale_reads[pick].addr);
      fail($sformatf("protocol: data-in beat %0d for MSHR %0d from before rst_n reached the slice after it",
                     beat, stale_reads[pick].id));
      mesh_din_valid = 1'b1;
      mesh_din_id    = stale_reads[pick].id;
      mesh_din_beat  = beat[0];
      mesh_din_data  = beat == 1 ? data[511:256] : data[255:0];
      stale_reads[pick].sent[beat[0]] = 1'b1;
      if (stale_reads[pick].sent == 2'b11) begin
        stale_reads.delete(pick);
        stale_delivered++;
      end
      din_credits--;
    end
  endtask

  always begin
    @(negedge clk);
    #0.01;
    mesh_req_credit  = 1'b0;
    mesh_dout_credit = 1'b0;
    mesh_rsp_valid   = 1'b0;
    mesh_rsp_err     = 1'b0;
    mesh_din_valid   = 1'b0;
    send_stale();

    if (rst_n) begin
      // Credit returns
      if (take_due(req_credit_due)) begin
        if (hold_req_credits) begin
          req_credits_held++;
        end
        else begin
          mesh_req_credit = 1'b1;
        end
      end
      if (take_due(dout_credit_due)) begin
        if (hold_dout_credits) begin
          dout_credits_held++;
        end
        else begin
          mesh_dout_credit = 1'b1;
        end
      end

      // Responses: write-backs, then failed reads
      if (rsp_credits > 0 && !mesh_rsp_valid) begin
        int pick;
        pick = -1;
        foreach (responses[i]) begin
          if (pick < 0 && responses[i].due <= cycle
              && !(responses[i].op == 1'b1 && int'(responses[i].id) == held_response_id && cycle < held_until)) begin
            pick = i;
          end
        end
        if (pick < 0) begin
          for (int i = 0; i < 32; i++) begin
            if (pick < 0 && read_table[i].busy && read_table[i].failed && read_table[i].captured
                && !read_table[i].held && read_table[i].due <= cycle) begin
              mesh_response_t response;
              response.op   = 1'b0;
              response.id   = 5'(i);
              response.err  = 1'b1;
              response.due  = cycle;
              response.addr = read_table[i].addr;
              read_table[i].busy = 1'b0;
              fail_arrival[read_table[i].addr] = cycle + 1;
              add_fail_budget(read_table[i].addr);
              responses.push_front(response);
              pick = 0;
            end
          end
        end
        if (pick >= 0) begin
          if (trace) begin
            $display("%0d mesh response op %0d id %0d err %0d", cycle + 1, responses[pick].op, responses[pick].id,
                     responses[pick].err);
          end
          mesh_rsp_valid = 1'b1;
          mesh_rsp_op    = responses[pick].op;
          mesh_rsp_id    = responses[pick].id;
          mesh_rsp_err   = responses[pick].err;
          responses.delete(pick);
          rsp_credits--;
        end
      end

      // Fill beats
      if (din_credits > 0 && !mesh_din_valid) begin
        int candidates [$];
        candidates.delete();
        for (int i = 0; i < 32; i++) begin
          if (read_table[i].busy && !read_table[i].failed && read_table[i].captured
              && !read_table[i].held && read_table[i].due <= cycle) begin
            candidates.push_back(i);
          end
        end
        if (candidates.size() != 0) begin
          int id;
          int beat;
          id   = candidates[random_below(candidates.size())];
          beat = read_table[id].beat1_first ? 1 : 0;
          if (read_table[id].sent[beat[0]]) begin
            beat = 1 - beat;
          end
          if (trace) begin
            $display("%0d mesh data-in id %0d beat %0d line %h data %h", cycle + 1, id, beat, read_table[id].addr,
                     beat == 1 ? read_table[id].data[287:256] : read_table[id].data[31:0]);
          end
          if (read_table[id].sent == 2'b00) begin
            fill_arrival[read_table[id].addr] = cycle + 1;
          end
          mesh_din_valid = 1'b1;
          mesh_din_id    = 5'(id);
          mesh_din_beat  = beat[0];
          mesh_din_data  = beat == 1 ? read_table[id].data[511:256] : read_table[id].data[255:0];
          read_table[id].sent[beat[0]] = 1'b1;
          if (read_table[id].sent == 2'b11) begin
            read_table[id].busy = 1'b0;
            fill_complete[read_table[id].addr] = cycle + 1;
          end
          din_credits--;
        end
      end
    end
  end

endmodule
