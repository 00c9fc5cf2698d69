# ===========================================================================
# repair.tcl  Setup repair of the placed top
# ===========================================================================
# The stock flow repairs setup only after the clock tree. The top repairs
# once after sizing as well, so that its placed slack is that of repaired
# logic; detailed placement then legalizes the changes.

# Output ports without a buffer
# The port buffering leaves out ports that are constant in the functional
# mode, such as the scan outputs behind their scan_en gates. Seven of them
# met their AND2 driver directly (top-signoff-2), which the sign-off fails
# in every mode.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [string match BUF* [$driver getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer
  incr port_buffers
}
puts "repair: $port_buffers output ports given a buffer"

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
