# coho_port abstract for the top: LEF once, Liberty for one corner per session

source $::env(COHO_ROOT)/flow/common/setup.tcl
# The early views for CI come from global placement, the hand-off views from
# the final database with its extracted parasitics
if {[info exists ::env(STAGE_IN)]} {
  read_stage $::env(STAGE_IN)
  set_routing_layers -signal M2-M6 -clock M4-M6
  estimate_parasitics -placement
} else {
  set ::env(SPEF_DIR) $::env(VIEW_DIR)/spef
  read_built_stage $::env(VIEW_DIR)/coho_port.odb spef
}

set corner $::env(FLOW_CORNERS)
set tag [dict get {ss SS ff FF tt TT} $corner]
set directory $::env(ABSTRACT_DIR)
file mkdir $directory
write_timing_model -library_name coho_port_$tag -cell_name coho_port $directory/coho_port_$tag.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $directory/coho_port.lef
}
