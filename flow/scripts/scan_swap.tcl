# ===========================================================================
# scan_swap.tcl  Swap flip-flops for scan flip-flops
# ===========================================================================
# Every DFFHQNxN (DFFLQNxN) becomes the SDFHxN (SDFLxN) of the same flavour,
# which has the same QN. Scan enables go to scan_en, and scan inputs stay open
# until stitching. Flops with an asynchronous set or reset have no scan twin
# and stay as they are.

set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_net  [[$block findBTerm scan_en] getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_([LRS]+)$} $master -> edge size flavour]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 901 "No scan twin for $master"
    }

    # The scan twin has two more pins, so it replaces the flop by name
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_net
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && ![regexp {^DFFASR} $master]} {
        incr remaining
    }
}
puts "scan_swap: $swapped flops swapped, $remaining plain flops left"
if {$remaining} {
    utl::error FLW 902 "$remaining flops have no scan twin"
}
