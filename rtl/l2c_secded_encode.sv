// ===========================================================================
// l2c_secded_encode.sv  SEC-DED check bit generator
// ===========================================================================

module l2c_secded_encode #(
  parameter int DATA_BITS  = 64,
  parameter int CHECK_BITS = 8
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  // Odd-weight column code
  // Data bit i takes the i-th pattern of weight 3, then weight 5 and so on,
  // so every column has odd weight and no column equals a check bit's own.
  function automatic logic [CHECK_BITS*DATA_BITS-1:0] build_rows();
    logic [CHECK_BITS*DATA_BITS-1:0] rows;
    int index;
    rows  = '0;
    index = 0;
    for (int weight = 3; weight <= CHECK_BITS; weight += 2) begin
      for (int pattern = 0; pattern < (1 << CHECK_BITS); pattern++) begin
        if ($countones(pattern) == weight && index < DATA_BITS) begin
          for (int row = 0; row < CHECK_BITS; row++) begin
            rows[row*DATA_BITS+index] = pattern[row];
          end
          index++;
        end
      end
    end
    return rows;
  endfunction

  localparam logic [CHECK_BITS*DATA_BITS-1:0] ROWS = build_rows();

  // Parity trees
  always_comb begin
    for (int row = 0; row < CHECK_BITS; row++) begin
      check[row] = ^(data & ROWS[row*DATA_BITS +: DATA_BITS]);
    end
  end

endmodule
