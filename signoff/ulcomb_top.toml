include = "signoff/ulcomb_top.limits.toml"
design = "designs/ulcomb_top.json"

[files]
synth = "build/ulcomb_top/synth/ulcomb_top.v"
def = "build/ulcomb_top/final/ulcomb_top.def"
gds = "build/ulcomb_top/final/ulcomb_top.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "ulcomb_part"
lef = "build/ulcomb_part/abstract/ulcomb_part.lef"
gds = "build/ulcomb_part/final/ulcomb_part.gds"
lib = { slow = "build/ulcomb_part/abstract/ulcomb_part_SS.lib", typical = "build/ulcomb_part/abstract/ulcomb_part_TT.lib", fast = "build/ulcomb_part/abstract/ulcomb_part_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ulcomb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulcomb_top_shift.sdc"]

# Scan ports: half a functional cycle, and half the tester cycle in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.339]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.339]
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 5.0

# Functional ports in shift keep their functional budgets
[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "lyr_*"
modes = ["shift"]
output_ns = [0.0, 0.340]
load_ff = 5.0

[[timing.port]]
name = "bfw_*"
modes = ["shift"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and mode pins: the outside driver alone
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

# Scan stitching and the top's own segment are added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Raw resets reach only the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in each domain by the reset synchronizer"
