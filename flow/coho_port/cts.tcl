# coho_port clock tree, timing repair at SS and FF, detailed placement

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/common/report.tcl
read_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set_dont_use $::env(PORT_DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6

# Clock wires
# The platform's clock estimate is 51 ohm/um. The tree is routed on M4 to M6, so
# it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Scan enable tree
# Both modes hold scan_en constant, so placement repair left its 7,660 loads on
# the port. Repair sees it once the case is lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Register files off the tree
# The tree builder would put the six macros on a tree of their own and clock them
# well before the flops around them. Their clock pins come off the root here and
# are driven at leaf level of the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the root: [llength $macro_clock_pins]"

# Tree
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Leaves of the ungated tree: buffers reached from clk through buffers alone
# whose output drives flops
set clock_net [[$block findBTerm clk] getNet]
set visited [dict create [$clock_net getName] 1]
set queue [list $clock_net]
set leaves {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [dict exists $visited [$out getName]]} {
      continue
    }
    dict set visited [$out getName] 1
    lappend queue $out
    foreach load [$out getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
}
puts "ungated leaf buffers: [llength $leaves]"

# A buffer of its own for each macro
# It sits in the channel beside the macro's clock pins and hangs on the same net
# as the nearest leaf buffer, so the macro is clocked with the flops around it
# and its clock pins see a short wire. Hung on a leaf net directly, a macro at
# the end of the row was 43 um from the nearest ungated leaf and got 233 ps of
# slew and 160 ps of extra latency.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macros [dict create]
foreach iterm $macro_clock_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
dict for {name pins} $macros {
  set macro [$block findInst $name]
  set box [[lindex $pins 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] found lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]

  # Beside the pins, outside the halo
  set macro_box [$macro getBBox]
  set offset [expr {round(3.0 * $dbu)}]
  if {abs($px - [$macro_box xMin]) < abs($px - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $offset - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  set y [expr {max($py, [[$block getCoreArea] yMin])}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  $buffer setLocation $x [expr {$y - $y % round(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts [format "  %s on %s through %s, leaf %s %.1f um away" $name [$parent getName] \
    [$buffer getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

detailed_placement
estimate_parasitics -placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_port_clocks $::env(PORT_BUILD)/reports/cts_before_repair
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair at SS and FF
# The hold margin stays in the block, because flat timing across the hierarchy
# reads hold a few picoseconds worse than the block alone.
# The critical-path VT swap that ends the setup repair ignores the don't-use
# list: in a trial it put 44 HB2xp67 cells on the reset's fanout buffers and
# took WNS from -50 to -410 ps, so it is left out here.
repair_design
repair_timing -setup -setup_margin 0 -skip_crit_vt_swap
repair_timing -hold -hold_margin $::env(PORT_HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# Report
set reports $::env(PORT_BUILD)/reports
report_stage $block $reports/cts
report_port_clocks $reports/cts
write_stage $::env(STAGE_OUT)
