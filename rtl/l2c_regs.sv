// ===========================================================================
// l2c_regs.sv  Control and status registers
// ===========================================================================

module l2c_regs
  import l2c_pkg::*;
#(
  parameter int MSHR_COUNT = 32,
  parameter int REVISION   = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Access from the register port
  input  logic                 access_valid,
  input  logic                 access_we,
  input  logic [5:0]           access_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]          access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]          access_rdata,

  // Settings
  output logic [1:0]           mode,
  output logic                 mode_write,
  output logic [15:0]          quiet_cycles,
  output logic [7:0]           wake_delay,
  output logic [15:0]          awake_window,
  output logic [15:0]          age_threshold,

  // Status
  input  logic [2*BANKS-1:0]   bank_state,
  input  logic                 any_standby,
  input  logic [5:0]           mshr_count,
  input  logic [5:0]           dab_count,

  // Events
  input  logic [BANKS-1:0]     tag_corrected,
  input  logic                 tag_uncorrectable,
  input  logic [BANKS-1:0]     data_corrected,
  input  logic [BANKS-1:0]     data_uncorrectable,
  input  logic                 read_failed,
  input  logic                 writeback_failed,
  input  logic                 hit,
  input  logic                 miss
);

  logic [15:0]      miss_latency;
  logic [15:0]      tag_ce_count;
  logic [15:0]      tag_ue_count;
  logic [15:0]      data_ce_count;
  logic [15:0]      data_ue_count;
  logic [15:0]      read_fail_count;
  logic [15:0]      writeback_fail_count;
  logic [31:0]      hit_count;
  logic [31:0]      miss_count;
  logic [31:0]      standby_count;

  logic [BANKS-1:0] tag_ce_q;
  logic [BANKS-1:0] data_ce_q;
  logic [BANKS-1:0] data_ue_q;
  logic             tag_ue_q;
  logic             write;

  assign write = access_valid & access_we;

  // Event registers at the bank pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_ce_q  <= '0;
      data_ce_q <= '0;
      data_ue_q <= '0;
      tag_ue_q  <= 1'b0;
    end else begin
      tag_ce_q  <= tag_corrected;
      data_ce_q <= data_corrected;
      data_ue_q <= data_uncorrectable;
      tag_ue_q  <= tag_uncorrectable;
    end
  end

  function automatic logic [2:0] ones(input logic [BANKS-1:0] pulses);
    ones = '0;
    for (int b = 0; b < BANKS; b++) begin
      ones = ones + {2'd0, pulses[b]};
    end
  endfunction

  function automatic logic [15:0] add16(input logic [15:0] value, input logic [2:0] step);
    logic [16:0] sum;
    sum   = {1'b0, value} + {14'd0, step};
    add16 = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [31:0] add32(input logic [31:0] value, input logic step);
    add32 = (value == 32'hFFFF_FFFF) ? value : value + {31'd0, step};
  endfunction

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode         <= MODE_OFF;
      quiet_cycles <= QUIET_CYCLES_RESET;
      miss_latency <= MISS_LATENCY_RESET;
      wake_delay   <= WAKE_DELAY_RESET;
      awake_window <= AWAKE_WINDOW_RESET;
      mode_write   <= 1'b0;
    end else begin
      mode_write <= write & (access_addr == REG_MODE);
      if (write) begin
        case (access_addr)
          REG_MODE:         mode         <= (access_wdata[1:0] == 2'd3) ? MODE_OFF : access_wdata[1:0];
          REG_QUIET_CYCLES: quiet_cycles <= access_wdata[15:0];
          REG_MISS_LATENCY: miss_latency <= access_wdata[15:0];
          REG_WAKE_DELAY:   wake_delay   <= (access_wdata[7:0] == 8'd0) ? 8'd1 : access_wdata[7:0];
          REG_AWAKE_WINDOW: awake_window <= access_wdata[15:0];
          default: ;
        endcase
      end
    end
  end

  // Miss age limit
  always_ff @(posedge clk) begin
    if (miss_latency > {8'd0, wake_delay}) begin
      age_threshold <= miss_latency - {8'd0, wake_delay};
    end else begin
      age_threshold <= '0;
    end
  end

  // Counters, cleared by any write
  always_ff @(posedge clk) begin
    if (!rst_n || (write && access_addr == REG_TAG_ERRORS)) begin
      tag_ce_count <= '0;
      tag_ue_count <= '0;
    end else begin
      tag_ce_count <= add16(tag_ce_count, ones(tag_ce_q));
      tag_ue_count <= add16(tag_ue_count, {2'd0, tag_ue_q});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (write && access_addr == REG_DATA_ERRORS)) begin
      data_ce_count <= '0;
      data_ue_count <= '0;
    end else begin
      data_ce_count <= add16(data_ce_count, ones(data_ce_q));
      data_ue_count <= add16(data_ue_count, ones(data_ue_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (write && access_addr == REG_MESH_ERRORS)) begin
      read_fail_count      <= '0;
      writeback_fail_count <= '0;
    end else begin
      read_fail_count      <= add16(read_fail_count, {2'd0, read_failed});
      writeback_fail_count <= add16(writeback_fail_count, {2'd0, writeback_failed});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (write && access_addr == REG_HIT_COUNT)) begin
      hit_count <= '0;
    end else begin
      hit_count <= add32(hit_count, hit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (write && access_addr == REG_MISS_COUNT)) begin
      miss_count <= '0;
    end else begin
      miss_count <= add32(miss_count, miss);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (write && access_addr == REG_STANDBY_COUNT)) begin
      standby_count <= '0;
    end else begin
      standby_count <= add32(standby_count, any_standby);
    end
  end

  // Read mux
  always_comb begin
    case (access_addr)
      REG_MODE:          access_rdata = {30'd0, mode};
      REG_QUIET_CYCLES:  access_rdata = {16'd0, quiet_cycles};
      REG_MISS_LATENCY:  access_rdata = {16'd0, miss_latency};
      REG_WAKE_DELAY:    access_rdata = {24'd0, wake_delay};
      REG_AWAKE_WINDOW:  access_rdata = {16'd0, awake_window};
      REG_BANK_STATE:    access_rdata = {{(32 - 2 * BANKS){1'b0}}, bank_state};
      REG_OCCUPANCY:     access_rdata = {18'd0, dab_count, 2'd0, mshr_count};
      REG_TAG_ERRORS:    access_rdata = {tag_ue_count, tag_ce_count};
      REG_DATA_ERRORS:   access_rdata = {data_ue_count, data_ce_count};
      REG_MESH_ERRORS:   access_rdata = {writeback_fail_count, read_fail_count};
      REG_HIT_COUNT:     access_rdata = hit_count;
      REG_MISS_COUNT:    access_rdata = miss_count;
      REG_STANDBY_COUNT: access_rdata = standby_count;
      REG_ID:            access_rdata = {ID_PREFIX[23:8], 8'(REVISION), 8'(MSHR_COUNT)};
      default:           access_rdata = '0;
    endcase
  end

endmodule
