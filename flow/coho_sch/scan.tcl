# coho_sch scan flops

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
source $::env(COHO_ROOT)/flow/common/scan_swap.tcl
read_stage $::env(STAGE_IN)
set block [ord::get_db_block]

# Scan flops
# The reset synchronizers keep their flops with asynchronous reset, which have no
# scan twin, and the handshake synchronizers keep their first stage, because no
# chain may end on it.
set kept_flops {*sync*.stage1*}
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend kept_flops [$inst getName]
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [scan_swap_flops $block $scan_enable $kept_flops] swapped kept
puts "scan flops: $swapped swapped, [llength $kept] synchronizer flops kept"
foreach name $kept {
  puts "  kept $name"
}

# Supplies of the new cells
global_connect

write_stage $::env(STAGE_OUT)
