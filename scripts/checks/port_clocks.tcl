# Clock arrival at one level's port registers, at one corner, in a session of its own
# Run as: sta -no_init -exit scripts/checks/port_clocks.tcl, with PC_* in the environment
# (see scripts/checks/targets.sh)
#
# The specification (Floorplan) keeps the port registers within 30 ps of their
# mean at every corner. Port registers are the flops that a data input reaches
# or an output comes from (scan_en and the asynchronous resets, which have no
# port budget, aside), grouped by clock; each register's
# arrival is the latency of its active edge, midway between early and late, as
# the port budgets count it. Each line gives the count, the insertion (the mean
# arrival), the spread about that mean and the offset of that mean from the
# mean of all the clock's registers.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL port_clocks: $name is not set"
    exit 1
  }
  return $::env($name)
}
set kit [need KIT_DIR]
set level [need PC_LEVEL]
set corner [need PC_CORNER]
set netlist [need PC_NETLIST]
set spef [need PC_SPEF]
set sdc [need PC_SDC]
set window 30.0
set files [list $netlist $spef $sdc]
if {$level eq "coho_sch"} {
  set view [need PC_VIEW]
  lappend files $view
}
foreach file $files {
  if {![file exists $file]} {
    puts "FAIL port_clocks: no $file"
    exit 1
  }
}

set tag [dict get {ss SS ff FF tt TT} $corner]
source [file dirname [info script]]/corner_libs.tcl
read_corner_libs $kit $tag "FAIL port_clocks"
if {$level eq "coho_sch"} {
  read_liberty $view
}
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# Port registers
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en rst_n ring_rst_n}} {
    lappend inputs $port
  }
}
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {![dict size $registers]} {
  puts "FAIL port_clocks: $level has no port registers"
  exit 1
}

set failed 0
set measured 0
# Partitions and register files are macros, not registers of the level: a
# partition's flops see its pin's arrival plus the insertion of its view.
dict for {clock pins} [::clock_arrival::latencies {coho_port fakeregfile_128x64}] {
  set all {}
  set ports {}
  dict for {pin corners} $pins {
    if {[dict size $corners] != 1} {
      puts "FAIL port_clocks: [dict size $corners] corners loaded"
      exit 1
    }
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend all $time
    set owner [get_full_name [$pin instance]]
    if {[dict exists $registers $owner]} {
      dict set ports $owner $time
    }
  }
  if {![dict size $ports]} {
    continue
  }
  incr measured
  set times [dict values $ports]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set early [expr {[tcl::mathfunc::min {*}$times] - $mean}]
  set late [expr {[tcl::mathfunc::max {*}$times] - $mean}]
  set beyond 0
  set worst ""
  set worst_deviation 0.0
  dict for {owner time} $ports {
    set deviation [expr {abs($time - $mean)}]
    if {$deviation > $window} {
      incr beyond
    }
    if {$deviation > $worst_deviation} {
      set worst_deviation $deviation
      set worst $owner
    }
  }
  set verdict [expr {$beyond ? "FAIL" : "PASS"}]
  if {$beyond} {
    set failed 1
  }
  puts [format "%s port_clocks %s %s %s: %d port registers, insertion %.1f ps, spread %+.1f to %+.1f ps (worst %s), %d beyond %.0f ps; mean of all %d registers %.1f ps" \
    $verdict $level $corner $clock [llength $times] $mean $early $late $worst $beyond $window [llength $all] $all_mean]
}
if {!$measured} {
  puts "FAIL port_clocks: no port register of $level has a propagated clock"
  exit 1
}
exit $failed
