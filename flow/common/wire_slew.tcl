# Slew repairs on the extracted wires of a routed database, for the ECO rounds
# of both levels

# Sinks in groups, cut where two neighbours along x are more than reach apart
# and then where two neighbours along y are; with max_size given, a larger
# group is cut into parts of at most max_size sinks along y. Cut along x alone,
# five loads of a partition net spread over the block's height went to one
# buffer at their centre, which took 155 ps on the worst setup path.
# Points {x y iterm} in runs along one coordinate (0 x, 1 y), cut at gaps over reach
proc split_at_gaps {points index reach} {
  set runs {}
  set run {}
  set last ""
  foreach point [lsort -integer -index $index $points] {
    if {$last ne "" && [lindex $point $index] - $last > $reach} {
      lappend runs $run
      set run {}
    }
    lappend run $point
    set last [lindex $point $index]
  }
  if {[llength $run]} {
    lappend runs $run
  }
  return $runs
}

proc sink_groups {iterms reach {max_size 0}} {
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set groups {}
  foreach column [split_at_gaps $points 0 $reach] {
    lappend groups {*}[split_at_gaps $column 1 $reach]
  }
  if {$max_size <= 0} {
    return $groups
  }
  set parts {}
  foreach group $groups {
    set size [llength $group]
    set count [expr {($size + $max_size - 1) / $max_size}]
    set part_size [expr {($size + $count - 1) / $count}]
    set sorted [lsort -integer -index 1 $group]
    for {set first 0} {$first < $size} {incr first $part_size} {
      lappend parts [lrange $sorted $first [expr {$first + $part_size - 1}]]
    }
  }
  return $parts
}

# Slew at full coupling
# Each round routes every net again from its guides, so a wire that was judged
# beside empty tracks can run between two others afterwards. In the top's clean
# build, round 3 judged net12186 (a BUFx2 into 130 um of M3 in the channel
# between the third and fourth columns) at 211 ps on the wires of round 2, with
# 17.0 fF. Routed again between two neighbours it had 26.8 fF and 359 ps at
# sign-off, over the 320 ps limit, and no round was left to see it. With
# full_coupling set, a pin of a net with 50 um of wire or more is also judged at
# its slew times the net's capacitance with every wire at the value below, over
# its extracted capacitance, and that must stay within the limit itself. The
# values (fF/um) are the highest on nets of 30 um or more, routed mostly on one
# layer, in the top's final extraction, with M1 taken as M2. Pins under half
# their limit are not judged. On round 2's wires of the clean build this judged
# 58 nets over, where the extracted slew alone gave 2, and net12186 at 1.06 of
# its limit.
set full_coupling_cap {M1 0.25 M2 0.25 M3 0.21 M4 0.26 M5 0.25 M6 0.28 M7 0.19}
set full_coupling_length 50.0

proc coupling_factor {sta_net} {
  set net [sta::sta_to_db_net $sta_net]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1.0
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set full 0.0
  set length 0.0
  foreach layer [[ord::get_db_tech] getLayers] value [drt::route_layer_lengths $wire] {
    if {[$layer getType] ne "ROUTING" || $value == 0} continue
    set um [expr {$value / double($dbu)}]
    set length [expr {$length + $um}]
    set full [expr {$full + $um * [dict get $::full_coupling_cap [$layer getName]] * 1e-15}]
  }
  if {$length < $::full_coupling_length} {
    return 1.0
  }
  set scene [sta::find_scene [lindex $::flow_corners 0]]
  set total [$sta_net capacitance $scene max]
  set pins [$sta_net pin_capacitance $scene max]
  if {$total <= 0.0} {
    return 1.0
  }
  return [expr {max(1.0, ($pins + $full) / $total)}]
}

# Signal slew on the extracted wires
# repair_design times its own edits without wires here (EST-0027: a net that it
# changes has no parasitics in the SPEF), so the three rounds left 27 pins over
# the 320 ps slew limit at SS: INVx2 and BUFx2 drivers of nets up to 180 um long
# into the partitions' pins, a BUFx5 net of 118 um along the south edge (454 ps at
# its far end), and the partitions' clock root, 345 um across (367 ps at the east
# and west buffers). Every pin over the given share of its limit on the
# extracted wires is repaired here: an INV or BUF driver gets the smallest size with the
# drive that brings it to three quarters of the limit, or to 60% where only its
# far loads are over; another driver, a port or a partition pin gets a buffer
# beside it; where only the far loads of such a driver are over it, each group of
# them gets a buffer half way to the driver. Clock nets are left out
# unless clock is set, since their buffers move the partitions' clock.
# In the partition, 34 to 41 loads of one BUFx24 net with 96 loads in a block of
# 21 by 10 um (the prefetch's age compare) stayed up to 379 ps at SS through
# three rounds of repair_design. Where the loads over the limit lie within 25 um
# of their driver, they are cut into groups of at most 16, each with a buffer at
# its centre. Each pin comes with its slew as a share of its limit.
proc slew_violators {share report {full_coupling 0}} {
  set count 50000
  # With full coupling a pin at half its limit can be over it
  set floor [expr {$full_coupling ? 0.5 : $share}]
  report_check_types -max_slew -max_count $count > $report
  set handle [open $report]
  set rows 0
  set widest 0.0
  set pins {}
  set factors {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
      incr rows
      set last_slack $slack
      set widest [expr {max($widest, (1.0 - $floor) * $limit)}]
      if {$slew <= $floor * $limit} continue
      set ratio [expr {$slew / $limit}]
      if {$full_coupling} {
        set sta_pin [get_pins -quiet $pin]
        set sta_net [expr {[llength $sta_pin] ? [get_nets -of_objects $sta_pin] : [get_nets -quiet $pin]}]
        if {[llength $sta_net]} {
          set name [get_full_name $sta_net]
          if {![dict exists $factors $name]} {
            dict set factors $name [coupling_factor $sta_net]
          }
          set coupled [expr {$ratio * [dict get $factors $name]}]
          if {$coupled > 1.0} {
            set ratio [expr {max($ratio, $coupled)}]
          }
        }
      }
      if {$ratio > $share} {
        dict set pins $pin $ratio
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
  if {![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size fast vt]} {
    return ""
  }
  return [list $kind $size $vt]
}

proc repair_wire_slew {share allow_buffers clock report {full_coupling 0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ladders {
    INV {1 2 3 4 5 6 8 11 13}
    BUF {2 3 4 5 6f 8 10 12 16f 24}
  }
  set violators [slew_violators $share $report $full_coupling]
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
    # An INV or BUF driver is sized up for far loads too, which keeps the net as
    # it was judged; the far loads' share of the slew comes from the wire, which
    # a larger driver doesn't shorten, so it is sized for 60% there.
    set own_pin [expr {[lsearch -exact $pins $driver_name] >= 0}]
    set size [drive_size $master]
    if {[llength $size]} {
      lassign $size kind drive vt
      set target [expr {$own_pin ? 0.75 : 0.6}]
      set need [expr {double($drive) * $worst / $target}]
      set new ""
      foreach step [dict get $ladders $kind] {
        if {[string trimright $step f] >= $need} {
          set new ${kind}x${step}_ASAP7_75t_$vt
          break
        }
      }
      if {$new ne ""} {
        replace_cell [get_cells [$inst getName]] $new
        puts [format "eco: slew %.2f of the limit at %s, %s to %s" $worst \
          [expr {$own_pin ? $driver_name : "the loads of $name"}] $master $new]
        incr resized
        continue
      }
    }
    if {$own_pin} {
      # The driver's own output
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
    set reach [expr {round(25.0 * $dbu)}]
    foreach group [sink_groups $iterms $reach 16] {
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        set x [expr {($x + $driver_x) / 2.0}]
        set y [expr {($y + $driver_y) / 2.0}]
      }
      set x [expr {$x / $dbu}]
      set y [expr {$y / $dbu}]
      set load_pins [lmap point $group {
        set iterm [lindex $point 2]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      insert_buffer -buffer_cell $cell -net $sta_net -load_pins $load_pins -location [list $x $y] \
        -buffer_name slewbuf_$index -net_name slewbuf_net_$index
      incr inserted
      incr index
    }
    puts [format "eco: slew %.2f of the limit at %d loads of %s, buffers at their groups" $worst [llength $pins] $name]
  }
  puts "eco: slew over [expr {$share * 100}]% of the limit at SS: [dict size $nets] nets, $resized drivers resized, $inserted buffers inserted"
  return [expr {$resized + $inserted}]
}

# Clock-pin slew
# Sign-off holds a register's clock pin to 60 ps at TT, which the tree's own
# repair doesn't see. In the partition's clean build of 09029f6 one gated leaf
# (a BUFx12f whose 8 far flops sit on one long wire) read 62.2 ps at TT and
# 65.1 ps at SS there. The wire, not the driver, sets that slew, so the far
# pins of a leaf over the limit at the loaded corner get a buffer at their
# centroid. Macro clock pins are left to the macro buffers.
proc clock_pins_over {limit} {
  set over {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $limit} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $over
}

proc repair_clock_pin_slew {limit buffer_cell} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set index 0
  dict for {name pins} [clock_pins_over $limit] {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $pins]
    set location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
    # insert_buffer appends a number to the names, so the buffer is taken from
    # what it returns. Its net keeps the tree's routing layers.
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location $location -buffer_name clock_slew_buffer_$::env(ECO_ROUND)_ -net_name clock_slew_net_$::env(ECO_ROUND)_]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts [format "eco: clock slew over %.0f ps at %d pins of %s, %s at (%.1f, %.1f)" $limit $count $name \
      [$buffer getName] {*}$location]
    incr index
  }
  return $index
}
