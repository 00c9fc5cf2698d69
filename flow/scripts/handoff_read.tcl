# ===========================================================================
# handoff_read.tcl  A hand-off folder alone in a fresh OpenSTA session
# ===========================================================================
# sta -no_splash -exit handoff_read.tcl, with HO_DIR (the hand-off folder of
# one revision), HO_MODE (func or shift), HO_CORNER (SS or FF), HO_LIBS (the
# kit's cell and SRAM Liberty of that corner) and HO_OUT from the
# environment. Everything else comes from HO_DIR: the top's netlist and
# SPEF, the bank's Liberty view and the hand-off SDC. It writes
#   HO_OUT.sdc.log        what the SDC reading printed, between markers
#   HO_OUT.unconstrained  OpenSTA's list of unconstrained end points
#   HO_OUT.timing         as flow/scripts/handoff_resolve.tcl writes it

set dir    $::env(HO_DIR)
set corner $::env(HO_CORNER)
set out    $::env(HO_OUT)

foreach library $::env(HO_LIBS) {
    read_liberty $library
}
read_liberty $dir/l2c_bank_$corner.lib
read_verilog $dir/calvert_l2c_final.v
link_design calvert_l2c

# The SDC first and the parasitics after it, so that its loads are timed
puts "handoff_read: read_sdc begins"
read_sdc -echo $dir/calvert_l2c_$::env(HO_MODE).sdc
puts "handoff_read: read_sdc ends"
read_spef $dir/calvert_l2c_$corner.spef

# Unconstrained end points, one a line
check_setup -verbose -unconstrained_endpoints > $out.unconstrained

proc worst {args} {
    set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    if {![llength $ends]} { return "none - -" }
    set end [lindex $ends 0]
    format "%.3f %s %s" [get_property $end slack] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]
}

set inputs [delete_from_list [all_inputs] [get_ports {clk reg_clk}]]
set timing [open $out.timing w]
foreach side {max min} name {setup hold} {
    puts $timing "$name [worst -path_delay $side]"
    puts $timing "$name-from-inputs [worst -path_delay $side -from $inputs]"
    puts $timing "$name-to-outputs [worst -path_delay $side -to [all_outputs]]"
}
close $timing
puts "handoff_read: done"
