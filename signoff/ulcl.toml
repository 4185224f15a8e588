include = "signoff/ulcl.limits.toml"
design = "design.json"

# Tool time-outs for a flat block of 100,000 cells and 23 macros
patience = 3

# The flow's work folder, which another run can give with -D work=FOLDER
[vars]
work = "build/ulcl"
# The flow variant of the final database: base, eco after the ECO on the routed database (make eco),
# or fix after the fix round on the ECO's database (make fix)
variant = "base"

[files]
synth = "$work/results/asap7/ulcl/base/1_2_yosys.v"
odb = "$work/results/asap7/ulcl/$variant/6_final.odb"
gds = "$work/results/asap7/ulcl/$variant/6_final.gds"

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

[[allow]]
what = "constant_output"
names = ["hdr_out_delta[0]", "hdr_out_delta[1]", "s_axi_bresp", "s_axi_rresp"]
reason = "the displacement is a whole number of 4-byte words, so its two low bits are 0, and every AXI4-Lite response is OKAY (ULCL slice interface, ports)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is to a whole 32-bit register, so the two low address bits are ignored (ULCL slice interface, registers)"

[power]
workload = "test=workload"
# Full load only, between the first header offered and the last beat taken
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
