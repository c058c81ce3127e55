# coho_sch placement with the partitions fixed

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
read_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# Global placement
# The top routes on M2 to M7 and leaves M8 and M9 to the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The database holds only the LVT and RVT cells, so SLVT stays out of repair too
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *SL}
global_placement -density 0.60 -routability_driven -timing_driven

# Scan chains
# Chains 0 to 10 take the clk flops and chain 11 the ring_clk flops, each chain
# at most 1,500 flops.
source $::env(COHO_ROOT)/flow/coho_sch/scan_chains.tcl
set lengths [stitch_top_chains $block {0 1 2 3 4 5 6 7 8 9 10} 11 1500]
set handle [open $reports/scan_chains.txt w]
dict for {chain length} $lengths {
  puts "scan chain $chain: $length flops"
  puts $handle "scan_in\[$chain\] $length"
}
close $handle

repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Port buffers
source $::env(COHO_ROOT)/flow/coho_sch/eco_repairs.tcl
buffer_input_ports

# Repair
# The scan enable and the test mode reach every flop and clock gate, but their
# timing belongs to the scan shift mode. Their nets are buffered with the case
# analysis lifted, and timing is repaired with the functional values held.
estimate_parasitics -placement
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
hold_port_buffers 1
repair_timing -setup -skip_pin_swap
hold_port_buffers 0
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_port_buffers place

report_design_area
puts "WNS: [format %.1f [sta::worst_slack -max]] ps"

write_stage $::env(STAGE_OUT)
