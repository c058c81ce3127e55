# Flat timing of the top with every partition copy read in full, one mode and corner a session
# Run as: sta -no_init -exit scripts/checks/flat_timing.tcl, with FLAT_* in the environment
# (see scripts/checks/flat_timing.sh)

set started [clock seconds]
proc progress {step} {
  puts [format "step %-12s %4d s" $step [expr {[clock seconds] - $::started}]]
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}
set kit [need KIT_DIR]
set corner [need FLAT_CORNER]
set mode [need FLAT_MODE]
set top_netlist [need FLAT_TOP_NETLIST]
set port_netlist [need FLAT_PORT_NETLIST]
set sdc [need FLAT_SDC]
set report [need FLAT_REPORT]
foreach file [list $top_netlist $port_netlist $sdc] {
  if {![file exists $file]} {
    puts "FLAT FAIL: no $file"
    exit 1
  }
}

# Libraries of the corner
# The register-file macro has a typical view only, which stands in at both corners.
set tag [dict get {ss SS ff FF} $corner]
source [file dirname [info script]]/corner_libs.tcl
read_corner_libs $kit $tag "FLAT FAIL"
progress liberty

# Both levels as netlists, so that every partition copy is timed inside
read_verilog $port_netlist
read_verilog $top_netlist
link_design coho_sch
progress link

set copies {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ne "coho_port"} {
    continue
  }
  if {[$inst is_leaf]} {
    puts "FLAT FAIL: [get_full_name $inst] is a leaf cell, not the partition netlist"
    exit 1
  }
  lappend copies [get_full_name $inst]
}
if {[llength $copies] != 8} {
  puts "FLAT FAIL: [llength $copies] partition copies, expected 8"
  exit 1
}

# Parasitics: the top's, then each copy's under its instance path
set annotated 0
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  foreach file [list $::env(FLAT_TOP_SPEF) [need FLAT_PORT_SPEF]] {
    if {![file exists $file]} {
      puts "FLAT FAIL: no $file"
      exit 1
    }
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PORT_SPEF)
  }
  set annotated 1
  progress parasitics
}

# Constraints of the mode
# Clocks are propagated once the tree is built, as in the level's own sign-off.
if {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $sdc
progress constraints
# The top SDC leaves out the macro margin because its partition views carry it.
# Read flat, the macros time by their typical view, so they get the partition's 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
progress slack

set handle [open $report w]
puts $handle "flat timing, $mode at $corner, [expr {$annotated ? "with SPEF" : "without parasitics"}]"
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts $handle [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
close $handle
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
if {$annotated} {
  report_parasitic_annotation >> $report
}
# The top tree is balanced against the partitions' insertion, which shows here
if {[info exists ::clock_tree_built]} {
  report_clock_skew -setup >> $report
  report_clock_skew -hold >> $report
  report_clock_latency >> $report
}
check_setup -verbose >> $report
progress reports

puts [format "FLAT %s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps%s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns [expr {$annotated ? "" : ", no parasitics"}]]
