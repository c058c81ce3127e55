# Clock-net helpers of both levels' clock repairs

# A clock net that a chain of buffers joins to the clock port
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Late sinks onto an earlier leaf
# sinks is a dict of clock-pin iterms and their arrival (ps) at the corner; a
# sink later than mean + window on an ungated leaf moves to the ungated leaf
# within reach (um) of it whose registers' mean arrival lies nearest the mean,
# and at least the window before the sink. Each leaf takes at most max_added
# sinks. Leaves are the nets that drive registers' clock pins.
proc move_late_sinks {sinks corner mean window reach_um max_added label} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      dict lappend arrivals [[[sta::sta_to_db_pin $pin] getNet] getName] [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  set leaves {}
  dict for {name times} $arrivals {
    set net [$block findNet $name]
    if {![ungated_clock_net $net]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        dict set leaves $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $x $y 0]
      }
    }
  }
  set moved 0
  set stranded 0
  dict for {iterm arrival} $sinks {
    if {$arrival <= $mean + $window} continue
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {![ungated_clock_net $net]} {
      puts [format "%s: %s %+.1f ps on a gated leaf, left" $label [$inst getName] [expr {$arrival - $mean}]]
      incr stranded
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_gap 1e9
    dict for {leaf entry} $leaves {
      lassign $entry leaf_arrival leaf_x leaf_y added
      if {$leaf eq [$net getName] || $added >= $max_added || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
      if {$leaf_arrival > $arrival - $window} continue
      set gap [expr {abs($leaf_arrival - $mean)}]
      if {$gap < $best_gap} {
        set best $leaf
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      incr stranded
      continue
    }
    set from [$net getName]
    $iterm disconnect
    $iterm connect [$block findNet $best]
    set entry [dict get $leaves $best]
    dict set leaves $best [lreplace $entry 3 3 [expr {[lindex $entry 3] + 1}]]
    puts [format "%s: %s %+.1f ps moved from %s to %s (%+.1f ps)" $label [$inst getName] [expr {$arrival - $mean}] \
      $from $best [expr {[lindex $entry 0] - $mean}]]
    incr moved
  }
  puts [format "%s: mean %.1f ps at %s, %d late sinks moved, %d left without an earlier leaf within %.0f um" \
    $label $mean $corner $moved $stranded $reach_um]
  return $moved
}
