# l2c_bank_wake: the bank partition's sign-off configuration, early-wake
# revision at 1.06 GHz.

include = "signoff/l2c_bank_eco.limits.toml"
name    = "l2c_bank_wake"

# The bank's function is that of the 1.06 GHz revision, so its design file is
# a copy of designs/l2c_bank_eco.json.
design  = "designs/l2c_bank_wake.json"

# A layout built under another BUILD_ROOT is judged with -D wake_build=PATH,
# -D eco_build=PATH and -D base_build=PATH, and an --out of its own.
[vars]
base_build = "build/l2c_bank"
eco_build  = "build/l2c_bank_eco"
wake_build = "build/l2c_bank_wake"

# The rounds keep the base netlist's logic, so synthesis is the base's
[files]
synth = "$base_build/synth/l2c_bank.v"
def   = "$wake_build/views/l2c_bank_final.def"
gds   = "$wake_build/results/asap7/l2c_bank/base/6_final.gds"

# Frozen: the spare round starts from the 1.06 GHz revision's routed bank and
# only adds cells in free sites. The spare flip-flops count as added
# registers for the logic check, so the spares are excepted.
[frozen]
start  = "$eco_build/views/l2c_bank_final.def"
keep   = ["ports", "logic", "pins", "pin_order", "outline", "placement"]
except = ["spare_*"]
reason = "the early-wake revision adds spare cells, inputs tied low and outputs open, to the 1.06 GHz revision's routed bank, whose logic, pins, outline and placement stay frozen"

# Power: no sources are listed, so each supply is fed over the bank's own
# pins on M6, which the top's M7 straps join.

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/l2c_bank_func.sdc"]
vars = { CLK_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc  = ["constraints/l2c_bank_shift.sdc"]
vars = { CLK_PERIOD_PS = "943" }

# Port budgets, functional mode, as shares of the core clock period. The top
# owns the share outside the bank; the derivation is in the bank's SDC.
[[timing.port]]
name       = ["req_*", "wbus_data*", "standby", "rst_n"]
modes      = ["func"]
input_pct  = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["rsl_*", "idle", "init_done"]
modes      = ["func"]
output_pct = [0, 50]
load_ff    = 5.0

[[timing.port]]
name       = ["rd_*", "err_*"]
modes      = ["func"]
output_pct = [0, 40]
load_ff    = 5.0

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Clock, functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Every port, scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# SRAMs, with the project's own models
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/l2c_fault_pkg.sv", "tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/l2c_fault_pkg.sv", "tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/l2c_fault_pkg.sv", "tb/macros/fakeram7_64x256.sv"]

# Register files of the rest of the slice, which the bench simulates around
# the bank
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement; the RTL holds scan_out low"

# Bench at the bank's own ports: a reset of one edge with error beats pending
[[extra_bench]]
top      = "l2c_bank_tb"
files    = ["rtl/l2c_pkg.sv", "rtl/l2c_clock_gate.sv", "rtl/l2c_sram_tag.sv", "rtl/l2c_sram_data.sv",
            "rtl/l2c_sram_check.sv", "rtl/l2c_secded_encode.sv", "rtl/l2c_secded_decode.sv",
            "rtl/l2c_bank_plru.sv", "rtl/l2c_bank_lookup.sv", "rtl/l2c_bank.sv",
            "tb/macros/l2c_fault_pkg.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_256x32.sv",
            "tb/macros/fakeram7_64x256.sv", "tb/l2c_bank_tb.sv"]
plusargs = ["+test=reset_pulse"]
