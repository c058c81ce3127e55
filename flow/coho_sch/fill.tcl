# coho_sch router markers and filler cells, in one or more sessions
#
# STAGE_IN is the last ECO round's database, or in a later session
# (REROUTE_ATTEMPT 1 and up) the database that the session before wrote when
# the router stopped (flow/common/eco_route.tcl). Such a session first routes
# the nets that were left without wires, then checks the die again.

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
source $::env(COHO_ROOT)/flow/common/eco_route.tcl
read_built_stage $::env(STAGE_IN) placement
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
set session [expr {[info exists ::env(REROUTE_ATTEMPT)] ? $::env(REROUTE_ATTEMPT) : 0}]
set reroute $::env(STAGE_OUT).reroute.odb
set log $::env(REROUTE_LOG)
set_routing_layers -signal M2-M7 -clock M4-M7

if {$session > 0} {
  puts "drc: session $session of the fill route, [routed_net_count $block] routed nets kept"
  set violations [eco_detailed_route $block $log $reports/fill_session_$session.rpt $reroute -verbose 1]
  if {$violations < 0} {
    exit
  }
  puts "drc: $violations routing violations after the route of session $session"
}

# Router markers
# The last ECO round's route is checked over the die by the router's own rules
# (die_markers), and the nets of any marker between two nets lose their wires
# and are routed again over the other wires, up to three times a session. The
# clean build's top stopped here on DRT-1231 at a pin beside the rerouted nets;
# a second session over the kept wires then routed with 0 violations, so each
# route goes through eco_detailed_route, which hands on to the next session.
for {set pass 1} {1} {incr pass} {
  set markers [die_markers $block $reports/fill_drc_${session}_$pass.rpt]
  set nets {}
  set own 0
  foreach marker $markers {
    lassign $marker type names
    if {[llength $names] > 1} {
      lappend nets {*}$names
    } else {
      incr own
    }
  }
  set nets [lsort -unique $nets]
  puts "drc: [llength $markers] markers over the die, $own within one net, [llength $nets] nets in markers between two"
  if {![llength $nets]} {
    break
  }
  if {$pass > 3} {
    error "drc: markers between [llength $nets] nets left after 3 routes: [join $nets { }]"
  }
  destroy_net_wires [lmap name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "drc: no net $name in the database"
    }
    set net
  }]
  puts "drc: [join $nets { }] routed again over the other wires"
  if {[eco_detailed_route $block $log $reports/fill_route_${session}_$pass.rpt $reroute -verbose 1] < 0} {
    exit
  }
}

# Fillers only: decap cells placed after routing can break the spacing to wires
# Both thresholds' fillers, since the ECO swaps some cells to the other one and
# a gap between two such cells takes that threshold's filler.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_stage $::env(STAGE_OUT)
