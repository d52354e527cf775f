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
model = ["tb/dtl_sram_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_data[63]"]
reason = "no configuration kind reads bit 63: calibration parity is formed in the partition and bits 31:24 of 1/a are ignored"

# partition ports face registers of the top a short wire away
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; test_mode opens every clock gate for shift"

# power and static drop at full load: the workload run's sustained readout,
# between the FIGURE lines that the bench prints around it
[power]
from_ns = "readout_start_ns"
to_ns = "readout_end_ns"
