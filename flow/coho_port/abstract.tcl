# coho_port abstract for the top: LEF once, Liberty for one corner per session

source $::env(COHO_ROOT)/flow/common/setup.tcl
# The early views for CI come from global placement, the hand-off views from
# the final database with its extracted parasitics
if {[info exists ::env(STAGE_IN)]} {
  read_stage $::env(STAGE_IN)
  set_routing_layers -signal M2-M6 -clock M4-M6
  estimate_parasitics -placement
} else {
  set ::env(SPEF_DIR) $::env(VIEW_DIR)/spef
  read_built_stage $::env(VIEW_DIR)/coho_port.odb spef
}

set corner $::env(FLOW_CORNERS)
set tag [dict get {ss SS ff FF tt TT} $corner]
set directory $::env(ABSTRACT_DIR)
file mkdir $directory
# Input slew at the pins
# The view's setup and hold constraints are scalars, so they don't follow the
# slew that the top brings to a pin. Flat timing found a pin at 696 ps whose
# view met setup by 106 ps and whose real path missed by 23 ps. Every data pin
# gets a slew limit. Each view is written twice, with a sharp edge at the pins
# and with the limit, and takes its setup and recovery constraints from the
# second and everything else from the first, so that both checks hold for any
# legal slew.
set pin_slew_limit 80
set data_inputs [lmap port [all_inputs] {expr {[get_name $port] eq "clk" ? [continue] : $port}}]
set library $directory/coho_port_$tag.lib
write_timing_model -library_name coho_port_$tag -cell_name coho_port $library.sharp
set_input_transition $pin_slew_limit $data_inputs
write_timing_model -library_name coho_port_$tag -cell_name coho_port $library.slow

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
  error "abstract: the two views differ in length"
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
    error "abstract: the two views differ outside a table: $sharp_line"
  } elseif {[regexp {^(setup|recovery)_} $type]} {
    lappend lines $slow_line
    dict incr changed $type
  } else {
    dict incr changed "$type kept"
    lappend lines $sharp_line
  }
}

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
  error "abstract: slew limit on [dict size $limited] pins, [dict size $names] data inputs"
}
set handle [open $library w]
puts -nonewline $handle [join $text \n]
close $handle
puts "abstract: [dict size $limited] data pins limited to $pin_slew_limit ps, tables that follow the slew: $changed"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $directory/coho_port.lef
}
