# ===========================================================================
# handoff_resolve.tcl  Port budget references and timing of a routed top,
#                      one corner and one mode, with the design SDC
# ===========================================================================
# HR_LIBS, HR_ODB, HR_SPEF, HR_SDC, HR_PERIOD and HR_OUT come from the
# environment. HR_SPEF is the corner's extraction of the routed database
# (the hand-off SPEF). The design SDC sources the sign-off installation's
# helper, which resolves each port budget to the register clock pin whose
# arrival lies nearest the tree's mean. This session writes, for the
# hand-off SDC and its check:
#   HR_OUT.sinks   "CLOCK PIN PS": every register clock pin that the helper
#                  counts, with its clock arrival (midway early and late)
#   HR_OUT.ref     "CLOCK PIN": the pin that the helper chose
#   HR_OUT.timing  the flow's timing of this corner and mode (see below)

foreach library $::env(HR_LIBS) {
    read_liberty $library
}
read_db $::env(HR_ODB)

# The extraction is read before the SDC, so that the helper resolves the
# budgets on the routed clock tree, and again after it, since a load that
# the SDC sets is timed only once the parasitics are read again.
read_spef $::env(HR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HR_SPEF)

set out $::env(HR_OUT)

# The core clock period that the SDC used must be the revision's: clk's
# period in functional mode, the bound of the crossings in shift mode
if {[info exists ::core_period]} {
    set period $::core_period
} else {
    set period [get_property [get_clocks clk] period]
}
if {abs($period - $::env(HR_PERIOD)) > 0.001} {
    error "handoff_resolve: the SDC's core clock period is $period ps, not $::env(HR_PERIOD)"
}

# Register clock pins and the chosen reference of each clock
set sinks [open $out.sinks w]
set refs  [open $out.ref w]
foreach clock {clk reg_clk} {
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} {
        error "handoff_resolve: $clock has arrivals at [dict size $found] corners, not one"
    }
    dict for {corner pins} $found {
        dict for {pin time} $pins {
            puts $sinks [format "%s %s %.6f" $clock [get_full_name $pin] $time]
        }
    }
    set words [at_mean_arrival $clock]
    if {[lindex $words 2] ne "-reference_pin"} {
        error "handoff_resolve: the helper gave $clock no reference pin: $words"
    }
    puts $refs "$clock [get_full_name [lindex $words 3]]"
}
close $sinks
close $refs

# Timing: the worst setup and hold end overall, and the worst from an input
# port and to an output port, with slack in ps, end point and start point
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
puts "handoff_resolve: done"
