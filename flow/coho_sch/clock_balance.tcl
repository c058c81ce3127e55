# Clock balance between the top's registers and the partitions
#
# A partition's flops see its pin's arrival plus the insertion delay of its
# timing view. The view gives the earliest flop with the early derate
# (min_clock_tree_path) and the latest with the late one (max_clock_tree_path),
# and we take the midpoint as the partition's mean. Whichever side comes early
# at SS, the top's registers or the partitions' flops on average, gets a chain
# of buffers at its root, so that the two means meet. The chain grows a stage
# at a time and keeps a stage only where it brings the means nearer, since
# the first stage also takes the registers' load off the partitions' branch:
# a chain of 7 stages sized at 22 ps each for a difference of 146 ps left it at
# -65 ps, and hold repair then stopped (RSZ-0064) at -131 ps at FF. The chain
# is held to ten stages (about 220 ps at SS). A larger difference comes from a
# partition view without a real tree and is left for the report, as is every
# difference against a placed view.

proc view_insertion {} {
  set handle [open $::port_views/coho_port_SS.lib]
  set text [read $handle]
  close $handle
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "clock balance: no ${side}_clock_tree_path in the partition view"
    }
    set insertion($side) $value
  }
  return [expr {($insertion(min) + $insertion(max)) / 2.0}]
}

proc mean_arrival {pins corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrivals [clock_arrivals $pin]
    if {[dict exists $arrivals $corner]} {
      set total [expr {$total + [sta::time_sta_ui [dict get $arrivals $corner]]}]
      incr count
    }
  }
  return [expr {$total / max($count, 1)}]
}

proc delay_chain {net loads count prefix {first 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  foreach load $loads {
    $load disconnect
  }
  for {set index $first} {$index < $first + $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach load $loads {
    $load connect $net
  }
}

proc clock_register_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]] && [get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc partition_clock_difference {register_pins label} {
  sta::worst_slack_cmd max
  set register_mean [mean_arrival $register_pins ss]
  set pin_mean [mean_arrival [get_pins u_port*/clk] ss]
  set insertion [view_insertion]
  set difference [expr {$pin_mean + $insertion - $register_mean}]
  puts [format "%s: top registers %.1f ps, partition pins %.1f ps plus %.1f ps inside, difference %.1f ps" \
    $label $register_mean $pin_mean $insertion $difference]
  return $difference
}

proc balance_partition_root {register_pins label} {
  set block [ord::get_db_block]
  set difference [partition_clock_difference $register_pins $label]
  if {[placed_partition_view] || abs($difference) < 11.0} {
    return 0
  }
  set net [[$block findBTerm clk] getNet]
  if {$difference > 0} {
    set side registers
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] ne "clkbuf_partitions"} {
        lappend loads $iterm
      }
    }
  } else {
    set side partitions
    set loads [list [[$block findInst clkbuf_partitions] findITerm A]]
  }
  set prefix clkdelay_${label}_$side
  set stages 0
  while {$stages < 10} {
    delay_chain $net $loads 1 $prefix $stages
    global_connect
    estimate_parasitics -placement
    set next [partition_clock_difference $register_pins $label]
    if {abs($next) >= abs($difference)} {
      # The stage goes again
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      odb::dbInst_destroy [$block findInst ${prefix}_$stages]
      odb::dbNet_destroy [$block findNet ${prefix}_net_$stages]
      estimate_parasitics -placement
      break
    }
    set net [$block findNet ${prefix}_net_$stages]
    set difference $next
    incr stages
    if {abs($difference) < 11.0} {
      break
    }
  }
  puts [format "%s: %d delay stages at the %s' root, difference %.1f ps" $label $stages $side $difference]
  return $stages
}
