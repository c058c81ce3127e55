# coho_sch timing and size after placement, with the sign-off constraints at the slow corner

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
read_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

estimate_parasitics -placement

# Size and threshold mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts "cells: $cells placed standard cells, taps excluded"
puts [format "slvt: %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]

# Setup
puts "WNS: [format %.1f [sta::worst_slack -max]] ps"
puts "TNS: [format %.1f [sta::total_negative_slack -max]] ps"
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack \
  -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input fanout} -digits 1 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_tns > $reports/place_tns.rpt
report_worst_slack -max >> $reports/place_tns.rpt
