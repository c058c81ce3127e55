# Stage figures of the top: slack per corner, size, and clock arrival at the port registers

proc report_slack_by_corner {prefix} {
  set lines {}
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    lappend lines [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $prefix $corner $setup $tns $hold $hold_tns]
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

proc count_cells {block} {
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [format "cells %d, %.0f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / max($cells, 1)}]]
}

# Port registers: those that a data input reaches, or that drive an output, on each clock
proc port_registers {} {
  set ports {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {![regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode)$} $name]} {
      lappend ports $port
    }
  }
  set registers {}
  set pins [concat [get_fanout -from $ports -endpoints_only -flat] \
    [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat]]
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set inst [$pin instance]
    if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
      dict set registers [get_full_name $inst] 1
    }
  }
  return [dict keys $registers]
}

# Mean of the early and late arrival of the rising clock at a register's clock pin, per corner
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        dict lappend times $corner [$path arrival]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

# Port registers against the mean of every register of their clock, per corner
proc report_port_latency {file} {
  sta::worst_slack_cmd max
  set ports [dict create]
  foreach name [port_registers] {
    dict set ports $name 1
  }
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [$pin instance]
    if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} continue
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set name [get_full_name $inst]
    dict for {corner time} [clock_arrivals $pin] {
      dict lappend arrivals "$corner $clock" [list [sta::time_sta_ui $time] $name [dict exists $ports $name]]
    }
  }
  set handle [open $file w]
  set lines {}
  dict for {key entries} $arrivals {
    set times [lmap entry $entries {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_entries [lsort -real -index 0 [lmap entry $entries {expr {[lindex $entry 2] ? $entry : [continue]}}]]
    if {![llength $port_entries]} continue
    set early [lindex $port_entries 0]
    set late [lindex $port_entries end]
    set outside [llength [lmap entry $port_entries {expr {abs([lindex $entry 0] - $mean) > 30.0 ? 1 : [continue]}}]]
    lappend lines [format "port registers %s: %d, mean of all %d registers %.1f ps, ports from %+.1f (%s) to %+.1f (%s), %d beyond 30 ps" \
      $key [llength $port_entries] [llength $entries] $mean [expr {[lindex $early 0] - $mean}] [lindex $early 1] \
      [expr {[lindex $late 0] - $mean}] [lindex $late 1] $outside]
    foreach entry $port_entries {
      puts $handle [format "%s %8.1f %+8.1f %s" $key [lindex $entry 0] [expr {[lindex $entry 0] - $mean}] [lindex $entry 1]]
    }
  }
  close $handle
  foreach line $lines {
    puts $line
  }
  return $lines
}
