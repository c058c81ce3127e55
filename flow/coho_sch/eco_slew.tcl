# coho_sch slew repair on the filled database, with its own extraction
#
# Each ECO round routes every net again from its guides, so the last round's
# slew repair judges wires that its own reroute then replaces. In the clean
# build, round 3 judged port 3's slot scan-enable net (a BUFx24 into 77 loads)
# under 315 ps, and its reroute left the far loads at 383 ps at SS in sign-off,
# with 106 pins over the 320 ps limit. This stage judges the final wires and
# buffers only the nets over the limit, and routes only the nets that it
# touches, so the rest of the wiring stays as extracted. It also draws late
# port registers back to the mean, since the rounds' clock-slew buffers come
# after their centering: round 2 buffered a leaf that round 1 had filled with
# moved port registers, and its 12 sinks read +34.5 to +37.9 ps at SS after
# the fill (runs/layout_s16.rst). A later session
# (REROUTE_ATTEMPT 1 and up) routes on from the database that the one before
# wrote where the router stopped (flow/common/eco_route.tcl).
#
# With ECO_HOLD=1 the same script is the hold stage: a moved port register
# clocks earlier and so launches earlier into the next flop of its scan chain
# (-29.6 ps at FF on a shift path after the slew stage, runs/layout_s16.rst),
# so hold is repaired once more on the slew stage's extracted wires, and only
# the touched nets are routed again.

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
source $::env(COHO_ROOT)/flow/coho_sch/routing_layers.tcl
source $::env(COHO_ROOT)/flow/common/eco_route.tcl
source $::env(COHO_ROOT)/flow/coho_sch/eco_repairs.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_skew.tcl
source $::env(COHO_ROOT)/flow/coho_sch/stage_report.tcl
set session [expr {[info exists ::env(REROUTE_ATTEMPT)] ? $::env(REROUTE_ATTEMPT) : 0}]
set reports $::env(TOP_BUILD)/reports
set reroute $::env(STAGE_OUT).reroute.odb
set log $::env(REROUTE_LOG)
set fill {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

if {$session > 0} {
  read_db $::env(STAGE_IN)
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M4-M7
  puts "eco: session $session of the slew route, [routed_net_count $block] routed nets kept"
  set violations [eco_detailed_route $block $log $reports/slew_route_$session.rpt $reroute -verbose 1]
  if {$violations < 0} {
    exit
  }
  if {$violations > 0} {
    error "eco: $violations routing violations left"
  }
  filler_placement $fill
  global_connect
  check_placement
  write_stage $::env(STAGE_OUT)
  exit
}

read_built_stage $::env(STAGE_IN) spef
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *SL}
top_global_route_layers

# Repair
# Pins over 90% of the limit on the final wires, which stay as they are
remove_fillers
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
init_detailed_placer
if {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD)} {
  # Hold on the final wires (the hold stage), with the ECO rounds' margins
  set_timing_derate -cell_check -early 1.1 [get_cells u_port*]
  report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end > $reports/hold_eco_before.rpt
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  set edits 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr edits
    }
  }
  puts "eco: $edits new or resized cells for hold"
} else {
  set edits [repair_wire_slew 0.9 1 0 $reports/slew_eco.rpt]
  # Port registers beyond 22 ps of the mean move to an earlier leaf within 40 um,
  # as in the ECO rounds; no clock buffer follows them here
  incr edits [center_port_registers {ss ff} 22.0 40.0 21.0]
}
if {!$edits} {
  puts "eco: nothing to repair"
  global_route -end_incremental
  filler_placement $fill
  global_connect
  write_stage $::env(STAGE_OUT)
  exit
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Only the touched nets are routed again
set after [net_signatures $block]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched [$block findNet $name]
  }
}
destroy_net_wires $touched
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/slew_congestion.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
set violations [eco_detailed_route $block $log $reports/slew_route_0.rpt $reroute -verbose 1]
if {$violations < 0} {
  exit
}
if {$violations > 0} {
  error "eco: $violations routing violations left"
}
check_port_buffers eco
filler_placement $fill
global_connect
check_placement
write_stage $::env(STAGE_OUT)
