# coho_port ECO route again in a session of its own, over the kept wires or
# from the guides (flow/common/eco_route.tcl)

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/common/eco_route.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set reports $::env(PORT_BUILD)/reports
set_routing_layers -signal M2-M6 -clock M4-M6

puts "eco: session $::env(REROUTE_ATTEMPT) of the route, [routed_net_count $block] routed nets kept"
set violations [eco_detailed_route $block $::env(REROUTE_LOG) $reports/eco_route_drc.rpt $::env(STAGE_OUT).reroute.odb \
  -droute_end_iter 64 -verbose 1]
if {$violations < 0} {
  exit
}
puts "eco: $violations routing violations after the route"
source $::env(COHO_ROOT)/flow/coho_port/eco_finish.tcl
