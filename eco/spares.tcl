# ===========================================================================
# spares.tcl  Spare cell groups for metal-only fixes
# ===========================================================================
# Sourced by a round script between round_start.tcl and round_end.tcl, after
# it has set spare_pitch (um). The groups are only given a start point here:
# round_end.tcl legalizes them into the free sites that the fill left.

if {![info exists spare_pitch] || ![string is double -strict $spare_pitch] || $spare_pitch <= 0} {
  error "spares: spare_pitch must be set to the grid pitch in um"
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in the layout"
  }
}

# Mix of one group
set spare_mix {
  inv    INVx2_ASAP7_75t_R
  buf    BUFx4_ASAP7_75t_R
  nand2  NAND2x1_ASAP7_75t_R
  nor2   NOR2x1_ASAP7_75t_R
  and2   AND2x2_ASAP7_75t_R
  or2    OR2x2_ASAP7_75t_R
  xor2   XOR2x1_ASAP7_75t_R
  aoi22  AOI22x1_ASAP7_75t_R
  oai22  OAI22x1_ASAP7_75t_R
  dff0   DFFHQNx1_ASAP7_75t_R
  dff1   DFFHQNx1_ASAP7_75t_R
  tie    TIELOx1_ASAP7_75t_R
}
dict for {kind name} $spare_mix {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    error "spares: no master $name"
  }
}

# Grid squares over the core
set dbu    [$block getDbUnitsPerMicron]
set pitch  [expr {round($spare_pitch * $dbu)}]
set core   [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# Logic cell nearest the middle of each square. A square without logic gets
# no group, and one over a macro gets its group at the edge of the logic.
set nearest {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row    [expr {($y - $core_y) / $pitch}]
  set column [expr {($x - $core_x) / $pitch}]
  set distance [expr {hypot($x - ($core_x + ($column + 0.5) * $pitch), $y - ($core_y + ($row + 0.5) * $pitch))}]
  set key [format "%d_%d" $row $column]
  if {![dict exists $nearest $key] || $distance < [lindex [dict get $nearest $key] 0]} {
    dict set nearest $key [list $distance [$box xMin] [$box yMin]]
  }
}
if {[dict size $nearest] == 0} {
  error "spares: no placed logic cell in the layout"
}

# Groups: cells, tie net, inputs tied low, outputs left open
set spare_cells 0
foreach key [lsort -dictionary [dict keys $nearest]] {
  lassign [dict get $nearest $key] distance x y
  set group spare_$key
  set low [odb::dbNet_create $block ${group}_tie_low]
  $low setSigType SIGNAL

  set members {}
  dict for {kind name} $spare_mix {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${group}_$kind]
    if {$inst eq "NULL"} {
      error "spares: ${group}_$kind could not be created"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend members $inst
  }

  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" || [$inst getName] eq "${group}_tie"} {
        $iterm connect $low
      }
    }
  }

  # Marked only once connected, because a dont_touch instance refuses new
  # connections. A later fix clears the mark on the cells that it uses.
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  incr spare_cells [llength $members]
  puts [format "spares: %-12s start (%.3f, %.3f) um" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

puts "eco: spares: [dict size $nearest] groups, $spare_cells cells, pitch $spare_pitch um"
