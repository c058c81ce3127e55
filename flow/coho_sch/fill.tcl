# coho_sch filler cells

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
read_built_stage $::env(STAGE_IN) placement

# Fillers only: decap cells placed after routing can break the spacing to wires
# Both thresholds' fillers, since the ECO swaps some cells to the other one and
# a gap between two such cells takes that threshold's filler.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_stage $::env(STAGE_OUT)
