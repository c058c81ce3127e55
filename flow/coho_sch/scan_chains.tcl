# Top scan chains, stitched by location and clock domain
#
# Every top scan flop is traced back through buffers and clock gates to its
# clock port. The clk flops are cut into the chains CORE_CHAINS, each a run of
# neighbours along a serpentine over the rows, and the ring_clk flops form
# RING_CHAIN alone, so no chain crosses between the asynchronous clocks and no
# lockup latch is needed. The partitions' chains already run port to port.
# ASAP7 scan flops have only QN, so data inverts at every stage.

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc serpentine {flops} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round(5.4 * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc stitch_chain {block chain members} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan chains: no port pair for chain $chain"
  }

  # Chain input
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }

  # Flop to flop
  foreach inst $members {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $net
    set output_pin [$inst findITerm QN]
    set net [$output_pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output_pin connect $net
    }
  }

  # Chain output: the port moves to the last flop's net, and the tie that held it goes
  set old [$output getNet]
  $output disconnect
  $output connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
}

proc stitch_top_chains {block core_chains ring_chain max_length} {
  set domains [dict create clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan chains: [$inst getName] is clocked from '$root', not clk or ring_clk"
    }
    dict lappend domains $root $inst
  }

  set lengths {}
  set core_flops [serpentine [dict get $domains clk]]
  set count [llength $core_chains]
  set length [expr {int(ceil([llength $core_flops] / double($count)))}]
  if {$length > $max_length} {
    error "scan chains: $length clk flops a chain is over the bound of $max_length"
  }
  set index 0
  foreach chain $core_chains {
    set members [lrange $core_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    stitch_chain $block $chain $members
    dict set lengths $chain [llength $members]
    incr index
  }

  set ring_flops [serpentine [dict get $domains ring_clk]]
  if {[llength $ring_flops] > $max_length} {
    error "scan chains: [llength $ring_flops] ring_clk flops are over the bound of $max_length"
  }
  stitch_chain $block $ring_chain $ring_flops
  dict set lengths $ring_chain [llength $ring_flops]
  return $lengths
}

# Chains again after the clock tree, by clock leaf
#
# Stitched by place alone, neighbours in a chain often hang on different
# branches of the tree (gated, ungated, the port register tree), up to 280 ps
# apart, and every such step needs hold buffers. Here each leaf net's flops
# follow each other, the leaves in a serpentine over their drivers, so a chain
# changes branch only between leaves. Buffers that drove the old chain ends
# and now drive nothing are removed.
proc restitch_by_clock_leaf {block core_chains ring_chain max_length} {
  set leaves [dict create]
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    dict lappend leaves $name $inst
    if {![dict exists $drivers $name]} {
      set driver $inst
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      dict set drivers $name $driver
    }
  }

  # Leaves in a serpentine over their drivers, flops in a serpentine inside each leaf
  set order {}
  set leaf_drivers {}
  dict for {name driver} $drivers {
    lappend leaf_drivers $driver
    dict set driver_leaf $driver $name
  }
  foreach driver [serpentine $leaf_drivers] {
    lappend order {*}[serpentine [dict get $leaves [dict get $driver_leaf $driver]]]
  }

  set domains [dict create clk {} ring_clk {}]
  foreach inst $order {
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan chains: [$inst getName] is clocked from '$root', not clk or ring_clk"
    }
    dict lappend domains $root $inst
  }

  set lengths {}
  set core_flops [dict get $domains clk]
  set length [expr {int(ceil([llength $core_flops] / double([llength $core_chains])))}]
  if {$length > $max_length} {
    error "scan chains: $length clk flops a chain is over the bound of $max_length"
  }
  set index 0
  foreach chain $core_chains {
    set members [lrange $core_flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    stitch_chain $block $chain $members
    dict set lengths $chain [llength $members]
    incr index
  }
  stitch_chain $block $ring_chain [dict get $domains ring_clk]
  dict set lengths $ring_chain [llength [dict get $domains ring_clk]]

  # Buffers left without a load
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  puts "scan chains: restitched by clock leaf, $removed buffers without a load removed"
  return $lengths
}
