# Late port registers onto an earlier leaf of the clock tree
#
# The specification (Floorplan) keeps the port registers within 30 ps of their
# mean at every corner. In the clean build one port register,
# u_prefetch.owned[109], at the block's north-west corner, stayed 30.1 to
# 33.9 ps after the mean at every corner through the ECO rounds: its leaf of
# 22 registers is the tree's latest there, and every leaf within 20 um is as
# late. A port register later than the window at SS, on an ungated leaf,
# moves to the ungated leaf within reach whose registers' mean arrival lies
# nearest the port registers' mean, and at least the window before the
# register. Each leaf takes at most four such registers. Timing repair
# follows, and the round's reroute takes both leaves' nets. On that build the
# register went to a leaf 35 um away (+6.4 ps), and the spread became -11.1
# to +20.0 ps at SS before the reroute.

source $::env(COHO_ROOT)/flow/common/clock_nets.tcl

proc move_late_port_registers {corner window reach_um} {
  set names [dict get [port_register_arrivals] $corner]
  set times [dict values $names]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  # The port registers' clock pins with their arrival
  set ports {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner] && [dict exists $names [get_full_name [$pin instance]]]} {
        dict set ports [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
  }
  if {[dict size $ports] != [dict size $names]} {
    error "port skew: [dict size $ports] of [dict size $names] port registers found by their clock pins"
  }
  return [move_late_sinks $ports $corner $mean $window $reach_um 4 "port skew"]
}

# Port registers later than the window after their mean at the corner
proc late_port_registers {corner window} {
  set times [dict values [dict get [port_register_arrivals] $corner]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set late 0
  foreach time $times {
    if {$time > $mean + $window} {
      incr late
    }
  }
  return $late
}
