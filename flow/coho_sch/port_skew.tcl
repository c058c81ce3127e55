# Port registers drawn to the mean clock arrival
#
# Port budgets count from the mean arrival over all registers of a clock, and
# each port register must stay within 30 ps of that mean at every corner. The
# tree builder balances its own sinks, but gated branches and the strip's
# length leave the port registers spread by about 200 ps. After the tree, a
# late port register on the ungated tree moves to the nearest leaf buffer of
# that tree that reaches its loads earlier, and each leaf net's early port
# registers then get a chain of delay buffers of their own.

source $::env(COHO_ROOT)/flow/common/clock_nets.tcl

proc leaf_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return $candidate
    }
  }
  return NULL
}

proc arrival_at {pin corner} {
  set arrivals [clock_arrivals $pin]
  if {![dict exists $arrivals $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals $corner]]
}

proc port_register_mean {register_pins corner} {
  set total 0.0
  foreach pin $register_pins {
    set total [expr {$total + [arrival_at $pin $corner]}]
  }
  return [expr {$total / [llength $register_pins]}]
}

# Late registers of the ungated tree move to a nearby leaf that is earlier
proc move_late_registers {register_pins registers corner window radius} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set mean [port_register_mean $register_pins $corner]

  # Leaves of the ungated tree, with their arrival and place
  set leaves {}
  foreach pin $register_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [leaf_driver $pin]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $leaves $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {![ungated_clock_net [[$inst findITerm A] getNet]]} continue
    set arrival [arrival_at [get_pins $name/Y] $corner]
    lassign [$inst getLocation] x y
    dict set leaves $name [list $arrival $x $y [$driver getNet] 0]
  }

  set reach [ord::microns_to_dbu $radius]
  set moved 0
  foreach name $registers {
    set pin [get_pins -quiet $name/CLK]
    if {![llength $pin] || [get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    set arrival [arrival_at $pin $corner]
    if {$arrival <= $mean + $window} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![ungated_clock_net [$iterm getNet]]} continue
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_gap 1e9
    dict for {leaf entry} $leaves {
      lassign $entry leaf_arrival leaf_x leaf_y leaf_net added
      if {$added >= 8 || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
      set gap [expr {abs($mean - 10.0 - $leaf_arrival)}]
      if {$leaf_arrival < $arrival - $window && $gap < $best_gap} {
        set best $leaf
        set best_gap $gap
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [lindex [dict get $leaves $best] 3]
    dict set leaves $best [lreplace [dict get $leaves $best] 4 4 [expr {[lindex [dict get $leaves $best] 4] + 1}]]
    incr moved
  }
  puts [format "port skew %s: mean %.1f ps, %d late registers moved to earlier leaves" $corner $mean $moved]
}

# Early registers get a chain of buffers in front of them, one stage per step short
proc delay_early_registers {register_pins registers corner window step} {
  sta::worst_slack_cmd max
  set mean [port_register_mean $register_pins $corner]
  set early {}
  foreach name $registers {
    set pin [get_pins -quiet $name/CLK]
    if {![llength $pin] || [get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    set arrival [arrival_at $pin $corner]
    if {$arrival < $mean - $window} {
      dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] [list $pin $arrival]
    }
  }
  set buffers 0
  set index [llength [get_cells -quiet clkskew_*]]
  dict for {net_name entries} $early {
    set pins [lmap entry $entries {lindex $entry 0}]
    set arrivals [lmap entry $entries {lindex $entry 1}]
    set short [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set stages [expr {max(1, int(round($short / $step)))}]
    set net [get_nets $net_name]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pins \
        -buffer_name clkskew_${index}_$stage -net_name clkskew_${index}_$stage
      set net [get_nets -of_objects [lindex $pins 0]]
      incr buffers
    }
    incr index
  }
  puts [format "port skew %s: mean %.1f ps, %d delay buffers for %d early groups" $corner $mean $buffers [dict size $early]]
}

# Port registers about their own mean on the extracted wires (ECO)
# The own check (scripts/checks/port_clocks.tcl) holds every port register of
# clk within 30 ps of the port registers' mean at every corner. The tree's
# balance works on estimates: in the clean build of 09029f6 the global route
# left 14 port registers up to +33.8 ps at SS and 30 up to +34.4 ps at FF, and
# the routes move a tap group by up to 30 ps against the placement estimate
# (runs/top_trunk_trial_s11.rst). So the ECO rounds that reroute measure the
# port registers on the extracted wires, at each loaded corner in turn. A
# register later than the window on an ungated leaf moves to an ungated leaf
# within reach that is at least the window earlier and nearest the mean, at
# most four to a leaf; the early registers of a leaf net get delay buffers
# (delay_early_registers). A late register behind a clock gate is reported and
# left. Returns the number of edits.
proc center_port_registers {corners window reach_um step} {
  set names [port_registers]
  set edits 0
  foreach corner $corners {
    sta::worst_slack_cmd max
    set pins {}
    set sinks {}
    foreach name $names {
      set pin [get_pins -quiet $name/CLK]
      if {![llength $pin] || [get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
      set arrival [arrival_at $pin $corner]
      if {$arrival eq ""} {
        error "port skew: no $corner arrival at $name/CLK"
      }
      lappend pins $pin
      dict set sinks [sta::sta_to_db_pin $pin] $arrival
    }
    if {![llength $pins]} {
      error "port skew: no port register of clk found"
    }
    set times [dict values $sinks]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set late [llength [lmap time $times {expr {$time > $mean + $window ? 1 : [continue]}}]]
    set early [llength [lmap time $times {expr {$time < $mean - $window ? 1 : [continue]}}]]
    puts [format "eco port skew %s: %d port registers, mean %.1f ps, spread %+.1f to %+.1f ps, %d late and %d early beyond %.0f ps" \
      $corner [llength $pins] $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$times] - $mean}] $late $early $window]
    if {$late} {
      incr edits [move_late_sinks $sinks $corner $mean $window $reach_um 4 "eco port skew $corner"]
    }
    if {$early} {
      set before [llength [get_cells -quiet clkskew_*]]
      delay_early_registers $pins $names $corner $window $step
      incr edits [expr {[llength [get_cells -quiet clkskew_*]] - $before}]
    }
  }
  return $edits
}

# insert_buffer legalises its buffer with the detailed placer, which crashes
# (SIGFPE in dpl::Opendp::pointOffMacro) until detailed_placement has run in
# the session. A run with every cell locked sets the placer up and moves none.
proc init_detailed_placer {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
