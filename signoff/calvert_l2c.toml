# calvert_l2c: the slice top's sign-off configuration.

include = "signoff/calvert_l2c.limits.toml"
design  = "designs/calvert_l2c.json"

[files]
synth = "build/calvert_l2c/synth/calvert_l2c.v"
def   = "build/calvert_l2c/views/calvert_l2c_final.def"
gds   = "build/calvert_l2c/results/asap7/calvert_l2c/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/calvert_l2c_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/calvert_l2c_shift.sdc"]

# Hardened bank, placed four times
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
