# calvert_l2c: the slice top's sign-off configuration.

include = "signoff/calvert_l2c.limits.toml"
design  = "designs/calvert_l2c.json"

# The deck runs on 465 windows of the die, each up to half an hour under
# load, so every time-out is tripled.
patience = 3

# A trial layout built under another BUILD_ROOT is judged with
# -D top_build=PATH and an --out of its own.
[vars]
top_build = "build/calvert_l2c"

[files]
synth = "$top_build/synth/calvert_l2c.v"
def   = "$top_build/views/calvert_l2c_final.def"
gds   = "$top_build/results/asap7/calvert_l2c/base/6_final.gds"

# Supply sources: where the chip's M8 straps, taken every 24 um a rail, cross
# the top's M7 straps. The lists below are written by
# flow/scripts/supply_sources.py from the final DEF
# (make -f flow/calvert_l2c.mk final-sources) and pasted here unchanged.
[power]
sources.VDD = [
  ["M7", 2.960, 84.000],
  ["M7", 2.960, 108.000],
  ["M7", 2.960, 132.000],
  ["M7", 2.960, 156.000],
  ["M7", 2.960, 180.000],
  ["M7", 2.960, 204.000],
  ["M7", 2.960, 228.000],
  ["M7", 15.880, 12.000],
  ["M7", 15.880, 36.000],
  ["M7", 15.880, 60.000],
  ["M7", 15.880, 84.000],
  ["M7", 15.880, 108.000],
  ["M7", 15.880, 132.000],
  ["M7", 15.880, 156.000],
  ["M7", 15.880, 180.000],
  ["M7", 15.880, 204.000],
  ["M7", 15.880, 228.000],
  ["M7", 37.480, 12.000],
  ["M7", 37.480, 36.000],
  ["M7", 37.480, 60.000],
  ["M7", 37.480, 84.000],
  ["M7", 37.480, 108.000],
  ["M7", 37.480, 132.000],
  ["M7", 37.480, 156.000],
  ["M7", 37.480, 180.000],
  ["M7", 37.480, 204.000],
  ["M7", 37.480, 228.000],
  ["M7", 59.080, 12.000],
  ["M7", 59.080, 36.000],
  ["M7", 59.080, 60.000],
  ["M7", 59.080, 84.000],
  ["M7", 59.080, 108.000],
  ["M7", 59.080, 132.000],
  ["M7", 59.080, 156.000],
  ["M7", 59.080, 180.000],
  ["M7", 59.080, 204.000],
  ["M7", 59.080, 228.000],
  ["M7", 80.680, 12.000],
  ["M7", 80.680, 36.000],
  ["M7", 80.680, 60.000],
  ["M7", 80.680, 84.000],
  ["M7", 80.680, 108.000],
  ["M7", 80.680, 132.000],
  ["M7", 80.680, 156.000],
  ["M7", 80.680, 180.000],
  ["M7", 80.680, 204.000],
  ["M7", 80.680, 228.000],
  ["M7", 102.280, 12.000],
  ["M7", 102.280, 36.000],
  ["M7", 102.280, 60.000],
  ["M7", 102.280, 84.000],
  ["M7", 102.280, 108.000],
  ["M7", 102.280, 132.000],
  ["M7", 102.280, 156.000],
  ["M7", 102.280, 180.000],
  ["M7", 102.280, 204.000],
  ["M7", 102.280, 228.000],
  ["M7", 123.880, 12.000],
  ["M7", 123.880, 36.000],
  ["M7", 123.880, 60.000],
  ["M7", 123.880, 84.000],
  ["M7", 123.880, 108.000],
  ["M7", 123.880, 132.000],
  ["M7", 123.880, 156.000],
  ["M7", 123.880, 180.000],
  ["M7", 123.880, 204.000],
  ["M7", 123.880, 228.000],
  ["M7", 145.480, 12.000],
  ["M7", 145.480, 36.000],
  ["M7", 145.480, 60.000],
  ["M7", 145.480, 84.000],
  ["M7", 145.480, 108.000],
  ["M7", 145.480, 132.000],
  ["M7", 145.480, 156.000],
  ["M7", 145.480, 180.000],
  ["M7", 145.480, 204.000],
  ["M7", 145.480, 228.000],
  ["M7", 167.080, 12.000],
  ["M7", 167.080, 36.000],
  ["M7", 167.080, 60.000],
  ["M7", 167.080, 84.000],
  ["M7", 167.080, 108.000],
  ["M7", 167.080, 132.000],
  ["M7", 167.080, 156.000],
  ["M7", 167.080, 180.000],
  ["M7", 167.080, 204.000],
  ["M7", 167.080, 228.000],
  ["M7", 188.680, 12.000],
  ["M7", 188.680, 36.000],
  ["M7", 188.680, 60.000],
  ["M7", 188.680, 84.000],
  ["M7", 188.680, 108.000],
  ["M7", 188.680, 132.000],
  ["M7", 188.680, 156.000],
  ["M7", 188.680, 180.000],
  ["M7", 188.680, 204.000],
  ["M7", 188.680, 228.000],
  ["M7", 210.280, 12.000],
  ["M7", 210.280, 36.000],
  ["M7", 210.280, 60.000],
  ["M7", 210.280, 84.000],
  ["M7", 210.280, 108.000],
  ["M7", 210.280, 132.000],
  ["M7", 210.280, 156.000],
  ["M7", 210.280, 180.000],
  ["M7", 210.280, 204.000],
  ["M7", 210.280, 228.000],
  ["M7", 231.880, 12.000],
  ["M7", 231.880, 36.000],
  ["M7", 231.880, 60.000],
  ["M7", 231.880, 84.000],
  ["M7", 231.880, 108.000],
  ["M7", 231.880, 132.000],
  ["M7", 231.880, 156.000],
  ["M7", 231.880, 180.000],
  ["M7", 231.880, 204.000],
  ["M7", 231.880, 228.000],
  ["M7", 253.480, 12.000],
  ["M7", 253.480, 36.000],
  ["M7", 253.480, 60.000],
  ["M7", 253.480, 84.000],
  ["M7", 253.480, 108.000],
  ["M7", 253.480, 132.000],
  ["M7", 253.480, 156.000],
  ["M7", 253.480, 180.000],
  ["M7", 253.480, 204.000],
  ["M7", 253.480, 228.000],
  ["M7", 275.080, 12.000],
  ["M7", 275.080, 36.000],
  ["M7", 275.080, 60.000],
  ["M7", 275.080, 84.000],
  ["M7", 275.080, 108.000],
  ["M7", 275.080, 132.000],
  ["M7", 275.080, 156.000],
  ["M7", 275.080, 180.000],
  ["M7", 275.080, 204.000],
  ["M7", 275.080, 228.000],
  ["M7", 296.680, 12.000],
  ["M7", 296.680, 36.000],
  ["M7", 296.680, 60.000],
  ["M7", 296.680, 84.000],
  ["M7", 296.680, 108.000],
  ["M7", 296.680, 132.000],
  ["M7", 296.680, 156.000],
  ["M7", 296.680, 180.000],
  ["M7", 296.680, 204.000],
  ["M7", 296.680, 228.000],
  ["M7", 318.280, 12.000],
  ["M7", 318.280, 36.000],
  ["M7", 318.280, 60.000],
  ["M7", 318.280, 84.000],
  ["M7", 318.280, 108.000],
  ["M7", 318.280, 132.000],
  ["M7", 318.280, 156.000],
  ["M7", 318.280, 180.000],
  ["M7", 318.280, 204.000],
  ["M7", 318.280, 228.000],
  ["M7", 339.880, 12.000],
  ["M7", 339.880, 36.000],
  ["M7", 339.880, 60.000],
  ["M7", 339.880, 84.000],
  ["M7", 339.880, 108.000],
  ["M7", 339.880, 132.000],
  ["M7", 339.880, 156.000],
  ["M7", 339.880, 180.000],
  ["M7", 339.880, 204.000],
  ["M7", 339.880, 228.000],
  ["M7", 361.480, 12.000],
  ["M7", 361.480, 36.000],
  ["M7", 361.480, 60.000],
  ["M7", 361.480, 84.000],
  ["M7", 361.480, 108.000],
  ["M7", 361.480, 132.000],
  ["M7", 361.480, 156.000],
  ["M7", 361.480, 180.000],
  ["M7", 361.480, 204.000],
  ["M7", 361.480, 228.000],
  ["M7", 383.080, 12.000],
  ["M7", 383.080, 36.000],
  ["M7", 383.080, 60.000],
  ["M7", 383.080, 84.000],
  ["M7", 383.080, 108.000],
  ["M7", 383.080, 132.000],
  ["M7", 383.080, 156.000],
  ["M7", 383.080, 180.000],
  ["M7", 383.080, 204.000],
  ["M7", 383.080, 228.000],
  ["M7", 404.680, 12.000],
  ["M7", 404.680, 36.000],
  ["M7", 404.680, 60.000],
  ["M7", 404.680, 84.000],
  ["M7", 404.680, 108.000],
  ["M7", 404.680, 132.000],
  ["M7", 404.680, 156.000],
  ["M7", 404.680, 180.000],
  ["M7", 404.680, 204.000],
  ["M7", 404.680, 228.000],
  ["M7", 426.280, 12.000],
  ["M7", 426.280, 36.000],
  ["M7", 426.280, 60.000],
  ["M7", 426.280, 84.000],
  ["M7", 426.280, 108.000],
  ["M7", 426.280, 132.000],
  ["M7", 426.280, 156.000],
  ["M7", 426.280, 180.000],
  ["M7", 426.280, 204.000],
  ["M7", 426.280, 228.000],
  ["M7", 447.880, 12.000],
  ["M7", 447.880, 36.000],
  ["M7", 447.880, 60.000],
  ["M7", 447.880, 84.000],
  ["M7", 447.880, 108.000],
  ["M7", 447.880, 132.000],
  ["M7", 447.880, 156.000],
  ["M7", 447.880, 180.000],
  ["M7", 447.880, 204.000],
  ["M7", 447.880, 228.000],
  ["M7", 460.368, 84.000],
  ["M7", 460.368, 108.000],
  ["M7", 460.368, 132.000],
  ["M7", 460.368, 156.000],
  ["M7", 460.368, 180.000],
  ["M7", 460.368, 204.000],
  ["M7", 460.368, 228.000],
  ["M7", 469.480, 12.000],
  ["M7", 469.480, 36.000],
  ["M7", 469.480, 60.000],
  ["M7", 469.480, 84.000],
  ["M7", 469.480, 108.000],
  ["M7", 469.480, 132.000],
  ["M7", 469.480, 156.000],
  ["M7", 469.480, 180.000],
  ["M7", 469.480, 204.000],
  ["M7", 469.480, 228.000],
  ["M7", 491.080, 12.000],
  ["M7", 491.080, 36.000],
  ["M7", 491.080, 60.000],
  ["M7", 491.080, 84.000],
  ["M7", 491.080, 108.000],
  ["M7", 491.080, 132.000],
  ["M7", 491.080, 156.000],
  ["M7", 491.080, 180.000],
  ["M7", 491.080, 204.000],
  ["M7", 491.080, 228.000],
  ["M7", 512.680, 12.000],
  ["M7", 512.680, 36.000],
  ["M7", 512.680, 60.000],
  ["M7", 512.680, 84.000],
  ["M7", 512.680, 108.000],
  ["M7", 512.680, 132.000],
  ["M7", 512.680, 156.000],
  ["M7", 512.680, 180.000],
  ["M7", 512.680, 204.000],
  ["M7", 512.680, 228.000],
  ["M7", 534.280, 12.000],
  ["M7", 534.280, 36.000],
  ["M7", 534.280, 60.000],
  ["M7", 534.280, 84.000],
  ["M7", 534.280, 108.000],
  ["M7", 534.280, 132.000],
  ["M7", 534.280, 156.000],
  ["M7", 534.280, 180.000],
  ["M7", 534.280, 204.000],
  ["M7", 534.280, 228.000],
  ["M7", 555.880, 12.000],
  ["M7", 555.880, 36.000],
  ["M7", 555.880, 60.000],
  ["M7", 555.880, 84.000],
  ["M7", 555.880, 108.000],
  ["M7", 555.880, 132.000],
  ["M7", 555.880, 156.000],
  ["M7", 555.880, 180.000],
  ["M7", 555.880, 204.000],
  ["M7", 555.880, 228.000],
  ["M7", 577.480, 12.000],
  ["M7", 577.480, 36.000],
  ["M7", 577.480, 60.000],
  ["M7", 577.480, 84.000],
  ["M7", 577.480, 108.000],
  ["M7", 577.480, 132.000],
  ["M7", 577.480, 156.000],
  ["M7", 577.480, 180.000],
  ["M7", 577.480, 204.000],
  ["M7", 577.480, 228.000],
  ["M7", 599.080, 12.000],
  ["M7", 599.080, 36.000],
  ["M7", 599.080, 60.000],
  ["M7", 599.080, 84.000],
  ["M7", 599.080, 108.000],
  ["M7", 599.080, 132.000],
  ["M7", 599.080, 156.000],
  ["M7", 599.080, 180.000],
  ["M7", 599.080, 204.000],
  ["M7", 599.080, 228.000],
  ["M7", 620.680, 12.000],
  ["M7", 620.680, 36.000],
  ["M7", 620.680, 60.000],
  ["M7", 620.680, 84.000],
  ["M7", 620.680, 108.000],
  ["M7", 620.680, 132.000],
  ["M7", 620.680, 156.000],
  ["M7", 620.680, 180.000],
  ["M7", 620.680, 204.000],
  ["M7", 620.680, 228.000],
  ["M7", 642.280, 12.000],
  ["M7", 642.280, 36.000],
  ["M7", 642.280, 60.000],
  ["M7", 642.280, 84.000],
  ["M7", 642.280, 108.000],
  ["M7", 642.280, 132.000],
  ["M7", 642.280, 156.000],
  ["M7", 642.280, 180.000],
  ["M7", 642.280, 204.000],
  ["M7", 642.280, 228.000],
  ["M7", 663.880, 12.000],
  ["M7", 663.880, 36.000],
  ["M7", 663.880, 60.000],
  ["M7", 663.880, 84.000],
  ["M7", 663.880, 108.000],
  ["M7", 663.880, 132.000],
  ["M7", 663.880, 156.000],
  ["M7", 663.880, 180.000],
  ["M7", 663.880, 204.000],
  ["M7", 663.880, 228.000],
  ["M7", 685.480, 12.000],
  ["M7", 685.480, 36.000],
  ["M7", 685.480, 60.000],
  ["M7", 685.480, 84.000],
  ["M7", 685.480, 108.000],
  ["M7", 685.480, 132.000],
  ["M7", 685.480, 156.000],
  ["M7", 685.480, 180.000],
  ["M7", 685.480, 204.000],
  ["M7", 685.480, 228.000],
  ["M7", 707.080, 12.000],
  ["M7", 707.080, 36.000],
  ["M7", 707.080, 60.000],
  ["M7", 707.080, 84.000],
  ["M7", 707.080, 108.000],
  ["M7", 707.080, 132.000],
  ["M7", 707.080, 156.000],
  ["M7", 707.080, 180.000],
  ["M7", 707.080, 204.000],
  ["M7", 707.080, 228.000],
  ["M7", 728.680, 12.000],
  ["M7", 728.680, 36.000],
  ["M7", 728.680, 60.000],
  ["M7", 728.680, 84.000],
  ["M7", 728.680, 108.000],
  ["M7", 728.680, 132.000],
  ["M7", 728.680, 156.000],
  ["M7", 728.680, 180.000],
  ["M7", 728.680, 204.000],
  ["M7", 728.680, 228.000],
  ["M7", 750.280, 12.000],
  ["M7", 750.280, 36.000],
  ["M7", 750.280, 60.000],
  ["M7", 750.280, 84.000],
  ["M7", 750.280, 108.000],
  ["M7", 750.280, 132.000],
  ["M7", 750.280, 156.000],
  ["M7", 750.280, 180.000],
  ["M7", 750.280, 204.000],
  ["M7", 750.280, 228.000],
  ["M7", 771.880, 12.000],
  ["M7", 771.880, 36.000],
  ["M7", 771.880, 60.000],
  ["M7", 771.880, 84.000],
  ["M7", 771.880, 108.000],
  ["M7", 771.880, 132.000],
  ["M7", 771.880, 156.000],
  ["M7", 771.880, 180.000],
  ["M7", 771.880, 204.000],
  ["M7", 771.880, 228.000],
  ["M7", 793.480, 12.000],
  ["M7", 793.480, 36.000],
  ["M7", 793.480, 60.000],
  ["M7", 793.480, 84.000],
  ["M7", 793.480, 108.000],
  ["M7", 793.480, 132.000],
  ["M7", 793.480, 156.000],
  ["M7", 793.480, 180.000],
  ["M7", 793.480, 204.000],
  ["M7", 793.480, 228.000],
  ["M7", 815.080, 12.000],
  ["M7", 815.080, 36.000],
  ["M7", 815.080, 60.000],
  ["M7", 815.080, 84.000],
  ["M7", 815.080, 108.000],
  ["M7", 815.080, 132.000],
  ["M7", 815.080, 156.000],
  ["M7", 815.080, 180.000],
  ["M7", 815.080, 204.000],
  ["M7", 815.080, 228.000],
  ["M7", 836.680, 12.000],
  ["M7", 836.680, 36.000],
  ["M7", 836.680, 60.000],
  ["M7", 836.680, 84.000],
  ["M7", 836.680, 108.000],
  ["M7", 836.680, 132.000],
  ["M7", 836.680, 156.000],
  ["M7", 836.680, 180.000],
  ["M7", 836.680, 204.000],
  ["M7", 836.680, 228.000],
  ["M7", 858.280, 12.000],
  ["M7", 858.280, 36.000],
  ["M7", 858.280, 60.000],
  ["M7", 858.280, 84.000],
  ["M7", 858.280, 108.000],
  ["M7", 858.280, 132.000],
  ["M7", 858.280, 156.000],
  ["M7", 858.280, 180.000],
  ["M7", 858.280, 204.000],
  ["M7", 858.280, 228.000],
  ["M7", 879.880, 12.000],
  ["M7", 879.880, 36.000],
  ["M7", 879.880, 60.000],
  ["M7", 879.880, 84.000],
  ["M7", 879.880, 108.000],
  ["M7", 879.880, 132.000],
  ["M7", 879.880, 156.000],
  ["M7", 879.880, 180.000],
  ["M7", 879.880, 204.000],
  ["M7", 879.880, 228.000],
  ["M7", 901.480, 12.000],
  ["M7", 901.480, 36.000],
  ["M7", 901.480, 60.000],
  ["M7", 901.480, 84.000],
  ["M7", 901.480, 108.000],
  ["M7", 901.480, 132.000],
  ["M7", 901.480, 156.000],
  ["M7", 901.480, 180.000],
  ["M7", 901.480, 204.000],
  ["M7", 901.480, 228.000],
  ["M7", 916.304, 84.000],
  ["M7", 916.304, 108.000],
  ["M7", 916.304, 132.000],
  ["M7", 916.304, 156.000],
  ["M7", 916.304, 180.000],
  ["M7", 916.304, 204.000],
  ["M7", 916.304, 228.000],
]
sources.VSS = [
  ["M7", 5.080, 24.000],
  ["M7", 5.080, 48.000],
  ["M7", 5.080, 72.000],
  ["M7", 5.080, 96.000],
  ["M7", 5.080, 120.000],
  ["M7", 5.080, 144.000],
  ["M7", 5.080, 168.000],
  ["M7", 5.080, 192.000],
  ["M7", 5.080, 216.000],
  ["M7", 5.080, 240.000],
  ["M7", 26.680, 24.000],
  ["M7", 26.680, 48.000],
  ["M7", 26.680, 72.000],
  ["M7", 26.680, 96.000],
  ["M7", 26.680, 120.000],
  ["M7", 26.680, 144.000],
  ["M7", 26.680, 168.000],
  ["M7", 26.680, 192.000],
  ["M7", 26.680, 216.000],
  ["M7", 26.680, 240.000],
  ["M7", 48.280, 24.000],
  ["M7", 48.280, 48.000],
  ["M7", 48.280, 72.000],
  ["M7", 48.280, 96.000],
  ["M7", 48.280, 120.000],
  ["M7", 48.280, 144.000],
  ["M7", 48.280, 168.000],
  ["M7", 48.280, 192.000],
  ["M7", 48.280, 216.000],
  ["M7", 48.280, 240.000],
  ["M7", 69.880, 24.000],
  ["M7", 69.880, 48.000],
  ["M7", 69.880, 72.000],
  ["M7", 69.880, 96.000],
  ["M7", 69.880, 120.000],
  ["M7", 69.880, 144.000],
  ["M7", 69.880, 168.000],
  ["M7", 69.880, 192.000],
  ["M7", 69.880, 216.000],
  ["M7", 69.880, 240.000],
  ["M7", 91.480, 24.000],
  ["M7", 91.480, 48.000],
  ["M7", 91.480, 72.000],
  ["M7", 91.480, 96.000],
  ["M7", 91.480, 120.000],
  ["M7", 91.480, 144.000],
  ["M7", 91.480, 168.000],
  ["M7", 91.480, 192.000],
  ["M7", 91.480, 216.000],
  ["M7", 91.480, 240.000],
  ["M7", 113.080, 24.000],
  ["M7", 113.080, 48.000],
  ["M7", 113.080, 72.000],
  ["M7", 113.080, 96.000],
  ["M7", 113.080, 120.000],
  ["M7", 113.080, 144.000],
  ["M7", 113.080, 168.000],
  ["M7", 113.080, 192.000],
  ["M7", 113.080, 216.000],
  ["M7", 113.080, 240.000],
  ["M7", 134.680, 24.000],
  ["M7", 134.680, 48.000],
  ["M7", 134.680, 72.000],
  ["M7", 134.680, 96.000],
  ["M7", 134.680, 120.000],
  ["M7", 134.680, 144.000],
  ["M7", 134.680, 168.000],
  ["M7", 134.680, 192.000],
  ["M7", 134.680, 216.000],
  ["M7", 134.680, 240.000],
  ["M7", 156.280, 24.000],
  ["M7", 156.280, 48.000],
  ["M7", 156.280, 72.000],
  ["M7", 156.280, 96.000],
  ["M7", 156.280, 120.000],
  ["M7", 156.280, 144.000],
  ["M7", 156.280, 168.000],
  ["M7", 156.280, 192.000],
  ["M7", 156.280, 216.000],
  ["M7", 156.280, 240.000],
  ["M7", 177.880, 24.000],
  ["M7", 177.880, 48.000],
  ["M7", 177.880, 72.000],
  ["M7", 177.880, 96.000],
  ["M7", 177.880, 120.000],
  ["M7", 177.880, 144.000],
  ["M7", 177.880, 168.000],
  ["M7", 177.880, 192.000],
  ["M7", 177.880, 216.000],
  ["M7", 177.880, 240.000],
  ["M7", 199.480, 24.000],
  ["M7", 199.480, 48.000],
  ["M7", 199.480, 72.000],
  ["M7", 199.480, 96.000],
  ["M7", 199.480, 120.000],
  ["M7", 199.480, 144.000],
  ["M7", 199.480, 168.000],
  ["M7", 199.480, 192.000],
  ["M7", 199.480, 216.000],
  ["M7", 199.480, 240.000],
  ["M7", 221.080, 24.000],
  ["M7", 221.080, 48.000],
  ["M7", 221.080, 72.000],
  ["M7", 221.080, 96.000],
  ["M7", 221.080, 120.000],
  ["M7", 221.080, 144.000],
  ["M7", 221.080, 168.000],
  ["M7", 221.080, 192.000],
  ["M7", 221.080, 216.000],
  ["M7", 221.080, 240.000],
  ["M7", 233.168, 72.000],
  ["M7", 233.168, 96.000],
  ["M7", 233.168, 120.000],
  ["M7", 233.168, 144.000],
  ["M7", 233.168, 168.000],
  ["M7", 233.168, 192.000],
  ["M7", 233.168, 216.000],
  ["M7", 233.168, 240.000],
  ["M7", 242.680, 24.000],
  ["M7", 242.680, 48.000],
  ["M7", 242.680, 72.000],
  ["M7", 242.680, 96.000],
  ["M7", 242.680, 120.000],
  ["M7", 242.680, 144.000],
  ["M7", 242.680, 168.000],
  ["M7", 242.680, 192.000],
  ["M7", 242.680, 216.000],
  ["M7", 242.680, 240.000],
  ["M7", 264.280, 24.000],
  ["M7", 264.280, 48.000],
  ["M7", 264.280, 72.000],
  ["M7", 264.280, 96.000],
  ["M7", 264.280, 120.000],
  ["M7", 264.280, 144.000],
  ["M7", 264.280, 168.000],
  ["M7", 264.280, 192.000],
  ["M7", 264.280, 216.000],
  ["M7", 264.280, 240.000],
  ["M7", 285.880, 24.000],
  ["M7", 285.880, 48.000],
  ["M7", 285.880, 72.000],
  ["M7", 285.880, 96.000],
  ["M7", 285.880, 120.000],
  ["M7", 285.880, 144.000],
  ["M7", 285.880, 168.000],
  ["M7", 285.880, 192.000],
  ["M7", 285.880, 216.000],
  ["M7", 285.880, 240.000],
  ["M7", 307.480, 24.000],
  ["M7", 307.480, 48.000],
  ["M7", 307.480, 72.000],
  ["M7", 307.480, 96.000],
  ["M7", 307.480, 120.000],
  ["M7", 307.480, 144.000],
  ["M7", 307.480, 168.000],
  ["M7", 307.480, 192.000],
  ["M7", 307.480, 216.000],
  ["M7", 307.480, 240.000],
  ["M7", 329.080, 24.000],
  ["M7", 329.080, 48.000],
  ["M7", 329.080, 72.000],
  ["M7", 329.080, 96.000],
  ["M7", 329.080, 120.000],
  ["M7", 329.080, 144.000],
  ["M7", 329.080, 168.000],
  ["M7", 329.080, 192.000],
  ["M7", 329.080, 216.000],
  ["M7", 329.080, 240.000],
  ["M7", 350.680, 24.000],
  ["M7", 350.680, 48.000],
  ["M7", 350.680, 72.000],
  ["M7", 350.680, 96.000],
  ["M7", 350.680, 120.000],
  ["M7", 350.680, 144.000],
  ["M7", 350.680, 168.000],
  ["M7", 350.680, 192.000],
  ["M7", 350.680, 216.000],
  ["M7", 350.680, 240.000],
  ["M7", 372.280, 24.000],
  ["M7", 372.280, 48.000],
  ["M7", 372.280, 72.000],
  ["M7", 372.280, 96.000],
  ["M7", 372.280, 120.000],
  ["M7", 372.280, 144.000],
  ["M7", 372.280, 168.000],
  ["M7", 372.280, 192.000],
  ["M7", 372.280, 216.000],
  ["M7", 372.280, 240.000],
  ["M7", 393.880, 24.000],
  ["M7", 393.880, 48.000],
  ["M7", 393.880, 72.000],
  ["M7", 393.880, 96.000],
  ["M7", 393.880, 120.000],
  ["M7", 393.880, 144.000],
  ["M7", 393.880, 168.000],
  ["M7", 393.880, 192.000],
  ["M7", 393.880, 216.000],
  ["M7", 393.880, 240.000],
  ["M7", 415.480, 24.000],
  ["M7", 415.480, 48.000],
  ["M7", 415.480, 72.000],
  ["M7", 415.480, 96.000],
  ["M7", 415.480, 120.000],
  ["M7", 415.480, 144.000],
  ["M7", 415.480, 168.000],
  ["M7", 415.480, 192.000],
  ["M7", 415.480, 216.000],
  ["M7", 415.480, 240.000],
  ["M7", 437.080, 24.000],
  ["M7", 437.080, 48.000],
  ["M7", 437.080, 72.000],
  ["M7", 437.080, 96.000],
  ["M7", 437.080, 120.000],
  ["M7", 437.080, 144.000],
  ["M7", 437.080, 168.000],
  ["M7", 437.080, 192.000],
  ["M7", 437.080, 216.000],
  ["M7", 437.080, 240.000],
  ["M7", 458.680, 24.000],
  ["M7", 458.680, 48.000],
  ["M7", 458.680, 72.000],
  ["M7", 458.680, 96.000],
  ["M7", 458.680, 120.000],
  ["M7", 458.680, 144.000],
  ["M7", 458.680, 168.000],
  ["M7", 458.680, 192.000],
  ["M7", 458.680, 216.000],
  ["M7", 458.680, 240.000],
  ["M7", 480.280, 24.000],
  ["M7", 480.280, 48.000],
  ["M7", 480.280, 72.000],
  ["M7", 480.280, 96.000],
  ["M7", 480.280, 120.000],
  ["M7", 480.280, 144.000],
  ["M7", 480.280, 168.000],
  ["M7", 480.280, 192.000],
  ["M7", 480.280, 216.000],
  ["M7", 480.280, 240.000],
  ["M7", 501.880, 24.000],
  ["M7", 501.880, 48.000],
  ["M7", 501.880, 72.000],
  ["M7", 501.880, 96.000],
  ["M7", 501.880, 120.000],
  ["M7", 501.880, 144.000],
  ["M7", 501.880, 168.000],
  ["M7", 501.880, 192.000],
  ["M7", 501.880, 216.000],
  ["M7", 501.880, 240.000],
  ["M7", 523.480, 24.000],
  ["M7", 523.480, 48.000],
  ["M7", 523.480, 72.000],
  ["M7", 523.480, 96.000],
  ["M7", 523.480, 120.000],
  ["M7", 523.480, 144.000],
  ["M7", 523.480, 168.000],
  ["M7", 523.480, 192.000],
  ["M7", 523.480, 216.000],
  ["M7", 523.480, 240.000],
  ["M7", 545.080, 24.000],
  ["M7", 545.080, 48.000],
  ["M7", 545.080, 72.000],
  ["M7", 545.080, 96.000],
  ["M7", 545.080, 120.000],
  ["M7", 545.080, 144.000],
  ["M7", 545.080, 168.000],
  ["M7", 545.080, 192.000],
  ["M7", 545.080, 216.000],
  ["M7", 545.080, 240.000],
  ["M7", 566.680, 24.000],
  ["M7", 566.680, 48.000],
  ["M7", 566.680, 72.000],
  ["M7", 566.680, 96.000],
  ["M7", 566.680, 120.000],
  ["M7", 566.680, 144.000],
  ["M7", 566.680, 168.000],
  ["M7", 566.680, 192.000],
  ["M7", 566.680, 216.000],
  ["M7", 566.680, 240.000],
  ["M7", 588.280, 24.000],
  ["M7", 588.280, 48.000],
  ["M7", 588.280, 72.000],
  ["M7", 588.280, 96.000],
  ["M7", 588.280, 120.000],
  ["M7", 588.280, 144.000],
  ["M7", 588.280, 168.000],
  ["M7", 588.280, 192.000],
  ["M7", 588.280, 216.000],
  ["M7", 588.280, 240.000],
  ["M7", 609.880, 24.000],
  ["M7", 609.880, 48.000],
  ["M7", 609.880, 72.000],
  ["M7", 609.880, 96.000],
  ["M7", 609.880, 120.000],
  ["M7", 609.880, 144.000],
  ["M7", 609.880, 168.000],
  ["M7", 609.880, 192.000],
  ["M7", 609.880, 216.000],
  ["M7", 609.880, 240.000],
  ["M7", 631.480, 24.000],
  ["M7", 631.480, 48.000],
  ["M7", 631.480, 72.000],
  ["M7", 631.480, 96.000],
  ["M7", 631.480, 120.000],
  ["M7", 631.480, 144.000],
  ["M7", 631.480, 168.000],
  ["M7", 631.480, 192.000],
  ["M7", 631.480, 216.000],
  ["M7", 631.480, 240.000],
  ["M7", 653.080, 24.000],
  ["M7", 653.080, 48.000],
  ["M7", 653.080, 72.000],
  ["M7", 653.080, 96.000],
  ["M7", 653.080, 120.000],
  ["M7", 653.080, 144.000],
  ["M7", 653.080, 168.000],
  ["M7", 653.080, 192.000],
  ["M7", 653.080, 216.000],
  ["M7", 653.080, 240.000],
  ["M7", 674.680, 24.000],
  ["M7", 674.680, 48.000],
  ["M7", 674.680, 72.000],
  ["M7", 674.680, 96.000],
  ["M7", 674.680, 120.000],
  ["M7", 674.680, 144.000],
  ["M7", 674.680, 168.000],
  ["M7", 674.680, 192.000],
  ["M7", 674.680, 216.000],
  ["M7", 674.680, 240.000],
  ["M7", 687.632, 72.000],
  ["M7", 687.632, 96.000],
  ["M7", 687.632, 120.000],
  ["M7", 687.632, 144.000],
  ["M7", 687.632, 168.000],
  ["M7", 687.632, 192.000],
  ["M7", 687.632, 216.000],
  ["M7", 687.632, 240.000],
  ["M7", 696.280, 24.000],
  ["M7", 696.280, 48.000],
  ["M7", 696.280, 72.000],
  ["M7", 696.280, 96.000],
  ["M7", 696.280, 120.000],
  ["M7", 696.280, 144.000],
  ["M7", 696.280, 168.000],
  ["M7", 696.280, 192.000],
  ["M7", 696.280, 216.000],
  ["M7", 696.280, 240.000],
  ["M7", 717.880, 24.000],
  ["M7", 717.880, 48.000],
  ["M7", 717.880, 72.000],
  ["M7", 717.880, 96.000],
  ["M7", 717.880, 120.000],
  ["M7", 717.880, 144.000],
  ["M7", 717.880, 168.000],
  ["M7", 717.880, 192.000],
  ["M7", 717.880, 216.000],
  ["M7", 717.880, 240.000],
  ["M7", 739.480, 24.000],
  ["M7", 739.480, 48.000],
  ["M7", 739.480, 72.000],
  ["M7", 739.480, 96.000],
  ["M7", 739.480, 120.000],
  ["M7", 739.480, 144.000],
  ["M7", 739.480, 168.000],
  ["M7", 739.480, 192.000],
  ["M7", 739.480, 216.000],
  ["M7", 739.480, 240.000],
  ["M7", 761.080, 24.000],
  ["M7", 761.080, 48.000],
  ["M7", 761.080, 72.000],
  ["M7", 761.080, 96.000],
  ["M7", 761.080, 120.000],
  ["M7", 761.080, 144.000],
  ["M7", 761.080, 168.000],
  ["M7", 761.080, 192.000],
  ["M7", 761.080, 216.000],
  ["M7", 761.080, 240.000],
  ["M7", 782.680, 24.000],
  ["M7", 782.680, 48.000],
  ["M7", 782.680, 72.000],
  ["M7", 782.680, 96.000],
  ["M7", 782.680, 120.000],
  ["M7", 782.680, 144.000],
  ["M7", 782.680, 168.000],
  ["M7", 782.680, 192.000],
  ["M7", 782.680, 216.000],
  ["M7", 782.680, 240.000],
  ["M7", 804.280, 24.000],
  ["M7", 804.280, 48.000],
  ["M7", 804.280, 72.000],
  ["M7", 804.280, 96.000],
  ["M7", 804.280, 120.000],
  ["M7", 804.280, 144.000],
  ["M7", 804.280, 168.000],
  ["M7", 804.280, 192.000],
  ["M7", 804.280, 216.000],
  ["M7", 804.280, 240.000],
  ["M7", 825.880, 24.000],
  ["M7", 825.880, 48.000],
  ["M7", 825.880, 72.000],
  ["M7", 825.880, 96.000],
  ["M7", 825.880, 120.000],
  ["M7", 825.880, 144.000],
  ["M7", 825.880, 168.000],
  ["M7", 825.880, 192.000],
  ["M7", 825.880, 216.000],
  ["M7", 825.880, 240.000],
  ["M7", 847.480, 24.000],
  ["M7", 847.480, 48.000],
  ["M7", 847.480, 72.000],
  ["M7", 847.480, 96.000],
  ["M7", 847.480, 120.000],
  ["M7", 847.480, 144.000],
  ["M7", 847.480, 168.000],
  ["M7", 847.480, 192.000],
  ["M7", 847.480, 216.000],
  ["M7", 847.480, 240.000],
  ["M7", 869.080, 24.000],
  ["M7", 869.080, 48.000],
  ["M7", 869.080, 72.000],
  ["M7", 869.080, 96.000],
  ["M7", 869.080, 120.000],
  ["M7", 869.080, 144.000],
  ["M7", 869.080, 168.000],
  ["M7", 869.080, 192.000],
  ["M7", 869.080, 216.000],
  ["M7", 869.080, 240.000],
  ["M7", 890.680, 24.000],
  ["M7", 890.680, 48.000],
  ["M7", 890.680, 72.000],
  ["M7", 890.680, 96.000],
  ["M7", 890.680, 120.000],
  ["M7", 890.680, 144.000],
  ["M7", 890.680, 168.000],
  ["M7", 890.680, 192.000],
  ["M7", 890.680, 216.000],
  ["M7", 890.680, 240.000],
  ["M7", 912.280, 24.000],
  ["M7", 912.280, 48.000],
  ["M7", 912.280, 72.000],
  ["M7", 912.280, 96.000],
  ["M7", 912.280, 120.000],
  ["M7", 912.280, 144.000],
  ["M7", 912.280, 168.000],
  ["M7", 912.280, 192.000],
  ["M7", 912.280, 216.000],
  ["M7", 912.280, 240.000],
]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/calvert_l2c_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/calvert_l2c_shift.sdc"]

# Hardened bank, placed four times. The abstract and Liberty files are the
# copies of the routed bank's views that the top's layout read, and the GDS
# is the one that the bank's own sign-off judges.
[[macro]]
name = "l2c_bank"
lef  = "build/calvert_l2c/bank/l2c_bank.lef"
gds  = "build/l2c_bank/results/asap7/l2c_bank/base/6_final.gds"
lib  = { slow = "build/calvert_l2c/bank/l2c_bank_SS.lib", typical = "build/calvert_l2c/bank/l2c_bank_TT.lib", fast = "build/calvert_l2c/bank/l2c_bank_FF.lib" }

# SRAMs of the bank and of the top, with the project's own models
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/l2c_fault_pkg.sv", "tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/l2c_fault_pkg.sv", "tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/l2c_fault_pkg.sv", "tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# Register-port crossing
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request"]
reason = "the register request crosses from reg_clk to clk through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.core_ack"]
reason = "the acknowledge crosses from clk to reg_clk through u_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_we", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "held while the request is high, taken in clk only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_data"]
reason = "held while the acknowledge is high, taken in reg_clk only after the synchronized acknowledge rises"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted asynchronously and released through l2c_reset_sync in their own domains"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "held inactive by the tester while the chains shift"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement; the RTL holds the top's scan_out bits low"

# Register write data
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above 15, and a write to a counter clears it whatever the data, so the upper half of the write data is ignored as the interface datasheet's register map states"
