include = "signoff/ulcomb_part.limits.toml"
design = "designs/ulcomb_part.json"

[files]
synth = "build/ulcomb_part/synth/ulcomb_part.v"
def = "build/ulcomb_part/final/ulcomb_part.def"
gds = "build/ulcomb_part/final/ulcomb_part.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ulcomb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulcomb_part_shift.sdc"]
