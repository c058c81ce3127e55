include = "signoff/coho_port.limits.toml"
design = "designs/coho_port.json"

[files]
synth = "build/coho_port/orfs/results/asap7/coho_port/base/1_2_yosys.v"
odb = "build/coho_port/5_place.odb"

[[mode]]
name = "func"
sdc = ["flow/sdc/coho_port.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/coho_port_scan.sdc"]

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
