// ===========================================================================
// l2c_read_bus.sv  Merge of the banks' read data
// ===========================================================================

module l2c_read_bus
  import l2c_pkg::*;
(
  input  logic [BANKS-1:0]           bank_rd_valid,
  input  logic [BANKS-1:0]           bank_rd_beat,
  input  logic [BANKS-1:0]           bank_rd_err,
  input  logic [BANKS*CTX_BITS-1:0]  bank_rd_ctx,
  input  logic [BANKS*BEAT_BITS-1:0] bank_rd_data,

  output logic                       core_valid,
  output logic [CORE_ID_BITS-1:0]    core_id,
  output logic                       mesh_valid,
  output logic                       beat,
  output logic                       err,
  output logic [BEAT_BITS-1:0]       data
);

  logic                valid;
  logic [CTX_BITS-1:0] ctx;

  // OR merge
  always_comb begin
    valid = 1'b0;
    beat  = 1'b0;
    err   = 1'b0;
    ctx   = '0;
    data  = '0;
    for (int b = 0; b < BANKS; b++) begin
      valid = valid | bank_rd_valid[b];
      beat  = beat  | bank_rd_beat[b];
      err   = err   | bank_rd_err[b];
      ctx   = ctx   | bank_rd_ctx[b*CTX_BITS +: CTX_BITS];
      data  = data  | bank_rd_data[b*BEAT_BITS +: BEAT_BITS];
    end
  end

  // Route by context kind
  assign core_valid = valid & (ctx[7:6] == 2'b00);
  assign mesh_valid = valid & (ctx[7:6] != 2'b00);
  assign core_id    = ctx[CORE_ID_BITS-1:0];

endmodule
