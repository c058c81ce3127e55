# Coho-SCH top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Buffer-manager interfaces, adjacent neighbour
[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "gnt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# MAC credit returns, across the die
[[timing.port]]
name = "crd_*"
modes = ["func"]
input_ns = [0.0, 0.590]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload
[[goal]]
figure = "bench_grant_rate_permille"
min = 1000

[[goal]]
figure = "bench_idle_latency_cycles"
max = 14

# Outline fixed at RTL freeze: 698.112 x 319.410 um, about 2.2 to 1
[[goal]]
figure = "die_area_um2"
max = 223000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 2.1
max = 2.3
