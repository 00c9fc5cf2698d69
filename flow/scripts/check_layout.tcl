# ===========================================================================
# check_layout.tcl  Stop a placed level on unsound constraints or layout
# ===========================================================================
# CHECK_ODB, CHECK_SDC (one mode's file), CHECK_LIBS and PLATFORM_DIR come
# from the environment. Exits 1 after listing every fault found.

set faults 0
proc fault {text} {
    global faults
    incr faults
    puts "FAULT: $text"
}

foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints: every query matches, every endpoint is timed
# ---------------------------------------------------------------------------
# Each pattern of an object query is tried on its own, because a list of
# patterns in which one matches hides the others.
set valued_options {-filter -of_objects}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        global valued_options
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in $valued_options} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [checked_QUERY -quiet {*}$options $pattern]]} {
                fault "QUERY $options $pattern matches nothing"
            }
        }
        return [checked_QUERY {*}$args]
    }]
}

set sdc $::env(CHECK_SDC)
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints, missing port delays, unclocked registers, loops
with_output_to_variable gaps {check_setup -verbose}
foreach line [lrange [split [string trim $gaps] \n] 0 39] {
    fault "[file tail $sdc]: $line"
}

# ---------------------------------------------------------------------------
# Macros: placed, inside the core, apart
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fault "macro $name is turned ([$inst getOrient])"
    }
    foreach other $macros {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            fault "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macros]} {
    fault "no macros found"
}
puts "check_layout: [llength $macros] macros"

# ---------------------------------------------------------------------------
# Supplies: every supply pin on a supply net that the grid reaches
# ---------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 20} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 20} {
    fault "$open_supplies supply pins off their nets in all"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault "power grid $net: $message"
    }
}

# ---------------------------------------------------------------------------
# Standard cells: legal placement
# ---------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    fault "placement: $message"
}

puts "check_layout: $faults faults"
exit [expr {$faults ? 1 : 0}]
