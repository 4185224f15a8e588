include = "signoff/ulcl.limits.toml"
design = "design.json"

# Tool time-outs for a flat block of 100,000 cells and 23 macros
patience = 3

# The flow's work folder, which another run can give with -D work=FOLDER
[vars]
work = "build/ulcl"

[files]
synth = "$work/results/asap7/ulcl/base/1_2_yosys.v"
odb = "$work/results/asap7/ulcl/base/6_final.odb"
gds = "$work/results/asap7/ulcl/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ulcl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ulcl_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after placement"

[power]
workload = "test=workload"
# Full load only, between the first header offered and the last beat taken
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
