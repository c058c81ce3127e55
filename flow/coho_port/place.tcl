# coho_port repair and detailed placement, with the placement report

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/common/report.tcl
read_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set_dont_use $::env(PORT_DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement

# Setup repair at the slow corner
# REPAIR_TIMING_ARGS can bound the effort while the RTL is far from timing.
set repair_args [expr {[info exists ::env(REPAIR_TIMING_ARGS)] ? $::env(REPAIR_TIMING_ARGS) : ""}]
repair_timing -setup -setup_margin 0 {*}$repair_args
detailed_placement
check_placement
estimate_parasitics -placement

# Report
set reports $::env(PORT_BUILD)/reports
file mkdir $reports
report_stage $block $reports/place
write_stage $::env(STAGE_OUT)
