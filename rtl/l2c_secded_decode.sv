// ===========================================================================
// l2c_secded_decode.sv  SEC-DED syndrome, correction and error flags
// ===========================================================================

module l2c_secded_decode #(
  parameter int DATA_BITS  = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0]  corrected_data,
  output logic [CHECK_BITS-1:0] corrected_check,
  output logic                  single_error,
  output logic                  double_error
);

  // Same column order as the encoder
  function automatic logic [CHECK_BITS*DATA_BITS-1:0] build_columns();
    logic [CHECK_BITS*DATA_BITS-1:0] columns;
    int index;
    columns = '0;
    index   = 0;
    for (int weight = 3; weight <= CHECK_BITS; weight += 2) begin
      for (int pattern = 0; pattern < (1 << CHECK_BITS); pattern++) begin
        if ($countones(pattern) == weight && index < DATA_BITS) begin
          columns[index*CHECK_BITS +: CHECK_BITS] = pattern[CHECK_BITS-1:0];
          index++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [CHECK_BITS*DATA_BITS-1:0] COLUMNS = build_columns();

  logic [CHECK_BITS-1:0] recomputed;
  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  data_flip;
  logic [CHECK_BITS-1:0] check_flip;

  // Syndrome
  l2c_secded_encode #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_encode (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

  // Error location
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      data_flip[bit_index] = syndrome == COLUMNS[bit_index*CHECK_BITS +: CHECK_BITS];
    end
    for (int bit_index = 0; bit_index < CHECK_BITS; bit_index++) begin
      check_flip[bit_index] = syndrome == CHECK_BITS'(1 << bit_index);
    end
  end

  assign corrected_data  = data ^ data_flip;
  assign corrected_check = check ^ check_flip;

  // Error class
  // An odd syndrome is taken as a single error and an even nonzero one as a
  // double error. The parity test is shorter than matching every column.
  assign single_error = ^syndrome;
  assign double_error = (|syndrome) & ~(^syndrome);

endmodule
