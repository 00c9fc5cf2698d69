// ===========================================================================
// l2c_pkg.sv  Calvert-L2C shared constants and codes
// ===========================================================================

package l2c_pkg;

  // Address split of the line address A[39:0]
  localparam int LINE_ADDR_BITS = 40;
  localparam int TAG_BITS       = 32;
  localparam int SET_BITS       = 6;
  localparam int BANK_BITS      = 2;
  localparam int BANKS          = 4;
  localparam int WAYS           = 8;

  // Data widths
  localparam int BEAT_BITS      = 256;
  localparam int CORE_ID_BITS   = 6;
  localparam int MESH_ID_BITS   = 5;
  localparam int CTX_BITS       = 8;

  // Buffers and credits
  localparam int DAB_ENTRIES    = 32;
  localparam int DAB_WAKE_LEVEL = 24;
  localparam int REQ_CREDITS    = 4;
  localparam int DOUT_CREDITS   = 4;
  localparam int RSP_CREDITS    = 4;
  localparam int DIN_CREDITS    = 4;

  // Scan chains
  localparam int BANK_CHAINS    = 8;
  localparam int TOP_CHAINS     = 12;
  localparam int SCAN_CHAINS    = BANKS * BANK_CHAINS + TOP_CHAINS + 1;

  // Core request codes
  localparam logic CORE_OP_READ      = 1'b0;
  localparam logic CORE_OP_WRITEBACK = 1'b1;

  // Mesh request and response codes
  localparam logic MESH_OP_READ      = 1'b0;
  localparam logic MESH_OP_WRITEBACK = 1'b1;

  // Bank operations
  localparam logic [1:0] BANK_OP_READ  = 2'd0;
  localparam logic [1:0] BANK_OP_WRITE = 2'd1;
  localparam logic [1:0] BANK_OP_FILL  = 2'd2;

  // Sleep modes and bank states
  localparam logic [1:0] MODE_OFF     = 2'd0;
  localparam logic [1:0] MODE_IDLE    = 2'd1;
  localparam logic [1:0] MODE_STANDBY = 2'd2;

  localparam logic [1:0] BANK_AWAKE   = 2'd0;
  localparam logic [1:0] BANK_STANDBY = 2'd1;
  localparam logic [1:0] BANK_WAKING  = 2'd2;

  // Register map, word addresses
  localparam logic [5:0] REG_MODE          = 6'h00;
  localparam logic [5:0] REG_QUIET_CYCLES  = 6'h01;
  localparam logic [5:0] REG_MISS_LATENCY  = 6'h02;
  localparam logic [5:0] REG_WAKE_DELAY    = 6'h03;
  localparam logic [5:0] REG_AWAKE_WINDOW  = 6'h04;
  localparam logic [5:0] REG_BANK_STATE    = 6'h05;
  localparam logic [5:0] REG_OCCUPANCY     = 6'h06;
  localparam logic [5:0] REG_TAG_ERRORS    = 6'h07;
  localparam logic [5:0] REG_DATA_ERRORS   = 6'h08;
  localparam logic [5:0] REG_MESH_ERRORS   = 6'h09;
  localparam logic [5:0] REG_HIT_COUNT     = 6'h0A;
  localparam logic [5:0] REG_MISS_COUNT    = 6'h0B;
  localparam logic [5:0] REG_STANDBY_COUNT = 6'h0C;
  localparam logic [5:0] REG_ID            = 6'h0F;

  localparam logic [23:0] ID_PREFIX        = 24'h4C3200;

  // Register reset values
  localparam logic [15:0] QUIET_CYCLES_RESET = 16'd16;
  localparam logic [15:0] MISS_LATENCY_RESET = 16'd200;
  localparam logic [7:0]  WAKE_DELAY_RESET   = 8'd2;
  localparam logic [15:0] AWAKE_WINDOW_RESET = 16'd16;

endpackage
