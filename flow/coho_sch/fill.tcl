# coho_sch router markers and filler cells

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
source $::env(COHO_ROOT)/flow/common/eco_route.tcl
read_built_stage $::env(STAGE_IN) placement
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# Router markers
# The last ECO round's route is checked over the die by the router's own rules,
# and the nets of any marker between two nets are routed again.
set_routing_layers -signal M2-M7 -clock M4-M7
repair_die_markers $block $reports/fill_drc.rpt 3 -verbose 1

# Fillers only: decap cells placed after routing can break the spacing to wires
# Both thresholds' fillers, since the ECO swaps some cells to the other one and
# a gap between two such cells takes that threshold's filler.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_stage $::env(STAGE_OUT)
