// ===========================================================================
// l2c_reg_port.sv  Register port crossing from reg_clk to clk
// ===========================================================================

module l2c_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_we,
  output logic [5:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        request_we;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;
  logic        request_seen;

  logic        acknowledge;

  logic        core_ack;
  logic [31:0] read_data;
  logic        ack_seen;

  // ---------------------------------------------------------------------------
  // Request side, reg_clk
  // ---------------------------------------------------------------------------

  // A new request waits until the previous acknowledge has returned low, so
  // that the core side always sees the request fall between two requests.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      request <= 1'b0;
    else if (request)
      request <= reg_req;
    else
      request <= reg_req & ~ack_seen;
  end

  // Held request fields
  always_ff @(posedge reg_clk) begin
    if (!request) begin
      request_we    <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Acknowledge and read data
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request & reg_req & ack_seen;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_rdata <= '0;
    else if (request & ack_seen & ~acknowledge)
      reg_rdata <= read_data;
  end

  // Gated so that reg_ack falls as soon as reg_rst_n is asserted
  assign reg_ack = acknowledge & reg_rst_n;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  // Both synchronizers are kept out of reset, so that each side sees the
  // other's level through its own reset. A cleared stage would show a false
  // low after release and end a held acknowledge or repeat an access.
  // The request crosses gated by reg_rst_n, as reg_ack is, because its flop
  // keeps its power-up value until reg_clk runs.
  logic request_out;

  assign request_out = request & reg_rst_n;

  l2c_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_out),
    .q     (request_seen)
  );

  l2c_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // ---------------------------------------------------------------------------
  // Core side, clk
  // ---------------------------------------------------------------------------

  // One access per request, only out of reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= request_seen & ~core_ack & ~access_valid;
  end

  always_ff @(posedge clk) begin
    if (request_seen & ~core_ack & ~access_valid) begin
      access_we    <= request_we;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // The acknowledge is held through rst_n and falls only once the request
  // is seen low, so it never crosses as a short pulse during a core reset.
  always_ff @(posedge clk) begin
    core_ack <= request_seen & (core_ack | (access_valid & rst_n));
  end

  // Read data, zero after a write
  always_ff @(posedge clk) begin
    if (access_valid) begin
      if (access_we)
        read_data <= '0;
      else
        read_data <= access_rdata;
    end
  end

endmodule
