include = "signoff/coho_sch.limits.toml"
design = "designs/coho_sch.json"
patience = 6

[files]
synth = "build/coho_sch/orfs/results/asap7/coho_sch/base/1_2_yosys.v"
odb = "build/coho_sch/5_place.odb"

[[mode]]
name = "func"
sdc = ["flow/sdc/coho_sch.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/coho_sch_scan.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "coho_port"
lef = "build/coho_port/abstract/coho_port.lef"
lib = { slow = "build/coho_port/abstract/coho_port_SS.lib", fast = "build/coho_port/abstract/coho_port_FF.lib", typical = "build/coho_port/abstract/coho_port_TT.lib" }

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
