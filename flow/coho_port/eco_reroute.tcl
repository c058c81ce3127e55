# coho_port ECO route again from the guides, in a session of its own

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/common/eco_route.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set reports $::env(PORT_BUILD)/reports
set_routing_layers -signal M2-M6 -clock M4-M6

detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drc_count $reports/eco_route_drc.rpt]
puts "eco: $violations routing violations after the route from the guides"
source $::env(COHO_ROOT)/flow/coho_port/eco_finish.tcl
