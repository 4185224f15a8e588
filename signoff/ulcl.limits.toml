# ULCL slice limits

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR assumption for the macros
[power.macro_mw]
fakeram7_2048x39 = 5.0
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ctl_clk_out"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Header in, west
[[timing.port]]
name = "hdr_in_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Header out, east, a channel away
[[timing.port]]
name = "hdr_out_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite, south, against the forwarded control clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "pin"

# Clock, resets, scan and interrupt, south
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the workload run
[[goal]]
figure = "bench_header_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 19

# Outline fixed at RTL freeze: 3:2 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 122934
max = 122935
