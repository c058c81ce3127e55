# Coho-SCH port partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline fixed at RTL freeze: 162.000 x 128.790 um, core sized for 53%
# starting utilization
[[goal]]
figure = "die_area_um2"
max = 20870
