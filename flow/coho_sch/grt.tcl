# coho_sch global route, with repair on the routed wires

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
source $::env(COHO_ROOT)/flow/coho_sch/stage_report.tcl
source $::env(COHO_ROOT)/flow/coho_sch/routing_layers.tcl
source $::env(COHO_ROOT)/flow/coho_sch/clock_balance.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_skew.tcl
source $::env(COHO_ROOT)/flow/coho_sch/eco_repairs.tcl
read_built_stage $::env(STAGE_IN) placement
leave_out_placed_view_paths
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# Wall time of each step, since the stage is the longest of the top's flow
set ::grt_start [clock seconds]
proc elapsed {step} {
  puts [format "grt time: %-28s %6d s" $step [expr {[clock seconds] - $::grt_start}]]
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *SL}
top_global_route_layers

# Port buffers
# The clock-tree stage stitches the scan chains again by clock leaf, straight
# from the scan_in pins, and the port buffers that it leaves without a load go.
# They come back here, legalised with the balance below.
buffer_input_ports

# Port registers to the mean
# The port tree's delay chain is sized from the means before repair. After the
# tree stage the port registers sat 16 ps late on average at SS, with a few
# skid entries 70 ps early, and on the routed wires the other registers came
# out 30 ps later still. Each 22 ps that the port mean stands off moves the
# chain by a stage, and groups more than 20 ps early get delay buffers. This
# runs on the placement and again on the global routes.
proc shorten_port_chain {} {
  set block [ord::get_db_block]
  set stages [llength [get_cells -quiet clkdelay_ports_*]]
  if {!$stages} {
    return 0
  }
  set last [$block findInst clkdelay_ports_[expr {$stages - 1}]]
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  return 1
}

proc port_offset {} {
  set port_pins [lmap name [port_registers] {
    set pin [get_pins -quiet $name/CLK]
    expr {[llength $pin] && [get_name [lindex [get_property $pin clocks] 0]] eq "clk" ? $pin : [continue]}
  }]
  return [expr {[mean_arrival $port_pins ss] - [mean_arrival [clock_register_pins] ss]}]
}

proc move_port_chain {offset label} {
  set block [ord::get_db_block]
  set stages [expr {int(round(-$offset / 22.0))}]
  set moved 0
  while {$stages < $moved && [shorten_port_chain]} {
    incr moved -1
  }
  if {$stages > 0} {
    set root_pin [[$block findInst clkbuf_ports] findITerm A]
    delay_chain [$root_pin getNet] [list $root_pin] $stages clkdelay_${label}_ports
    set moved $stages
  }
  puts [format "grt: port registers %+.1f ps from the mean at SS on the %s, port chain %+d stages" $offset $label $moved]
  global_connect
}

estimate_parasitics -placement
move_port_chain [port_offset] placement
estimate_parasitics -placement
delay_early_registers [clock_register_pins] [port_registers] ss 20.0 15.0
global_connect
detailed_placement
estimate_parasitics -placement
elapsed "placement balanced"
report_port_latency $reports/grt_port_latency_balanced.txt

# Route
# Congestion is allowed here so that a failing run still leaves its map behind.
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose
elapsed "global route"
estimate_parasitics -global_routing
report_slack_by_corner "grt before repair"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $reports/grt_before_repair.rpt
elapsed "timing before repair"

# Repair on the routed wires
# Long nets across the strip (the virtual time and the register requests to
# the far partitions) show their real load only here. Setup repair here once
# took the buffers off two gnt_ready inputs, so it runs with the port buffers held.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt
elapsed "repair_design and reroute"

estimate_parasitics -global_routing
hold_port_buffers 1
repair_timing -setup -skip_pin_swap -repair_tns 50
hold_port_buffers 0
elapsed "setup repair"
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
elapsed "hold repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
elapsed "reroute"

# Port registers and setup again on the new routes
# After 886 hold buffers and their reroute, the lane-to-slot clock enables
# missed setup by 236 ps at SS, where setup repair had left 16 ps.
# The buffers here come from insert_buffer, since the incremental router
# crashed on nets made by hand (GlobalRouter::addDirtyNet).
estimate_parasitics -global_routing
set stages [expr {int(round(-[port_offset] / 22.0))}]
set root_pin [get_pins clkbuf_ports/A]
for {set stage 0} {$stage < $stages} {incr stage} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $root_pin] -load_pins $root_pin \
    -buffer_name clkdelay_routes_ports_$stage -net_name clkdelay_routes_ports_net_$stage
}
puts "grt: port chain [expr {max($stages, 0)}] stages longer on the routes"
delay_early_registers [clock_register_pins] [port_registers] ss 20.0 15.0
global_route -start_incremental
detailed_placement
global_route -end_incremental
elapsed "port chain and reroute"
estimate_parasitics -global_routing
report_port_latency $reports/grt_port_latency_routes.txt
hold_port_buffers 1
repair_timing -setup -skip_pin_swap -repair_tns 50
hold_port_buffers 0
elapsed "setup repair again"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_final.rpt
elapsed "reroute"
check_placement -verbose
check_port_buffers grt

estimate_parasitics -global_routing
report_slack_by_corner "grt"
report_port_latency $reports/grt_port_latency.txt
puts [count_cells $block]
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end > $reports/grt_hold.rpt
elapsed "reports"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt

# Supplies of the new cells
# global_connect edits the database outside the resizer's view, and a repair
# after it stops on EST-0104 (inconsistent parasitics state), so it comes last.
global_connect
write_stage $::env(STAGE_OUT)
