# ===========================================================================
# pdn.tcl  Power grid of the calvert_l2c top
# ===========================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 0.513

# M7 straps cross the banks' M6 straps and take the chip's M8 straps. VSS
# runs half a pitch after VDD, so each rail has a strap every 5.4 um, and
# every SRAM, the narrowest 6.08 um wide, has one of each over it. At 21.6 um
# the drop was 9.8% on VDD and 12.6% on VSS at the SRAMs (top-signoff-1).
# M6 stays at 10.8 um: over the SRAMs it is the only free layer across
# them, and at 5.4 um global routing overflowed there (top-grt-3).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.40 -offset 4.000 \
  -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias at 34 nm break the V6 spacing rule, which wants 45 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Banks, joined on their M6 pins
define_pdn_grid -name bank -macro -cells l2c_bank -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs, pins on M4
# A halo as wide as the row cut leaves the rails below each SRAM without vias.
# The drop analysis feeds each SRAM's whole current in at one point of its
# pins, so the M5 straps over it are dense. The wide SRAMs meet the core's
# M6 straps. The two headers, which draw as much on a third of the area,
# get M6 straps of their own every 5.4 um up to the M7 straps over them.
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

define_pdn_grid -name header -macro -cells {fakeregfile_32x46} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid header -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_stripe -grid header -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_connect -grid header -layers {M4 M5}
add_pdn_connect -grid header -layers {M5 M6}
add_pdn_connect -grid header -layers {M6 M7} -cut_pitch {0.34 0.08}
