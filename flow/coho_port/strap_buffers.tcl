# Macro clock buffers onto the core grid's M5 straps
#
# Each register file's clock buffer (clkbuf_macro_*, a BUFx12f) stands in the
# channel 3 um beside its macro, where the core grid's M5 straps stop at the
# macro grid's 2 um halo. Such a buffer draws its current along the M1 and M2
# rails from the last strap: one 2.6 um beyond it dropped 0.91% at sign-off
# against the 0.8% limit, where the cells on the strap itself dropped 0.45%.
# A buffer whose centre lies further than STRAP_REACH from a VDD strap of the
# core grid is moved onto the nearest one in its row; the legalizer then makes
# room with its neighbours, which stay free for that.

set strap_reach 1.0
set strap_neighbourhood 3.0

# Centre lines of the core grid's M5 VDD straps as {x y_min y_max} in DBU
# The macro grid's straps lie over the macros and their halo and join no rail.
proc core_strap_columns {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round(2.1 * $dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set columns {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set over_macro 0
      foreach box $macro_boxes {
        lassign $box x0 x1 y0 y1
        if {$x > $x0 && $x < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
          set over_macro 1
          break
        }
      }
      if {!$over_macro} {
        lappend columns [list $x [$wire yMin] [$wire yMax]]
      }
    }
  }
  if {[llength $columns] == 0} {
    error "strap_buffers: no M5 VDD strap of the core grid found"
  }
  return $columns
}

# Nearest core strap column spanning the point, as {x distance} in DBU, or {}
proc nearest_strap {columns cx cy} {
  set best {}
  foreach column $columns {
    lassign $column x y0 y1
    if {$cy < $y0 || $cy > $y1} {
      continue
    }
    set distance [expr {abs($x - $cx)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $x $distance]
    }
  }
  return $best
}

# Moves the buffers and returns the names of the cells that the legalizer may
# shift: the moved buffers and their neighbours in the same row.
proc move_buffers_onto_straps {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($::strap_reach * $dbu)}]
  set near [expr {round($::strap_neighbourhood * $dbu)}]
  set site [expr {round(0.054 * $dbu)}]
  set columns [core_strap_columns $block]
  set free {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [nearest_strap $columns $cx $cy]
    if {$nearest eq ""} {
      error "strap_buffers: no core strap spans [$inst getName]"
    }
    lassign $nearest best distance
    if {$distance <= $reach} {
      puts [format "strap_buffers: %s %.2f um from a strap, stays" [$inst getName] [expr {$distance / double($dbu)}]]
      continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set x [expr {$best - $width / 2}]
    set x [expr {$x - $x % $site}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $old_y
    $inst setPlacementStatus PLACED
    puts [format "strap_buffers: %s %.2f um from a strap, moved from x %.3f to %.3f" [$inst getName] \
      [expr {$distance / double($dbu)}] [expr {$old_x / double($dbu)}] [expr {$x / double($dbu)}]]
    lappend free [$inst getName]
    # Neighbours in the same row around the new place
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && [$other_box xMax] > $x - $near
          && [$other_box xMin] < $x + $width + $near && ![[$other getMaster] isBlock]} {
        lappend free [$other getName]
      }
    }
  }
  return [lsort -unique $free]
}

# Distance of each macro clock buffer's centre from the nearest core strap, in um
proc report_strap_distances {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set columns [core_strap_columns $block]
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [nearest_strap $columns $cx $cy]
    if {$nearest eq ""} {
      error "strap_buffers: no core strap spans [$inst getName]"
    }
    set worst [expr {max($worst, [lindex $nearest 1] / double($dbu))}]
  }
  puts [format "strap_buffers: farthest macro clock buffer %.2f um from a core strap" $worst]
  return $worst
}
