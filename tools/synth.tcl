# ===========================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ===========================================================================
# Run as: gatesyn tools/synth.tcl, with the variables below in the
# environment (tools/flow.mk sets them).

set design     $::env(DESIGN_NAME)
set rtl_files  $::env(RTL_FILES)
set libraries  $::env(SYNTH_LIBS)
set sdc_file   $::env(SYNTH_SDC)
set netlist    $::env(SYNTH_NETLIST)
set stages     $::env(SYNTH_STAGES)
set report_dir $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# Libraries, macros last
foreach library $libraries {
    read_liberty $library
}

# Barred cells
set_dont_use $::env(DONT_USE_CELLS)

# Register rules
# Registers keep their names and polarity so that the netlist pairs one to
# one with the RTL in the equivalence check and at sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources, with the macros of a revision (NAME=VALUE)
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $design {*}$defines {*}$rtl_files
link_design

# Clock gates
# Instantiated gates stay, also those whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $stages

# Reports
report_results                > $report_dir/synth_results.txt
report_cell_usage             > $report_dir/synth_cells.txt
report_estimate               > $report_dir/synth_estimate.txt
report_checks -path_count 20  > $report_dir/synth_paths.txt

write_netlist $netlist
