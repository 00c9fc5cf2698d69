// ===========================================================================
// fakeram7_64x256.sv  Simulation model of the fakeram7_64x256 SRAM
// ===========================================================================

module fakeram7_64x256 (
  output logic [255:0]   rd_out,
  input  logic [5:0]     addr_in,
  input  logic           we_in,
  input  logic [255:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [255:0] memory [64];
  string        own_path;

  initial begin
    own_path = $sformatf("%m");
  end

  // Read-first, so a write cycle returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (l2c_fault_pkg::watch_writes) begin
          l2c_fault_pkg::wrote(own_path, 32'(addr_in));
        end
      end
    end
  end

  // Bench fault injection, claimed by instance path
  always @(l2c_fault_pkg::strike) begin
    if (l2c_fault_pkg::claim($sformatf("%m"))) begin
      memory[l2c_fault_pkg::row] = memory[l2c_fault_pkg::row] ^ l2c_fault_pkg::mask[255:0];
    end
  end

  // Bench start contents and read-out
  always @(l2c_fault_pkg::fill_strike) begin
    for (int row = 0; row < 64; row++) begin
      memory[row] = l2c_fault_pkg::fill_row();
    end
  end

  always @(l2c_fault_pkg::dump_strike) begin
    for (int row = 0; row < 64; row++) begin
      l2c_fault_pkg::store_row(own_path, memory[row]);
    end
  end

endmodule
