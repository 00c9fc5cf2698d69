# ===========================================================================
# flat_timing.tcl  Flat timing of the top with its bank netlists
# ===========================================================================
# FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_BANK_NETLIST,
# FLAT_BANK_SPEF, FLAT_BANK_CELL, FLAT_TOP, FLAT_SDC and FLAT_OUT come from
# the environment. One corner a session; runs in sta or openroad.

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set banks [get_cells -filter "ref_name == $::env(FLAT_BANK_CELL)"]
if {[llength $banks] == 0} {
  error "flat_timing: no instance of $::env(FLAT_BANK_CELL) in $::env(FLAT_TOP)"
}

# Parasitics, each bank instance from the bank's own extraction
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The bank's SRAMs have a typical view only, as the top's do. The top's SDC
# derates only its own, so the bank's get the same 10 % here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# Every net read back from a SPEF
set out $::env(FLAT_OUT)
report_parasitic_annotation -report_unannotated > $out.annotation

# Summary
report_worst_slack -max -digits 1 >  $out.summary
report_tns -max -digits 1         >> $out.summary
report_worst_slack -min -digits 1 >> $out.summary
report_tns -min -digits 1         >> $out.summary
report_clock_skew -digits 1       >> $out.summary

# Worst paths, and those across a bank's edge
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -digits 1 -format end > $out.setup
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -digits 1 -format end > $out.hold
report_checks -path_delay max -digits 1 >> $out.setup
report_checks -path_delay min -digits 1 >> $out.hold
foreach bank $banks {
  set name [get_full_name $bank]
  report_checks -path_delay min -through [get_pins $name/*] -digits 1 -format end >> $out.bank_hold
  report_checks -path_delay max -through [get_pins $name/*] -digits 1 -format end >> $out.bank_setup
}
