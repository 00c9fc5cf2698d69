// ===========================================================================
// clock_gate_cell.sv  Cycle model of the kit's clock gate
// ===========================================================================

// The gated clock drives only macros, which the proofs cut out. The output
// therefore carries the gate's enable instead of a clock, and is high in a
// cycle whose closing edge reaches the macros.
module ICGx1_ASAP7_75t_R (
  // verilator lint_off UNUSEDSIGNAL
  input  logic CLK,
  // verilator lint_on UNUSEDSIGNAL
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = ENA | SE;

endmodule
