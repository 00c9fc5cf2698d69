// ===========================================================================
// l2c_fill_buffer.sv  Fill buffer and write-bus register
// ===========================================================================

module l2c_fill_buffer
  import l2c_pkg::*;
(
  input  logic                 clk,

  // Mesh fill beats
  input  logic                 din_valid,
  input  logic [4:0]           din_index,
  input  logic                 din_beat,
  input  logic [BEAT_BITS-1:0] din_data,

  // Reads for fills
  input  logic                 read_valid,
  input  logic [5:0]           read_row,
  output logic [BEAT_BITS-1:0] read_data,

  // Write bus
  input  logic                 wbus_load,
  input  logic                 wbus_from_fill,
  input  logic [BEAT_BITS-1:0] writeback_data,
  output logic [BEAT_BITS-1:0] wbus_data
);

  for (genvar m = 0; m < 4; m++) begin : g_macro
    l2c_sram_fill u_fill (
      .clk           (clk),
      .read_enable   (read_valid),
      .read_address  (read_row),
      .read_data     (read_data[m*64 +: 64]),
      .write_enable  (din_valid),
      .write_address ({din_index, din_beat}),
      .write_data    (din_data[m*64 +: 64])
    );
  end

  // Registered before the long drive to the banks
  always_ff @(posedge clk) begin
    if (wbus_load) begin
      wbus_data <= wbus_from_fill ? read_data : writeback_data;
    end
  end

endmodule
