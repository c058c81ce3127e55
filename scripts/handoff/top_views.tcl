# coho_sch timing view of one corner, and its LEF with the SS session

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl

# Final database and the sign-off run's parasitics of the corner
# Parasitics come before the constraints, because the SDC picks the register
# nearest the mean clock arrival as the reference pin of every port delay.
set corner $::env(FLOW_CORNERS)
set tag [dict get {ss SS ff FF tt TT} $corner]
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner $corner $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Input slew at the pins
# As in the partition's abstract, the view's setup and hold constraints are
# scalars that don't follow the slew at a pin. The view is written with a sharp
# edge and with the limit at every data input, takes its setup and recovery
# tables from the second and the rest from the first, and states the limit.
set pin_slew_limit 80
set clock_ports {clk ring_clk}
set data_inputs [lmap port [all_inputs] {expr {[get_name $port] in $clock_ports ? [continue] : $port}}]
set directory $::env(HANDOFF_VIEW_DIR)
set library $directory/coho_sch_$tag.lib
write_timing_model -library_name coho_sch_$tag -cell_name coho_sch $library.sharp
set_input_transition $pin_slew_limit $data_inputs
write_timing_model -library_name coho_sch_$tag -cell_name coho_sch $library.slow

proc read_lines {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  file delete $file
  return $lines
}
set sharp [read_lines $library.sharp]
set slow [read_lines $library.slow]
if {[llength $sharp] != [llength $slow]} {
  puts "HANDOFF FAIL: the two views of coho_sch differ in length"
  exit 1
}

set lines {}
set type ""
set changed {}
foreach sharp_line $sharp slow_line $slow {
  if {[regexp {timing_type : (\w+);} $sharp_line -> type]} {
  } elseif {[regexp {^\s*timing\(\)} $sharp_line]} {
    set type ""
  }
  if {$sharp_line eq $slow_line} {
    lappend lines $sharp_line
  } elseif {![regexp {^\s*values\(} $sharp_line]} {
    puts "HANDOFF FAIL: the two views of coho_sch differ outside a table: $sharp_line"
    exit 1
  } elseif {[regexp {^(setup|recovery)_} $type]} {
    lappend lines $slow_line
    dict incr changed $type
  } else {
    dict incr changed "$type kept"
    lappend lines $sharp_line
  }
}

# Slew limit on every data pin, bus members included
set names {}
foreach port $data_inputs {
  dict set names [get_name $port] 1
}
set limited {}
set current ""
set text {}
foreach line $lines {
  lappend text $line
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group group_name]} {
    set current [expr {$group eq "pin" ? $group_name : ""}]
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $names $current]} {
    lappend text "${indent}max_transition : $pin_slew_limit;"
    dict set limited $current 1
  }
}
if {[dict size $limited] != [dict size $names]} {
  puts "HANDOFF FAIL: slew limit on [dict size $limited] pins of coho_sch, [dict size $names] data inputs"
  exit 1
}
set handle [open $library w]
puts -nonewline $handle [join $text \n]
close $handle
puts "top view $tag: [dict size $limited] data pins limited to $pin_slew_limit ps, tables that follow the slew: $changed"

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $directory/coho_sch.lef
  puts "top view: wrote coho_sch.lef"
}
