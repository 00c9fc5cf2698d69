// ===========================================================================
// l2c_sleep_ctrl.sv  Bank standby states and sleep modes
// ===========================================================================

module l2c_sleep_ctrl
  import l2c_pkg::*;
#(
  parameter bit EARLY_WAKE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Settings
  input  logic [1:0]           mode,
  input  logic                 mode_write,
  input  logic [15:0]          quiet_cycles,
  input  logic [7:0]           wake_delay,
  input  logic [15:0]          awake_window,

  // Activity, registered at the pins
  input  logic                 act_issue,
  input  logic                 act_exec,

  // Bank and arbiter
  input  logic [BANKS-1:0]     bank_idle,
  input  logic [BANKS-1:0]     pipe_busy,
  input  logic [BANKS-1:0]     pending,
  input  logic [BANKS-1:0]     access,

  // Idle-time mode conditions
  input  logic                 miss_waiting,
  input  logic                 aged,
  input  logic                 fill_waiting,
  input  logic [5:0]           dab_count,

  // Standby mode conditions
  input  logic [BANKS-1:0]     parked_for_bank,
  input  logic [BANKS-1:0]     fill_for_bank,
  input  logic [BANKS-1:0]     aged_for_bank,

  output logic [2*BANKS-1:0]   bank_state,
  output logic [BANKS-1:0]     bank_awake,
  output logic [BANKS-1:0]     standby,
  output logic                 any_standby
);

  logic [1:0]       state      [BANKS];
  logic [1:0]       state_next [BANKS];
  logic [7:0]       delay      [BANKS];
  logic [15:0]      window     [BANKS];
  logic [15:0]      quiet;

  logic             idle_wake;
  logic             idle_sleep;
  logic [BANKS-1:0] wake;
  logic [BANKS-1:0] may_sleep;
  logic [BANKS-1:0] blocked;
  logic             any_blocked;
  logic [BANKS-1:0] wake_event;

  // Idle-time mode, all banks together
  assign idle_wake  = aged | fill_waiting | (dab_count >= 6'(DAB_WAKE_LEVEL)) | ~miss_waiting;
  assign idle_sleep = quiet >= quiet_cycles;

  // Conditions for each bank
  assign blocked     = ~bank_idle | pipe_busy | pending | {BANKS{mode_write}};
  assign any_blocked = |blocked;

  // In idle-time mode one busy bank holds every bank awake. A bank that
  // slept alone would strand the replays parked for it, because the DAB
  // count that woke it has dropped below the wake level.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      case (mode)
        MODE_IDLE: begin
          wake[b]      = idle_wake;
          may_sleep[b] = idle_sleep & ~any_blocked;
        end
        MODE_STANDBY: begin
          wake[b]      = parked_for_bank[b] | fill_for_bank[b] | (EARLY_WAKE & aged_for_bank[b]);
          may_sleep[b] = (window[b] >= awake_window) & ~blocked[b];
        end
        default: begin
          wake[b]      = 1'b1;
          may_sleep[b] = 1'b0;
        end
      endcase
    end
  end

  // State update
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      state_next[b] = state[b];
      wake_event[b] = 1'b0;
      case (state[b])
        BANK_AWAKE: begin
          if (!wake[b] && may_sleep[b]) begin
            state_next[b] = BANK_STANDBY;
          end
        end
        BANK_STANDBY: begin
          if (wake[b] || mode_write) begin
            state_next[b] = BANK_WAKING;
            wake_event[b] = 1'b1;
          end
        end
        default: begin
          if (delay[b] <= 8'd1) begin
            state_next[b] = BANK_AWAKE;
          end
        end
      endcase
    end
  end

  // The arbiter, the MSHRs and the delayed-access buffer read bank_awake
  // early in their cycle, so it has a flip-flop of its own.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        state[b]      <= BANK_AWAKE;
        bank_awake[b] <= 1'b1;
        standby[b]    <= 1'b0;
        delay[b]      <= '0;
        window[b]     <= '0;
      end else begin
        state[b]      <= state_next[b];
        bank_awake[b] <= state_next[b] == BANK_AWAKE;
        standby[b]    <= state_next[b] == BANK_STANDBY;
        if (wake_event[b]) begin
          delay[b] <= wake_delay;
        end else if (delay[b] != 8'd0) begin
          delay[b] <= delay[b] - 8'd1;
        end
        if (access[b] || wake_event[b] || mode_write) begin
          window[b] <= '0;
        end else if (window[b] != 16'hFFFF) begin
          window[b] <= window[b] + 16'd1;
        end
      end
    end
  end

  // Quiet count
  always_ff @(posedge clk) begin
    if (!rst_n || act_issue || act_exec || mode_write || (|wake_event)) begin
      quiet <= '0;
    end else if (quiet != 16'hFFFF) begin
      quiet <= quiet + 16'd1;
    end
  end

  // Status
  always_comb begin
    any_standby = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bank_state[2*b +: 2] = state[b];
      any_standby          = any_standby | (state[b] == BANK_STANDBY);
    end
  end

endmodule
