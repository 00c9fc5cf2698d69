// ===========================================================================
// l2c_tb_core.sv  Core model: request driver and response checker
// ===========================================================================

`timescale 1ns/1ps

module l2c_tb_core
  import l2c_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         core_req_valid,
  input  logic         core_req_ready,
  output logic         core_req_op,
  output logic [39:0]  core_req_addr,
  output logic [5:0]   core_req_id,
  output logic         core_req_beat,
  output logic [255:0] core_wdata,

  input  logic         core_rsp_valid,
  input  logic [5:0]   core_rsp_id,
  input  logic         core_rsp_beat,
  input  logic         core_rsp_err,
  input  logic [255:0] core_rsp_data
);

  // ------------------------------------------------------------------------
  // Transfers and outstanding reads
  // ------------------------------------------------------------------------

  typedef struct {
    logic         op;
    line_addr_t   addr;
    logic [5:0]   id;
    logic         beat;
    logic [255:0] data;
    int           policy;
    bit           raw_checked;
    line_t        raw_flips;
    int           gap;
    int           delay;
  } transfer_t;

  typedef struct {
    bit           busy;
    line_addr_t   addr;
    line_t        expected;
    bit           unchecked;
    int           losses_at_accept;
    int           policy;
    bit           raw_checked;
    line_t        raw_flips;
    longint       accept_cycle;
    bit           beat0_seen;
    bit           beat0_err;
  } read_t;

  typedef struct {
    line_addr_t   addr;
    logic [5:0]   id;
    longint       accept_cycle;
    longint       beat0_cycle;
    bit           err;
  } completion_t;

  transfer_t   queue [$];
  transfer_t   current;
  bit          current_active   = 1'b0;
  bit          current_accepted = 1'b0;
  int          gap_remaining    = 0;

  read_t       reads [64];
  int          free_ids [$];
  completion_t completions [$];

  // Open write-back
  bit           writeback_open = 1'b0;
  line_addr_t   writeback_addr;
  logic [5:0]   writeback_id;
  logic [255:0] writeback_low;

  // Settings
  int          bubble_percent  = 0;
  int          read_timeout    = 9000;

  // Statistics
  longint      cycle            = 0;
  int          reads_accepted   = 0;
  int          writebacks_accepted = 0;
  int          reads_completed  = 0;
  int          outstanding      = 0;
  int          ready_low_run    = 0;

  // Beat pairing
  bit          beat1_due = 1'b0;
  logic [5:0]  beat1_id;

  // ------------------------------------------------------------------------
  // Queueing, called from the test
  // ------------------------------------------------------------------------

  // With raw_checked set, a beat with core_rsp_err must hold the expected
  // line with raw_flips applied. Only data double errors give that beat
  // defined data, and raw_flips holds their data-bit flips.
  task automatic read(input line_addr_t addr, input int policy = POLICY_CLEAN, input bit raw_checked = 1'b0,
                      input line_t raw_flips = '0);
    int id;
    transfer_t transfer;
    while (free_ids.size() == 0) begin
      @(posedge clk);
    end
    id = free_ids.pop_front();
    transfer.op     = 1'b0;
    transfer.addr   = addr;
    transfer.id     = 6'(id);
    transfer.beat   = 1'b0;
    transfer.data   = 256'(random_word());
    transfer.policy = policy;
    transfer.raw_checked = raw_checked;
    transfer.raw_flips   = raw_flips;
    transfer.gap    = 0;
    transfer.delay  = pause_next;
    pause_next      = 0;
    queue.push_back(transfer);
  endtask

  // Write-back ids avoid reads in flight, although the port does not ask for it
  task automatic writeback(input line_addr_t addr, input line_t data, input int gap = 0);
    int id;
    transfer_t transfer;
    while (free_ids.size() == 0) begin
      @(posedge clk);
    end
    id = free_ids[0];
    transfer.op     = 1'b1;
    transfer.addr   = addr;
    transfer.id     = 6'(id);
    transfer.beat   = 1'b0;
    transfer.data   = data[255:0];
    transfer.policy = POLICY_CLEAN;
    transfer.raw_checked = 1'b0;
    transfer.raw_flips   = '0;
    transfer.gap    = 0;
    transfer.delay  = pause_next;
    pause_next      = 0;
    queue.push_back(transfer);
    transfer.beat   = 1'b1;
    transfer.data   = data[511:256];
    transfer.gap    = gap;
    transfer.delay  = 0;
    queue.push_back(transfer);
  endtask

  // Idle cycles ahead of the next queued request, counted from the
  // acceptance of the one before it
  int pause_next = 0;

  function automatic void pause(input int count);
    pause_next = count;
  endfunction

  // Waits run in one process each, called through short tasks, to keep
  // the compiled bench small
  bit accept_pending = 1'b0;
  bit drain_pending  = 1'b0;
  int wait_limit     = 20000;

  // All transfers accepted
  task automatic wait_accepted(input int limit = 20000);
    wait (!accept_pending && !drain_pending);
    wait_limit     = limit;
    accept_pending = 1'b1;
    wait (!accept_pending);
  endtask

  // All reads answered
  task automatic drain(input int limit = 20000);
    wait (!accept_pending && !drain_pending);
    wait_limit    = limit;
    drain_pending = 1'b1;
    wait (!drain_pending);
  endtask

  task automatic accept_all();
    int waited;
    waited = 0;
    while (queue.size() != 0 || (current_active && !current_accepted)) begin
      @(posedge clk);
      waited++;
      if (waited > wait_limit) begin
        fail($sformatf("core: transfers not accepted after %0d cycles (queue %0d)", wait_limit, queue.size()));
        break;
      end
    end
  endtask

  always begin
    wait (accept_pending || drain_pending);
    accept_all();
    if (drain_pending) begin
      int waited;
      waited = 0;
      while (outstanding != 0) begin
        @(posedge clk);
        waited++;
        if (waited > wait_limit) begin
          fail($sformatf("core: %0d reads unanswered after %0d cycles", outstanding, wait_limit));
          break;
        end
      end
    end
    accept_pending = 1'b0;
    drain_pending  = 1'b0;
  end

  // Reset with rst_n
  function automatic void reset_state();
    queue.delete();
    current_active   = 1'b0;
    current_accepted = 1'b0;
    gap_remaining    = 0;
    writeback_open   = 1'b0;
    beat1_due        = 1'b0;
    outstanding      = 0;
    free_ids.delete();
    for (int i = 0; i < 64; i++) begin
      reads[i].busy = 1'b0;
      free_ids.push_back(i);
    end
  endfunction

  initial begin
    core_req_valid = 1'b0;
    core_req_op    = 1'b0;
    core_req_addr  = '0;
    core_req_id    = '0;
    core_req_beat  = 1'b0;
    core_wdata     = '0;
    reset_state();
  end

  // ------------------------------------------------------------------------
  // Driver, after the falling edge
  // ------------------------------------------------------------------------

  always begin
    @(negedge clk);
    #0.01;
    if (!rst_n) begin
      core_req_valid   = 1'b0;
      current_active   = 1'b0;
      current_accepted = 1'b0;
    end
    else if (current_active && !current_accepted) begin
      core_req_valid = 1'b1;
    end
    else begin
      current_active = 1'b0;
      if (gap_remaining > 0) begin
        gap_remaining--;
        core_req_valid = 1'b0;
      end
      else if (queue.size() != 0 && queue[0].delay > 0) begin
        queue[0].delay--;
        core_req_valid = 1'b0;
      end
      else if (queue.size() != 0 && (queue[0].beat == 1'b1 || random_below(100) >= bubble_percent)) begin
        current          = queue.pop_front();
        current_active   = 1'b1;
        current_accepted = 1'b0;
        core_req_valid   = 1'b1;
        core_req_op      = current.op;
        core_req_addr    = current.addr;
        core_req_id      = current.id;
        core_req_beat    = current.beat;
        core_wdata       = current.data;
        if (queue.size() != 0 && queue[0].beat == 1'b1) begin
          gap_remaining = queue[0].gap;
        end
      end
      else begin
        core_req_valid = 1'b0;
        core_req_addr  = 40'(random_word());
        core_wdata     = 256'(random_word());
      end
    end
  end

  // ------------------------------------------------------------------------
  // Monitor, at the rising edge
  // ------------------------------------------------------------------------

  task automatic accept_transfer();
    int id;
    id = int'(core_req_id);
    current_accepted = 1'b1;
    if (trace) begin
      $display("%0d core accept op %0d beat %0d id %0d line %h", cycle, core_req_op, core_req_beat, id, core_req_addr);
    end

    if (core_req_op == 1'b0) begin
      if (writeback_open) begin
        fail("core: read accepted between the beats of a write-back");
      end
      if (reads[id].busy) begin
        fail($sformatf("core: bench reused read id %0d", id));
      end
      reads[id].busy         = 1'b1;
      reads[id].addr         = core_req_addr;
      reads[id].expected     = current_line(core_req_addr);
      reads[id].unchecked    = line_undefined(core_req_addr);
      reads[id].losses_at_accept = losses(core_req_addr);
      reads[id].policy       = current.policy;
      reads[id].raw_checked  = current.raw_checked;
      reads[id].raw_flips    = current.raw_flips;
      reads[id].accept_cycle = cycle;
      reads[id].beat0_seen   = 1'b0;
      reads[id].beat0_err    = 1'b0;
      reads_accepted++;
      outstanding++;
    end
    else if (core_req_beat == 1'b0) begin
      writeback_open = 1'b1;
      writeback_addr = core_req_addr;
      writeback_id   = core_req_id;
      writeback_low  = core_wdata;
    end
    else begin
      if (!writeback_open || writeback_addr != core_req_addr || writeback_id != core_req_id) begin
        fail("core: write-back beat 1 without its beat 0");
      end
      writeback_open = 1'b0;
      shadow[core_req_addr] = {core_wdata, writeback_low};
      if (undefined.exists(core_req_addr)) begin
        undefined.delete(core_req_addr);
      end
      writebacks_accepted++;
    end
  endtask

  task automatic check_beat(input int id);
    read_t        entry;
    logic [255:0] expected;
    logic [255:0] raw;
    bit           err_required;
    bit           err_allowed;
    entry        = reads[id];
    expected     = core_rsp_beat ? entry.expected[511:256] : entry.expected[255:0];
    raw          = expected ^ (core_rsp_beat ? entry.raw_flips[511:256] : entry.raw_flips[255:0]);
    err_required = entry.policy == POLICY_ERR_BOTH || entry.policy == POLICY_MESH_FAIL
                || (entry.policy == POLICY_ERR_BEAT0 && core_rsp_beat == 1'b0)
                || (entry.policy == POLICY_ERR_BEAT1 && core_rsp_beat == 1'b1);
    err_allowed  = err_required;

    // Failed mesh read
    if (core_rsp_beat == 1'b0 && core_rsp_err && !err_required) begin
      if (fail_budget.exists(entry.addr) && fail_budget[entry.addr] > 0) begin
        err_allowed = 1'b1;
      end
    end
    if (core_rsp_beat == 1'b1 && entry.beat0_err && entry.policy == POLICY_CLEAN) begin
      err_required = 1'b1;
      err_allowed  = 1'b1;
    end

    if (core_rsp_err && !err_allowed) begin
      fail($sformatf("core: unexpected core_rsp_err on id %0d beat %0d line %h", id, core_rsp_beat, entry.addr));
    end
    if (!core_rsp_err && err_required) begin
      fail($sformatf("core: missing core_rsp_err on id %0d beat %0d line %h", id, core_rsp_beat, entry.addr));
    end
    if (!core_rsp_err && !entry.unchecked && losses(entry.addr) == entry.losses_at_accept
        && core_rsp_data !== expected) begin
      fail($sformatf("core: data mismatch on id %0d beat %0d line %h: got %h expected %h",
                     id, core_rsp_beat, entry.addr, core_rsp_data, expected));
    end

    // Error beat of a data double error
    if (core_rsp_err && entry.raw_checked && !entry.unchecked && losses(entry.addr) == entry.losses_at_accept
        && core_rsp_data !== raw) begin
      fail($sformatf("core: error beat data on id %0d beat %0d line %h: got %h expected %h, differing in %h",
                     id, core_rsp_beat, entry.addr, core_rsp_data, raw, core_rsp_data ^ raw));
    end
  endtask

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      beat1_due = 1'b0;
    end
    else begin
      // Request port
      if (core_req_valid && core_req_ready) begin
        accept_transfer();
      end
      if (core_req_valid && !core_req_ready) begin
        ready_low_run++;
      end
      else begin
        ready_low_run = 0;
      end

      // Response port
      if (beat1_due && !(core_rsp_valid && core_rsp_beat == 1'b1 && core_rsp_id == beat1_id)) begin
        fail($sformatf("core: beat 1 of id %0d not in the cycle after beat 0", beat1_id));
      end
      beat1_due = 1'b0;

      if (core_rsp_valid) begin
        int id;
        id = int'(core_rsp_id);
        if (trace) begin
          $display("%0d core response id %0d beat %0d err %0d data %h", cycle, id, core_rsp_beat, core_rsp_err,
                   core_rsp_data[31:0]);
        end
        if (!reads[id].busy) begin
          fail($sformatf("core: response for id %0d with no read outstanding", id));
        end
        else if (core_rsp_beat == 1'b0) begin
          if (reads[id].beat0_seen) begin
            fail($sformatf("core: second beat 0 for id %0d", id));
          end
          check_beat(id);
          reads[id].beat0_seen = 1'b1;
          reads[id].beat0_err  = core_rsp_err;
          beat1_due = 1'b1;
          beat1_id  = core_rsp_id;
          begin
            completion_t done;
            done.addr         = reads[id].addr;
            done.id           = core_rsp_id;
            done.accept_cycle = reads[id].accept_cycle;
            done.beat0_cycle  = cycle;
            done.err          = core_rsp_err;
            completions.push_back(done);
            if (completions.size() > 4096) begin
              void'(completions.pop_front());
            end
          end
        end
        else begin
          if (!reads[id].beat0_seen) begin
            fail($sformatf("core: beat 1 before beat 0 for id %0d", id));
          end
          check_beat(id);
          if (reads[id].beat0_err && reads[id].policy == POLICY_CLEAN) begin
            if (fail_budget.exists(reads[id].addr) && fail_budget[reads[id].addr] > 0) begin
              fail_budget[reads[id].addr] = fail_budget[reads[id].addr] - 1;
            end
          end

          // A read that must meet a failed mesh read takes one of its answers
          if (reads[id].policy == POLICY_MESH_FAIL) begin
            if (fail_budget.exists(reads[id].addr) && fail_budget[reads[id].addr] > 0) begin
              fail_budget[reads[id].addr] = fail_budget[reads[id].addr] - 1;
            end
            else begin
              fail($sformatf("core: id %0d line %h answered with core_rsp_err, but no mesh read of it failed",
                             id, reads[id].addr));
            end
          end
          reads[id].busy = 1'b0;
          free_ids.push_back(id);
          outstanding--;
          reads_completed++;
        end
      end

      // Read time-out
      for (int i = 0; i < 64; i++) begin
        if (reads[i].busy && cycle - reads[i].accept_cycle > longint'(read_timeout)) begin
          fail($sformatf("core: read id %0d line %h unanswered for %0d cycles", i, reads[i].addr, read_timeout));
          reads[i].busy = 1'b0;
        end
      end
    end
  end

endmodule
