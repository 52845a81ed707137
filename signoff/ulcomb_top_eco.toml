# The top after the late change: its own layout is the frozen one, and the partitions
# are the changed partition's views and GDS
include = "signoff/ulcomb_top.limits.toml"
design = "designs/ulcomb_top_eco.json"

# The top is synthesized with the partitions as black boxes, so its netlist is unchanged.
[files]
synth = "build/ulcomb_top/synth/ulcomb_top.v"
def = "build/ulcomb_top/final/ulcomb_top.def"
gds = "build/ulcomb_top_eco/final/ulcomb_top.gds"

# Nothing of the top's own changes: cells, places, clock tree, ports and every wire.
[frozen]
start = "build/ulcomb_top/final/ulcomb_top.def"
keep = ["netlist", "ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the late change stays inside the partition, whose outline, pins and views at its edge are unchanged, so the top keeps its frozen layout"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The changed partition, judged by its own configuration's run
[[macro]]
name = "ulcomb_part"
lef = "build/ulcomb_part_eco/abstract/ulcomb_part.lef"
gds = "build/ulcomb_part_eco/final/ulcomb_part.gds"
lib = { slow = "build/ulcomb_part_eco/abstract/ulcomb_part_SS.lib", typical = "build/ulcomb_part_eco/abstract/ulcomb_part_TT.lib", fast = "build/ulcomb_part_eco/abstract/ulcomb_part_FF.lib" }
report = "build/signoff/ulcomb_part_eco/report.json"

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

# Configuration and status handshakes between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_ack", "u_cfg_sync.config_toggle", "u_cfg_sync.status_ack", "u_cfg_sync.status_toggle"]
reason = "handshake toggles, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.config_hold"]
to = ["u_cfg_sync.core_config"]
reason = "configuration word held on pclk until its toggle has passed the clk synchronizer; core_config loads only when the synchronized toggle differs from config_ack"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.status_hold"]
to = ["u_cfg_sync.apb_status"]
reason = "status word held on clk until its toggle has passed the pclk synchronizer; apb_status loads only when the synchronized toggle differs from status_ack"

# Chain 0 runs from the APB flops through the lockup latch into u_part0
[[crossing]]
scheme = "other"
from = ["scan_lockup_0"]
to = ["u_part0.scan_in"]
modes = ["func"]
reason = "scan path only: u_part0 samples scan_in with scan_en high, which func mode never does; shift mode times the junction with both clocks from one tester clock"

# The scan junction from the pclk flops to the clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch on pclk at the head of chain 0, where the APB flops hand on to clk flops in shift mode"

# Bumps on a 50 um pitch for each rail, 16 um pads over the M9 straps. Each memory is
# counted at 3 mW on top of its own figure, so never at less than 3 mW.
# Feed points written by flow/ulcomb_top/bumps.tcl (make top-bumps) from the routed DEF.
[power]
macro_mw.fakeram_256x64 = 3.0
sources.VDD = [
    ["M9", 21.780, 9.045], ["M9", 21.780, 13.045], ["M9", 21.780, 17.045], ["M9", 21.780, 21.045],
    ["M9", 71.780, 9.045], ["M9", 71.780, 13.045], ["M9", 71.780, 17.045], ["M9", 71.780, 21.045],
    ["M9", 121.780, 9.045], ["M9", 121.780, 13.045], ["M9", 121.780, 17.045], ["M9", 121.780, 21.045],
    ["M9", 171.780, 9.045], ["M9", 171.780, 13.045], ["M9", 171.780, 17.045], ["M9", 171.780, 21.045],
    ["M9", 221.780, 9.045], ["M9", 221.780, 13.045], ["M9", 221.780, 17.045], ["M9", 221.780, 21.045],
    ["M9", 271.780, 9.045], ["M9", 271.780, 13.045], ["M9", 271.780, 17.045], ["M9", 271.780, 21.045],
    ["M9", 321.780, 9.045], ["M9", 321.780, 13.045], ["M9", 321.780, 17.045], ["M9", 321.780, 21.045],
    ["M9", 371.780, 9.045], ["M9", 371.780, 13.045], ["M9", 371.780, 17.045], ["M9", 371.780, 21.045],
    ["M9", 421.780, 9.045], ["M9", 421.780, 13.045], ["M9", 421.780, 17.045], ["M9", 421.780, 21.045],
    ["M9", 471.780, 9.045], ["M9", 471.780, 13.045], ["M9", 471.780, 17.045], ["M9", 471.780, 21.045],
    ["M9", 521.780, 9.045], ["M9", 521.780, 13.045], ["M9", 521.780, 17.045], ["M9", 521.780, 21.045],
    ["M9", 571.780, 9.045], ["M9", 571.780, 13.045], ["M9", 571.780, 17.045], ["M9", 571.780, 21.045],
    ["M9", 621.780, 9.045], ["M9", 621.780, 13.045], ["M9", 621.780, 17.045], ["M9", 621.780, 21.045],
    ["M9", 671.780, 9.045], ["M9", 671.780, 13.045], ["M9", 671.780, 17.045], ["M9", 671.780, 21.045],
    ["M9", 721.780, 9.045], ["M9", 721.780, 13.045], ["M9", 721.780, 17.045], ["M9", 721.780, 21.045],
    ["M9", 771.780, 9.045], ["M9", 771.780, 13.045], ["M9", 771.780, 17.045], ["M9", 771.780, 21.045],
    ["M9", 821.780, 9.045], ["M9", 821.780, 13.045], ["M9", 821.780, 17.045], ["M9", 821.780, 21.045],
    ["M9", 871.780, 9.045], ["M9", 871.780, 13.045], ["M9", 871.780, 17.045], ["M9", 871.780, 21.045],
    ["M9", 46.780, 59.045], ["M9", 46.780, 63.045], ["M9", 46.780, 67.045], ["M9", 46.780, 71.045],
    ["M9", 96.780, 59.045], ["M9", 96.780, 63.045], ["M9", 96.780, 67.045], ["M9", 96.780, 71.045],
    ["M9", 146.780, 59.045], ["M9", 146.780, 63.045], ["M9", 146.780, 67.045], ["M9", 146.780, 71.045],
    ["M9", 196.780, 59.045], ["M9", 196.780, 63.045], ["M9", 196.780, 67.045], ["M9", 196.780, 71.045],
    ["M9", 246.780, 59.045], ["M9", 246.780, 63.045], ["M9", 246.780, 67.045], ["M9", 246.780, 71.045],
    ["M9", 296.780, 59.045], ["M9", 296.780, 63.045], ["M9", 296.780, 67.045], ["M9", 296.780, 71.045],
    ["M9", 346.780, 59.045], ["M9", 346.780, 63.045], ["M9", 346.780, 67.045], ["M9", 346.780, 71.045],
    ["M9", 396.780, 59.045], ["M9", 396.780, 63.045], ["M9", 396.780, 67.045], ["M9", 396.780, 71.045],
    ["M9", 446.780, 59.045], ["M9", 446.780, 63.045], ["M9", 446.780, 67.045], ["M9", 446.780, 71.045],
    ["M9", 496.780, 59.045], ["M9", 496.780, 63.045], ["M9", 496.780, 67.045], ["M9", 496.780, 71.045],
    ["M9", 546.780, 59.045], ["M9", 546.780, 63.045], ["M9", 546.780, 67.045], ["M9", 546.780, 71.045],
    ["M9", 596.780, 59.045], ["M9", 596.780, 63.045], ["M9", 596.780, 67.045], ["M9", 596.780, 71.045],
    ["M9", 646.780, 59.045], ["M9", 646.780, 63.045], ["M9", 646.780, 67.045], ["M9", 646.780, 71.045],
    ["M9", 696.780, 59.045], ["M9", 696.780, 63.045], ["M9", 696.780, 67.045], ["M9", 696.780, 71.045],
    ["M9", 746.780, 59.045], ["M9", 746.780, 63.045], ["M9", 746.780, 67.045], ["M9", 746.780, 71.045],
    ["M9", 796.780, 59.045], ["M9", 796.780, 63.045], ["M9", 796.780, 67.045], ["M9", 796.780, 71.045],
    ["M9", 846.780, 59.045], ["M9", 846.780, 63.045], ["M9", 846.780, 67.045], ["M9", 846.780, 71.045],
    ["M9", 21.780, 109.045], ["M9", 21.780, 113.045], ["M9", 21.780, 117.045], ["M9", 21.780, 121.045],
    ["M9", 71.780, 109.045], ["M9", 71.780, 113.045], ["M9", 71.780, 117.045], ["M9", 71.780, 121.045],
    ["M9", 121.780, 109.045], ["M9", 121.780, 113.045], ["M9", 121.780, 117.045], ["M9", 121.780, 121.045],
    ["M9", 171.780, 109.045], ["M9", 171.780, 113.045], ["M9", 171.780, 117.045], ["M9", 171.780, 121.045],
    ["M9", 221.780, 109.045], ["M9", 221.780, 113.045], ["M9", 221.780, 117.045], ["M9", 221.780, 121.045],
    ["M9", 271.780, 109.045], ["M9", 271.780, 113.045], ["M9", 271.780, 117.045], ["M9", 271.780, 121.045],
    ["M9", 321.780, 109.045], ["M9", 321.780, 113.045], ["M9", 321.780, 117.045], ["M9", 321.780, 121.045],
    ["M9", 371.780, 109.045], ["M9", 371.780, 113.045], ["M9", 371.780, 117.045], ["M9", 371.780, 121.045],
    ["M9", 421.780, 109.045], ["M9", 421.780, 113.045], ["M9", 421.780, 117.045], ["M9", 421.780, 121.045],
    ["M9", 471.780, 109.045], ["M9", 471.780, 113.045], ["M9", 471.780, 117.045], ["M9", 471.780, 121.045],
    ["M9", 521.780, 109.045], ["M9", 521.780, 113.045], ["M9", 521.780, 117.045], ["M9", 521.780, 121.045],
    ["M9", 571.780, 109.045], ["M9", 571.780, 113.045], ["M9", 571.780, 117.045], ["M9", 571.780, 121.045],
    ["M9", 621.780, 109.045], ["M9", 621.780, 113.045], ["M9", 621.780, 117.045], ["M9", 621.780, 121.045],
    ["M9", 671.780, 109.045], ["M9", 671.780, 113.045], ["M9", 671.780, 117.045], ["M9", 671.780, 121.045],
    ["M9", 721.780, 109.045], ["M9", 721.780, 113.045], ["M9", 721.780, 117.045], ["M9", 721.780, 121.045],
    ["M9", 771.780, 109.045], ["M9", 771.780, 113.045], ["M9", 771.780, 117.045], ["M9", 771.780, 121.045],
    ["M9", 821.780, 109.045], ["M9", 821.780, 113.045], ["M9", 821.780, 117.045], ["M9", 821.780, 121.045],
    ["M9", 871.780, 109.045], ["M9", 871.780, 113.045], ["M9", 871.780, 117.045], ["M9", 871.780, 121.045],
    ["M9", 46.780, 159.045], ["M9", 46.780, 163.045], ["M9", 46.780, 167.045], ["M9", 46.780, 171.045],
    ["M9", 96.780, 159.045], ["M9", 96.780, 163.045], ["M9", 96.780, 167.045], ["M9", 96.780, 171.045],
    ["M9", 146.780, 159.045], ["M9", 146.780, 163.045], ["M9", 146.780, 167.045], ["M9", 146.780, 171.045],
    ["M9", 196.780, 159.045], ["M9", 196.780, 163.045], ["M9", 196.780, 167.045], ["M9", 196.780, 171.045],
    ["M9", 246.780, 159.045], ["M9", 246.780, 163.045], ["M9", 246.780, 167.045], ["M9", 246.780, 171.045],
    ["M9", 296.780, 159.045], ["M9", 296.780, 163.045], ["M9", 296.780, 167.045], ["M9", 296.780, 171.045],
    ["M9", 346.780, 159.045], ["M9", 346.780, 163.045], ["M9", 346.780, 167.045], ["M9", 346.780, 171.045],
    ["M9", 396.780, 159.045], ["M9", 396.780, 163.045], ["M9", 396.780, 167.045], ["M9", 396.780, 171.045],
    ["M9", 446.780, 159.045], ["M9", 446.780, 163.045], ["M9", 446.780, 167.045], ["M9", 446.780, 171.045],
    ["M9", 496.780, 159.045], ["M9", 496.780, 163.045], ["M9", 496.780, 167.045], ["M9", 496.780, 171.045],
    ["M9", 546.780, 159.045], ["M9", 546.780, 163.045], ["M9", 546.780, 167.045], ["M9", 546.780, 171.045],
    ["M9", 596.780, 159.045], ["M9", 596.780, 163.045], ["M9", 596.780, 167.045], ["M9", 596.780, 171.045],
    ["M9", 646.780, 159.045], ["M9", 646.780, 163.045], ["M9", 646.780, 167.045], ["M9", 646.780, 171.045],
    ["M9", 696.780, 159.045], ["M9", 696.780, 163.045], ["M9", 696.780, 167.045], ["M9", 696.780, 171.045],
    ["M9", 746.780, 159.045], ["M9", 746.780, 163.045], ["M9", 746.780, 167.045], ["M9", 746.780, 171.045],
    ["M9", 796.780, 159.045], ["M9", 796.780, 163.045], ["M9", 796.780, 167.045], ["M9", 796.780, 171.045],
    ["M9", 846.780, 159.045], ["M9", 846.780, 163.045], ["M9", 846.780, 167.045], ["M9", 846.780, 171.045],
]
sources.VSS = [
    ["M9", 43.580, 9.045], ["M9", 43.580, 13.045], ["M9", 43.580, 17.045], ["M9", 43.580, 21.045],
    ["M9", 93.580, 9.045], ["M9", 93.580, 13.045], ["M9", 93.580, 17.045], ["M9", 93.580, 21.045],
    ["M9", 143.580, 9.045], ["M9", 143.580, 13.045], ["M9", 143.580, 17.045], ["M9", 143.580, 21.045],
    ["M9", 193.580, 9.045], ["M9", 193.580, 13.045], ["M9", 193.580, 17.045], ["M9", 193.580, 21.045],
    ["M9", 243.580, 9.045], ["M9", 243.580, 13.045], ["M9", 243.580, 17.045], ["M9", 243.580, 21.045],
    ["M9", 293.580, 9.045], ["M9", 293.580, 13.045], ["M9", 293.580, 17.045], ["M9", 293.580, 21.045],
    ["M9", 343.580, 9.045], ["M9", 343.580, 13.045], ["M9", 343.580, 17.045], ["M9", 343.580, 21.045],
    ["M9", 393.580, 9.045], ["M9", 393.580, 13.045], ["M9", 393.580, 17.045], ["M9", 393.580, 21.045],
    ["M9", 443.580, 9.045], ["M9", 443.580, 13.045], ["M9", 443.580, 17.045], ["M9", 443.580, 21.045],
    ["M9", 493.580, 9.045], ["M9", 493.580, 13.045], ["M9", 493.580, 17.045], ["M9", 493.580, 21.045],
    ["M9", 543.580, 9.045], ["M9", 543.580, 13.045], ["M9", 543.580, 17.045], ["M9", 543.580, 21.045],
    ["M9", 593.580, 9.045], ["M9", 593.580, 13.045], ["M9", 593.580, 17.045], ["M9", 593.580, 21.045],
    ["M9", 643.580, 9.045], ["M9", 643.580, 13.045], ["M9", 643.580, 17.045], ["M9", 643.580, 21.045],
    ["M9", 693.580, 9.045], ["M9", 693.580, 13.045], ["M9", 693.580, 17.045], ["M9", 693.580, 21.045],
    ["M9", 743.580, 9.045], ["M9", 743.580, 13.045], ["M9", 743.580, 17.045], ["M9", 743.580, 21.045],
    ["M9", 793.580, 9.045], ["M9", 793.580, 13.045], ["M9", 793.580, 17.045], ["M9", 793.580, 21.045],
    ["M9", 843.580, 9.045], ["M9", 843.580, 13.045], ["M9", 843.580, 17.045], ["M9", 843.580, 21.045],
    ["M9", 18.580, 59.045], ["M9", 18.580, 63.045], ["M9", 18.580, 67.045], ["M9", 18.580, 71.045],
    ["M9", 68.580, 59.045], ["M9", 68.580, 63.045], ["M9", 68.580, 67.045], ["M9", 68.580, 71.045],
    ["M9", 118.580, 59.045], ["M9", 118.580, 63.045], ["M9", 118.580, 67.045], ["M9", 118.580, 71.045],
    ["M9", 168.580, 59.045], ["M9", 168.580, 63.045], ["M9", 168.580, 67.045], ["M9", 168.580, 71.045],
    ["M9", 218.580, 59.045], ["M9", 218.580, 63.045], ["M9", 218.580, 67.045], ["M9", 218.580, 71.045],
    ["M9", 268.580, 59.045], ["M9", 268.580, 63.045], ["M9", 268.580, 67.045], ["M9", 268.580, 71.045],
    ["M9", 318.580, 59.045], ["M9", 318.580, 63.045], ["M9", 318.580, 67.045], ["M9", 318.580, 71.045],
    ["M9", 368.580, 59.045], ["M9", 368.580, 63.045], ["M9", 368.580, 67.045], ["M9", 368.580, 71.045],
    ["M9", 418.580, 59.045], ["M9", 418.580, 63.045], ["M9", 418.580, 67.045], ["M9", 418.580, 71.045],
    ["M9", 468.580, 59.045], ["M9", 468.580, 63.045], ["M9", 468.580, 67.045], ["M9", 468.580, 71.045],
    ["M9", 518.580, 59.045], ["M9", 518.580, 63.045], ["M9", 518.580, 67.045], ["M9", 518.580, 71.045],
    ["M9", 568.580, 59.045], ["M9", 568.580, 63.045], ["M9", 568.580, 67.045], ["M9", 568.580, 71.045],
    ["M9", 618.580, 59.045], ["M9", 618.580, 63.045], ["M9", 618.580, 67.045], ["M9", 618.580, 71.045],
    ["M9", 668.580, 59.045], ["M9", 668.580, 63.045], ["M9", 668.580, 67.045], ["M9", 668.580, 71.045],
    ["M9", 718.580, 59.045], ["M9", 718.580, 63.045], ["M9", 718.580, 67.045], ["M9", 718.580, 71.045],
    ["M9", 768.580, 59.045], ["M9", 768.580, 63.045], ["M9", 768.580, 67.045], ["M9", 768.580, 71.045],
    ["M9", 818.580, 59.045], ["M9", 818.580, 63.045], ["M9", 818.580, 67.045], ["M9", 818.580, 71.045],
    ["M9", 868.580, 59.045], ["M9", 868.580, 63.045], ["M9", 868.580, 67.045], ["M9", 868.580, 71.045],
    ["M9", 43.580, 109.045], ["M9", 43.580, 113.045], ["M9", 43.580, 117.045], ["M9", 43.580, 121.045],
    ["M9", 93.580, 109.045], ["M9", 93.580, 113.045], ["M9", 93.580, 117.045], ["M9", 93.580, 121.045],
    ["M9", 143.580, 109.045], ["M9", 143.580, 113.045], ["M9", 143.580, 117.045], ["M9", 143.580, 121.045],
    ["M9", 193.580, 109.045], ["M9", 193.580, 113.045], ["M9", 193.580, 117.045], ["M9", 193.580, 121.045],
    ["M9", 243.580, 109.045], ["M9", 243.580, 113.045], ["M9", 243.580, 117.045], ["M9", 243.580, 121.045],
    ["M9", 293.580, 109.045], ["M9", 293.580, 113.045], ["M9", 293.580, 117.045], ["M9", 293.580, 121.045],
    ["M9", 343.580, 109.045], ["M9", 343.580, 113.045], ["M9", 343.580, 117.045], ["M9", 343.580, 121.045],
    ["M9", 393.580, 109.045], ["M9", 393.580, 113.045], ["M9", 393.580, 117.045], ["M9", 393.580, 121.045],
    ["M9", 443.580, 109.045], ["M9", 443.580, 113.045], ["M9", 443.580, 117.045], ["M9", 443.580, 121.045],
    ["M9", 493.580, 109.045], ["M9", 493.580, 113.045], ["M9", 493.580, 117.045], ["M9", 493.580, 121.045],
    ["M9", 543.580, 109.045], ["M9", 543.580, 113.045], ["M9", 543.580, 117.045], ["M9", 543.580, 121.045],
    ["M9", 593.580, 109.045], ["M9", 593.580, 113.045], ["M9", 593.580, 117.045], ["M9", 593.580, 121.045],
    ["M9", 643.580, 109.045], ["M9", 643.580, 113.045], ["M9", 643.580, 117.045], ["M9", 643.580, 121.045],
    ["M9", 693.580, 109.045], ["M9", 693.580, 113.045], ["M9", 693.580, 117.045], ["M9", 693.580, 121.045],
    ["M9", 743.580, 109.045], ["M9", 743.580, 113.045], ["M9", 743.580, 117.045], ["M9", 743.580, 121.045],
    ["M9", 793.580, 109.045], ["M9", 793.580, 113.045], ["M9", 793.580, 117.045], ["M9", 793.580, 121.045],
    ["M9", 843.580, 109.045], ["M9", 843.580, 113.045], ["M9", 843.580, 117.045], ["M9", 843.580, 121.045],
    ["M9", 18.580, 159.045], ["M9", 18.580, 163.045], ["M9", 18.580, 167.045], ["M9", 18.580, 171.045],
    ["M9", 68.580, 159.045], ["M9", 68.580, 163.045], ["M9", 68.580, 167.045], ["M9", 68.580, 171.045],
    ["M9", 118.580, 159.045], ["M9", 118.580, 163.045], ["M9", 118.580, 167.045], ["M9", 118.580, 171.045],
    ["M9", 168.580, 159.045], ["M9", 168.580, 163.045], ["M9", 168.580, 167.045], ["M9", 168.580, 171.045],
    ["M9", 218.580, 159.045], ["M9", 218.580, 163.045], ["M9", 218.580, 167.045], ["M9", 218.580, 171.045],
    ["M9", 268.580, 159.045], ["M9", 268.580, 163.045], ["M9", 268.580, 167.045], ["M9", 268.580, 171.045],
    ["M9", 318.580, 159.045], ["M9", 318.580, 163.045], ["M9", 318.580, 167.045], ["M9", 318.580, 171.045],
    ["M9", 368.580, 159.045], ["M9", 368.580, 163.045], ["M9", 368.580, 167.045], ["M9", 368.580, 171.045],
    ["M9", 418.580, 159.045], ["M9", 418.580, 163.045], ["M9", 418.580, 167.045], ["M9", 418.580, 171.045],
    ["M9", 468.580, 159.045], ["M9", 468.580, 163.045], ["M9", 468.580, 167.045], ["M9", 468.580, 171.045],
    ["M9", 518.580, 159.045], ["M9", 518.580, 163.045], ["M9", 518.580, 167.045], ["M9", 518.580, 171.045],
    ["M9", 568.580, 159.045], ["M9", 568.580, 163.045], ["M9", 568.580, 167.045], ["M9", 568.580, 171.045],
    ["M9", 618.580, 159.045], ["M9", 618.580, 163.045], ["M9", 618.580, 167.045], ["M9", 618.580, 171.045],
    ["M9", 668.580, 159.045], ["M9", 668.580, 163.045], ["M9", 668.580, 167.045], ["M9", 668.580, 171.045],
    ["M9", 718.580, 159.045], ["M9", 718.580, 163.045], ["M9", 718.580, 167.045], ["M9", 718.580, 171.045],
    ["M9", 768.580, 159.045], ["M9", 768.580, 163.045], ["M9", 768.580, 167.045], ["M9", 768.580, 171.045],
    ["M9", 818.580, 159.045], ["M9", 818.580, 163.045], ["M9", 818.580, 167.045], ["M9", 818.580, 171.045],
    ["M9", 868.580, 159.045], ["M9", 868.580, 163.045], ["M9", 868.580, 167.045], ["M9", 868.580, 171.045],
]

# Write-data bits above every register's fields
[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB write-data bits that no register field takes: COMP uses bits 8 and 4:0, GROUP 3:0, SCALE 4:0"
