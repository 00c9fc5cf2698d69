# ===========================================================================
# 01_function.tcl  Top wake round 1: functional patch of the early wake
# ===========================================================================
# ECO_PATCH is the patch that flow/scripts/eco_patch.py derives from the
# synthesized early-wake RTL. Every cell of the start stays where it is: the
# new cells start at the centre of the cells that they connect to, and
# round_end.tcl legalizes them into the free sites.

source $::env(ECO_SCRIPTS)/round_start.tcl

# Wires of a net that loses or gains a pin are routed again
proc eco_unroute {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

proc eco_reconnect {inst_name pin net_name} {
  set iterm [eco_find_iterm $inst_name $pin]
  eco_unroute [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_find_net $net_name]
}

proc eco_connect {inst_name pin net_name} {
  set net [eco_find_net $net_name]
  eco_unroute $net
  [eco_find_iterm $inst_name $pin] connect $net
}

proc eco_remove {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      eco_unroute $net
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

source $::env(ECO_PATCH)

# Start points of the new cells
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend unplaced $inst
  }
}
puts "eco: [llength $unplaced] cells of the patch to place"
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE" && ![[$peer getMaster] isBlock]} {
          set location [$peer getLocation]
          incr sum_x [lindex $location 0]
          incr sum_y [lindex $location 1]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] cells of the patch have no placed neighbour"
}

# Each new cell then moves to the centre of all the cells that it connects
# to, new ones counted four times, which keeps the copied chains together
# instead of stringing them out between their ends. Without the weight the
# bank decode of the MSHR addresses pulled the chains from the ages 90 um
# east and back to the sleep states.
set patch {}
foreach inst [$block getInsts] {
  if {[string match eco_fn_* [$inst getName]]} {
    lappend patch $inst
  }
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $patch {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && ![[$peer getMaster] isBlock]} {
          set weight [expr {[string match eco_fn_* [$peer getName]] ? 4 : 1}]
          set location [$peer getLocation]
          incr sum_x [expr {$weight * [lindex $location 0]}]
          incr sum_y [expr {$weight * [lindex $location 1]}]
          incr count $weight
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

source $::env(ECO_SCRIPTS)/round_end.tcl
