# coho_port detailed route

source $::env(COHO_ROOT)/flow/common/setup.tcl
read_db $::env(STAGE_IN)
set reports $::env(PORT_BUILD)/reports
file mkdir $reports

# Route on the guides that global routing left in the database
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Antennas
check_antennas -report_file $reports/route_antennas.rpt

write_stage $::env(STAGE_OUT)
