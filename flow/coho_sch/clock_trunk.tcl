# Clock trunk of the top: the strip and the row channel, with taps at a fixed pitch

set trunk_taps 16
set trunk_segment_um 100.0
# A BUFx4 that drives one buffer takes about 24 ps at SS
set trunk_stage_ps 24.0
set trunk_master BUFx12_ASAP7_75t_L
set tap_master BUFx8_ASAP7_75t_L

# One buffer at (x, y) um on the input net, driving a new clock net
proc clock_buffer {name x y input {master BUFx12_ASAP7_75t_L} {net_name ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block [expr {$net_name eq "" ? "${name}_clk" : $net_name}]]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# A run of wire from one point to another, with repeaters at equal spacing so
# that no piece is longer than the trunk's segment, and a buffer at its end
proc trunk_segment {name from to input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $::trunk_segment_um)))}]
  set net $input
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set share [expr {double($piece) / $pieces}]
    set net [clock_buffer ${name}_repeater$piece [expr {$x0 + $share * ($x1 - $x0)}] \
      [expr {$y0 + $share * ($y1 - $y0)}] $net $::trunk_master]
  }
  return [clock_buffer $name $x1 $y1 $net $::trunk_master]
}

# Clock gates beside their flops
# The placer leaves a slot's gate up to 50 um from the centroid of its 51
# flops (port 6's slots), which puts a long wire after the gate. Each gate goes
# to the centroid of its flops, and the legalizer finds it a site there.
proc place_gates_at_flops {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > [ord::microns_to_dbu 5.0]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "cts trunk: $moved clock gates moved to the centroid of their flops"
}

# Trunks and taps
# The tree builder alone reached the east end of the 698 um strip only through
# long wires (25 leaves 110 to 213 ps late), so the trunks are drawn here. From
# a root at the clk pin, one binary trunk runs along the middle of the strip
# and one, fed up the middle channel, along the row channel. Both end in taps
# at one pitch, and every branch of a level has the same wire. Each sink goes
# to the tap of its row nearest in x, and sinks below the middle between the
# two rows belong to the strip. At each tap one buffer feeds the registers and
# one the clock gates. The port registers get trunks of the same shape from a
# root of their own, so that their delay chain can move them as a whole.
# Returns the tap nets for the tree builder.
set trunk_rows {}
set trunk_classes {}
proc build_trunk {block root_name register_kind iterms} {
  set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set pitch [expr {$width / $::trunk_taps}]
  set lower_box [[$block findInst u_port0] getBBox]
  set upper_box [[$block findInst u_port1] getBBox]
  set strip_y [expr {[ord::dbu_to_microns [$lower_box yMin]] / 2.0}]
  set channel_y [ord::dbu_to_microns [expr {([$lower_box yMax] + [$upper_box yMin]) / 2}]]
  set split_y [expr {($strip_y + $channel_y) / 2.0}]
  set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set root_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set levels [expr {int(round(log($::trunk_taps) / log(2)))}]
  set ::trunk_levels $levels

  # Sinks by row, tap and kind
  set sinks {}
  foreach iterm $iterms {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    set row [expr {[ord::dbu_to_microns $y] > $split_y ? "channel" : "strip"}]
    set tap [expr {min($::trunk_taps - 1, int([ord::dbu_to_microns $x] / $pitch))}]
    set kind [expr {[string match ICG* [$master getName]] ? "gates" : $register_kind}]
    dict lappend sinks "$row $tap $kind" $iterm
  }

  # Trunk nodes, from the root down, only where a tap below has sinks
  set root_net [clock_buffer $root_name $root_x 1.5 [[$block findBTerm clk] getNet] $::trunk_master]
  set nets {}
  foreach {row row_y} [list strip $strip_y channel $channel_y] {
    set used {}
    dict for {key members} $sinks {
      if {[lindex $key 0] eq $row} {
        dict set used [lindex $key 1] 1
      }
    }
    if {![dict size $used]} continue
    set row_root [trunk_segment ${root_name}_${row} [list $root_x 1.5] [list [expr {$width / 2.0}] $row_y] $root_net]
    dict set ::trunk_rows "$root_name $row" [trunk_first_buffer ${root_name}_${row}]
    set parents [dict create 0 $row_root]
    for {set level 1} {$level <= $levels} {incr level} {
      set span [expr {1 << ($levels - $level)}]
      set nodes [dict create]
      dict for {parent parent_net} $parents {
        foreach node [list [expr {2 * $parent}] [expr {2 * $parent + 1}]] {
          set first [expr {$node * $span}]
          set has_taps 0
          for {set tap $first} {$tap < $first + $span} {incr tap} {
            if {[dict exists $used $tap]} {
              set has_taps 1
            }
          }
          if {!$has_taps} continue
          set parent_x [expr {($parent + 0.5) * $width / (1 << ($level - 1))}]
          set x [expr {($node + 0.5) * $width / (1 << $level)}]
          dict set nodes $node [trunk_segment ${root_name}_${row}_${level}_$node \
            [list $parent_x $row_y] [list $x $row_y] $parent_net]
        }
      }
      set parents $nodes
    }

    # Tap buffers, one for each kind of sink
    dict for {tap tap_net} $parents {
      set x [expr {($tap + 0.5) * $pitch}]
      foreach kind [list $register_kind gates] {
        if {![dict exists $sinks "$row $tap $kind"]} continue
        set name clkbuf_tap_${row}_${tap}_$kind
        set net [clock_buffer $name $x $row_y $tap_net $::tap_master clktap_${row}_${tap}_$kind]
        set registers {}
        foreach iterm [dict get $sinks "$row $tap $kind"] {
          $iterm disconnect
          $iterm connect $net
          set inst [$iterm getInst]
          if {$kind ne "gates"} {
            lappend registers [$inst getName]
          } else {
            foreach flop [[[$inst findITerm GCLK] getNet] getITerms] {
              if {[$flop isInputSignal]} {
                lappend registers [[$flop getInst] getName]
              }
            }
          }
        }
        dict set ::trunk_classes [$net getName] [dict create buffer $name trunk $root_name row $row tap $tap \
          kind $kind x $x sinks [llength [dict get $sinks "$row $tap $kind"]] registers $registers]
        lappend nets [$net getName]
      }
    }
  }
  puts [format "cts trunk %s: %d tap nets, taps at a pitch of %.2f um, strip at y %.2f um, row channel at y %.2f um" \
    $root_name [llength $nets] $pitch $strip_y $channel_y]
  return $nets
}

# Nets behind the clock gates, for the tree builder
proc gated_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend nets [$gated getName]
      }
    }
  }
  return $nets
}

# The first buffer of a segment: its first repeater, or the segment's end buffer
proc trunk_first_buffer {name} {
  set block [ord::get_db_block]
  if {[$block findInst ${name}_repeater1] ne "NULL"} {
    return ${name}_repeater1
  }
  return $name
}

# Ring clock tree
# The ring_clk registers stand in two places: the ring output registers next
# to the ring ports on the west edge, and the ring endpoint near x = 190 um.
# The tree builder put its root at the endpoint, and the output registers,
# near the clock pin, came 60 to 73 ps after the mean of the port registers. Here
# the registers go in clusters of at most 24 in x order, each with a leaf
# buffer at its centroid. Leaves within 60 um of the pin hang on the root, the
# rest on a hub at their centroid, and the leaves are brought to one
# insertion after the tree is built.
proc build_ring_tree {block} {
  set clock_net [[$block findBTerm ring_clk] getNet]
  set pin_box [lindex [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBoxes] 0]
  set root_x [expr {[ord::dbu_to_microns [$pin_box xMax]] + 1.5}]
  set root_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
  }
  set clusters {}
  set cluster {}
  foreach sink [lsort -real -index 0 $sinks] {
    if {[llength $cluster] == 24 || ([llength $cluster] && [lindex $sink 0] - [lindex $cluster 0 0] > 20.0)} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $sink
  }
  lappend clusters $cluster

  set root_net [clock_buffer clkbuf_ring $root_x $root_y $clock_net $::trunk_master]
  set far {}
  set centres {}
  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
    lappend centres [list $x $y]
    if {abs($x - $root_x) + abs($y - $root_y) > 60.0} {
      lappend far [list $x $y]
    }
  }
  if {[llength $far]} {
    set hub_x [expr {[tcl::mathop::+ {*}[lmap centre $far {lindex $centre 0}]] / [llength $far]}]
    set hub_y [expr {[tcl::mathop::+ {*}[lmap centre $far {lindex $centre 1}]] / [llength $far]}]
    set hub_net [trunk_segment clkbuf_ring_hub [list $root_x $root_y] [list $hub_x $hub_y] $root_net]
  }
  set ::ring_leaves {}
  set index 0
  foreach cluster $clusters centre $centres {
    lassign $centre x y
    set parent [expr {abs($x - $root_x) + abs($y - $root_y) > 60.0 ? $hub_net : $root_net}]
    set name clkbuf_ring_leaf_$index
    set net [clock_buffer $name $x $y $parent $::tap_master]
    set registers {}
    foreach sink $cluster {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
      lappend registers [[[lindex $sink 2] getInst] getName]
    }
    dict set ::ring_leaves [$net getName] [dict create buffer $name row ring tap $index kind registers x $x \
      sinks [llength $cluster] registers $registers]
    incr index
  }
  puts [format "cts ring: %d registers on %d leaves, %d of them on the hub" [llength $sinks] [llength $clusters] [llength $far]]
}

# Mean arrival at SS over a group's registers
proc group_mean {group corner} {
  set pins {}
  foreach name [dict get $group registers] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return [mean_arrival $pins $corner]
}

# Delay stages in front of each group's buffer, up to the latest group's mean
proc balance_groups {groups label} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set means {}
  dict for {net group} $groups {
    dict set means $net [group_mean $group ss]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {net group} $groups {
    set stages [expr {int(round(($target - [dict get $means $net]) / $::trunk_stage_ps))}]
    if {$stages < 1} continue
    set input [[$block findInst [dict get $group buffer]] findITerm A]
    delay_chain [$input getNet] [list $input] $stages clkdelay_[dict get $group buffer]
    incr added $stages
  }
  puts [format "%s: latest group %.1f ps at SS, %d delay stages in front of the earlier groups" $label $target $added]
  return $added
}

# Rows to one insertion: an earlier row of a trunk gets the stages at its root
proc balance_rows {label} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set means {}
  dict for {key first} $::trunk_rows {
    lassign $key trunk row
    set pins {}
    dict for {net group} $::trunk_classes {
      if {[dict get $group trunk] ne $trunk || [dict get $group row] ne $row} continue
      foreach name [dict get $group registers] {
        lappend pins [get_pins $name/CLK]
      }
    }
    dict set means $key [mean_arrival $pins ss]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {key first} $::trunk_rows {
    set stages [expr {max(0, int(round(($target - [dict get $means $key]) / $::trunk_stage_ps)))}]
    puts [format "%s: %s %s row %.1f ps at SS, %d delay stages at its root" $label {*}$key [dict get $means $key] $stages]
    if {$stages < 1} continue
    set input [[$block findInst $first] findITerm A]
    delay_chain [$input getNet] [list $input] $stages clkdelay_[lindex $key 0]_[lindex $key 1]
    incr added $stages
  }
  return $added
}

# Insertion of each tap group at each loaded corner, and the spread between them
proc report_taps {groups file label} {
  sta::worst_slack_cmd max
  set handle [open $file w]
  puts $handle [format "%-36s %-8s %4s %-9s %7s %5s %5s %s" net row tap kind x sinks flops "mean arrival (ps) by corner"]
  set means {}
  dict for {net group} $groups {
    set line [format "%-36s %-8s %4d %-9s %7.1f %5d %5d" $net [dict get $group row] [dict get $group tap] \
      [dict get $group kind] [dict get $group x] [dict get $group sinks] [llength [dict get $group registers]]]
    foreach corner $::flow_corners {
      set mean [group_mean $group $corner]
      dict lappend means $corner $mean
      append line [format " %s %.1f" $corner $mean]
    }
    puts $handle $line
  }
  close $handle
  foreach corner $::flow_corners {
    set values [dict get $means $corner]
    puts [format "%s %s: %d groups, insertion %.1f to %.1f ps, spread %.1f ps" $label $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}

# Arrival at every tap of the trunk, ahead of the tap buffers, and the skew between the taps of a row
proc report_trunk_taps {file label} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set handle [open $file w]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![regexp "^(clkbuf_trunk|clkbuf_ports)_(strip|channel)_${::trunk_levels}_(\\d+)\$" [$inst getName] -> trunk row tap]} continue
    set times [clock_arrivals [get_pins [$inst getName]/Y]]
    lassign [$inst getLocation] x y
    set line [format "%-14s %-8s %3d %7.1f" $trunk $row $tap [ord::dbu_to_microns $x]]
    foreach corner $::flow_corners {
      set time [sta::time_sta_ui [dict get $times $corner]]
      dict lappend arrivals "$trunk $row $corner" $time
      append line [format " %s %.1f" $corner $time]
    }
    puts $handle $line
  }
  close $handle
  dict for {key values} $arrivals {
    puts [format "%s %s %s %s: %d taps, %.1f to %.1f ps, skew %.1f ps" $label {*}$key [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}
