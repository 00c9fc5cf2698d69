# ===========================================================================
# grt_pre.tcl  Top hook before global routing: strip derating
# ===========================================================================
# Under the SRAM columns of the strip's stretch, every net between the two
# halves of the slice crosses in the 45 um below the SRAMs. At the stock 25%
# derating the router counted 1,584 tracks there against 1,881 nets after
# the repair of the global route (top-grt-8), while detailed routing has all
# 2,112 of them. The stretch is therefore derated by 10% only.

set stretch {300 0 625 46}
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_region_adjustment $stretch -layer $layer -adjustment 0.10
}
