include = "signoff/katherine_dtl.limits.toml"
design = "designs/katherine_dtl.json"

[files]
synth = "build/katherine_dtl/synth.v"
def = "build/katherine_dtl/final.def"
gds = "build/katherine_dtl/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/katherine_dtl_func.sdc"]

[[mode]]
name = "idle"
sdc = ["constraints/katherine_dtl_idle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/katherine_dtl_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "dtl_partition"
lef = "build/dtl_partition/dtl_partition.lef"
gds = "build/dtl_partition/final.gds"
lib = { slow = "build/dtl_partition/dtl_partition_SS.lib", typical = "build/dtl_partition/dtl_partition_TT.lib", fast = "build/dtl_partition/dtl_partition_FF.lib" }
