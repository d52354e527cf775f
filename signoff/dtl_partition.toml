include = "signoff/dtl_partition.limits.toml"
design = "designs/dtl_partition.json"

[files]
synth = "build/dtl_partition/synth.v"
def = "build/dtl_partition/final.def"
gds = "build/dtl_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtl_partition_func.sdc"]

[[mode]]
name = "idle"
sdc = ["constraints/dtl_partition_idle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtl_partition_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]
