// ===========================================================================
// l2c_sram_dab_header.sv  Delayed-access buffer header register file
// ===========================================================================

module l2c_sram_dab_header (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Port clocks
  // Each port's clock runs only in cycles with an access, since the macro's
  // Liberty charges every clock edge. Its outputs and rows hold in between.
  // The macros are in no scan chain, so the test enable is tied low.
  l2c_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  l2c_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
