# Detailed routing of an ECO on a routed database
#
# The router can stop with DRT-1231 on a pin that has no access point left, on
# a net that the ECO did not touch but whose neighbour it changed. Routes that
# keep most of the old wires can also end with violations that no pass clears.
# In either case every signal wire goes and the block is routed again from its
# guides, in a session of its own: in the same session the router keeps the
# markers of the stopped run, and the partition's full route then stalled at
# the 717 violations that the stopped run had counted.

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

proc drc_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

proc eco_detailed_route {block log report reroute args} {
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
  } else {
    set violations [drc_count $report]
    if {$violations == 0} {
      return 0
    }
    puts "eco: $violations routing violations left by the route over the kept wires"
  }
  if {$reroute eq ""} {
    error "eco: detailed route failed with every wire already gone"
  }
  set count [destroy_net_wires [$block getNets]]
  write_db $reroute
  puts "eco: all $count routed nets to be routed again from their guides, in a session of its own ($reroute)"
  return -1
}
