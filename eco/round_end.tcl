# ===========================================================================
# round_end.tcl  Legalize, route again and save an ECO round
# ===========================================================================
# Sourced at the end of every round script, which ends the incremental
# global route that round_start.tcl opened.

# Changed instances
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists eco_before($name)]} {
    lappend changed $inst
  } elseif {[lindex $eco_before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# Only new and resized cells move: the rest are locked around legalization
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every instance that changed or moved lose their wires
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists eco_before($name)] && [lindex $eco_before($name) 1] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set nets {}
foreach inst [concat $changed $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] instances added or resized, [llength $moved] moved, [dict size $nets] nets routed again"

global_route -end_incremental
set layers [split $::env(ECO_LAYERS) -]

# A call of the detailed router can stop with a few markers left, and a
# further call goes on from its wires, so it is called again while its
# report lists any
set drc_report $::env(ECO_REPORTS)/route_drc.rpt
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] -verbose 1
  if {[file size $drc_report] == 0} {
    break
  }
  puts "eco: detailed routing call $call left markers"
}
if {[file size $drc_report] != 0} {
  error "eco: detailed routing left markers after three calls, see $drc_report"
}

# Fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

eco_extract after
eco_slack after

# Outputs of the round, the netlist without fill, decap and tap cells
proc eco_physical_masters {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

write_db      $::env(ECO_OUT)
write_def     $::env(ECO_DEF_OUT)
write_verilog -remove_cells [eco_physical_masters] $::env(ECO_VERILOG_OUT)
write_sdc     $::env(ECO_SDC_OUT)
