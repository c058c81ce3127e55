# Detailed routing of an ECO on a routed database
#
# The router can stop with DRT-1231 on a pin that has no access point left, on
# a net that the ECO did not touch but whose neighbour it changed. Then the
# wires of every net that has a pin within a few microns of that pin go too,
# and the route is run again over the kept wires in a session of its own: in
# the same session the router keeps the markers of the stopped run, and the
# partition's full route then stalled at the 717 violations that the stopped
# run had counted. Up to the third session of a round (REROUTE_ATTEMPT, 0 for
# the ECO's own) the rest of the wires stay. After that, and where a route
# over the kept wires ends with violations that no pass clears, every signal
# wire goes and the block is routed again from its guides. Two of three
# partition rounds once went that way at the first DRT-1231, an hour each.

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

proc routed_net_count {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# The nets of every cell within reach (um) of the named pin's cell
proc nets_around_pin {block pin reach} {
  # The database keeps the escapes of the router's message (entry\[15\])
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell for the pin $pin"
  }
  set margin [expr {round($reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set nets [dict create]
  set cells 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
      continue
    }
    incr cells
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco: $cells cells within $reach um of [$inst getName], [dict size $nets] nets"
  return [dict values $nets]
}

proc drc_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Returns the violations left, or -1 where the route goes on from reroute in a
# session of its own; an empty reroute means no further session.
proc eco_detailed_route {block log report reroute args} {
  set attempt [expr {[info exists ::env(REROUTE_ATTEMPT)] ? $::env(REROUTE_ATTEMPT) : 0}]
  set kept [routed_net_count $block]
  set start [file size $log]
  if {[catch {detailed_route -output_drc $report {*}$args} message]} {
    set stream [open $log]
    seek $stream $start
    set text [read $stream]
    close $stream
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "eco: detailed route stopped: $message"
    }
    puts "eco: no access point at $pin"
    if {$reroute eq "" || $kept == 0} {
      error "eco: detailed route stopped with no further session or with every wire already gone"
    }
    if {$attempt < 3} {
      set count [destroy_net_wires [nets_around_pin $block $pin 3.0]]
      write_db $reroute
      puts "eco: $count nets around the pin to be routed again over the other wires, in a session of its own ($reroute)"
      return -1
    }
  } else {
    set violations [drc_count $report]
    if {$violations == 0 || $reroute eq "" || $kept == 0} {
      return $violations
    }
    puts "eco: $violations routing violations left by the route over the kept wires"
  }
  set count [destroy_net_wires [$block getNets]]
  write_db $reroute
  puts "eco: all $count routed nets to be routed again from their guides, in a session of its own ($reroute)"
  return -1
}

# Router markers over the die
# The router's count at the end of a route covers only the tiles of its last
# passes, so a check over the whole die lists every marker with its nets.
proc die_markers {block report} {
  set die [$block getDieArea]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report \
    -marker_name die_check
  set category [$block findMarkerCategory die_check]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers {}
  set type ""
  foreach line [split $text \n] {
    if {[regexp {^violation type:\s*(.+)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # Names keep their backslashes, so the line is not read as a Tcl list
      set nets [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
      lappend markers [list [string trim $type] $nets]
    }
  }
  if {[llength $markers] != [regexp -all -line {^violation type:} $text]} {
    error "eco: unparsed markers in $report"
  }
  return $markers
}

# Connectivity and place of every pin, to find the nets that a repair touches
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
