# coho_sch timing ECO on the routed database
#
# The routed design is extracted and timed at both corners against the
# partition views of the moment. Where the partitions' clock has moved against
# the top's registers (a routed view after a placed one), the partition tree's
# root gets its delay chain again. Where setup or hold still fails, the repairs
# are placed around the locked cells, only the touched nets lose their wires,
# and those are routed again. A clean database passes through unchanged.

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
source $::env(COHO_ROOT)/flow/coho_sch/stage_report.tcl
source $::env(COHO_ROOT)/flow/coho_sch/clock_balance.tcl
source $::env(COHO_ROOT)/flow/coho_sch/routing_layers.tcl
read_built_stage $::env(STAGE_IN) placement
leave_out_placed_view_paths
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *SL}
top_global_route_layers

# Extracted timing
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
proc extract_both_corners {file} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $file
  foreach corner $::flow_corners {
    read_spef -corner $corner $file
  }
}
extract_both_corners $::env(TOP_BUILD)/eco_before.spef
report_slack_by_corner "route"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end > $reports/eco_hold_before.rpt

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set register_pins [clock_register_pins]
set difference [partition_clock_difference $register_pins eco]
set balanced [expr {[placed_partition_view] || abs($difference) < 11.0}]
if {$worst_setup >= 0 && $worst_hold >= 0 && $balanced} {
  puts "eco: setup and hold met, nothing to repair"
  write_stage $::env(STAGE_OUT)
  exit
}

# Placement before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Partition clock
if {!$balanced} {
  balance_partition_root $register_pins eco
}

# Repairs
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of every moved, resized or new cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/eco_drc.rpt \
  -verbose 1

global_connect
write_stage $::env(STAGE_OUT)

extract_both_corners $::env(TOP_BUILD)/eco_after.spef
report_slack_by_corner "eco"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end > $reports/eco_hold.rpt
