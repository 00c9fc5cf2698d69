# ===========================================================================
# report_timing.tcl  Setup, hold and worst paths of a saved stage
# ===========================================================================
# REPORT_ODB, REPORT_SDC, REPORT_LIBS and REPORT_OUT come from the
# environment. Clocks are ideal before the tree is built.

foreach library $::env(REPORT_LIBS) {
    read_liberty $library
}
read_db  $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_OUT)

# Summary
report_clock_properties clk    >  $out.summary
report_worst_slack -max -digits 1 >> $out.summary
report_tns -max -digits 1         >> $out.summary
report_worst_slack -min -digits 1 >> $out.summary
report_tns -min -digits 1         >> $out.summary

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out.setup
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.drv
report_design_area > $out.area
