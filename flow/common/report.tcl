# Stage report: slack, cell counts, Vt mix, utilization and the worst paths

proc report_stage {block prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Cells
  set counts [dict create logic 0 buffer 0 tie 0 tap 0 flop 0 macro 0 slvt 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict incr counts macro
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    # Filler and decap cells fill the rows after routing and count in neither
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      dict incr counts tap
      continue
    }
    if {[string match TIE* $name]} {
      dict incr counts tie
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffer
    } else {
      dict incr counts logic
    }
    if {[$master isSequential]} {
      dict incr counts flop
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
  set cells [expr {[dict get $counts logic] + [dict get $counts buffer] + [dict get $counts tie]}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set lines {}
  lappend lines [format "WNS %.1f ps" [sta::time_sta_ui $worst]]
  lappend lines [format "TNS %.1f ps" [sta::time_sta_ui $total]]
  lappend lines [format "hold WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  lappend lines [format "cells %d (logic %d, buffers %d, ties %d), flops %d, taps %d, macros %d" \
    $cells [dict get $counts logic] [dict get $counts buffer] [dict get $counts tie] \
    [dict get $counts flop] [dict get $counts tap] [dict get $counts macro]]
  lappend lines [format "SLVT %d of %d cells (%.1f%%)" [dict get $counts slvt] $cells \
    [expr {100.0 * [dict get $counts slvt] / max($cells, 1)}]]
  lappend lines [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
  set summary [open $prefix.summary w]
  foreach line $lines {
    puts $line
    puts $summary $line
  }
  close $summary

  # Worst paths, one per endpoint
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $prefix.paths
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end > $prefix.endpoints
  report_tns > $prefix.tns
  set handle [open $prefix.corners w]
  foreach name [sta::scenes] {
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $name $side]]
      puts $handle [format "%s %s WNS %.1f ps" $name [dict get {max setup min hold} $side] $slack]
    }
  }
  close $handle
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $prefix.hold_paths
  report_path_table $prefix.worst 40
}

# One line per endpoint: slack, logic depth, start and end with their RTL units
proc report_path_table {file count} {
  set handle [open $file w]
  puts $handle [format "%9s %5s  %-10s %-10s  %s" slack depth from_unit to_unit "startpoint -> endpoint"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      lappend cells [regsub {/[^/]+$} [get_full_name $pin] {}]
    }
    set depth [expr {max(0, [llength [lsort -unique $cells]] - 2)}]
    puts $handle [format "%9.1f %5d  %-10s %-10s  %s -> %s" $slack $depth \
      [rtl_unit $start] [rtl_unit $end] $start $end]
  }
  close $handle
}

proc rtl_unit {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return coho_port
}

# Clock arrival at the port registers: {corner {register ps ...}}
# Port registers are the flops that a data input reaches or an output comes from.
proc port_register_arrivals {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en}} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set owner [get_full_name [$pin instance]]
      if {![dict exists $registers $owner]} {
        continue
      }
      dict for {corner time} $corners {
        dict set arrivals $corner $owner [sta::time_sta_ui $time]
      }
    }
  }
  return $arrivals
}

# Count, mean and spread of the port registers' clock arrival, by corner
proc report_port_clocks {prefix} {
  set handle [open $prefix.port_clocks w]
  dict for {corner registers} [port_register_arrivals] {
    set times [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [expr {[tcl::mathfunc::min {*}$times] - $mean}]
    set late [expr {[tcl::mathfunc::max {*}$times] - $mean}]
    set line [format "port registers %s: %d, insertion mean %.1f ps, spread %+.1f to %+.1f ps" \
      $corner [llength $times] $mean $early $late]
    puts $line
    puts $handle $line
  }
  close $handle
}
