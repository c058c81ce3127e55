# ECO repairs that repair_design and repair_timing leave alone

# Port buffers
# Setup repair at global route took the buffers off two gnt_ready inputs, and
# the scan ports that run straight to a partition pin never had one. Every
# input that reaches a partition, or logic among several loads, and every
# output that a partition drives gets a buffer beside its pin.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set logic_loads 0
    set block_pin 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set block_pin 1
      }
      if {[$iterm isInputSignal]} {
        incr loads
        if {![string match BUF* [$master getName]]} {
          incr logic_loads
        }
      }
    }
    set io [$bterm getIoType]
    set bare_input [expr {$io eq "INPUT" && ($block_pin || ($loads > 1 && $logic_loads > 0))}]
    if {!$bare_input && !($io eq "OUTPUT" && $block_pin)} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set sta_net [get_nets [$net getName]]
    if {$io eq "INPUT"} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $sta_net -location [list $x $y] \
        -buffer_name port_buffer_$name -net_name port_buffer_net_$name
    } else {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $sta_net -load_pins [get_ports [$bterm getName]] \
        -location [list $x $y] -buffer_name port_buffer_$name -net_name port_buffer_net_$name
    }
    lappend buffered [$bterm getName]
  }
  puts "eco: [llength $buffered] ports buffered: [join $buffered { }]"
  return [llength $buffered]
}

# Clock slew
# The tree builder's long-wire repair left buffers up to 160 um from the gated
# clocks that they drive, one ring_clk leaf spans 185 um of the south edge, and
# the port trees' delay chains end in a BUFx2 with up to 22 registers. A clock
# net whose sinks see more than the given slew at SS gets a driver two sizes up
# where its sinks are near, and otherwise a buffer at each group of sinks. The
# nets named in every_net get their group buffers whatever their slew.
# Sinks are registers, clock gates and partitions; the tree's own buffers are left
# to the tree.
proc clock_sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc sink_groups {iterms reach} {
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set groups {}
  set group {}
  set last_x ""
  foreach point [lsort -integer -index 0 $points] {
    if {$last_x ne "" && [lindex $point 0] - $last_x > $reach} {
      lappend groups $group
      set group {}
    }
    lappend group $point
    set last_x [lindex $point 0]
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

proc repair_clock_slew {limit {every_net {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round(25.0 * $dbu)}]
  set sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set resized 0
  set inserted 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} continue
    set slew [clock_sink_slew $sta_net]
    set forced [expr {[lsearch -exact $every_net [$net getName]] >= 0}]
    if {$slew <= $limit && !$forced} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    set driver_box [$driver_inst getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set far 0
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $driver_x) + abs(([$box yMin] + [$box yMax]) / 2 - $driver_y)}]
      if {$distance > $reach} {
        set far 1
      }
    }
    set size [lsearch -exact $sizes $master]
    if {!$forced && !$far && $size >= 0 && $size < [llength $sizes] - 1} {
      replace_cell [get_cells [$driver_inst getName]] [lindex $sizes [expr {min($size + 2, [llength $sizes] - 1)}]]
      puts [format "eco: clock net %s %.1f ps, driver %s resized" [$net getName] $slew [$driver_inst getName]]
      incr resized
      continue
    }
    foreach group [sink_groups $sinks $reach] {
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
      set pins [lmap point $group {
        set iterm [lindex $point 2]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      set cell [expr {[llength $pins] > 8 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -net $sta_net -load_pins $pins -location [list $x $y] \
        -buffer_name clkslew_$index -net_name clkslew_net_$index
      incr inserted
      incr index
    }
    puts [format "eco: clock net %s %.1f ps, %d sinks, buffers at their groups" [$net getName] $slew [llength $sinks]]
  }
  puts "eco: clock slew over $limit ps at SS: $resized drivers resized, $inserted buffers inserted"
  return [expr {$resized + $inserted}]
}

# Signal slew on the extracted wires
# repair_design times its own edits without wires here (EST-0027: a net that it
# changes has no parasitics in the SPEF), so the three rounds left 27 pins over
# the 320 ps slew limit at SS: INVx2 and BUFx2 drivers of nets up to 180 um long
# into the partitions' pins, a BUFx5 net of 118 um along the south edge (454 ps at
# its far end), and the partitions' clock root, 345 um across (367 ps at the east
# and west buffers). Every pin over the given share of its limit on the
# extracted wires is repaired here: an INV or BUF driver gets the smallest size with the
# drive that brings it to three quarters of the limit; another driver, a port or a
# partition pin gets a buffer beside it; where only the far loads are over it,
# each group of them gets a buffer half way to the driver. Clock nets are left out
# unless clock is set, since their buffers move the partitions' clock.
proc slew_violators {share report} {
  set count 5000
  report_check_types -max_slew -max_count $count > $report
  set handle [open $report]
  set rows 0
  set widest 0.0
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
      incr rows
      set last_slack $slack
      set widest [expr {max($widest, (1.0 - $share) * $limit)}]
      if {$slew > $share * $limit} {
        dict set pins $pin [expr {$slew / $limit}]
      }
    } elseif {[regexp {VIOLATED|MET} $line]} {
      error "eco: unparsed slew line: $line"
    }
  }
  close $handle
  if {$rows == 0} {
    error "eco: no slew checks in $report"
  }
  # The report is sorted by slack, so it must reach past the widest margin
  if {$rows >= $count && $last_slack < $widest} {
    error "eco: more than $count pins within [format %.1f $widest] ps of their slew limit"
  }
  return $pins
}

proc drive_size {master} {
  if {![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(R|L)$} $master -> kind size fast vt]} {
    return ""
  }
  return [list $kind $size $vt]
}

proc repair_wire_slew {share allow_buffers clock report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ladders {
    INV {1 2 3 4 5 6 8 11 13}
    BUF {2 3 4 5 6f 8 10 12 16f 24}
  }
  set violators [slew_violators $share $report]
  set nets {}
  dict for {pin slew} $violators {
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin]} {
      dict lappend nets [get_full_name [get_nets -of_objects $sta_pin]] $pin
    } else {
      # A port's net carries its name
      dict lappend nets [get_full_name [get_ports $pin]] $pin
    }
  }
  set resized 0
  set inserted 0
  set index 0
  dict for {name pins} $nets {
    set sta_net [get_nets $name]
    set net [sta::sta_to_db_net $sta_net]
    if {[$net getSigType] eq "CLOCK" && !$clock} {
      puts "eco: slew on clock net $name left to the clock repairs"
      continue
    }
    set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    set driver_x ""
    if {[llength $driver]} {
      set driver_name [get_full_name $driver]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set box [$inst getBBox]
      set master [[$inst getMaster] getName]
    } else {
      set driver_name [get_full_name [get_ports -of_objects $sta_net]]
      set inst NULL
      set box [[$block findBTerm $driver_name] getBBox]
      set master port
    }
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # The worst pin's slew as a share of its limit
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {dict get $violators $pin}]]
    if {[lsearch -exact $pins $driver_name] >= 0} {
      # The driver's own output
      set size [drive_size $master]
      if {[llength $size]} {
        lassign $size kind drive vt
        set need [expr {double($drive) * $worst / 0.75}]
        set new ""
        foreach step [dict get $ladders $kind] {
          if {[string trimright $step f] >= $need} {
            set new ${kind}x${step}_ASAP7_75t_$vt
            break
          }
        }
        if {$new ne ""} {
          replace_cell [get_cells [$inst getName]] $new
          puts [format "eco: slew %.2f of the limit at %s, %s to %s" $worst $driver_name $master $new]
          incr resized
          continue
        }
      }
      if {!$allow_buffers} {
        puts [format "eco: slew %.2f of the limit at %s (%s) left, no buffers in this round" $worst $driver_name $master]
        continue
      }
      set x [expr {$driver_x / double($dbu)}]
      set y [expr {$driver_y / double($dbu)}]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $sta_net -location [list $x $y] \
        -buffer_name slewbuf_$index -net_name slewbuf_net_$index
      puts [format "eco: slew %.2f of the limit at %s (%s), buffer beside it" $worst $driver_name $master]
      incr inserted
      incr index
      continue
    }
    # Only the far loads
    if {!$allow_buffers} {
      puts [format "eco: slew %.2f of the limit at the loads of %s left, no buffers in this round" $worst $name]
      continue
    }
    set iterms {}
    foreach pin $pins {
      lappend iterms [sta::sta_to_db_pin [get_pins $pin]]
    }
    set cell [expr {[$net getSigType] eq "CLOCK" ? "BUFx12_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_R"}]
    foreach group [sink_groups $iterms [expr {round(25.0 * $dbu)}]] {
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set x [expr {([tcl::mathop::+ {*}$xs] / double([llength $xs]) + $driver_x) / 2.0 / $dbu}]
      set y [expr {([tcl::mathop::+ {*}$ys] / double([llength $ys]) + $driver_y) / 2.0 / $dbu}]
      set load_pins [lmap point $group {
        set iterm [lindex $point 2]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      insert_buffer -buffer_cell $cell -net $sta_net -load_pins $load_pins -location [list $x $y] \
        -buffer_name slewbuf_$index -net_name slewbuf_net_$index
      incr inserted
      incr index
    }
    puts [format "eco: slew %.2f of the limit at %d loads of %s, buffers half way" $worst [llength $pins] $name]
  }
  puts "eco: slew over [expr {$share * 100}]% of the limit at SS: [dict size $nets] nets, $resized drivers resized, $inserted buffers inserted"
  return [expr {$resized + $inserted}]
}
