// ===========================================================================
// l2c_tb_pkg.sv  Testbench types, common line state and checks
// ===========================================================================

`timescale 1ns/1ps

package l2c_tb_pkg;

  typedef logic [39:0]  line_addr_t;
  typedef logic [511:0] line_t;

  // Read error policies
  localparam int POLICY_CLEAN     = 0;
  localparam int POLICY_ERR_BOTH  = 1;
  localparam int POLICY_ERR_BEAT0 = 2;
  localparam int POLICY_ERR_BEAT1 = 3;
  localparam int POLICY_MESH_FAIL = 4;

  // Register map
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

  // Revision under test, from the macro that selects the RTL's revision
`ifdef L2C_REVISION
  localparam int REVISION = `L2C_REVISION;
`else
  localparam int REVISION = 0;
`endif

  localparam logic [31:0] ID_VALUE = {16'h4C32, 8'(REVISION), 8'h18};

  // Bank state in BANK_STATE
  localparam int STATE_STANDBY = 1;

  // ------------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------------

  int unsigned failures   = 0;
  bit          trace      = 1'b0;
  bit          keep_going = 1'b0;

  function automatic void fail(string message);
    failures = failures + 1;
    $display("BENCH FAIL %s (t=%0t)", message, $time);
    if (!keep_going) begin
      $error("%s", message);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------

  // Own generator, so that a reseeded $urandom changes no run
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5851_F42D, seed};
    if (random_state == 0) begin
      random_state = 64'h1;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random_word() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic line_t random_line();
    return spread_line({random_word(), random_word()});
  endfunction

  // Multiplying by an odd constant spreads a seed over the line without a
  // loop, which Verilator would unroll at every call
  localparam line_t SPREAD = {64'h589965CC75374CC3, 64'h8EBC6AF09C88C6E3, 64'hE7037ED1A0B428DB,
                              64'hA0761D6478BD642F, 64'hD6E8FEB86659FD93, 64'h9E3779B97F4A7C15,
                              64'h94D049BB133111EB, 64'hBF58476D1CE4E5B9};

  function automatic line_t spread_line(input logic [63:0] seed_value);
    line_t product;
    product = line_t'(seed_value) * SPREAD;
    return product ^ (product >> 197);
  endfunction

  // ------------------------------------------------------------------------
  // Address split
  // ------------------------------------------------------------------------

  function automatic line_addr_t make_addr(int bank, int set, logic [31:0] tag);
    line_addr_t addr;
    addr[3:2]   = bank[1:0];
    addr[9:4]   = set[5:0];
    addr[1:0]   = tag[1:0];
    addr[39:10] = tag[31:2];
    return addr;
  endfunction

  function automatic int bank_of(line_addr_t addr);
    return int'(addr[3:2]);
  endfunction

  // ------------------------------------------------------------------------
  // Memory and core view
  // ------------------------------------------------------------------------

  line_t memory    [line_addr_t];
  bit    poisoned  [line_addr_t];
  line_t shadow    [line_addr_t];
  bit    undefined [line_addr_t];
  int    lost_count [line_addr_t];
  int    fail_budget [line_addr_t];

  // Power-on contents
  function automatic line_t initial_line(line_addr_t addr);
    return spread_line({24'hC3A5_96, addr} ^ 64'h6A09_E667_F3BC_C909);
  endfunction

  function automatic line_t memory_line(line_addr_t addr);
    if (memory.exists(addr)) begin
      return memory[addr];
    end
    return initial_line(addr);
  endfunction

  // Current line value
  function automatic line_t current_line(line_addr_t addr);
    if (shadow.exists(addr)) begin
      return shadow[addr];
    end
    return memory_line(addr);
  endfunction

  function automatic bit line_undefined(line_addr_t addr);
    return undefined.exists(addr);
  endfunction

  // A failed write-back loses the line for every read still in flight
  function automatic void lose_line(line_addr_t addr);
    undefined[addr] = 1'b1;
    lost_count[addr] = lost_count.exists(addr) ? lost_count[addr] + 1 : 1;
  endfunction

  function automatic int losses(line_addr_t addr);
    return lost_count.exists(addr) ? lost_count[addr] : 0;
  endfunction

  // Core view dropped
  function automatic void forget_core_state();
    shadow.delete();
    fail_budget.delete();
  endfunction

  function automatic void add_fail_budget(line_addr_t addr);
    if (fail_budget.exists(addr)) begin
      fail_budget[addr] = fail_budget[addr] + 1;
    end
    else begin
      fail_budget[addr] = 1;
    end
  endfunction

  function automatic int fail_budget_total();
    int total;
    total = 0;
    foreach (fail_budget[addr]) begin
      total += fail_budget[addr];
    end
    return total;
  endfunction

endpackage
