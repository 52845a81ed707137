# The power recovery respin of the partition, judged against the released changed partition
include = "signoff/ulcomb_part_lp.limits.toml"
design = "designs/ulcomb_part_lp.json"

[files]
synth = "build/ulcomb_part_lp/synth/ulcomb_part.v"
def = "build/ulcomb_part_lp/final/ulcomb_part.def"
gds = "build/ulcomb_part_lp/final/ulcomb_part.gds"

# The respin is a drop-in under the released top: its ports, pins, their order and the
# outline stay those of the released changed partition. Placement and the clock tree are
# built anew, so they are not kept.
[frozen]
start = "build/ulcomb_part_eco/final/ulcomb_part.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the same RTL for lower power, which the released top takes in place of the changed partition, so its pins and outline stay where the top's wires and grid meet them"

# Logic power at most 90% of the released changed partition's, 31.40 mW in the power
# check of its configuration on its final layout (workload seed 1, saturating rule,
# 92.92 mW less 61.52 mW of banks), recorded in the respin's baseline run
[[goal]]
figure = "logic_power_mw"
max = 28.26

[[extra_bench]]
top = "ulcomb_part_tb"
files = ["build/ulcomb_part_lp/source/tb/ulcomb_part_tb.sv"]
inc = ["build/ulcomb_part_lp/source/rtl/common"]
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
