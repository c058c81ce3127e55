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
lib = { slow = "build/coho_port/abstract/coho_port_ss.lib", fast = "build/coho_port/abstract/coho_port_ff.lib" }
