# ===========================================================================
# eco.tcl  Top ECO on the routed database: SRAM clock gates
# ===========================================================================
# Each SRAM clock gate drives one SRAM clock pin of 25 fF. As ICGx1 cells
# their outputs broke the 0.32 ns slew limit at SS (0.454 ns, top-signoff-5),
# and set stronger ahead of the tree they left layouts that missed at global
# routing (top-grt-4, top-grt-5). So the gates are made ICGx4 here, on the
# routed database, and only their own nets are routed again.

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SRAM clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[string match fakeregfile* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $inst
      break
    }
  }
}
if {[llength $gates] != 20} {
  error "eco: [llength $gates] SRAM clock gates found, 20 expected"
}

# Nets of the gates
set nets {}
foreach gate $gates {
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}

# Swap and legalize
# Every other cell is locked, so only the gates move, into room that the
# filler cells left.
set_routing_layers -signal M2-M7
global_route -start_incremental
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach gate $gates {
  $gate swapMaster $gate_master
  $gate setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $::env(ECO_FILL_CELLS)

# Route the gates' nets again
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
global_connect

foreach gate $gates {
  set box [$gate getBBox]
  puts [format "eco: %s is %s at (%.3f, %.3f)" [$gate getName] [[$gate getMaster] getName] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}
write_db $::env(ECO_OUT)
