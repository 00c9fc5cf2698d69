# ===========================================================================
# scan_stitch.tcl  Stitch scan chains by location
# ===========================================================================
# SCAN_CHAINS lists the chains of each clock, as CLOCK:FIRST-LAST, for the
# ports scan_in[N] and scan_out[N]. SCAN_NOT_LAST lists instance patterns
# (synchronizer first stages) that must not end a chain, because the chain's
# scan_out would then carry an unsynchronized value. SCAN_GATE names the
# shift enable port. When it is set, each chain's scan_in and scan_out pass
# through an AND with it, so that both are constant in functional mode.

set block       [ord::get_db_block]
set max_length  $::env(SCAN_MAX_LENGTH)
set not_last    [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]

# Net on a port, made if the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 911 "No port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $bterm connect $net
    }
    return $net
}

# Net on an instance pin, made if the pin has none
proc pin_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm ""
        foreach pin {CLK A} {
            set found [$driver findITerm $pin]
            if {$found ne "NULL"} {
                set iterm $found
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# AND of a net with the shift enable, placed at an instance
proc gate_net {block net enable master name near} {
    set gate [odb::dbInst_create $block $master $name]
    lassign [$near getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable
    set gated [odb::dbNet_create $block "${name}_y"]
    [$gate findITerm Y] connect $gated
    return $gated
}

# Synchronizer first stage
proc ends_unsafely {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------
array set domain {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    lappend domain($root) [list $inst $x $y]
}

# ---------------------------------------------------------------------------
# Shift enable gates
# ---------------------------------------------------------------------------
set gate_enable ""
if {[info exists ::env(SCAN_GATE)] && $::env(SCAN_GATE) ne ""} {
    set gate_enable [port_net $block $::env(SCAN_GATE)]
    set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    if {$gate_master eq "NULL"} {
        utl::error FLW 916 "No master AND2x2_ASAP7_75t_R for the scan gates"
    }
}

# ---------------------------------------------------------------------------
# Chains: stripes from west to east, serpentine inside each stripe
# ---------------------------------------------------------------------------
set band [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock range
    lassign [split $range -] first last
    if {$last eq ""} {
        set last $first
    }
    if {![info exists domain($clock)]} {
        utl::error FLW 912 "No scan flops on clock $clock"
    }
    set flops  [lsort -integer -index 1 $domain($clock)]
    unset domain($clock)
    set count  [expr {$last - $first + 1}]
    set total  [llength $flops]
    set length [expr {($total + $count - 1) / $count}]
    if {$length > $max_length} {
        utl::error FLW 913 "$total flops on $clock need chains of $length, over $max_length"
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set keyed {}
        foreach flop $stripe {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $inst]
        }
        set order [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]

        # Keep synchronizer first stages away from the chain's end
        set index [expr {[llength $order] - 1}]
        while {$index > 0 && [ends_unsafely [[lindex $order $index] getName] $not_last]} {
            incr index -1
        }
        set tail  [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $tail]]

        set port   [expr {$first + $chain}]
        set source [port_net $block "scan_in\[$port\]"]
        if {$gate_enable ne ""} {
            set source [gate_net $block $source $gate_enable $gate_master \
                            "scan_gate_in_$port" [lindex $order 0]]
        }
        foreach inst $order {
            [$inst findITerm SI] connect $source
            set source [pin_net $block $inst QN]
        }

        set out [$block findBTerm "scan_out\[$port\]"]
        if {$out eq "NULL"} {
            utl::error FLW 914 "No port scan_out\[$port\]"
        }
        if {$gate_enable ne ""} {
            set source [gate_net $block $source $gate_enable $gate_master \
                            "scan_gate_out_$port" [lindex $order end]]
        }
        set tied [$out getNet]
        $out disconnect
        $out connect $source
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
            foreach iterm [$tied getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {![llength [$tied getITerms]]} {
                odb::dbNet_destroy $tied
            }
        }
        puts "scan_stitch: chain $port on $clock, [llength $order] flops, ends at [[lindex $order end] getName]"
    }
}

if {[array size domain]} {
    utl::error FLW 915 "Scan flops on clocks without chains: [array names domain]"
}
