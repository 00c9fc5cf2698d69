// ===========================================================================
// l2c_tb_protocol.sv  Port protocol assertions in the core clock
// ===========================================================================

`timescale 1ns/1ps

module l2c_tb_protocol
  import l2c_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         core_req_ready,
  input  logic         core_rsp_valid,
  input  logic [5:0]   core_rsp_id,
  input  logic         core_rsp_beat,

  input  logic         mesh_req_valid,
  input  logic         mesh_req_op,
  input  logic [4:0]   mesh_req_id,
  input  logic         mesh_req_credit,
  input  logic         mesh_dout_valid,
  input  logic [4:0]   mesh_dout_id,
  input  logic         mesh_dout_beat,
  input  logic         mesh_dout_credit,
  input  logic         mesh_rsp_valid,
  input  logic         mesh_rsp_op,
  input  logic [4:0]   mesh_rsp_id,
  input  logic         mesh_rsp_err,
  input  logic         mesh_rsp_credit,
  input  logic         mesh_din_valid,
  input  logic [4:0]   mesh_din_id,
  input  logic         mesh_din_beat,
  input  logic         mesh_din_credit
);

  localparam int REQ_CREDITS  = 4;
  localparam int DOUT_CREDITS = 4;
  localparam int RSP_CREDITS  = 4;
  localparam int DIN_CREDITS  = 4;

  // ------------------------------------------------------------------------
  // Credit counts
  // ------------------------------------------------------------------------

  // A credit returned in a cycle may be spent in the same cycle
  int reset_edges;
  int req_credits;
  int dout_credits;
  int rsp_owed;
  int din_owed;
  int req_available;
  int dout_available;
  int rsp_available;
  int din_available;

  assign req_available  = req_credits + int'(mesh_req_credit);
  assign dout_available = dout_credits + int'(mesh_dout_credit);
  assign rsp_available  = rsp_owed + int'(mesh_rsp_valid);
  assign din_available  = din_owed + int'(mesh_din_valid);

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges  <= reset_edges + 1;
      req_credits  <= REQ_CREDITS;
      dout_credits <= DOUT_CREDITS;
      rsp_owed     <= 0;
      din_owed     <= 0;
    end
    else begin
      reset_edges  <= 0;
      req_credits  <= req_available - int'(mesh_req_valid);
      dout_credits <= dout_available - int'(mesh_dout_valid);
      rsp_owed     <= rsp_available - int'(mesh_rsp_credit);
      din_owed     <= din_available - int'(mesh_din_credit);
    end
  end

  initial begin
    reset_edges  = 0;
    req_credits  = REQ_CREDITS;
    dout_credits = DOUT_CREDITS;
    rsp_owed     = 0;
    din_owed     = 0;
  end

  // ------------------------------------------------------------------------
  // Quiet ports in reset
  // ------------------------------------------------------------------------

  // The first edge of a reset is left out, because registered outputs clear
  // at it
  property quiet_in_reset;
    @(posedge clk) (!rst_n && reset_edges >= 1) |->
      !core_req_ready && !core_rsp_valid && !mesh_req_valid && !mesh_dout_valid
      && !mesh_rsp_credit && !mesh_din_credit;
  endproperty

  assert property (quiet_in_reset)
    else fail("protocol: a transfer or credit while rst_n is low");

  // ------------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) mesh_req_valid |-> req_available > 0)
    else fail("protocol: mesh request sent without a request credit");

  assert property (@(posedge clk) disable iff (!rst_n) mesh_dout_valid |-> dout_available > 0)
    else fail("protocol: data-out beat sent without a data-out credit");

  assert property (@(posedge clk) disable iff (!rst_n) mesh_rsp_credit |-> rsp_available > 0)
    else fail("protocol: response credit returned for no response");

  assert property (@(posedge clk) disable iff (!rst_n) mesh_din_credit |-> din_available > 0)
    else fail("protocol: data-in credit returned for no beat");

  // ------------------------------------------------------------------------
  // Mesh answers since reset
  // ------------------------------------------------------------------------

  // A read is answered by two data beats or by one failed response, and
  // every answer belongs to a request sent since rst_n rose
  logic [1:0] read_beats [32];
  bit         read_open [32];
  int         writebacks_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        read_open[i]  = 1'b0;
        read_beats[i] = 2'b00;
      end
      writebacks_open = 0;
    end
    else begin
      if (mesh_din_valid) begin
        if (!read_open[mesh_din_id]) begin
          fail($sformatf("protocol: data-in beat for MSHR %0d with no read open since reset", mesh_din_id));
        end
        else if (read_beats[mesh_din_id][mesh_din_beat]) begin
          fail($sformatf("protocol: second data-in beat %0d for MSHR %0d", mesh_din_beat, mesh_din_id));
        end
        read_beats[mesh_din_id][mesh_din_beat] = 1'b1;
        if (read_beats[mesh_din_id] == 2'b11) begin
          read_open[mesh_din_id] = 1'b0;
        end
      end
      if (mesh_rsp_valid && !mesh_rsp_op) begin
        if (!read_open[mesh_rsp_id] || read_beats[mesh_rsp_id] != 2'b00 || !mesh_rsp_err) begin
          fail($sformatf("protocol: read response for MSHR %0d that is not the only answer to an open read",
                         mesh_rsp_id));
        end
        read_open[mesh_rsp_id] = 1'b0;
      end
      if (mesh_rsp_valid && mesh_rsp_op) begin
        if (writebacks_open == 0) begin
          fail("protocol: write-back response with no write-back open since reset");
        end
        writebacks_open--;
      end
      if (mesh_req_valid && !mesh_req_op) begin
        read_open[mesh_req_id]  = 1'b1;
        read_beats[mesh_req_id] = 2'b00;
      end
      if (mesh_req_valid && mesh_req_op) begin
        writebacks_open++;
      end
    end
  end

  initial begin
    writebacks_open = 0;
    for (int i = 0; i < 32; i++) begin
      read_open[i]  = 1'b0;
      read_beats[i] = 2'b00;
    end
  end

  // ------------------------------------------------------------------------
  // Beat pairs
  // ------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
                   core_rsp_valid && !core_rsp_beat |=> core_rsp_valid && core_rsp_beat && core_rsp_id == $past(core_rsp_id))
    else fail("protocol: core response beat 0 not followed by its beat 1");

  assert property (@(posedge clk) disable iff (!rst_n)
                   core_rsp_valid && core_rsp_beat |-> $past(core_rsp_valid && !core_rsp_beat))
    else fail("protocol: core response beat 1 without beat 0 before it");

  assert property (@(posedge clk) disable iff (!rst_n)
                   mesh_dout_valid && !mesh_dout_beat |=> mesh_dout_valid && mesh_dout_beat && mesh_dout_id == $past(mesh_dout_id))
    else fail("protocol: data-out beat 0 not followed by its beat 1");

  assert property (@(posedge clk) disable iff (!rst_n)
                   mesh_dout_valid && mesh_dout_beat |-> $past(mesh_dout_valid && !mesh_dout_beat))
    else fail("protocol: data-out beat 1 without beat 0 before it");

endmodule
