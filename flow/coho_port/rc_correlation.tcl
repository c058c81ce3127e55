# coho_port global-route parasitics against the extraction of the same routes

# Sessions
# CORRELATION_STEP picks one: grt and route each load a database of the build
# in PORT_BUILD with the flow's set-up, and compare reads what they wrote.
set out $::env(CORRELATION_DIR)
file mkdir $out
set step $::env(CORRELATION_STEP)
set worst_count 1000
set high_fanout 32

# Worst setup endpoints, one line each
# Launch and capture are the clock arrivals at the start and end registers, so
# that a change in data delay can be told from a change in skew. They are read
# after the paths, because a pin's arrival query frees the path ends.
proc write_endpoints {file count} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set points [get_property $path_end points]
    set arrival [get_property [lindex $points end] arrival]
    set launch_pin {}
    if {![get_property $start is_port]} {
      set instance [get_full_name [get_cells -of_objects $start]]
      set launch_pin [get_full_name [lindex [get_pins -quiet [list $instance/CLK $instance/rclk]] 0]]
    }
    set capture_pin {}
    if {![get_property $end is_port]} {
      set capture_pin [get_full_name [get_property $path_end endpoint_clock_pin]]
    }
    set outputs {}
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend outputs $pin
      }
    }
    lappend rows [list [get_full_name $end] [get_full_name $start] [get_property $path_end slack] \
      $arrival $launch_pin $capture_pin $outputs]
  }

  set handle [open $file w]
  puts $handle "# endpoint startpoint slack arrival launch capture depth max_fanout"
  foreach row $rows {
    lassign $row end start slack arrival launch_pin capture_pin outputs
    set launch 0.0
    if {$launch_pin ne ""} {
      set launch [get_property [get_pins $launch_pin] arrival_max_rise]
    }
    set capture 0.0
    if {$capture_pin ne ""} {
      set capture [get_property [get_pins $capture_pin] arrival_max_rise]
    }
    set max_fanout 0
    foreach pin $outputs {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set max_fanout [expr {max($max_fanout, [llength [get_pins -quiet -of_objects $net -filter "direction==input"]])}]
      }
    }
    puts $handle [format "%s %s %.2f %.2f %.2f %.2f %d %d" $end $start $slack $arrival $launch $capture \
      [llength $outputs] $max_fanout]
  }
  close $handle
}

# Clock arrival at every register and macro clock pin
proc write_clock_arrivals {file} {
  set handle [open $file w]
  foreach pin [get_pins -hierarchical {*/CLK */rclk}] {
    puts $handle [format "%s %.2f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $handle
}

# Global-routed database
if {$step eq "grt"} {
  source $::env(COHO_ROOT)/flow/common/setup.tcl
  read_built_stage $::env(PORT_BUILD)/7_1_grt.odb placement
  # Trial layer RC, after the kit's
  if {[info exists ::env(LAYER_RC_FILE)]} {
    source $::env(LAYER_RC_FILE)
  }
  estimate_parasitics -global_routing -spef_file $out/grt.spef
  puts [format "grt: WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  write_endpoints $out/grt.endpoints $worst_count
  write_clock_arrivals $out/grt.clocks
  exit
}

# Detailed-routed database
# Wire length by layer comes from the router's paths; each path of the decoded
# wire is one segment between consecutive points.
if {$step eq "route"} {
  source $::env(COHO_ROOT)/flow/common/setup.tcl
  read_built_stage $::env(PORT_BUILD)/7_2_route.odb spef
  puts [format "route: WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  write_endpoints $out/route.endpoints $worst_count
  write_clock_arrivals $out/route.clocks

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $out/route.nets w]
  puts $handle "# net type fanout M1 M2 M3 M4 M5 M6 (um)"
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set length [dict create M1 0 M2 0 M3 0 M4 0 M5 0 M6 0]
    set previous {}
    $decoder begin $wire
    while {[set operation [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$operation <= $::odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } elseif {$operation == $::odb::dbWireDecoder_POINT || $operation == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && [dict exists $length $layer]} {
          dict incr length $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      } elseif {$operation == $::odb::dbWireDecoder_VIA || $operation == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getLayer] getName]
      }
    }
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set line [list [$net getName] $type $fanout]
    foreach name {M1 M2 M3 M4 M5 M6} {
      lappend line [format %.2f [expr {[dict get $length $name] / double($dbu)}]]
    }
    puts $handle [join $line " "]
  }
  close $handle
  exit
}

# Comparison
# SPEF totals per net: the capacitance that the net's header gives (to ground
# and coupled, the figure that the timer reads) and the sum of its resistors,
# in fF and ohm.
proc read_spef_totals {file} {
  set handle [open $file r]
  set names [dict create]
  set totals [dict create]
  set cap_scale 1.0
  set res_scale 1.0
  set section ""
  set net ""
  while {[gets $handle line] >= 0} {
    if {$line eq ""} {
      continue
    }
    if {[string index $line 0] eq "*"} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        *C_UNIT {
          set cap_scale [expr {[lindex $words 1] * [dict get {PF 1000.0 FF 1.0 NF 1e6} [lindex $words 2]]}]
        }
        *R_UNIT {
          set res_scale [expr {[lindex $words 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $words 2]]}]
        }
        *NAME_MAP { set section map }
        *D_NET {
          set net [lindex $words 1]
          if {[dict exists $names $net]} {
            set net [dict get $names $net]
          }
          set net [string map {\\ {}} $net]
          set cap [lindex $words 2]
          set res 0.0
          set section net
        }
        *CAP { set section "" }
        *RES { set section res }
        *END {
          dict set totals $net [list [expr {$cap * $cap_scale}] [expr {$res * $res_scale}]]
          set section ""
        }
        default {
          if {$section eq "map" && [llength $words] == 2} {
            dict set names [lindex $words 0] [lindex $words 1]
          }
        }
      }
      continue
    }
    if {$section eq "res"} {
      set res [expr {$res + [lindex $line end]}]
    }
  }
  close $handle
  return $totals
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  if {![llength $sorted]} {
    return 0.0
  }
  set index [expr {min([llength $sorted] - 1, max(0, int(round($fraction * ([llength $sorted] - 1)))))}]
  return [lindex $sorted $index]
}

proc read_table {file} {
  set table [dict create]
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $table
}

proc path_class {start end max_fanout high_fanout} {
  set start_unit [expr {[regexp {^(u_[A-Za-z0-9_]+)\.} $start -> unit] ? $unit : "top"}]
  set end_unit [expr {[regexp {^(u_[A-Za-z0-9_]+)\.} $end -> unit] ? $unit : "top"}]
  if {[string match *.u_macro/rdata_out* $start]} {
    return macro_read
  }
  if {[string match *.u_macro/*_in* $end]} {
    return macro_input
  }
  if {![string match */* $start]} {
    return port_in
  }
  if {![string match */* $end]} {
    return port_out
  }
  if {$max_fanout >= $high_fanout} {
    return high_fanout
  }
  if {$start_unit eq $end_unit} {
    return in_unit
  }
  return cross_unit
}

set grt_spef [read_spef_totals $out/grt.spef]
set route_spef [read_spef_totals $::env(SPEF_DIR)/ss.spef]
set nets [dict create]
set handle [open $out/route.nets r]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] ne "#"} {
    dict set nets [string map {\\ {}} [lindex $line 0]] [lrange $line 1 end]
  }
}
close $handle
set layers {M1 M2 M3 M4 M5 M6}

# Nets by the layer they mostly use, by fanout and by length
# A net counts under a layer when that layer holds most of its routed length.
# Nets under 2 um have too little wire for a ratio and are left out.
set groups [dict create]
foreach {net totals} $route_spef {
  if {![dict exists $grt_spef $net] || ![dict exists $nets $net]} {
    continue
  }
  lassign $totals route_cap route_res
  lassign [dict get $grt_spef $net] grt_cap grt_res
  lassign [dict get $nets $net] type fanout
  set lengths [lrange [dict get $nets $net] 2 end]
  set length [tcl::mathop::+ {*}$lengths]
  if {$length < 2.0 || $grt_cap <= 0 || $grt_res <= 0 || $route_res <= 0} {
    continue
  }
  set top_length [tcl::mathfunc::max {*}$lengths]
  set layer [lindex $layers [lsearch -exact -real $lengths $top_length]]
  set sample [list [expr {$route_cap / $grt_cap}] [expr {$route_res / $grt_res}] $route_cap $grt_cap $route_res $grt_res]
  if {$type eq "CLOCK"} {
    dict lappend groups "clock" $sample
    continue
  }
  dict lappend groups "layer $layer" $sample
  if {$top_length >= 0.7 * $length} {
    dict lappend groups "mostly $layer" $sample
  }
  dict lappend groups [format "fanout %s" [expr {$fanout <= 1 ? "1" : $fanout <= 4 ? "2-4" : $fanout <= 16 ? "5-16" : ">16"}]] $sample
  dict lappend groups [format "length %s" [expr {$length < 10 ? "2-10 um" : $length < 30 ? "10-30 um" : $length < 100 ? "30-100 um" : ">100 um"}]] $sample
  dict lappend groups "all signal" $sample
}

set report [open $out/nets.rpt w]
puts $report [format "%-16s %6s  %-22s %-22s %7s %7s" group nets "C ratio p50 (p10-p90)" "R ratio p50 (p10-p90)" "sum C" "sum R"]
set scales [dict create]
foreach group [lsort [dict keys $groups]] {
  set samples [dict get $groups $group]
  set cap_ratios {}
  set res_ratios {}
  set sums {0.0 0.0 0.0 0.0}
  foreach sample $samples {
    lappend cap_ratios [lindex $sample 0]
    lappend res_ratios [lindex $sample 1]
    set sums [lmap sum $sums value [lrange $sample 2 5] {expr {$sum + $value}}]
  }
  lassign $sums route_cap grt_cap route_res grt_res
  set cap_sum [expr {$route_cap / $grt_cap}]
  set res_sum [expr {$route_res / $grt_res}]
  puts $report [format "%-16s %6d  %5.2f (%4.2f-%4.2f)     %5.2f (%4.2f-%4.2f)     %7.2f %7.2f" $group [llength $samples] \
    [percentile $cap_ratios 0.5] [percentile $cap_ratios 0.1] [percentile $cap_ratios 0.9] \
    [percentile $res_ratios 0.5] [percentile $res_ratios 0.1] [percentile $res_ratios 0.9] $cap_sum $res_sum]
  if {[regexp {^layer (M[2-6])$} $group -> layer]} {
    dict set scales $layer [list $cap_sum $res_sum]
  }
}
close $report

# Endpoints, the worst at the extracted route against the same ones at global route
# Delta is the change of slack, data the change of the path's own delay from
# the launch clock pin, skew the change of capture less launch arrival.
proc class_table {handle title by_class} {
  puts $handle $title
  puts $handle [format "%-12s %5s %8s %8s %8s %8s %8s %7s" class paths "p50" "p10" worst "data" "skew" missing]
  foreach class [concat [lsort [dict keys $by_class]] all] {
    if {$class eq "all"} {
      set rows [concat {*}[dict values $by_class]]
    } else {
      set rows [dict get $by_class $class]
    }
    set deltas {}
    set datas {}
    set skews {}
    set missing 0
    foreach row $rows {
      lassign $row delta data skew
      if {$delta eq ""} {
        incr missing
        continue
      }
      lappend deltas $delta
      lappend datas $data
      lappend skews $skew
    }
    puts $handle [format "%-12s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %7d" $class [llength $rows] \
      [percentile $deltas 0.5] [percentile $deltas 0.1] [percentile $deltas 0.0] \
      [percentile $datas 0.5] [percentile $skews 0.5] $missing]
  }
  puts $handle ""
}

set grt_endpoints [read_table $out/grt.endpoints]
set route_endpoints [read_table $out/route.endpoints]
set path_count 200
set worst_class [dict create]
set all_class [dict create]
set handle [open $out/endpoints.rpt w]
puts $handle [format "%-12s %8s %8s %8s %8s %8s  %s" class grt route delta data skew endpoint]
set losses {}
set index 0
foreach end [dict keys $route_endpoints] {
  lassign [dict get $route_endpoints $end] start slack arrival launch capture depth max_fanout
  set class [path_class $start $end $max_fanout $high_fanout]
  set row [list {} {} {}]
  if {[dict exists $grt_endpoints $end]} {
    lassign [dict get $grt_endpoints $end] grt_start grt_slack grt_arrival grt_launch grt_capture
    set delta [expr {$slack - $grt_slack}]
    set data [expr {($arrival - $launch) - ($grt_arrival - $grt_launch)}]
    set skew [expr {($capture - $launch) - ($grt_capture - $grt_launch)}]
    set row [list $delta $data $skew]
    puts $handle [format "%-12s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $class $grt_slack $slack $delta $data $skew $end]
  } else {
    puts $handle [format "%-12s %8s %8.1f %8s %8s %8s  %s" $class - $slack - - - $end]
  }
  dict lappend all_class $class $row
  if {[incr index] <= $path_count} {
    dict lappend worst_class $class $row
    if {[lindex $row 0] ne ""} {
      lappend losses [expr {-[lindex $row 0]}]
    }
  }
}
close $handle

set handle [open $out/classes.rpt w]
class_table $handle "worst $path_count endpoints at the extracted route" $worst_class
class_table $handle "worst [dict size $route_endpoints] endpoints at the extracted route" $all_class
close $handle

# Clock arrivals
set grt_clocks [read_table $out/grt.clocks]
set shifts {}
set handle [open $out/route.clocks r]
while {[gets $handle line] >= 0} {
  lassign $line pin arrival
  if {[dict exists $grt_clocks $pin]} {
    lappend shifts [expr {$arrival - [dict get $grt_clocks $pin]}]
  }
}
close $handle
set handle [open $out/clocks.rpt w]
puts $handle [format "clock pins %d, arrival at the extracted route less global route: p50 %.1f ps, p10 %.1f ps, p90 %.1f ps, range %.1f to %.1f ps" \
  [llength $shifts] [percentile $shifts 0.5] [percentile $shifts 0.1] [percentile $shifts 0.9] \
  [percentile $shifts 0.0] [percentile $shifts 1.0]]
close $handle

# Layer RC that would match the net totals
# Each routing layer's RC scaled by the summed ratio of the nets that mostly use
# it. These lines serve only where the totals and the path losses agree.
set kit_rc [dict create]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl r]
while {[gets $handle line] >= 0} {
  if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
    dict set kit_rc $layer [list $res $cap]
  }
}
close $handle
set handle [open $out/layer_rc_from_nets.tcl w]
dict for {layer scale} $scales {
  lassign $scale cap_scale res_scale
  lassign [dict get $kit_rc $layer] res cap
  puts $handle [format "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" $layer \
    [expr {$res * $res_scale}] [expr {$cap * $cap_scale}]]
}
close $handle
# Setup margin at global route
# Repair lifts an endpoint to the margin and routing then takes its loss, so
# the margin is the least one at which every one of the worst endpoints keeps
# the headroom that an ECO reroute moved slack by (6.3 ps on the clean build).
proc margin_result {margin grt_endpoints route_endpoints path_count} {
  set worst 1e9
  set failing 0
  foreach end [lrange [dict keys $route_endpoints] 0 [expr {$path_count - 1}]] {
    if {![dict exists $grt_endpoints $end]} {
      continue
    }
    set grt_slack [lindex [dict get $grt_endpoints $end] 1]
    set loss [expr {$grt_slack - [lindex [dict get $route_endpoints $end] 1]}]
    set slack [expr {max($grt_slack, $margin) - $loss}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  return [list $worst $failing]
}

set headroom 5.0
set handle [open $out/summary.rpt w]
puts $handle [format "setup loss over the %d worst endpoints: p50 %.1f ps, p95 %.1f ps, worst %.1f ps" \
  [llength $losses] [percentile $losses 0.5] [percentile $losses 0.95] [percentile $losses 1.0]]
foreach margin {10 15 20 25 30 35} {
  lassign [margin_result $margin $grt_endpoints $route_endpoints $path_count] worst failing
  puts $handle [format "margin %2d ps: worst routed slack %5.1f ps, %d endpoints below zero" $margin $worst $failing]
}
set margin 0
while {$margin < 100 && [lindex [margin_result $margin $grt_endpoints $route_endpoints $path_count] 0] < $headroom} {
  incr margin
}
puts $handle [format "least margin with %.0f ps left at every one of them: %d ps" $headroom $margin]
puts $handle [format "repair_timing -setup -setup_margin %d" [expr {int(ceil($margin / 5.0) * 5)}]]
close $handle
foreach name {nets.rpt clocks.rpt classes.rpt summary.rpt layer_rc_from_nets.tcl} {
  puts "== $name"
  puts [string trimright [read [set handle [open $out/$name]]][close $handle]]
}
