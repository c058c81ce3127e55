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
# and are routed again over the other wires. The clean build's top stopped here
# on DRT-1231 at a pin beside the rerouted nets, and a second session over the
# kept wires then routed with 0 violations, so each route goes through
# eco_detailed_route, which hands on to the next session.
#
# Routed again alone, five corner spacings came back between the same nets in
# three passes, since their fixed neighbours leave the router one way through.
# So the nets of every cell within 1.5 um of a marker go too. What is left
# after the last pass is listed and left to sign-off's deck, which in the
# earlier build flagged one of 46 such markers.
proc between_markers {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers {}
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set nets [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $block] {set name}]]
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $block -> x0 y0 x1 y1]} {
      error "drc: marker without a box in $report"
    }
    if {[llength $nets] > 1} {
      lappend markers [list $nets [list $x0 $y0 $x1 $y1]]
    }
  }
  return $markers
}

proc nets_near_box {block box reach} {
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $scale)}}] x0 y0 x1 y1
  set margin [expr {round($reach * $scale)}]
  set nets {}
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box xMax] < $x0 - $margin || [$inst_box xMin] > $x1 + $margin
        || [$inst_box yMax] < $y0 - $margin || [$inst_box yMin] > $y1 + $margin} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

set passes 2
for {set pass 1} {1} {incr pass} {
  set report $reports/fill_drc_${session}_$pass.rpt
  set markers [die_markers $block $report]
  set between [between_markers $report]
  set nets [lsort -unique [concat {*}[lmap marker $between {lindex $marker 0}]]]
  puts "drc: [llength $markers] markers over the die, [expr {[llength $markers] - [llength $between]}] within one net, [llength $between] between [llength $nets] nets"
  if {![llength $between]} {
    break
  }
  if {$pass > $passes} {
    foreach marker $between {
      puts "drc: left for sign-off: [lindex $marker 0] at [lindex $marker 1]"
    }
    break
  }
  foreach marker $between {
    lappend nets {*}[nets_near_box $block [lindex $marker 1] 1.5]
  }
  set nets [lsort -unique $nets]
  destroy_net_wires [lmap name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "drc: no net $name in the database"
    }
    set net
  }]
  puts "drc: [llength $nets] nets routed again over the other wires"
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
