# coho_sch constraints of one mode as the final design reads them, with the reference pins resolved

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
read_built_stage $::env(STAGE_IN) placement
write_sdc -no_timestamp $::env(STAGE_OUT)
