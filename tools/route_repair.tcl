# ===========================================================================
# route_repair.tcl  laypnr hook after detailed routing: extracted repair
# ===========================================================================
# POST_DETAIL_ROUTE_TCL of the top. repair_routed_timing is laypnr's own:
# it repairs setup and hold on extracted wires, routes again and undoes
# rounds that break a rule. finish_route then mends what the last
# extraction left of the router's patches.

# The stage keeps no barred cells, and the repair took HB1xp67 delay
# cells as drivers of 40 to 60 um wires, which broke the slew limit.
set_dont_use $::env(ROUTE_DONT_USE)
set_propagated_clock [all_clocks]
repair_routed_timing -extract_args [list -ext_model_file $::env(ROUTE_EXTRACTION_RULES)] \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN)
puts "route_repair: [finish_route] markers left, [check_wiring] wiring faults"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
