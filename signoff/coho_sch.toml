include = "signoff/coho_sch.limits.toml"
design = "designs/coho_sch.json"
# The top is timed flat over 45,000 cells and eight partitions, and its GDS holds them all
patience = 12

[vars]
views = "abstract"

[files]
synth = "build/coho_sch/orfs/results/asap7/coho_sch/base/1_2_yosys.v"
odb = "build/coho_sch/8_final.odb"
gds = "build/coho_sch/8_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/coho_sch.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/coho_sch_scan.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# CI's early run reads the views written from the partition's global placement (-D views=abstract_early)
[[macro]]
name = "coho_port"
lef = "build/coho_port/$views/coho_port.lef"
lib = { slow = "build/coho_port/$views/coho_port_SS.lib", fast = "build/coho_port/$views/coho_port_FF.lib", typical = "build/coho_port/$views/coho_port_TT.lib" }

# Scan ports in the functional mode, and every port in the scan shift mode, are tester budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.118]
output_ns = [0.0, 0.118]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Reserved bits of the interface (the Coho-SCH interface, Enqueue event and Grant word)
[[allow]]
what = "unread_input"
names = ["enq_data[54]", "enq_data[55]", "enq_data[56]", "enq_data[57]", "enq_data[58]", "enq_data[59]", "enq_data[60]", "enq_data[61]", "enq_data[62]", "enq_data[63]",
         "enq_data[118]", "enq_data[119]", "enq_data[120]", "enq_data[121]", "enq_data[122]", "enq_data[123]", "enq_data[124]", "enq_data[125]", "enq_data[126]", "enq_data[127]",
         "enq_data[182]", "enq_data[183]", "enq_data[184]", "enq_data[185]", "enq_data[186]", "enq_data[187]", "enq_data[188]", "enq_data[189]", "enq_data[190]", "enq_data[191]",
         "enq_data[246]", "enq_data[247]", "enq_data[248]", "enq_data[249]", "enq_data[250]", "enq_data[251]", "enq_data[252]", "enq_data[253]", "enq_data[254]", "enq_data[255]",
         "enq_data[310]", "enq_data[311]", "enq_data[312]", "enq_data[313]", "enq_data[314]", "enq_data[315]", "enq_data[316]", "enq_data[317]", "enq_data[318]", "enq_data[319]",
         "enq_data[374]", "enq_data[375]", "enq_data[376]", "enq_data[377]", "enq_data[378]", "enq_data[379]", "enq_data[380]", "enq_data[381]", "enq_data[382]", "enq_data[383]",
         "enq_data[438]", "enq_data[439]", "enq_data[440]", "enq_data[441]", "enq_data[442]", "enq_data[443]", "enq_data[444]", "enq_data[445]", "enq_data[446]", "enq_data[447]",
         "enq_data[502]", "enq_data[503]", "enq_data[504]", "enq_data[505]", "enq_data[506]", "enq_data[507]", "enq_data[508]", "enq_data[509]", "enq_data[510]", "enq_data[511]"]
reason = "bits [63:54] of every enqueue event are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["gnt_data[24]", "gnt_data[25]", "gnt_data[26]", "gnt_data[27]", "gnt_data[28]", "gnt_data[29]", "gnt_data[30]", "gnt_data[31]",
         "gnt_data[56]", "gnt_data[57]", "gnt_data[58]", "gnt_data[59]", "gnt_data[60]", "gnt_data[61]", "gnt_data[62]", "gnt_data[63]",
         "gnt_data[88]", "gnt_data[89]", "gnt_data[90]", "gnt_data[91]", "gnt_data[92]", "gnt_data[93]", "gnt_data[94]", "gnt_data[95]",
         "gnt_data[120]", "gnt_data[121]", "gnt_data[122]", "gnt_data[123]", "gnt_data[124]", "gnt_data[125]", "gnt_data[126]", "gnt_data[127]",
         "gnt_data[152]", "gnt_data[153]", "gnt_data[154]", "gnt_data[155]", "gnt_data[156]", "gnt_data[157]", "gnt_data[158]", "gnt_data[159]",
         "gnt_data[184]", "gnt_data[185]", "gnt_data[186]", "gnt_data[187]", "gnt_data[188]", "gnt_data[189]", "gnt_data[190]", "gnt_data[191]",
         "gnt_data[216]", "gnt_data[217]", "gnt_data[218]", "gnt_data[219]", "gnt_data[220]", "gnt_data[221]", "gnt_data[222]", "gnt_data[223]",
         "gnt_data[248]", "gnt_data[249]", "gnt_data[250]", "gnt_data[251]", "gnt_data[252]", "gnt_data[253]", "gnt_data[254]", "gnt_data[255]"]
reason = "bits [31:24] of every grant word are 0"

# Clock-domain crossings (the Coho-SCH specification, Levels, clocks, resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bus.ack", "u_ring_endpoint.request"]
reason = "the register request and its acknowledge each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_endpoint.request_write", "u_ring_endpoint.request_address", "u_ring_endpoint.request_data"]
to = ["u_reg_bus.access_write", "u_reg_bus.access_address", "u_reg_bus.access_data"]
reason = "the request fields are held from before the request rises until the acknowledge is seen, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bus.read_data"]
to = ["u_ring_endpoint.response_data"]
reason = "the read data is held while the acknowledge is high, and the ring side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_rst.stage1", "u_core_rst.stage2", "u_core_rst_ring.stage1", "u_core_rst_ring.stage2"]
reason = "the core reset asserts asynchronously and is released through a reset synchronizer in each domain, and the logic takes it from a register behind each synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_rst.stage1", "u_ring_rst.stage2", "u_ring_rst_core.stage1", "u_ring_rst_core.stage2"]
reason = "the ring reset asserts asynchronously and is released through a reset synchronizer in each domain, and the logic takes it from a register behind each synchronizer"

# The top's own scan chains are stitched after synthesis: chains 0 to 10 on clk
# and chain 11 on ring_clk. The partitions' chains stand in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]",
         "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]",
         "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
         "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]"]
stage = "layout"
reason = "the top's scan chains are stitched by location after global placement"

# Supply bumps on the M9 straps, written by flow/coho_sch/bumps.tcl from the grid
[power]
# VDD: 112 bumps on 32 straps
sources.VDD = [
  ["M9", 8.280, 15.600], ["M9", 8.280, 21.600], ["M9", 8.280, 27.600],
  ["M9", 8.280, 58.800], ["M9", 8.280, 64.800], ["M9", 8.280, 70.800],
  ["M9", 8.280, 102.000], ["M9", 8.280, 108.000], ["M9", 8.280, 114.000],
  ["M9", 8.280, 145.200], ["M9", 8.280, 151.200], ["M9", 8.280, 157.200],
  ["M9", 8.280, 188.400], ["M9", 8.280, 194.400], ["M9", 8.280, 200.400],
  ["M9", 8.280, 231.600], ["M9", 8.280, 237.600], ["M9", 8.280, 243.600],
  ["M9", 8.280, 274.800], ["M9", 8.280, 280.800], ["M9", 8.280, 286.800],
  ["M9", 51.480, 15.600], ["M9", 51.480, 21.600], ["M9", 51.480, 27.600],
  ["M9", 51.480, 58.800], ["M9", 51.480, 64.800], ["M9", 51.480, 70.800],
  ["M9", 51.480, 102.000], ["M9", 51.480, 108.000], ["M9", 51.480, 114.000],
  ["M9", 51.480, 145.200], ["M9", 51.480, 151.200], ["M9", 51.480, 157.200],
  ["M9", 51.480, 188.400], ["M9", 51.480, 194.400], ["M9", 51.480, 200.400],
  ["M9", 51.480, 231.600], ["M9", 51.480, 237.600], ["M9", 51.480, 243.600],
  ["M9", 51.480, 274.800], ["M9", 51.480, 280.800], ["M9", 51.480, 286.800],
  ["M9", 94.680, 15.600], ["M9", 94.680, 21.600], ["M9", 94.680, 27.600],
  ["M9", 94.680, 58.800], ["M9", 94.680, 64.800], ["M9", 94.680, 70.800],
  ["M9", 94.680, 102.000], ["M9", 94.680, 108.000], ["M9", 94.680, 114.000],
  ["M9", 94.680, 145.200], ["M9", 94.680, 151.200], ["M9", 94.680, 157.200],
  ["M9", 94.680, 188.400], ["M9", 94.680, 194.400], ["M9", 94.680, 200.400],
  ["M9", 94.680, 231.600], ["M9", 94.680, 237.600], ["M9", 94.680, 243.600],
  ["M9", 94.680, 274.800], ["M9", 94.680, 280.800], ["M9", 94.680, 286.800],
  ["M9", 137.880, 15.600], ["M9", 137.880, 21.600], ["M9", 137.880, 27.600],
  ["M9", 137.880, 58.800], ["M9", 137.880, 64.800], ["M9", 137.880, 70.800],
  ["M9", 137.880, 102.000], ["M9", 137.880, 108.000], ["M9", 137.880, 114.000],
  ["M9", 137.880, 145.200], ["M9", 137.880, 151.200], ["M9", 137.880, 157.200],
  ["M9", 137.880, 188.400], ["M9", 137.880, 194.400], ["M9", 137.880, 200.400],
  ["M9", 137.880, 231.600], ["M9", 137.880, 237.600], ["M9", 137.880, 243.600],
  ["M9", 137.880, 274.800], ["M9", 137.880, 280.800], ["M9", 137.880, 286.800],
  ["M9", 181.080, 15.600], ["M9", 181.080, 21.600], ["M9", 181.080, 27.600],
  ["M9", 181.080, 58.800], ["M9", 181.080, 64.800], ["M9", 181.080, 70.800],
  ["M9", 181.080, 102.000], ["M9", 181.080, 108.000], ["M9", 181.080, 114.000],
  ["M9", 181.080, 145.200], ["M9", 181.080, 151.200], ["M9", 181.080, 157.200],
  ["M9", 181.080, 188.400], ["M9", 181.080, 194.400], ["M9", 181.080, 200.400],
  ["M9", 181.080, 231.600], ["M9", 181.080, 237.600], ["M9", 181.080, 243.600],
  ["M9", 181.080, 274.800], ["M9", 181.080, 280.800], ["M9", 181.080, 286.800],
  ["M9", 224.280, 15.600], ["M9", 224.280, 21.600], ["M9", 224.280, 27.600],
  ["M9", 224.280, 58.800], ["M9", 224.280, 64.800], ["M9", 224.280, 70.800],
  ["M9", 224.280, 102.000], ["M9", 224.280, 108.000], ["M9", 224.280, 114.000],
  ["M9", 224.280, 145.200], ["M9", 224.280, 151.200], ["M9", 224.280, 157.200],
  ["M9", 224.280, 188.400], ["M9", 224.280, 194.400], ["M9", 224.280, 200.400],
  ["M9", 224.280, 231.600], ["M9", 224.280, 237.600], ["M9", 224.280, 243.600],
  ["M9", 224.280, 274.800], ["M9", 224.280, 280.800], ["M9", 224.280, 286.800],
  ["M9", 267.480, 15.600], ["M9", 267.480, 21.600], ["M9", 267.480, 27.600],
  ["M9", 267.480, 58.800], ["M9", 267.480, 64.800], ["M9", 267.480, 70.800],
  ["M9", 267.480, 102.000], ["M9", 267.480, 108.000], ["M9", 267.480, 114.000],
  ["M9", 267.480, 145.200], ["M9", 267.480, 151.200], ["M9", 267.480, 157.200],
  ["M9", 267.480, 188.400], ["M9", 267.480, 194.400], ["M9", 267.480, 200.400],
  ["M9", 267.480, 231.600], ["M9", 267.480, 237.600], ["M9", 267.480, 243.600],
  ["M9", 267.480, 274.800], ["M9", 267.480, 280.800], ["M9", 267.480, 286.800],
  ["M9", 310.680, 15.600], ["M9", 310.680, 21.600], ["M9", 310.680, 27.600],
  ["M9", 310.680, 58.800], ["M9", 310.680, 64.800], ["M9", 310.680, 70.800],
  ["M9", 310.680, 102.000], ["M9", 310.680, 108.000], ["M9", 310.680, 114.000],
  ["M9", 310.680, 145.200], ["M9", 310.680, 151.200], ["M9", 310.680, 157.200],
  ["M9", 310.680, 188.400], ["M9", 310.680, 194.400], ["M9", 310.680, 200.400],
  ["M9", 310.680, 231.600], ["M9", 310.680, 237.600], ["M9", 310.680, 243.600],
  ["M9", 310.680, 274.800], ["M9", 310.680, 280.800], ["M9", 310.680, 286.800],
  ["M9", 353.880, 15.600], ["M9", 353.880, 21.600], ["M9", 353.880, 27.600],
  ["M9", 353.880, 58.800], ["M9", 353.880, 64.800], ["M9", 353.880, 70.800],
  ["M9", 353.880, 102.000], ["M9", 353.880, 108.000], ["M9", 353.880, 114.000],
  ["M9", 353.880, 145.200], ["M9", 353.880, 151.200], ["M9", 353.880, 157.200],
  ["M9", 353.880, 188.400], ["M9", 353.880, 194.400], ["M9", 353.880, 200.400],
  ["M9", 353.880, 231.600], ["M9", 353.880, 237.600], ["M9", 353.880, 243.600],
  ["M9", 353.880, 274.800], ["M9", 353.880, 280.800], ["M9", 353.880, 286.800],
  ["M9", 397.080, 15.600], ["M9", 397.080, 21.600], ["M9", 397.080, 27.600],
  ["M9", 397.080, 58.800], ["M9", 397.080, 64.800], ["M9", 397.080, 70.800],
  ["M9", 397.080, 102.000], ["M9", 397.080, 108.000], ["M9", 397.080, 114.000],
  ["M9", 397.080, 145.200], ["M9", 397.080, 151.200], ["M9", 397.080, 157.200],
  ["M9", 397.080, 188.400], ["M9", 397.080, 194.400], ["M9", 397.080, 200.400],
  ["M9", 397.080, 231.600], ["M9", 397.080, 237.600], ["M9", 397.080, 243.600],
  ["M9", 397.080, 274.800], ["M9", 397.080, 280.800], ["M9", 397.080, 286.800],
  ["M9", 440.280, 15.600], ["M9", 440.280, 21.600], ["M9", 440.280, 27.600],
  ["M9", 440.280, 58.800], ["M9", 440.280, 64.800], ["M9", 440.280, 70.800],
  ["M9", 440.280, 102.000], ["M9", 440.280, 108.000], ["M9", 440.280, 114.000],
  ["M9", 440.280, 145.200], ["M9", 440.280, 151.200], ["M9", 440.280, 157.200],
  ["M9", 440.280, 188.400], ["M9", 440.280, 194.400], ["M9", 440.280, 200.400],
  ["M9", 440.280, 231.600], ["M9", 440.280, 237.600], ["M9", 440.280, 243.600],
  ["M9", 440.280, 274.800], ["M9", 440.280, 280.800], ["M9", 440.280, 286.800],
  ["M9", 483.480, 15.600], ["M9", 483.480, 21.600], ["M9", 483.480, 27.600],
  ["M9", 483.480, 58.800], ["M9", 483.480, 64.800], ["M9", 483.480, 70.800],
  ["M9", 483.480, 102.000], ["M9", 483.480, 108.000], ["M9", 483.480, 114.000],
  ["M9", 483.480, 145.200], ["M9", 483.480, 151.200], ["M9", 483.480, 157.200],
  ["M9", 483.480, 188.400], ["M9", 483.480, 194.400], ["M9", 483.480, 200.400],
  ["M9", 483.480, 231.600], ["M9", 483.480, 237.600], ["M9", 483.480, 243.600],
  ["M9", 483.480, 274.800], ["M9", 483.480, 280.800], ["M9", 483.480, 286.800],
  ["M9", 526.680, 15.600], ["M9", 526.680, 21.600], ["M9", 526.680, 27.600],
  ["M9", 526.680, 58.800], ["M9", 526.680, 64.800], ["M9", 526.680, 70.800],
  ["M9", 526.680, 102.000], ["M9", 526.680, 108.000], ["M9", 526.680, 114.000],
  ["M9", 526.680, 145.200], ["M9", 526.680, 151.200], ["M9", 526.680, 157.200],
  ["M9", 526.680, 188.400], ["M9", 526.680, 194.400], ["M9", 526.680, 200.400],
  ["M9", 526.680, 231.600], ["M9", 526.680, 237.600], ["M9", 526.680, 243.600],
  ["M9", 526.680, 274.800], ["M9", 526.680, 280.800], ["M9", 526.680, 286.800],
  ["M9", 569.880, 15.600], ["M9", 569.880, 21.600], ["M9", 569.880, 27.600],
  ["M9", 569.880, 58.800], ["M9", 569.880, 64.800], ["M9", 569.880, 70.800],
  ["M9", 569.880, 102.000], ["M9", 569.880, 108.000], ["M9", 569.880, 114.000],
  ["M9", 569.880, 145.200], ["M9", 569.880, 151.200], ["M9", 569.880, 157.200],
  ["M9", 569.880, 188.400], ["M9", 569.880, 194.400], ["M9", 569.880, 200.400],
  ["M9", 569.880, 231.600], ["M9", 569.880, 237.600], ["M9", 569.880, 243.600],
  ["M9", 569.880, 274.800], ["M9", 569.880, 280.800], ["M9", 569.880, 286.800],
  ["M9", 613.080, 15.600], ["M9", 613.080, 21.600], ["M9", 613.080, 27.600],
  ["M9", 613.080, 58.800], ["M9", 613.080, 64.800], ["M9", 613.080, 70.800],
  ["M9", 613.080, 102.000], ["M9", 613.080, 108.000], ["M9", 613.080, 114.000],
  ["M9", 613.080, 145.200], ["M9", 613.080, 151.200], ["M9", 613.080, 157.200],
  ["M9", 613.080, 188.400], ["M9", 613.080, 194.400], ["M9", 613.080, 200.400],
  ["M9", 613.080, 231.600], ["M9", 613.080, 237.600], ["M9", 613.080, 243.600],
  ["M9", 613.080, 274.800], ["M9", 613.080, 280.800], ["M9", 613.080, 286.800],
  ["M9", 656.280, 15.600], ["M9", 656.280, 21.600], ["M9", 656.280, 27.600],
  ["M9", 656.280, 58.800], ["M9", 656.280, 64.800], ["M9", 656.280, 70.800],
  ["M9", 656.280, 102.000], ["M9", 656.280, 108.000], ["M9", 656.280, 114.000],
  ["M9", 656.280, 145.200], ["M9", 656.280, 151.200], ["M9", 656.280, 157.200],
  ["M9", 656.280, 188.400], ["M9", 656.280, 194.400], ["M9", 656.280, 200.400],
  ["M9", 656.280, 231.600], ["M9", 656.280, 237.600], ["M9", 656.280, 243.600],
  ["M9", 656.280, 274.800], ["M9", 656.280, 280.800], ["M9", 656.280, 286.800],
]
# VSS: 112 bumps on 33 straps
sources.VSS = [
  ["M9", 26.680, 37.200], ["M9", 26.680, 43.200], ["M9", 26.680, 49.200],
  ["M9", 26.680, 80.400], ["M9", 26.680, 86.400], ["M9", 26.680, 92.400],
  ["M9", 26.680, 123.600], ["M9", 26.680, 129.600], ["M9", 26.680, 135.600],
  ["M9", 26.680, 166.800], ["M9", 26.680, 172.800], ["M9", 26.680, 178.800],
  ["M9", 26.680, 210.000], ["M9", 26.680, 216.000], ["M9", 26.680, 222.000],
  ["M9", 26.680, 253.200], ["M9", 26.680, 259.200], ["M9", 26.680, 265.200],
  ["M9", 26.680, 296.400], ["M9", 26.680, 302.400], ["M9", 26.680, 308.400],
  ["M9", 69.880, 37.200], ["M9", 69.880, 43.200], ["M9", 69.880, 49.200],
  ["M9", 69.880, 80.400], ["M9", 69.880, 86.400], ["M9", 69.880, 92.400],
  ["M9", 69.880, 123.600], ["M9", 69.880, 129.600], ["M9", 69.880, 135.600],
  ["M9", 69.880, 166.800], ["M9", 69.880, 172.800], ["M9", 69.880, 178.800],
  ["M9", 69.880, 210.000], ["M9", 69.880, 216.000], ["M9", 69.880, 222.000],
  ["M9", 69.880, 253.200], ["M9", 69.880, 259.200], ["M9", 69.880, 265.200],
  ["M9", 69.880, 296.400], ["M9", 69.880, 302.400], ["M9", 69.880, 308.400],
  ["M9", 113.080, 37.200], ["M9", 113.080, 43.200], ["M9", 113.080, 49.200],
  ["M9", 113.080, 80.400], ["M9", 113.080, 86.400], ["M9", 113.080, 92.400],
  ["M9", 113.080, 123.600], ["M9", 113.080, 129.600], ["M9", 113.080, 135.600],
  ["M9", 113.080, 166.800], ["M9", 113.080, 172.800], ["M9", 113.080, 178.800],
  ["M9", 113.080, 210.000], ["M9", 113.080, 216.000], ["M9", 113.080, 222.000],
  ["M9", 113.080, 253.200], ["M9", 113.080, 259.200], ["M9", 113.080, 265.200],
  ["M9", 113.080, 296.400], ["M9", 113.080, 302.400], ["M9", 113.080, 308.400],
  ["M9", 156.280, 37.200], ["M9", 156.280, 43.200], ["M9", 156.280, 49.200],
  ["M9", 156.280, 80.400], ["M9", 156.280, 86.400], ["M9", 156.280, 92.400],
  ["M9", 156.280, 123.600], ["M9", 156.280, 129.600], ["M9", 156.280, 135.600],
  ["M9", 156.280, 166.800], ["M9", 156.280, 172.800], ["M9", 156.280, 178.800],
  ["M9", 156.280, 210.000], ["M9", 156.280, 216.000], ["M9", 156.280, 222.000],
  ["M9", 156.280, 253.200], ["M9", 156.280, 259.200], ["M9", 156.280, 265.200],
  ["M9", 156.280, 296.400], ["M9", 156.280, 302.400], ["M9", 156.280, 308.400],
  ["M9", 199.480, 37.200], ["M9", 199.480, 43.200], ["M9", 199.480, 49.200],
  ["M9", 199.480, 80.400], ["M9", 199.480, 86.400], ["M9", 199.480, 92.400],
  ["M9", 199.480, 123.600], ["M9", 199.480, 129.600], ["M9", 199.480, 135.600],
  ["M9", 199.480, 166.800], ["M9", 199.480, 172.800], ["M9", 199.480, 178.800],
  ["M9", 199.480, 210.000], ["M9", 199.480, 216.000], ["M9", 199.480, 222.000],
  ["M9", 199.480, 253.200], ["M9", 199.480, 259.200], ["M9", 199.480, 265.200],
  ["M9", 199.480, 296.400], ["M9", 199.480, 302.400], ["M9", 199.480, 308.400],
  ["M9", 242.680, 37.200], ["M9", 242.680, 43.200], ["M9", 242.680, 49.200],
  ["M9", 242.680, 80.400], ["M9", 242.680, 86.400], ["M9", 242.680, 92.400],
  ["M9", 242.680, 123.600], ["M9", 242.680, 129.600], ["M9", 242.680, 135.600],
  ["M9", 242.680, 166.800], ["M9", 242.680, 172.800], ["M9", 242.680, 178.800],
  ["M9", 242.680, 210.000], ["M9", 242.680, 216.000], ["M9", 242.680, 222.000],
  ["M9", 242.680, 253.200], ["M9", 242.680, 259.200], ["M9", 242.680, 265.200],
  ["M9", 242.680, 296.400], ["M9", 242.680, 302.400], ["M9", 242.680, 308.400],
  ["M9", 285.880, 37.200], ["M9", 285.880, 43.200], ["M9", 285.880, 49.200],
  ["M9", 285.880, 80.400], ["M9", 285.880, 86.400], ["M9", 285.880, 92.400],
  ["M9", 285.880, 123.600], ["M9", 285.880, 129.600], ["M9", 285.880, 135.600],
  ["M9", 285.880, 166.800], ["M9", 285.880, 172.800], ["M9", 285.880, 178.800],
  ["M9", 285.880, 210.000], ["M9", 285.880, 216.000], ["M9", 285.880, 222.000],
  ["M9", 285.880, 253.200], ["M9", 285.880, 259.200], ["M9", 285.880, 265.200],
  ["M9", 285.880, 296.400], ["M9", 285.880, 302.400], ["M9", 285.880, 308.400],
  ["M9", 329.080, 37.200], ["M9", 329.080, 43.200], ["M9", 329.080, 49.200],
  ["M9", 329.080, 80.400], ["M9", 329.080, 86.400], ["M9", 329.080, 92.400],
  ["M9", 329.080, 123.600], ["M9", 329.080, 129.600], ["M9", 329.080, 135.600],
  ["M9", 329.080, 166.800], ["M9", 329.080, 172.800], ["M9", 329.080, 178.800],
  ["M9", 329.080, 210.000], ["M9", 329.080, 216.000], ["M9", 329.080, 222.000],
  ["M9", 329.080, 253.200], ["M9", 329.080, 259.200], ["M9", 329.080, 265.200],
  ["M9", 329.080, 296.400], ["M9", 329.080, 302.400], ["M9", 329.080, 308.400],
  ["M9", 372.280, 37.200], ["M9", 372.280, 43.200], ["M9", 372.280, 49.200],
  ["M9", 372.280, 80.400], ["M9", 372.280, 86.400], ["M9", 372.280, 92.400],
  ["M9", 372.280, 123.600], ["M9", 372.280, 129.600], ["M9", 372.280, 135.600],
  ["M9", 372.280, 166.800], ["M9", 372.280, 172.800], ["M9", 372.280, 178.800],
  ["M9", 372.280, 210.000], ["M9", 372.280, 216.000], ["M9", 372.280, 222.000],
  ["M9", 372.280, 253.200], ["M9", 372.280, 259.200], ["M9", 372.280, 265.200],
  ["M9", 372.280, 296.400], ["M9", 372.280, 302.400], ["M9", 372.280, 308.400],
  ["M9", 415.480, 37.200], ["M9", 415.480, 43.200], ["M9", 415.480, 49.200],
  ["M9", 415.480, 80.400], ["M9", 415.480, 86.400], ["M9", 415.480, 92.400],
  ["M9", 415.480, 123.600], ["M9", 415.480, 129.600], ["M9", 415.480, 135.600],
  ["M9", 415.480, 166.800], ["M9", 415.480, 172.800], ["M9", 415.480, 178.800],
  ["M9", 415.480, 210.000], ["M9", 415.480, 216.000], ["M9", 415.480, 222.000],
  ["M9", 415.480, 253.200], ["M9", 415.480, 259.200], ["M9", 415.480, 265.200],
  ["M9", 415.480, 296.400], ["M9", 415.480, 302.400], ["M9", 415.480, 308.400],
  ["M9", 458.680, 37.200], ["M9", 458.680, 43.200], ["M9", 458.680, 49.200],
  ["M9", 458.680, 80.400], ["M9", 458.680, 86.400], ["M9", 458.680, 92.400],
  ["M9", 458.680, 123.600], ["M9", 458.680, 129.600], ["M9", 458.680, 135.600],
  ["M9", 458.680, 166.800], ["M9", 458.680, 172.800], ["M9", 458.680, 178.800],
  ["M9", 458.680, 210.000], ["M9", 458.680, 216.000], ["M9", 458.680, 222.000],
  ["M9", 458.680, 253.200], ["M9", 458.680, 259.200], ["M9", 458.680, 265.200],
  ["M9", 458.680, 296.400], ["M9", 458.680, 302.400], ["M9", 458.680, 308.400],
  ["M9", 501.880, 37.200], ["M9", 501.880, 43.200], ["M9", 501.880, 49.200],
  ["M9", 501.880, 80.400], ["M9", 501.880, 86.400], ["M9", 501.880, 92.400],
  ["M9", 501.880, 123.600], ["M9", 501.880, 129.600], ["M9", 501.880, 135.600],
  ["M9", 501.880, 166.800], ["M9", 501.880, 172.800], ["M9", 501.880, 178.800],
  ["M9", 501.880, 210.000], ["M9", 501.880, 216.000], ["M9", 501.880, 222.000],
  ["M9", 501.880, 253.200], ["M9", 501.880, 259.200], ["M9", 501.880, 265.200],
  ["M9", 501.880, 296.400], ["M9", 501.880, 302.400], ["M9", 501.880, 308.400],
  ["M9", 545.080, 37.200], ["M9", 545.080, 43.200], ["M9", 545.080, 49.200],
  ["M9", 545.080, 80.400], ["M9", 545.080, 86.400], ["M9", 545.080, 92.400],
  ["M9", 545.080, 123.600], ["M9", 545.080, 129.600], ["M9", 545.080, 135.600],
  ["M9", 545.080, 166.800], ["M9", 545.080, 172.800], ["M9", 545.080, 178.800],
  ["M9", 545.080, 210.000], ["M9", 545.080, 216.000], ["M9", 545.080, 222.000],
  ["M9", 545.080, 253.200], ["M9", 545.080, 259.200], ["M9", 545.080, 265.200],
  ["M9", 545.080, 296.400], ["M9", 545.080, 302.400], ["M9", 545.080, 308.400],
  ["M9", 588.280, 37.200], ["M9", 588.280, 43.200], ["M9", 588.280, 49.200],
  ["M9", 588.280, 80.400], ["M9", 588.280, 86.400], ["M9", 588.280, 92.400],
  ["M9", 588.280, 123.600], ["M9", 588.280, 129.600], ["M9", 588.280, 135.600],
  ["M9", 588.280, 166.800], ["M9", 588.280, 172.800], ["M9", 588.280, 178.800],
  ["M9", 588.280, 210.000], ["M9", 588.280, 216.000], ["M9", 588.280, 222.000],
  ["M9", 588.280, 253.200], ["M9", 588.280, 259.200], ["M9", 588.280, 265.200],
  ["M9", 588.280, 296.400], ["M9", 588.280, 302.400], ["M9", 588.280, 308.400],
  ["M9", 631.480, 37.200], ["M9", 631.480, 43.200], ["M9", 631.480, 49.200],
  ["M9", 631.480, 80.400], ["M9", 631.480, 86.400], ["M9", 631.480, 92.400],
  ["M9", 631.480, 123.600], ["M9", 631.480, 129.600], ["M9", 631.480, 135.600],
  ["M9", 631.480, 166.800], ["M9", 631.480, 172.800], ["M9", 631.480, 178.800],
  ["M9", 631.480, 210.000], ["M9", 631.480, 216.000], ["M9", 631.480, 222.000],
  ["M9", 631.480, 253.200], ["M9", 631.480, 259.200], ["M9", 631.480, 265.200],
  ["M9", 631.480, 296.400], ["M9", 631.480, 302.400], ["M9", 631.480, 308.400],
  ["M9", 674.680, 37.200], ["M9", 674.680, 43.200], ["M9", 674.680, 49.200],
  ["M9", 674.680, 80.400], ["M9", 674.680, 86.400], ["M9", 674.680, 92.400],
  ["M9", 674.680, 123.600], ["M9", 674.680, 129.600], ["M9", 674.680, 135.600],
  ["M9", 674.680, 166.800], ["M9", 674.680, 172.800], ["M9", 674.680, 178.800],
  ["M9", 674.680, 210.000], ["M9", 674.680, 216.000], ["M9", 674.680, 222.000],
  ["M9", 674.680, 253.200], ["M9", 674.680, 259.200], ["M9", 674.680, 265.200],
  ["M9", 674.680, 296.400], ["M9", 674.680, 302.400], ["M9", 674.680, 308.400],
]
