// ===========================================================================
// l2c_core_if.sv  Core request input slots and response register
// ===========================================================================

module l2c_core_if
  import l2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Core request pins
  input  logic                       core_req_valid,
  output logic                       core_req_ready,
  input  logic                       core_req_op,
  input  logic [LINE_ADDR_BITS-1:0]  core_req_addr,
  input  logic [CORE_ID_BITS-1:0]    core_req_id,
  input  logic                       core_req_beat,
  input  logic [BEAT_BITS-1:0]       core_wdata,

  // Core response pins
  output logic                       core_rsp_valid,
  output logic [CORE_ID_BITS-1:0]    core_rsp_id,
  output logic                       core_rsp_beat,
  output logic                       core_rsp_err,
  output logic [BEAT_BITS-1:0]       core_rsp_data,

  // Head of the input slots
  output logic                       head_valid,
  output logic                       head_op,
  output logic [LINE_ADDR_BITS-1:0]  head_addr,
  output logic [CORE_ID_BITS-1:0]    head_id,
  output logic                       head_beat,
  output logic [BEAT_BITS-1:0]       head_wdata,
  input  logic                       head_take,

  // Slot moves, for the key matches
  output logic                       head_load,
  output logic                       head_from_skid,
  output logic                       skid_load,
  output logic [15:0]                skid_key,

  // Admission
  input  logic                       banks_ready,
  input  logic [5:0]                 dab_free_after,

  // Read-bus beat for the core
  input  logic                       bus_valid,
  input  logic [CORE_ID_BITS-1:0]    bus_id,
  input  logic                       bus_beat,
  input  logic                       bus_err,
  input  logic [BEAT_BITS-1:0]       bus_data,

  // Fill-buffer answer
  input  logic                       answer_valid,
  input  logic [CORE_ID_BITS-1:0]    answer_id,
  input  logic                       answer_beat,
  input  logic                       answer_err,
  input  logic [BEAT_BITS-1:0]       answer_data
);

  logic                      ready_q;
  logic                      push;

  logic                      skid_valid;
  logic                      skid_op;
  logic [LINE_ADDR_BITS-1:0] skid_addr;
  logic [CORE_ID_BITS-1:0]   skid_id;
  logic                      skid_beat;

  // Write data in arrival order
  logic                      read_slot;
  logic                      write_slot;
  logic [BEAT_BITS-1:0]      slot_wdata [2];

  logic                      head_valid_next;
  logic                      skid_valid_next;
  logic                      head_op_next;
  logic                      head_beat_next;
  logic                      skid_op_next;
  logic                      skid_beat_next;
  logic                      head_needs_entry;
  logic                      skid_needs_entry;
  logic [1:0]                occupancy_next;
  logic [1:0]                entries_needed;

  logic                      rsp_valid_q;

  assign push = core_req_valid & ready_q;

  // Slot movement
  always_comb begin
    head_load      = 1'b0;
    head_from_skid = 1'b0;
    skid_load      = 1'b0;
    if (!head_valid || head_take) begin
      if (skid_valid) begin
        head_load      = 1'b1;
        head_from_skid = 1'b1;
        skid_load      = push;
      end else begin
        head_load = push;
      end
    end else begin
      skid_load = push;
    end
  end

  assign head_valid_next = head_load | (head_valid & ~head_take);
  assign skid_valid_next = skid_load | (skid_valid & ~head_from_skid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_op   <= head_from_skid ? skid_op   : core_req_op;
      head_addr <= head_from_skid ? skid_addr : core_req_addr;
      head_id   <= head_from_skid ? skid_id   : core_req_id;
      head_beat <= head_from_skid ? skid_beat : core_req_beat;
    end
    if (skid_load) begin
      skid_op   <= core_req_op;
      skid_addr <= core_req_addr;
      skid_id   <= core_req_id;
      skid_beat <= core_req_beat;
    end
  end

  // The write data stay in the slot they were written to, and a pointer
  // marks the head's. A taken head then moves no data, which keeps the issue
  // decision off the enables of 512 flip-flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      read_slot  <= read_slot ^ head_take;
      write_slot <= write_slot ^ push;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (push && write_slot == 1'(slot)) begin
        slot_wdata[slot] <= core_wdata;
      end
    end
  end

  assign head_wdata = slot_wdata[read_slot];
  assign skid_key   = skid_addr[15:0];

  // Entries the slots will claim
  assign head_op_next   = head_load ? (head_from_skid ? skid_op : core_req_op) : head_op;
  assign head_beat_next = head_load ? (head_from_skid ? skid_beat : core_req_beat) : head_beat;
  assign skid_op_next   = skid_load ? core_req_op : skid_op;
  assign skid_beat_next = skid_load ? core_req_beat : skid_beat;

  assign head_needs_entry = head_valid_next & ~(head_op_next & head_beat_next);
  assign skid_needs_entry = skid_valid_next & ~(skid_op_next & skid_beat_next);
  assign entries_needed   = {1'b0, head_needs_entry} + {1'b0, skid_needs_entry};
  assign occupancy_next   = {1'b0, head_valid_next} + {1'b0, skid_valid_next};

  // Registered ready
  // Ready promises one more transfer a slot and a delayed-access entry, so it
  // needs a free slot after this edge and one entry beyond those the slots hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= banks_ready
               & (occupancy_next != 2'd2)
               & (dab_free_after > {4'd0, entries_needed});
    end
  end

  assign core_req_ready = ready_q & rst_n;

  // Response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= bus_valid | answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      core_rsp_id   <= answer_id;
      core_rsp_beat <= answer_beat;
      core_rsp_err  <= answer_err;
      core_rsp_data <= answer_data;
    end else if (bus_valid) begin
      core_rsp_id   <= bus_id;
      core_rsp_beat <= bus_beat;
      core_rsp_err  <= bus_err;
      core_rsp_data <= bus_data;
    end
  end

  assign core_rsp_valid = rsp_valid_q & rst_n;

endmodule
