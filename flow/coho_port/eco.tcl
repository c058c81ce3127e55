# coho_port ECO on the routed database: slew, setup and hold left after extraction

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/common/report.tcl
source $::env(COHO_ROOT)/flow/coho_port/strap_buffers.tcl
source $::env(COHO_ROOT)/flow/common/eco_route.tcl
source $::env(COHO_ROOT)/flow/common/wire_slew.tcl
source $::env(COHO_ROOT)/flow/coho_port/port_skew.tcl
read_built_stage $::env(STAGE_IN) spef
set block [ord::get_db_block]
set_dont_use $::env(PORT_DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6
set reports $::env(PORT_BUILD)/reports
set margin $::env(PORT_HOLD_MARGIN)

# What extraction still shows
# Sign-off's 60 ps on clock pins holds at TT. The loaded SS corner reads
# slower, so 55 ps at SS keeps a margin.
set clock_slew_limit 55.0
proc violations {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d" \
    $setup $hold $slew $capacitance]
  set clock_slew [dict size [clock_pins_over $::clock_slew_limit]]
  puts [format "eco: %d clock nets with a register clock pin over %.0f ps" $clock_slew $::clock_slew_limit]
  # Hold under 4 ps would not survive flat timing at the top
  return [expr {$setup < 0 || $hold < 4.0 || $slew > 0 || $capacitance > 0 || $clock_slew > 0}]
}
report_stage $block $reports/eco_before
set buffers_off_straps [expr {[report_strap_distances $block] > $strap_reach}]
# Port registers 25 ps after their mean leave 5 ps for the reroute
set port_skew_window 25.0
set late_ports [late_port_registers ss $port_skew_window]
puts "eco: $late_ports port registers more than $port_skew_window ps after their mean at SS"
if {![violations] && !$buffers_off_straps && !$late_ports} {
  puts "eco: nothing to repair"
  write_stage $::env(STAGE_OUT)
  exit
}

# Repair
# Only new and resized cells may move, and the macro clock buffers that go onto
# the straps with their neighbours, so the rest of the routing stays.
remove_fillers
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set free [move_buffers_onto_straps $block]
if {$late_ports} {
  move_late_port_registers ss $port_skew_window 40.0
}
repair_design
# repair_design left a 96-load net in the prefetch over the slew limit on its
# extracted wires through three rounds (flow/common/wire_slew.tcl). A new
# buffer's nets have no parasitics until the next round extracts them, so the
# setup repair here times them without wires: the first two rounds repair
# every pin over 90% of its limit, the last only the pins over it.
set slew_share [expr {$::env(ECO_ROUND) < 3 ? 0.9 : 1.0}]
repair_wire_slew $slew_share 1 0 $reports/eco_$::env(ECO_ROUND)_slew.rpt
# A clock buffer adds its routed delay to the pins it takes (about 55 ps), which
# this round's hold repair cannot see, so the last round inserts none.
if {$::env(ECO_CLOCK_BUFFERS)} {
  repair_clock_pin_slew $clock_slew_limit BUFx8_ASAP7_75t_L
}
# The last round repairs setup with a margin, since its reroute moved the
# worst endpoint by a few tenths of a picosecond
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $margin

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $free $name] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the touched nets go, and the router redoes them
set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set violations [eco_detailed_route $block $::env(PORT_BUILD)/logs/eco_$::env(ECO_ROUND).log $reports/eco_route_drc.rpt \
  $::env(STAGE_OUT).reroute.odb -droute_end_iter 64 -verbose 1]
if {$violations < 0} {
  exit
}
source $::env(COHO_ROOT)/flow/coho_port/eco_finish.tcl
