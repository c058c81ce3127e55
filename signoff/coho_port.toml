include = "signoff/coho_port.limits.toml"
design = "designs/coho_port.json"

# The partition's build folder; another one (a saved run) by -D build=...
[vars]
build = "build/coho_port"

[files]
synth = "$build/orfs/results/asap7/coho_port/base/1_2_yosys.v"
odb = "$build/final/coho_port.odb"
gds = "$build/final/coho_port.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/coho_port.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/coho_port_scan.sdc"]

# Fields that the partition does not use (the Coho-SCH interface, Enqueue event
# and Grant word)
[[allow]]
what = "unread_input"
names = ["enq_data[49]", "enq_data[50]", "enq_data[51]", "enq_data[54]", "enq_data[55]", "enq_data[56]", "enq_data[57]", "enq_data[58]", "enq_data[59]", "enq_data[60]", "enq_data[61]", "enq_data[62]", "enq_data[63]"]
reason = "the top delivers each event to its port's partition by the port field [51:49], and bits [63:54] are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes synchronized from the top, so it has no reset synchronizer for test_mode to bypass; the port keeps the partitions' scan interface uniform"

[[allow]]
what = "constant_output"
names = ["gnt_data[24]", "gnt_data[25]", "gnt_data[26]", "gnt_data[27]", "gnt_data[28]", "gnt_data[29]", "gnt_data[30]", "gnt_data[31]"]
reason = "bits [31:24] of the grant word are 0"

# Scan chains stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
stage = "layout"
reason = "the partition's eight scan chains are stitched by location after global placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# Partition port budgets: every port runs register to register with the top,
# and the top keeps 60% of the period for its register and channel wiring
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Supply feed points for IR: the crossings of the partition's M6 straps with the
# top's M7 straps over u_port0 (flow/coho_port/power_sources.tcl writes them)
[power]
sources.VDD = [
  ["M6", 4.648, 120.777],
  ["M6", 15.448, 120.777],
  ["M6", 26.248, 120.777],
  ["M6", 37.048, 120.777],
  ["M6", 47.848, 120.777],
  ["M6", 58.648, 120.777],
  ["M6", 69.448, 120.777],
  ["M6", 80.248, 120.777],
  ["M6", 91.048, 120.777],
  ["M6", 101.848, 120.777],
  ["M6", 112.648, 120.777],
  ["M6", 123.448, 120.777],
  ["M6", 134.248, 120.777],
  ["M6", 145.048, 120.777],
  ["M6", 155.848, 120.777],
  ["M6", 4.648, 115.377],
  ["M6", 15.448, 115.377],
  ["M6", 26.248, 115.377],
  ["M6", 37.048, 115.377],
  ["M6", 47.848, 115.377],
  ["M6", 58.648, 115.377],
  ["M6", 69.448, 115.377],
  ["M6", 80.248, 115.377],
  ["M6", 91.048, 115.377],
  ["M6", 101.848, 115.377],
  ["M6", 112.648, 115.377],
  ["M6", 123.448, 115.377],
  ["M6", 134.248, 115.377],
  ["M6", 145.048, 115.377],
  ["M6", 155.848, 115.377],
  ["M6", 4.648, 109.977],
  ["M6", 15.448, 109.977],
  ["M6", 26.248, 109.977],
  ["M6", 37.048, 109.977],
  ["M6", 47.848, 109.977],
  ["M6", 58.648, 109.977],
  ["M6", 69.448, 109.977],
  ["M6", 80.248, 109.977],
  ["M6", 91.048, 109.977],
  ["M6", 101.848, 109.977],
  ["M6", 112.648, 109.977],
  ["M6", 123.448, 109.977],
  ["M6", 134.248, 109.977],
  ["M6", 145.048, 109.977],
  ["M6", 155.848, 109.977],
  ["M6", 4.648, 104.577],
  ["M6", 15.448, 104.577],
  ["M6", 26.248, 104.577],
  ["M6", 37.048, 104.577],
  ["M6", 47.848, 104.577],
  ["M6", 58.648, 104.577],
  ["M6", 69.448, 104.577],
  ["M6", 80.248, 104.577],
  ["M6", 91.048, 104.577],
  ["M6", 101.848, 104.577],
  ["M6", 112.648, 104.577],
  ["M6", 123.448, 104.577],
  ["M6", 134.248, 104.577],
  ["M6", 145.048, 104.577],
  ["M6", 155.848, 104.577],
  ["M6", 4.648, 99.177],
  ["M6", 15.448, 99.177],
  ["M6", 26.248, 99.177],
  ["M6", 37.048, 99.177],
  ["M6", 47.848, 99.177],
  ["M6", 58.648, 99.177],
  ["M6", 69.448, 99.177],
  ["M6", 80.248, 99.177],
  ["M6", 91.048, 99.177],
  ["M6", 101.848, 99.177],
  ["M6", 112.648, 99.177],
  ["M6", 123.448, 99.177],
  ["M6", 134.248, 99.177],
  ["M6", 145.048, 99.177],
  ["M6", 155.848, 99.177],
  ["M6", 4.648, 93.777],
  ["M6", 15.448, 93.777],
  ["M6", 26.248, 93.777],
  ["M6", 37.048, 93.777],
  ["M6", 47.848, 93.777],
  ["M6", 58.648, 93.777],
  ["M6", 69.448, 93.777],
  ["M6", 80.248, 93.777],
  ["M6", 91.048, 93.777],
  ["M6", 101.848, 93.777],
  ["M6", 112.648, 93.777],
  ["M6", 123.448, 93.777],
  ["M6", 134.248, 93.777],
  ["M6", 145.048, 93.777],
  ["M6", 155.848, 93.777],
  ["M6", 4.648, 88.377],
  ["M6", 15.448, 88.377],
  ["M6", 26.248, 88.377],
  ["M6", 37.048, 88.377],
  ["M6", 47.848, 88.377],
  ["M6", 58.648, 88.377],
  ["M6", 69.448, 88.377],
  ["M6", 80.248, 88.377],
  ["M6", 91.048, 88.377],
  ["M6", 101.848, 88.377],
  ["M6", 112.648, 88.377],
  ["M6", 123.448, 88.377],
  ["M6", 134.248, 88.377],
  ["M6", 145.048, 88.377],
  ["M6", 155.848, 88.377],
  ["M6", 4.648, 82.977],
  ["M6", 15.448, 82.977],
  ["M6", 26.248, 82.977],
  ["M6", 37.048, 82.977],
  ["M6", 47.848, 82.977],
  ["M6", 58.648, 82.977],
  ["M6", 69.448, 82.977],
  ["M6", 80.248, 82.977],
  ["M6", 91.048, 82.977],
  ["M6", 101.848, 82.977],
  ["M6", 112.648, 82.977],
  ["M6", 123.448, 82.977],
  ["M6", 134.248, 82.977],
  ["M6", 145.048, 82.977],
  ["M6", 155.848, 82.977],
  ["M6", 4.648, 77.577],
  ["M6", 15.448, 77.577],
  ["M6", 26.248, 77.577],
  ["M6", 37.048, 77.577],
  ["M6", 47.848, 77.577],
  ["M6", 58.648, 77.577],
  ["M6", 69.448, 77.577],
  ["M6", 80.248, 77.577],
  ["M6", 91.048, 77.577],
  ["M6", 101.848, 77.577],
  ["M6", 112.648, 77.577],
  ["M6", 123.448, 77.577],
  ["M6", 134.248, 77.577],
  ["M6", 145.048, 77.577],
  ["M6", 155.848, 77.577],
  ["M6", 4.648, 72.177],
  ["M6", 15.448, 72.177],
  ["M6", 26.248, 72.177],
  ["M6", 37.048, 72.177],
  ["M6", 47.848, 72.177],
  ["M6", 58.648, 72.177],
  ["M6", 69.448, 72.177],
  ["M6", 80.248, 72.177],
  ["M6", 91.048, 72.177],
  ["M6", 101.848, 72.177],
  ["M6", 112.648, 72.177],
  ["M6", 123.448, 72.177],
  ["M6", 134.248, 72.177],
  ["M6", 145.048, 72.177],
  ["M6", 155.848, 72.177],
  ["M6", 4.648, 66.777],
  ["M6", 15.448, 66.777],
  ["M6", 26.248, 66.777],
  ["M6", 37.048, 66.777],
  ["M6", 47.848, 66.777],
  ["M6", 58.648, 66.777],
  ["M6", 69.448, 66.777],
  ["M6", 80.248, 66.777],
  ["M6", 91.048, 66.777],
  ["M6", 101.848, 66.777],
  ["M6", 112.648, 66.777],
  ["M6", 123.448, 66.777],
  ["M6", 134.248, 66.777],
  ["M6", 145.048, 66.777],
  ["M6", 155.848, 66.777],
  ["M6", 4.648, 61.377],
  ["M6", 15.448, 61.377],
  ["M6", 26.248, 61.377],
  ["M6", 37.048, 61.377],
  ["M6", 47.848, 61.377],
  ["M6", 58.648, 61.377],
  ["M6", 69.448, 61.377],
  ["M6", 80.248, 61.377],
  ["M6", 91.048, 61.377],
  ["M6", 101.848, 61.377],
  ["M6", 112.648, 61.377],
  ["M6", 123.448, 61.377],
  ["M6", 134.248, 61.377],
  ["M6", 145.048, 61.377],
  ["M6", 155.848, 61.377],
  ["M6", 4.648, 55.977],
  ["M6", 15.448, 55.977],
  ["M6", 26.248, 55.977],
  ["M6", 37.048, 55.977],
  ["M6", 47.848, 55.977],
  ["M6", 58.648, 55.977],
  ["M6", 69.448, 55.977],
  ["M6", 80.248, 55.977],
  ["M6", 91.048, 55.977],
  ["M6", 101.848, 55.977],
  ["M6", 112.648, 55.977],
  ["M6", 123.448, 55.977],
  ["M6", 134.248, 55.977],
  ["M6", 145.048, 55.977],
  ["M6", 155.848, 55.977],
  ["M6", 4.648, 50.577],
  ["M6", 15.448, 50.577],
  ["M6", 26.248, 50.577],
  ["M6", 37.048, 50.577],
  ["M6", 47.848, 50.577],
  ["M6", 58.648, 50.577],
  ["M6", 69.448, 50.577],
  ["M6", 80.248, 50.577],
  ["M6", 91.048, 50.577],
  ["M6", 101.848, 50.577],
  ["M6", 112.648, 50.577],
  ["M6", 123.448, 50.577],
  ["M6", 134.248, 50.577],
  ["M6", 145.048, 50.577],
  ["M6", 155.848, 50.577],
  ["M6", 4.648, 45.177],
  ["M6", 15.448, 45.177],
  ["M6", 26.248, 45.177],
  ["M6", 37.048, 45.177],
  ["M6", 47.848, 45.177],
  ["M6", 58.648, 45.177],
  ["M6", 69.448, 45.177],
  ["M6", 80.248, 45.177],
  ["M6", 91.048, 45.177],
  ["M6", 101.848, 45.177],
  ["M6", 112.648, 45.177],
  ["M6", 123.448, 45.177],
  ["M6", 134.248, 45.177],
  ["M6", 145.048, 45.177],
  ["M6", 155.848, 45.177],
  ["M6", 4.648, 39.777],
  ["M6", 15.448, 39.777],
  ["M6", 26.248, 39.777],
  ["M6", 37.048, 39.777],
  ["M6", 47.848, 39.777],
  ["M6", 58.648, 39.777],
  ["M6", 69.448, 39.777],
  ["M6", 80.248, 39.777],
  ["M6", 91.048, 39.777],
  ["M6", 101.848, 39.777],
  ["M6", 112.648, 39.777],
  ["M6", 123.448, 39.777],
  ["M6", 134.248, 39.777],
  ["M6", 145.048, 39.777],
  ["M6", 155.848, 39.777],
  ["M6", 4.648, 34.377],
  ["M6", 15.448, 34.377],
  ["M6", 26.248, 34.377],
  ["M6", 37.048, 34.377],
  ["M6", 47.848, 34.377],
  ["M6", 58.648, 34.377],
  ["M6", 69.448, 34.377],
  ["M6", 80.248, 34.377],
  ["M6", 91.048, 34.377],
  ["M6", 101.848, 34.377],
  ["M6", 112.648, 34.377],
  ["M6", 123.448, 34.377],
  ["M6", 134.248, 34.377],
  ["M6", 145.048, 34.377],
  ["M6", 155.848, 34.377],
  ["M6", 4.648, 28.977],
  ["M6", 15.448, 28.977],
  ["M6", 26.248, 28.977],
  ["M6", 37.048, 28.977],
  ["M6", 47.848, 28.977],
  ["M6", 58.648, 28.977],
  ["M6", 69.448, 28.977],
  ["M6", 80.248, 28.977],
  ["M6", 91.048, 28.977],
  ["M6", 101.848, 28.977],
  ["M6", 112.648, 28.977],
  ["M6", 123.448, 28.977],
  ["M6", 134.248, 28.977],
  ["M6", 145.048, 28.977],
  ["M6", 155.848, 28.977],
  ["M6", 4.648, 23.577],
  ["M6", 15.448, 23.577],
  ["M6", 26.248, 23.577],
  ["M6", 37.048, 23.577],
  ["M6", 47.848, 23.577],
  ["M6", 58.648, 23.577],
  ["M6", 69.448, 23.577],
  ["M6", 80.248, 23.577],
  ["M6", 91.048, 23.577],
  ["M6", 101.848, 23.577],
  ["M6", 112.648, 23.577],
  ["M6", 123.448, 23.577],
  ["M6", 134.248, 23.577],
  ["M6", 145.048, 23.577],
  ["M6", 155.848, 23.577],
  ["M6", 4.648, 18.177],
  ["M6", 15.448, 18.177],
  ["M6", 26.248, 18.177],
  ["M6", 37.048, 18.177],
  ["M6", 47.848, 18.177],
  ["M6", 58.648, 18.177],
  ["M6", 69.448, 18.177],
  ["M6", 80.248, 18.177],
  ["M6", 91.048, 18.177],
  ["M6", 101.848, 18.177],
  ["M6", 112.648, 18.177],
  ["M6", 123.448, 18.177],
  ["M6", 134.248, 18.177],
  ["M6", 145.048, 18.177],
  ["M6", 155.848, 18.177],
  ["M6", 4.648, 12.777],
  ["M6", 15.448, 12.777],
  ["M6", 26.248, 12.777],
  ["M6", 37.048, 12.777],
  ["M6", 47.848, 12.777],
  ["M6", 58.648, 12.777],
  ["M6", 69.448, 12.777],
  ["M6", 80.248, 12.777],
  ["M6", 91.048, 12.777],
  ["M6", 101.848, 12.777],
  ["M6", 112.648, 12.777],
  ["M6", 123.448, 12.777],
  ["M6", 134.248, 12.777],
  ["M6", 145.048, 12.777],
  ["M6", 155.848, 12.777],
  ["M6", 4.648, 7.377],
  ["M6", 15.448, 7.377],
  ["M6", 26.248, 7.377],
  ["M6", 37.048, 7.377],
  ["M6", 47.848, 7.377],
  ["M6", 58.648, 7.377],
  ["M6", 69.448, 7.377],
  ["M6", 80.248, 7.377],
  ["M6", 91.048, 7.377],
  ["M6", 101.848, 7.377],
  ["M6", 112.648, 7.377],
  ["M6", 123.448, 7.377],
  ["M6", 134.248, 7.377],
  ["M6", 145.048, 7.377],
  ["M6", 155.848, 7.377],
  ["M6", 4.648, 1.977],
  ["M6", 15.448, 1.977],
  ["M6", 26.248, 1.977],
  ["M6", 37.048, 1.977],
  ["M6", 47.848, 1.977],
  ["M6", 58.648, 1.977],
  ["M6", 69.448, 1.977],
  ["M6", 80.248, 1.977],
  ["M6", 91.048, 1.977],
  ["M6", 101.848, 1.977],
  ["M6", 112.648, 1.977],
  ["M6", 123.448, 1.977],
  ["M6", 134.248, 1.977],
  ["M6", 145.048, 1.977],
  ["M6", 155.848, 1.977],
]
sources.VSS = [
  ["M6", 5.692, 120.393],
  ["M6", 16.492, 120.393],
  ["M6", 27.292, 120.393],
  ["M6", 38.092, 120.393],
  ["M6", 48.892, 120.393],
  ["M6", 59.692, 120.393],
  ["M6", 70.492, 120.393],
  ["M6", 81.292, 120.393],
  ["M6", 92.092, 120.393],
  ["M6", 102.892, 120.393],
  ["M6", 113.692, 120.393],
  ["M6", 124.492, 120.393],
  ["M6", 135.292, 120.393],
  ["M6", 146.092, 120.393],
  ["M6", 156.892, 120.393],
  ["M6", 5.692, 114.993],
  ["M6", 16.492, 114.993],
  ["M6", 27.292, 114.993],
  ["M6", 38.092, 114.993],
  ["M6", 48.892, 114.993],
  ["M6", 59.692, 114.993],
  ["M6", 70.492, 114.993],
  ["M6", 81.292, 114.993],
  ["M6", 92.092, 114.993],
  ["M6", 102.892, 114.993],
  ["M6", 113.692, 114.993],
  ["M6", 124.492, 114.993],
  ["M6", 135.292, 114.993],
  ["M6", 146.092, 114.993],
  ["M6", 156.892, 114.993],
  ["M6", 5.692, 109.593],
  ["M6", 16.492, 109.593],
  ["M6", 27.292, 109.593],
  ["M6", 38.092, 109.593],
  ["M6", 48.892, 109.593],
  ["M6", 59.692, 109.593],
  ["M6", 70.492, 109.593],
  ["M6", 81.292, 109.593],
  ["M6", 92.092, 109.593],
  ["M6", 102.892, 109.593],
  ["M6", 113.692, 109.593],
  ["M6", 124.492, 109.593],
  ["M6", 135.292, 109.593],
  ["M6", 146.092, 109.593],
  ["M6", 156.892, 109.593],
  ["M6", 5.692, 104.193],
  ["M6", 16.492, 104.193],
  ["M6", 27.292, 104.193],
  ["M6", 38.092, 104.193],
  ["M6", 48.892, 104.193],
  ["M6", 59.692, 104.193],
  ["M6", 70.492, 104.193],
  ["M6", 81.292, 104.193],
  ["M6", 92.092, 104.193],
  ["M6", 102.892, 104.193],
  ["M6", 113.692, 104.193],
  ["M6", 124.492, 104.193],
  ["M6", 135.292, 104.193],
  ["M6", 146.092, 104.193],
  ["M6", 156.892, 104.193],
  ["M6", 5.692, 98.793],
  ["M6", 16.492, 98.793],
  ["M6", 27.292, 98.793],
  ["M6", 38.092, 98.793],
  ["M6", 48.892, 98.793],
  ["M6", 59.692, 98.793],
  ["M6", 70.492, 98.793],
  ["M6", 81.292, 98.793],
  ["M6", 92.092, 98.793],
  ["M6", 102.892, 98.793],
  ["M6", 113.692, 98.793],
  ["M6", 124.492, 98.793],
  ["M6", 135.292, 98.793],
  ["M6", 146.092, 98.793],
  ["M6", 156.892, 98.793],
  ["M6", 5.692, 93.393],
  ["M6", 16.492, 93.393],
  ["M6", 27.292, 93.393],
  ["M6", 38.092, 93.393],
  ["M6", 48.892, 93.393],
  ["M6", 59.692, 93.393],
  ["M6", 70.492, 93.393],
  ["M6", 81.292, 93.393],
  ["M6", 92.092, 93.393],
  ["M6", 102.892, 93.393],
  ["M6", 113.692, 93.393],
  ["M6", 124.492, 93.393],
  ["M6", 135.292, 93.393],
  ["M6", 146.092, 93.393],
  ["M6", 156.892, 93.393],
  ["M6", 5.692, 87.993],
  ["M6", 16.492, 87.993],
  ["M6", 27.292, 87.993],
  ["M6", 38.092, 87.993],
  ["M6", 48.892, 87.993],
  ["M6", 59.692, 87.993],
  ["M6", 70.492, 87.993],
  ["M6", 81.292, 87.993],
  ["M6", 92.092, 87.993],
  ["M6", 102.892, 87.993],
  ["M6", 113.692, 87.993],
  ["M6", 124.492, 87.993],
  ["M6", 135.292, 87.993],
  ["M6", 146.092, 87.993],
  ["M6", 156.892, 87.993],
  ["M6", 5.692, 82.593],
  ["M6", 16.492, 82.593],
  ["M6", 27.292, 82.593],
  ["M6", 38.092, 82.593],
  ["M6", 48.892, 82.593],
  ["M6", 59.692, 82.593],
  ["M6", 70.492, 82.593],
  ["M6", 81.292, 82.593],
  ["M6", 92.092, 82.593],
  ["M6", 102.892, 82.593],
  ["M6", 113.692, 82.593],
  ["M6", 124.492, 82.593],
  ["M6", 135.292, 82.593],
  ["M6", 146.092, 82.593],
  ["M6", 156.892, 82.593],
  ["M6", 5.692, 77.193],
  ["M6", 16.492, 77.193],
  ["M6", 27.292, 77.193],
  ["M6", 38.092, 77.193],
  ["M6", 48.892, 77.193],
  ["M6", 59.692, 77.193],
  ["M6", 70.492, 77.193],
  ["M6", 81.292, 77.193],
  ["M6", 92.092, 77.193],
  ["M6", 102.892, 77.193],
  ["M6", 113.692, 77.193],
  ["M6", 124.492, 77.193],
  ["M6", 135.292, 77.193],
  ["M6", 146.092, 77.193],
  ["M6", 156.892, 77.193],
  ["M6", 5.692, 71.793],
  ["M6", 16.492, 71.793],
  ["M6", 27.292, 71.793],
  ["M6", 38.092, 71.793],
  ["M6", 48.892, 71.793],
  ["M6", 59.692, 71.793],
  ["M6", 70.492, 71.793],
  ["M6", 81.292, 71.793],
  ["M6", 92.092, 71.793],
  ["M6", 102.892, 71.793],
  ["M6", 113.692, 71.793],
  ["M6", 124.492, 71.793],
  ["M6", 135.292, 71.793],
  ["M6", 146.092, 71.793],
  ["M6", 156.892, 71.793],
  ["M6", 5.692, 66.393],
  ["M6", 16.492, 66.393],
  ["M6", 27.292, 66.393],
  ["M6", 38.092, 66.393],
  ["M6", 48.892, 66.393],
  ["M6", 59.692, 66.393],
  ["M6", 70.492, 66.393],
  ["M6", 81.292, 66.393],
  ["M6", 92.092, 66.393],
  ["M6", 102.892, 66.393],
  ["M6", 113.692, 66.393],
  ["M6", 124.492, 66.393],
  ["M6", 135.292, 66.393],
  ["M6", 146.092, 66.393],
  ["M6", 156.892, 66.393],
  ["M6", 5.692, 60.993],
  ["M6", 16.492, 60.993],
  ["M6", 27.292, 60.993],
  ["M6", 38.092, 60.993],
  ["M6", 48.892, 60.993],
  ["M6", 59.692, 60.993],
  ["M6", 70.492, 60.993],
  ["M6", 81.292, 60.993],
  ["M6", 92.092, 60.993],
  ["M6", 102.892, 60.993],
  ["M6", 113.692, 60.993],
  ["M6", 124.492, 60.993],
  ["M6", 135.292, 60.993],
  ["M6", 146.092, 60.993],
  ["M6", 156.892, 60.993],
  ["M6", 5.692, 55.593],
  ["M6", 16.492, 55.593],
  ["M6", 27.292, 55.593],
  ["M6", 38.092, 55.593],
  ["M6", 48.892, 55.593],
  ["M6", 59.692, 55.593],
  ["M6", 70.492, 55.593],
  ["M6", 81.292, 55.593],
  ["M6", 92.092, 55.593],
  ["M6", 102.892, 55.593],
  ["M6", 113.692, 55.593],
  ["M6", 124.492, 55.593],
  ["M6", 135.292, 55.593],
  ["M6", 146.092, 55.593],
  ["M6", 156.892, 55.593],
  ["M6", 5.692, 50.193],
  ["M6", 16.492, 50.193],
  ["M6", 27.292, 50.193],
  ["M6", 38.092, 50.193],
  ["M6", 48.892, 50.193],
  ["M6", 59.692, 50.193],
  ["M6", 70.492, 50.193],
  ["M6", 81.292, 50.193],
  ["M6", 92.092, 50.193],
  ["M6", 102.892, 50.193],
  ["M6", 113.692, 50.193],
  ["M6", 124.492, 50.193],
  ["M6", 135.292, 50.193],
  ["M6", 146.092, 50.193],
  ["M6", 156.892, 50.193],
  ["M6", 5.692, 44.793],
  ["M6", 16.492, 44.793],
  ["M6", 27.292, 44.793],
  ["M6", 38.092, 44.793],
  ["M6", 48.892, 44.793],
  ["M6", 59.692, 44.793],
  ["M6", 70.492, 44.793],
  ["M6", 81.292, 44.793],
  ["M6", 92.092, 44.793],
  ["M6", 102.892, 44.793],
  ["M6", 113.692, 44.793],
  ["M6", 124.492, 44.793],
  ["M6", 135.292, 44.793],
  ["M6", 146.092, 44.793],
  ["M6", 156.892, 44.793],
  ["M6", 5.692, 39.393],
  ["M6", 16.492, 39.393],
  ["M6", 27.292, 39.393],
  ["M6", 38.092, 39.393],
  ["M6", 48.892, 39.393],
  ["M6", 59.692, 39.393],
  ["M6", 70.492, 39.393],
  ["M6", 81.292, 39.393],
  ["M6", 92.092, 39.393],
  ["M6", 102.892, 39.393],
  ["M6", 113.692, 39.393],
  ["M6", 124.492, 39.393],
  ["M6", 135.292, 39.393],
  ["M6", 146.092, 39.393],
  ["M6", 156.892, 39.393],
  ["M6", 5.692, 33.993],
  ["M6", 16.492, 33.993],
  ["M6", 27.292, 33.993],
  ["M6", 38.092, 33.993],
  ["M6", 48.892, 33.993],
  ["M6", 59.692, 33.993],
  ["M6", 70.492, 33.993],
  ["M6", 81.292, 33.993],
  ["M6", 92.092, 33.993],
  ["M6", 102.892, 33.993],
  ["M6", 113.692, 33.993],
  ["M6", 124.492, 33.993],
  ["M6", 135.292, 33.993],
  ["M6", 146.092, 33.993],
  ["M6", 156.892, 33.993],
  ["M6", 5.692, 28.593],
  ["M6", 16.492, 28.593],
  ["M6", 27.292, 28.593],
  ["M6", 38.092, 28.593],
  ["M6", 48.892, 28.593],
  ["M6", 59.692, 28.593],
  ["M6", 70.492, 28.593],
  ["M6", 81.292, 28.593],
  ["M6", 92.092, 28.593],
  ["M6", 102.892, 28.593],
  ["M6", 113.692, 28.593],
  ["M6", 124.492, 28.593],
  ["M6", 135.292, 28.593],
  ["M6", 146.092, 28.593],
  ["M6", 156.892, 28.593],
  ["M6", 5.692, 23.193],
  ["M6", 16.492, 23.193],
  ["M6", 27.292, 23.193],
  ["M6", 38.092, 23.193],
  ["M6", 48.892, 23.193],
  ["M6", 59.692, 23.193],
  ["M6", 70.492, 23.193],
  ["M6", 81.292, 23.193],
  ["M6", 92.092, 23.193],
  ["M6", 102.892, 23.193],
  ["M6", 113.692, 23.193],
  ["M6", 124.492, 23.193],
  ["M6", 135.292, 23.193],
  ["M6", 146.092, 23.193],
  ["M6", 156.892, 23.193],
  ["M6", 5.692, 17.793],
  ["M6", 16.492, 17.793],
  ["M6", 27.292, 17.793],
  ["M6", 38.092, 17.793],
  ["M6", 48.892, 17.793],
  ["M6", 59.692, 17.793],
  ["M6", 70.492, 17.793],
  ["M6", 81.292, 17.793],
  ["M6", 92.092, 17.793],
  ["M6", 102.892, 17.793],
  ["M6", 113.692, 17.793],
  ["M6", 124.492, 17.793],
  ["M6", 135.292, 17.793],
  ["M6", 146.092, 17.793],
  ["M6", 156.892, 17.793],
  ["M6", 5.692, 12.393],
  ["M6", 16.492, 12.393],
  ["M6", 27.292, 12.393],
  ["M6", 38.092, 12.393],
  ["M6", 48.892, 12.393],
  ["M6", 59.692, 12.393],
  ["M6", 70.492, 12.393],
  ["M6", 81.292, 12.393],
  ["M6", 92.092, 12.393],
  ["M6", 102.892, 12.393],
  ["M6", 113.692, 12.393],
  ["M6", 124.492, 12.393],
  ["M6", 135.292, 12.393],
  ["M6", 146.092, 12.393],
  ["M6", 156.892, 12.393],
  ["M6", 5.692, 6.993],
  ["M6", 16.492, 6.993],
  ["M6", 27.292, 6.993],
  ["M6", 38.092, 6.993],
  ["M6", 48.892, 6.993],
  ["M6", 59.692, 6.993],
  ["M6", 70.492, 6.993],
  ["M6", 81.292, 6.993],
  ["M6", 92.092, 6.993],
  ["M6", 102.892, 6.993],
  ["M6", 113.692, 6.993],
  ["M6", 124.492, 6.993],
  ["M6", 135.292, 6.993],
  ["M6", 146.092, 6.993],
  ["M6", 156.892, 6.993],
  ["M6", 5.692, 1.593],
  ["M6", 16.492, 1.593],
  ["M6", 27.292, 1.593],
  ["M6", 38.092, 1.593],
  ["M6", 48.892, 1.593],
  ["M6", 59.692, 1.593],
  ["M6", 70.492, 1.593],
  ["M6", 81.292, 1.593],
  ["M6", 92.092, 1.593],
  ["M6", 102.892, 1.593],
  ["M6", 113.692, 1.593],
  ["M6", 124.492, 1.593],
  ["M6", 135.292, 1.593],
  ["M6", 146.092, 1.593],
  ["M6", 156.892, 1.593],
]
