# Partition views from a partition database with its clock tree, one corner per session

source $::env(COHO_ROOT)/flow/common/setup.tcl

# The tree is built, so the clock is propagated and the view carries the
# partition's own insertion delay. Wires come from the global route where the
# database holds one, else from placement.
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set wires "global route"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement"
}

set corner $::env(FLOW_CORNERS)
set tag [dict get {ss SS ff FF tt TT} $corner]
set directory $::env(ABSTRACT_DIR)
file mkdir $directory
write_timing_model -library_name coho_port_$tag -cell_name coho_port $directory/coho_port_$tag.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $directory/coho_port.lef
}
puts "partition views: $corner from [file tail $::env(STAGE_IN)], propagated clock, $wires parasitics"
