// ===========================================================================
// fakeram_256x128.sv  Simulation model of the fakeram_256x128 SRAM
// ===========================================================================

module fakeram_256x128 (
  output logic [127:0]   rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [127:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [127:0] memory [256];

  // Read-first, so a write cycle returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // Bench fault injection, claimed by instance path
  always @(l2c_fault_pkg::strike) begin
    if (l2c_fault_pkg::claim($sformatf("%m"))) begin
      memory[l2c_fault_pkg::row] = memory[l2c_fault_pkg::row] ^ l2c_fault_pkg::mask[127:0];
    end
  end

endmodule
