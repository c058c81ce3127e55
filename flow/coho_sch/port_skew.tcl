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

# Registers below a tap buffer, through the tree's buffers and the clock gates
proc tap_group_registers {tap} {
  set registers {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return $registers
}

# Port groups to the port registers' mean
# The tree stage brings the tap groups to one insertion on the placement
# estimate, and the routes then delay them by different amounts. On a trial's
# global routes the port registers spread from -36.7 to +24.9 ps about their
# mean at SS. Each tap group that holds port registers and whose port
# registers stand more than half a stage off that mean gains delay stages in
# front of its tap buffer, or loses stages of its own chain. With apply 0 the
# groups are only reported.
proc balance_port_groups {corner stage_ps label apply} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set ports {}
  foreach name [port_registers] {
    dict set ports $name 1
  }
  set groups {}
  set all_pins {}
  foreach tap [$block getInsts] {
    if {![string match clkbuf_tap_* [$tap getName]]} continue
    set pins {}
    foreach register [tap_group_registers $tap] {
      if {![dict exists $ports $register]} continue
      set pin [get_pins -quiet $register/CLK]
      if {![llength $pin] || [get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
      lappend pins $pin
    }
    if {[llength $pins]} {
      dict set groups [$tap getName] $pins
      lappend all_pins {*}$pins
    }
  }
  set mean [port_register_mean $all_pins $corner]

  set offsets {}
  set added 0
  set removed 0
  set short 0
  dict for {buffer pins} $groups {
    set offset [expr {[port_register_mean $pins $corner] - $mean}]
    lappend offsets $offset
    set stages [expr {int(round(-$offset / $stage_ps))}]
    if {!$apply || !$stages} continue
    set input [get_pins $buffer/A]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set index [llength [get_cells -quiet clkdelay_routes_*]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $input] -load_pins $input \
        -buffer_name clkdelay_routes_$index -net_name clkdelay_routes_net_$index
      incr added
    }

    # Stages of the group's own chain only, since the row's chain feeds other groups
    set chain {}
    set inst [$block findInst $buffer]
    while {[llength $chain] < -$stages} {
      set driver NULL
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp "^clkdelay_(${buffer}|routes)_\\d+\$" [$driver getName]]} break
      lappend chain [$driver getName]
      set inst $driver
    }
    if {[llength $chain]} {
      remove_buffers [get_cells $chain]
    }
    set left [llength [lmap name $chain {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]]
    if {$stages < 0} {
      incr removed [expr {[llength $chain] - $left}]
      incr short [expr {-$stages - [llength $chain] + $left}]
    }
    puts [format "%s: %s %d port registers %+.1f ps, %+d stages" $label $buffer [llength $pins] $offset $stages]
  }
  puts [format "%s %s: port registers %.1f ps, %d groups from %+.1f to %+.1f ps, %d stages added, %d removed, %d short" \
    $label $corner $mean [dict size $groups] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    $added $removed $short]
  return [expr {$added + $removed}]
}
