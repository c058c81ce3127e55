# coho_sch timing ECO on the routed database
#
# The routed design is extracted and timed at both corners against the
# partition views of the moment. Where the partitions' clock has moved against
# the top's registers (a routed view after a placed one), the partition tree's
# root gets its delay chain again. Where setup or hold still fails, the repairs
# are placed around the locked cells, and the detailed route is done again from
# the global route's guides. A clean database passes through unchanged.

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
source $::env(COHO_ROOT)/flow/coho_sch/stage_report.tcl
source $::env(COHO_ROOT)/flow/coho_sch/clock_balance.tcl
source $::env(COHO_ROOT)/flow/coho_sch/routing_layers.tcl
source $::env(COHO_ROOT)/flow/common/eco_route.tcl
source $::env(COHO_ROOT)/flow/coho_sch/eco_repairs.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_skew.tcl
read_built_stage $::env(STAGE_IN) spef
leave_out_placed_view_paths
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
set round $::env(ECO_ROUND)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *SL}
top_global_route_layers

# Extracted timing
# The SPEF comes from a session of its own, since extraction in this one
# leaves the routed nets unusable to the detailed router.
report_slack_by_corner "eco $round before"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $reports/eco${round}_setup_before.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end > $reports/eco${round}_hold_before.rpt

set register_pins [clock_register_pins]
set difference [partition_clock_difference $register_pins eco]
set balanced [expr {[placed_partition_view] || abs($difference) < 11.0}]

# Placement before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Partition clock
# The chain is made by insert_buffer, since buffers made by hand in the
# database left the parasitics inconsistent (EST-0104) for the repairs below.
global_route -start_incremental
init_detailed_placer
if {!$balanced} {
  set stages [expr {min(10, int(round(abs($difference) / 22.0)))}]
  set root_pin [get_pins clkbuf_partitions/A]
  if {$difference > 0} {
    set loads [lmap pin [get_pins -of_objects [get_nets -of_objects $root_pin] -filter "direction == input"] {
      expr {[get_full_name $pin] eq "clkbuf_partitions/A" ? [continue] : $pin}
    }]
    set side registers
  } else {
    set loads [list $root_pin]
    set side partitions
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
      -buffer_name clkdelay_eco_${side}_$stage -net_name clkdelay_eco_${side}_net_$stage
  }
  puts "eco: $stages delay stages at the $side' root"
}

# Port registers about their mean, on the extracted wires, in the rounds that
# reroute; 22 ps leaves 8 ps of the check's 30 ps for the reroute. A BUFx2
# stage in front of a group delayed it by 21 ps at SS on a trial's global
# routes (runs/top_port_centering_s12.rst).
set port_edits 0
if {$round < 3} {
  set port_edits [center_port_registers {ss ff} 22.0 40.0 21.0]
}

# Ports, clock slew and slew
# Every leaf of the small ring_clk tree gets its buffers, so that its port
# registers keep their place about the mean.
buffer_bare_ports
set ring_leaves [lmap net [$block getNets] {
  expr {[$net getSigType] eq "CLOCK" && [string match *leaf_ring_clk [$net getName]] ? [$net getName] : [continue]}
}]
if {$round == 1} {
  repair_clock_slew 60.0 $ring_leaves
} elseif {$round == 2} {
  repair_clock_slew 60.0
}
if {$round < 3} {
  repair_design
}
# Slew on the extracted wires, with a tenth of the limit and full coupling on long
# wires for the route again; the partitions' clock root only where the next
# rounds can balance it again
repair_wire_slew 0.9 1 [expr {$round < 3}] $reports/eco${round}_slew.rpt 1

# Timing repairs
# Buffer removal merges two nets' routes, and the incremental router finds no
# segment at the merged pin in routes read back from the routed database
# (GRT-0703), so the setup repair only adds and resizes. The reroute after the
# repairs cost 8 ps of setup, hence the setup margin. Flat timing read hold at
# the partitions' input registers 8 ps worse than the partitions' Liberty does,
# so their hold checks are derated here by 10% (about 10 ps at FF).
set_timing_derate -cell_check -early 1.1 [get_cells u_port*]
if {$round < 3} {
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Only new and resized cells move
set changed {}
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
puts "eco: [llength $changed] new or resized cells, $port_edits port register edits"
if {![llength $changed] && !$port_edits} {
  puts "eco: nothing to repair"
  check_port_buffers eco
  write_stage $::env(STAGE_OUT)
  exit
}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Routing again from the guides
# Routed incrementally, with only the changed cells' nets and their
# neighbours' (5,424 nets) taken up, the router stopped at 10,273 violations
# against the wires that it kept. So every signal wire goes, the incremental
# global route gives the new and changed cells' nets their guides, and the
# other nets keep theirs.
global_route -end_incremental -congestion_report_file $reports/eco${round}_congestion.rpt
set destroyed [destroy_net_wires [$block getNets]]
puts "eco: [llength $changed] new or resized cells, all $destroyed routed nets routed again from their guides"

set_routing_layers -signal M2-M7 -clock M4-M7
set violations [eco_detailed_route $block $::env(TOP_BUILD)/logs/eco_$round.log $reports/eco${round}_drc.rpt "" \
  -verbose 1]
if {$violations > 0} {
  error "eco: $violations routing violations left"
}
check_antennas -report_file $reports/eco${round}_antennas.rpt
check_port_buffers eco

global_connect
write_stage $::env(STAGE_OUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/eco${round}_after.spef
foreach corner $::flow_corners {
  read_spef -corner $corner $::env(TOP_BUILD)/eco${round}_after.spef
}
report_slack_by_corner "eco $round"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $reports/eco${round}_setup.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end > $reports/eco${round}_hold.rpt
