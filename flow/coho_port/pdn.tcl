# coho_port power grid, M1 to M6 with supply pins on M6

source $::env(COHO_ROOT)/flow/common/setup.tcl
read_stage $::env(STAGE_IN)

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2, M5 straps across the rails and M6 straps on top. The M6 straps
# are the partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The register files bring VDD and VSS out as M4 bars across their width. Two
# sets of M5 straps over each macro tie every bar into the grid, 1.05 um apart
# in each 2.7 um period. Evenly spaced straps at 1.35 um made the solver read
# one macro two to four times higher on one net, although the grid only gained
# metal there (runs/port_ir_s7.rst).
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.05
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# Every instance on both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $::env(STAGE_OUT)
