# coho_port global route, repair on routed parasitics at SS and FF, antennas

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/common/report.tcl
source $::env(COHO_ROOT)/flow/coho_port/port_skew.tcl
read_built_stage $::env(STAGE_IN) placement
set block [ord::get_db_block]
set_dont_use $::env(PORT_DONT_USE)
set reports $::env(PORT_BUILD)/reports
file mkdir $reports

# Port registers near their mean clock arrival
# The tree can leave a few port registers well ahead of the rest (36 ps at SS on
# v8, against the specification's 30 ps). Each one that is more than 20 ps early
# gets a BUFx2 of its own in front of its clock pin, which adds about 20 ps.
set arrivals [dict get [port_register_arrivals] ss]
set times [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
dict for {register time} $arrivals {
  if {$time > $mean - 20.0} {
    continue
  }
  set clock_pin [sta::find_pin $register/CLK]
  lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] \
    -load_pins $clock_pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_clock_buffer_$index -net_name port_clock_net_$index
  puts [format "port clock: %s %.1f ps early, buffered" $register [expr {$mean - $time}]]
  incr index
}
if {$index} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  report_port_clocks $reports/grt_balanced
}

# Routing resources
# M7 and above belong to the top, so signals stop at M6. With 0.25 on every
# layer, M2 was 63% used and M5 15%, and detailed routing spent hours on M2
# end-of-line rules. Less M2 and M3 capacity moves the long wires up.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M6 0.1

# Route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $block $reports/grt_before_repair

# Electrical repair, then setup and hold at both corners
# On the first routed layout (RTL a146ea8) extraction raised the slew on 46
# wires from the input buffers to the pin registers past the 320 ps limit
# (vtime_pin[1] 473 ps) and cost 18 ps of setup against this estimate, so the
# repairs here keep margins against the detailed routes.
repair_design -slew_margin 25 -cap_margin 15
global_route -start_incremental

# Late port registers onto an earlier leaf
# The routed clock wires add to the placement estimate. In the clean build the
# register u_prefetch.owned[109] read +13.8 ps after the port registers' mean
# at the tree, +27.0 ps here and +33.9 ps extracted after the ECO, so a port
# register more than 15 ps late on these wires moves now. The moves come after
# a repair and inside the incremental route: straight after
# estimate_parasitics they left the parasitics in a state that the next repair
# refused (EST-0104).
report_port_clocks $reports/grt_routed
move_late_port_registers ss 15.0 40.0

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Extraction of the clean build's routes cost its 200 worst endpoints 14.0 ps
# of setup at the median and 34.1 ps at worst against this estimate
# (runs/port_rc_correlation_s11.rst), so repair aims 25 ps above zero.
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin $::env(PORT_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Setup again on the new routes
# Legalizing the hold buffers moved a clone on a 55-load enable net, and the
# reroute cost that path 53 ps after repair had closed it.
repair_timing -setup -setup_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt

# Antennas
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so this
# finds nothing. check_antennas on the global routes took over 12 minutes here, so
# the check waits for the detailed routes.
repair_antennas -iterations 5 -ratio_margin 30
check_placement

# Report
estimate_parasitics -global_routing
report_stage $block $reports/grt
report_port_clocks $reports/grt
write_stage $::env(STAGE_OUT)
