# ===========================================================================
# l2c_bank_shift.sdc  Bank partition constraints, scan shift
# ===========================================================================
# Units: ps and fF.

# ---------------------------------------------------------------------------
# Tester clock
# ---------------------------------------------------------------------------
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks clk]
set_clock_uncertainty -hold  8                             [get_clocks clk]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The tester's share is half the shift period on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set timed_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  {*}$outside -max [expr {0.50 * $shift_period}] $timed_inputs
set_input_delay  {*}$outside -min 0                             $timed_inputs
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] [all_outputs]
set_output_delay {*}$outside -min 0                             [all_outputs]
