# ===========================================================================
# cts_pre.tcl  Top clock tree hook: wire values, SRAM clocks off
# ===========================================================================

set_wire_rc -clock -layer M5

# SRAM clock gates off the clock net
# Each SRAM port has a clock gate of its own beside it. The gates' clock
# pins leave the net while the tree is built and are hung on the register
# tree afterwards, like the SRAM clock pins before the gates were added.
set ::sram_clock_pins {}
set ::sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "cts_pre: [$inst getName]/$pin is on no net"
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "cts_pre: [$inst getName]/$pin is driven by no clock gate"
    }
    set clock [get_full_name [lindex [get_property [get_pins [$gate getName]/CLK] clocks] 0]]
    lappend ::sram_clock_pins [list [$inst getName] $pin $clock]
    lappend ::sram_gates [list [$inst getName] [$gate getName] $clock]
    [$gate findITerm CLK] disconnect
  }
}
if {[llength $::sram_gates] != 20} {
  error "cts_pre: [llength $::sram_gates] SRAM clock gates found, 20 expected"
}
puts "cts_pre: [llength $::sram_gates] SRAM clock gates taken off their nets"
