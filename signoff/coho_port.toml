include = "signoff/coho_port.limits.toml"
design = "designs/coho_port.json"

[files]
synth = "build/coho_port/orfs/results/asap7/coho_port/base/1_synth.v"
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
