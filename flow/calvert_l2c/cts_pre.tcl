# ===========================================================================
# cts_pre.tcl  Top clock tree hook: wire values, SRAM clocks off
# ===========================================================================

set_wire_rc -clock -layer M5

# SRAM clock pins off the clock net
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts_pre: [$inst getName]/$pin is on no net"
    }
    set clock [get_full_name [lindex [get_property [get_pins [$inst getName]/$pin] clocks] 0]]
    lappend ::sram_clock_pins [list [$inst getName] $pin $clock]
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] != 20} {
  error "cts_pre: [llength $::sram_clock_pins] SRAM clock pins found, 20 expected"
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"
