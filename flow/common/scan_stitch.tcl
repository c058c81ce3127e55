# Scan chains stitched by location
#
# The scan flops are cut into one chain per scan input, each holding a run of
# neighbours along a serpentine over the rows, so that shift wiring stays short.
# Every chain starts at scan_in[k] and ends on scan_out[k]. ASAP7 scan flops have
# only QN, so data inverts at every stage and the shift test must allow for that.

proc scan_stitch {block max_length} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round(5.4 * $dbu)}]

  # Flops in serpentine order, in bands of 5.4 um
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  # Scan ports in bit order
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      dict set inputs $bit $bterm
    }
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
      dict set outputs $bit $bterm
    }
  }
  set chains [dict size $inputs]
  if {$chains == 0 || $chains != [dict size $outputs]} {
    error "scan stitch: $chains scan inputs against [dict size $outputs] scan outputs"
  }
  set length [expr {int(ceil([llength $flops] / double($chains)))}]
  if {$length > $max_length} {
    error "scan stitch: $length flops a chain is over the bound of $max_length"
  }

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # Chain input
    set input [dict get $inputs $chain]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$input getName]]
      $input connect $net
    }

    # Flop to flop
    foreach member $members {
      set inst [lindex $member 2]
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # Chain output: the port moves to the last flop's net, and whatever drove
    # the port before (a tie, often through a buffer) is removed with it
    set output [dict get $outputs $chain]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL"} {
      scan_remove_dead $old
    }
    lappend lengths [llength $members]
  }
  return $lengths
}

# A net with no port and no load goes, and so do its drivers, and then their
# inputs in turn, so that no dead tie or buffer is left on an old port net.
proc scan_remove_dead {net} {
  if {[llength [$net getBTerms]] > 0 || [$net isSpecial]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_dead $input
  }
}
