// ===========================================================================
// l2c_mesh_if.sv  Mesh channels, registers and credit counters
// ===========================================================================

module l2c_mesh_if
  import l2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Mesh request pins
  output logic                       mesh_req_valid,
  output logic                       mesh_req_op,
  output logic [LINE_ADDR_BITS-1:0]  mesh_req_addr,
  output logic [MESH_ID_BITS-1:0]    mesh_req_id,
  input  logic                       mesh_req_credit,

  // Mesh data-out pins
  output logic                       mesh_dout_valid,
  output logic [MESH_ID_BITS-1:0]    mesh_dout_id,
  output logic                       mesh_dout_beat,
  output logic                       mesh_dout_err,
  output logic [BEAT_BITS-1:0]       mesh_dout_data,
  input  logic                       mesh_dout_credit,

  // Mesh response pins
  input  logic                       mesh_rsp_valid,
  input  logic                       mesh_rsp_op,
  input  logic [MESH_ID_BITS-1:0]    mesh_rsp_id,
  input  logic                       mesh_rsp_err,
  output logic                       mesh_rsp_credit,

  // Mesh data-in pins
  input  logic                       mesh_din_valid,
  input  logic [MESH_ID_BITS-1:0]    mesh_din_id,
  input  logic                       mesh_din_beat,
  input  logic [BEAT_BITS-1:0]       mesh_din_data,
  output logic                       mesh_din_credit,

  // Registered fill beat
  output logic                       din_valid,
  output logic [MESH_ID_BITS-1:0]    din_index,
  output logic                       din_beat,
  output logic [BEAT_BITS-1:0]       din_data,

  // Registered responses
  output logic                       read_error_valid,
  output logic [MESH_ID_BITS-1:0]    read_error_index,
  output logic                       writeback_error,

  // Miss-status reads
  input  logic                       send_pending,
  output logic                       send_enable,
  input  logic                       send_valid,
  input  logic [4:0]                 send_index,
  input  logic [LINE_ADDR_BITS-1:0]  send_addr,

  // Credits held by writes and fills
  output logic                       issue_credits_ok,
  input  logic                       credit_hold,
  input  logic                       credit_return,

  // Dirty victims
  input  logic                       victim_valid,
  input  logic [LINE_ADDR_BITS-1:0]  victim_addr,
  input  logic                       bus_valid,
  input  logic                       bus_beat,
  input  logic                       bus_err,
  input  logic [BEAT_BITS-1:0]       bus_data
);

  logic                    req_credit_in;
  logic                    dout_credit_in;
  logic [2:0]              req_count;
  logic [2:0]              dout_count;
  logic                    req_ok;
  logic                    dout_ok;
  logic [MESH_ID_BITS-1:0] writeback_id;
  logic [MESH_ID_BITS-1:0] victim_id;
  logic                    req_valid_q;
  logic                    dout_valid_q;
  logic                    rsp_valid_q;
  logic                    rsp_op_q;
  logic                    rsp_err_q;
  logic [MESH_ID_BITS-1:0] rsp_id_q;
  logic                    rsp_credit_q;
  logic                    din_credit_q;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit_in  <= 1'b0;
      dout_credit_in <= 1'b0;
      rsp_valid_q    <= 1'b0;
      din_valid      <= 1'b0;
    end else begin
      req_credit_in  <= mesh_req_credit;
      dout_credit_in <= mesh_dout_credit;
      rsp_valid_q    <= mesh_rsp_valid;
      din_valid      <= mesh_din_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_op_q  <= mesh_rsp_op;
    rsp_id_q  <= mesh_rsp_id;
    rsp_err_q <= mesh_rsp_err;
    if (mesh_din_valid) begin
      din_index <= mesh_din_id;
      din_beat  <= mesh_din_beat;
      din_data  <= mesh_din_data;
    end
  end

  assign read_error_valid = rsp_valid_q & ~rsp_op_q & rsp_err_q;
  assign read_error_index = rsp_id_q;
  assign writeback_error  = rsp_valid_q & rsp_op_q & rsp_err_q;

  // Credit returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit_q <= 1'b0;
      din_credit_q <= 1'b0;
    end else begin
      rsp_credit_q <= rsp_valid_q;
      din_credit_q <= din_valid;
    end
  end

  assign mesh_rsp_credit = rsp_credit_q & rst_n;
  assign mesh_din_credit = din_credit_q & rst_n;

  // Request credits
  // A write or fill holds one credit from issue for its possible victim, so
  // the victim's request never waits for one.
  assign send_enable = (req_count != 3'd0) & ~victim_valid;
  assign req_ok      = (send_pending & send_enable) ? (req_count >= 3'd2) : (req_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_count <= 3'(REQ_CREDITS);
    end else begin
      req_count <= req_count
                 + {2'd0, req_credit_in}
                 + {2'd0, credit_return}
                 - {2'd0, send_valid}
                 - {2'd0, credit_hold};
    end
  end

  // Data-out credits, two for each victim
  assign dout_ok = dout_count >= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_count <= 3'(DOUT_CREDITS);
    end else begin
      dout_count <= dout_count
                  + {2'd0, dout_credit_in}
                  + {1'b0, credit_return, 1'b0}
                  - {1'b0, credit_hold, 1'b0};
    end
  end

  assign issue_credits_ok = req_ok & dout_ok;

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q  <= 1'b0;
      writeback_id <= '0;
      victim_id    <= '0;
    end else begin
      req_valid_q <= victim_valid | send_valid;
      if (victim_valid) begin
        writeback_id <= writeback_id + 5'd1;
        victim_id    <= writeback_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (victim_valid) begin
      mesh_req_op   <= MESH_OP_WRITEBACK;
      mesh_req_addr <= victim_addr;
      mesh_req_id   <= writeback_id;
    end else if (send_valid) begin
      mesh_req_op   <= MESH_OP_READ;
      mesh_req_addr <= send_addr;
      mesh_req_id   <= send_index;
    end
  end

  assign mesh_req_valid = req_valid_q & rst_n;

  // Data-out register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid_q <= 1'b0;
    end else begin
      dout_valid_q <= bus_valid;
    end
  end

  // The next victim's id can arrive at the edge of beat 0, so beat 1 keeps
  // the id taken with beat 0.
  always_ff @(posedge clk) begin
    if (bus_valid) begin
      mesh_dout_beat <= bus_beat;
      mesh_dout_err  <= bus_err;
      mesh_dout_data <= bus_data;
      if (!bus_beat) begin
        mesh_dout_id <= victim_id;
      end
    end
  end

  assign mesh_dout_valid = dout_valid_q & rst_n;

endmodule
