# The partition of the derivative for one 50 MHz carrier: four lanes, saturating partial-sum add
include = "signoff/ulcomb_part.limits.toml"
design = "designs/ulcomb_part_lanes4.json"

[files]
synth = "build/ulcomb_part_lanes4/synth/ulcomb_part.v"
def = "build/ulcomb_part_lanes4/final/ulcomb_part.def"
gds = "build/ulcomb_part_lanes4/final/ulcomb_part.gds"

# A thirteenth run, beyond the twelve of the design file: one-cycle resets that cut a
# weight on its way into its bank, for the reset of each bank's write scheduler
[[extra_bench]]
top = "ulcomb_part_tb"
files = ["build/lanes4/source/tb/ulcomb_part_tb.sv"]
inc = ["build/lanes4/source/rtl/common"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_writes +seed=13 +psum=saturate"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ulcomb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulcomb_part_shift.sdc"]

# Partition budgets from the plan: 450 ps outside on the bundle, 400 ps on the write port
[[timing.port]]
name = "smp_in_*"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "psum_in_*"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "smp_out_*"
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = "psum_out_*"
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = "wr_*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Reset, registered once inside before it fans out
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# Scan ports: functional budgets in func, most of the tester cycle in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the synthesized flops after the floorplan and are stitched into sixteen chains after the first global placement"

# Each bank counts at no less than the 3 mW of the power plan, on top of what its
# typical-only Liberty charges, so the drop is an upper estimate.
[power]
macro_mw.fakeram_256x64 = 3.0
