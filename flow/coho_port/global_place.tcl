# coho_port global placement and scan stitching

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/common/scan_stitch.tcl
read_stage $::env(STAGE_IN)
set block [ord::get_db_block]

# Placement
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
# GPL_TIMING_DRIVEN=0 trades the net weighting for run time, as CI does.
set timing_driven [expr {![info exists ::env(GPL_TIMING_DRIVEN)] || $::env(GPL_TIMING_DRIVEN)}]
set pad [expr {[info exists ::env(PAD_SITES)] ? $::env(PAD_SITES) : 0}]
global_placement -density 0.61 -pad_left $pad -pad_right $pad -routability_driven \
  {*}[expr {$timing_driven ? "-timing_driven" : ""}]

# One tie cell beside each constant load, in place of the netlist's shared ties
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Supplies of the cells that placement and tie repair added
global_connect

# Scan chains
set lengths [scan_stitch $block 1500]
puts "scan chains: [llength $lengths], lengths $lengths"

write_stage $::env(STAGE_OUT)
