# ===========================================================================
# clock_report.tcl  Clock arrivals, skew and insertion delay by group
# ===========================================================================
# CLOCK_LIBS, CLOCK_ODB, CLOCK_SDC and CLOCK_OUT come from the environment,
# with CLOCK_SPEF for extracted wires or PLATFORM_DIR for estimates, of
# global routes if CLOCK_GLOBAL_ROUTE is set. One corner a session.

foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Statistics of a list of numbers
proc spread {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set count [llength $values]
  return [list $count [lindex $values 0] [expr {$total / $count}] [lindex $values end]]
}

# Rising arrivals at the clock pins, late with derates
set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeregfile* $master] || $master eq "l2c_bank"} {
    continue
  }
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  dict lappend groups "$clock registers" [get_property $pin arrival_max_rise]
}
foreach cell [get_cells -filter "ref_name =~ fakeregfile*"] {
  foreach name {rclk wclk} {
    set pin [get_pins [get_full_name $cell]/$name]
    dict lappend groups "clk SRAM pins" [get_property $pin arrival_max_rise]
  }
}

# The bank's own insertion delay: its view's max_clock_tree_path table for
# a rising clock, by input slew. The timer keeps these arcs out of its edges.
set bank_view ""
foreach library $::env(CLOCK_LIBS) {
  if {[string match *l2c_bank* [file tail $library]]} {
    set bank_view $library
  }
}
set file [open $bank_view]
set text [read $file]
close $file
set clock_pin [string range $text [string first {pin("clk")} $text] end]
set template_name [lindex [regexp -inline {max_clock_tree_path;\s*cell_rise\((\w+)\)} $clock_pin] 1]
regexp "lu_table_template\\($template_name\\)\\s*\\{\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> slews
regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]*)"} $clock_pin -> delays
if {![info exists slews] || ![info exists delays]} {
  error "clock_report: no max_clock_tree_path table for clk in $bank_view"
}
set slews  [split $slews ,]
set delays [split $delays ,]

proc table_at {slews delays slew} {
  for {set index 1} {$index < [llength $slews] - 1} {incr index} {
    if {$slew <= [lindex $slews $index]} {
      break
    }
  }
  set low  [lindex $slews [expr {$index - 1}]]
  set high [lindex $slews $index]
  set share [expr {($slew - $low) / double($high - $low)}]
  set first [lindex $delays [expr {$index - 1}]]
  return [expr {$first + $share * ([lindex $delays $index] - $first)}]
}

# Bank clock pins and the registers behind them
foreach cell [get_cells -filter "ref_name == l2c_bank"] {
  set pin [get_pins [get_full_name $cell]/clk]
  set arrival [get_property $pin arrival_max_rise]
  set inside [table_at $slews $delays [get_property $pin slew_max_rise]]
  dict lappend groups "clk bank pins" $arrival
  dict lappend groups "clk bank insertion" $inside
  dict lappend groups "clk bank registers" [expr {$arrival + $inside}]
}

set out [open $::env(CLOCK_OUT) w]
puts $out [format "%-22s %6s %9s %9s %9s %9s" group count min mean max spread]
dict for {group values} $groups {
  lassign [spread $values] count low mean high
  puts $out [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" $group $count $low $mean $high [expr {$high - $low}]]
}

# Registers of the top and of the banks together
set joined [concat [dict get $groups "clk registers"] [dict get $groups "clk SRAM pins"] \
  [dict get $groups "clk bank registers"]]
lassign [spread $joined] count low mean high
puts $out [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" "clk all sinks" $count $low $mean $high [expr {$high - $low}]]
close $out

report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
