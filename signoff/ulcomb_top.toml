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
