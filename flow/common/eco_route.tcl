# Detailed routing of an ECO on a routed database
#
# The router can stop with DRT-1231 on a pin that has no access point left,
# on a net that the ECO did not touch but whose neighbour it changed. Such a
# pin's net and the nets of its cell's neighbours lose their wires, and the
# router runs again. The router writes nothing back before it ends, so a
# retry starts from the same wires less those destroyed.

proc destroy_net_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Nets of the cells whose outline lies within a margin of the given cells
proc neighbour_nets {block insts margin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($margin * $dbu)}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set nets [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    dict for {y candidates} $rows {
      if {$y > [$box yMax] + $reach || $y < [$box yMin] - $reach - [$box getDY]} {
        continue
      }
      foreach other $candidates {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
            || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values $nets]
}

proc eco_detailed_route {block log args} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set start [file size $log]
    if {![catch {detailed_route {*}$args} message]} {
      return
    }
    set stream [open $log]
    seek $stream $start
    set text [read $stream]
    close $stream
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "eco: detailed route stopped: $message"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 on $pin, whose cell is not in the database"
    }
    set count [destroy_net_wires [neighbour_nets $block [list $inst] 1.0]]
    puts "eco: no access point at $pin, $count nets around it routed again (attempt $attempt)"
  }
  error "eco: detailed route still stops after [expr {$attempt - 1}] attempts"
}
