# Sign-off configuration of acc_engine, revision A0
include = "signoff/acc_engine.limits.toml"
design = "design.json"
patience = 4

[vars]
power_run = "workload"

[files]
synth = "build/flow/results/asap7/acc_engine/base/1_synth.v"
odb = "build/flow/results/asap7/acc_engine/base/6_final.odb"
gds = "build/flow/results/asap7/acc_engine/base/6_final.gds"

# SRAM macros: the kit's views, our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# The power run is the workload; -D power_run=idle measures the idle run's window instead
[power]
workload = "test=$power_run"
from_ns = "${power_run}_from_ns"
to_ns = "${power_run}_to_ns"
