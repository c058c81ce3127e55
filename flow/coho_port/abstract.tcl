# coho_port abstract for the top: LEF once, Liberty for one corner per session

source $::env(COHO_ROOT)/flow/common/setup.tcl
# The early views for CI come from global placement, the hand-off views from
# the final database with its extracted parasitics. Output pins are unloaded
# before the parasitics are reduced. The SDC's 5 fF stays in a port net's
# reduced parasitics once the SDC has timed it, and write_timing_model then
# counted it into every clock-to-output arc on top of the load that the top
# puts on the pin (gnt_data[5] 19 ps late at FF and 44 ps at SS), which hid
# hold misses at the top.
# The top's placement reads views from the partition's global route, with its
# clock tree propagated and the global route's parasitics (STAGE_TREE=1).
if {[info exists ::env(STAGE_IN)] && [info exists ::env(STAGE_TREE)] && $::env(STAGE_TREE)} {
  read_db $::env(STAGE_IN)
  placement_padding
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  flow_fanout_limit
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_load 0 [all_outputs]
  if {![grt::have_routes]} {
    error "abstract: [file tail $::env(STAGE_IN)] holds no global route"
  }
  estimate_parasitics -global_routing
} elseif {[info exists ::env(STAGE_IN)]} {
  read_stage $::env(STAGE_IN)
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_load 0 [all_outputs]
  estimate_parasitics -placement
} else {
  set ::env(SPEF_DIR) $::env(VIEW_DIR)/spef
  read_built_stage $::env(VIEW_DIR)/coho_port.odb spef
  set_load 0 [all_outputs]
  foreach spef_corner $::flow_corners {
    read_spef -corner $spef_corner $::env(SPEF_DIR)/$spef_corner.spef
  }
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
# Clock slew at the pin
# The top's tree brings 16 ps (FF) to 28 ps (SS) of slew to the clk pin, and a
# slower edge delays the first clock buffers inside. The clk pin gets a slew
# limit too. The late clock-to-output arcs and the hold values are taken at
# that limit. The early arcs, the setup values and the insertion that the
# top's tree is balanced against are taken at a sharp edge, as before.
set clock_slew_limit 40
set library $directory/coho_port_$tag.lib
set_input_transition $clock_slew_limit [get_ports clk]
write_timing_model -library_name coho_port_$tag -cell_name coho_port $library.sharp
set_input_transition 0 [get_ports clk]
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
  } elseif {[regexp {^(setup|recovery)_|_clock_tree_path$} $type]} {
    lappend lines $slow_line
    dict incr changed $type
  } else {
    dict incr changed "$type kept"
    lappend lines $sharp_line
  }
}

set names [list clk $clock_slew_limit]
foreach port $data_inputs {
  dict set names [get_name $port] $pin_slew_limit
}
set limited {}
set current ""
set text {}
foreach line $lines {
  lappend text $line
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group group_name]} {
    set current [expr {$group eq "pin" ? $group_name : ""}]
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $names $current]} {
    lappend text "${indent}max_transition : [dict get $names $current];"
    dict set limited $current 1
  }
}
if {[dict size $limited] != [dict size $names]} {
  error "abstract: slew limit on [dict size $limited] pins, [dict size $names] inputs"
}
# Derated input checks
# write_timing_model sets the SDC's derates aside, so a pin's setup and hold
# values time the partition's paths at their nominal delays, and the top
# derates no check. Hold at the inputs read up to 12 ps better than flat at FF
# and 23 ps at SS. Each value is taken again from the partition's derated
# paths from the pin, timed from the clock's edge at the clk port: setup with
# the data at its slew limit and a sharp clock, hold with sharp data and the
# clock at its limit.
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [get_clocks clk]
unset_input_delay $data_inputs
set_input_delay 0 -clock clk $data_inputs
proc worst_slack_from {port rf min_max} {
  set path [find_timing_paths -path_delay $min_max -${rf}_from $port]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}
set check_margin {}
foreach port $data_inputs {
  foreach rf {rise fall} {
    set slack [worst_slack_from $port $rf max]
    if {$slack ne ""} {
      dict set check_margin [get_name $port] setup $rf [expr {$period - $slack}]
    }
  }
}
set_input_transition 0 $data_inputs
set_input_transition $clock_slew_limit [get_ports clk]
foreach port $data_inputs {
  foreach rf {rise fall} {
    set slack [worst_slack_from $port $rf min]
    if {$slack ne ""} {
      dict set check_margin [get_name $port] hold $rf [expr {-$slack}]
    }
  }
}
set lines $text
set text {}
set current ""
set check ""
set rf ""
set derated 0
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
    set current [expr {$kind eq "pin" ? $name : ""}]
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set check ""
  }
  regexp {timing_type : (setup|hold)_rising;} $line -> check
  regexp {^\s*(rise|fall)_constraint\(} $line -> rf
  if {[regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]
      && $check ne "" && [dict exists $check_margin $current $check $rf]} {
    set line [format "%s%.5f%s" $head [dict get $check_margin $current $check $rf] $tail]
    incr derated
  }
  lappend text $line
}

# Early clock-to-output arcs
# write_timing_model keeps only the late arrival at an output, and the top
# times hold with it too. With the kit's early pin capacitances the partition's
# clock and data paths are faster, by 8 to 15 ps at FF and 16 to 29 ps at SS
# before the clock slew counts. Each clock-to-output arc gets a twin with the
# early arrivals, kept apart by its sdf_cond, and the timer takes the earlier
# of the two for hold and the later for setup.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
proc arrival_at {port rf min_max} {
  set path [find_timing_paths -path_delay $min_max -${rf}_to $port -unconstrained]
  if {$path eq ""} {
    return ""
  }
  return [get_property [lindex [get_property $path points] end] arrival]
}
set late_arrival {}
foreach port [all_outputs] {
  foreach rf {rise fall} {
    dict set late_arrival [get_name $port] $rf [arrival_at $port $rf max]
  }
}
set_input_transition 0 [get_ports clk]
set early_shift {}
foreach port [all_outputs] {
  foreach rf {rise fall} {
    set early [arrival_at $port $rf min]
    set late [dict get $late_arrival [get_name $port] $rf]
    if {$early ne "" && $late ne ""} {
      dict set early_shift [get_name $port] $rf [expr {min(0.0, $early - $late)}]
    }
  }
}

set twin_count 0
set lines $text
set text {}
set current ""
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0} {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
      set current [expr {$kind eq "pin" ? $name : ""}]
    }
    if {![regexp {^\s*timing\(\)} $line]} {
      lappend text $line
      continue
    }
  }
  lappend group $line
  incr depth [expr {[regexp -all "\\{" $line] - [regexp -all "\\}" $line]}]
  if {$depth > 0} {
    continue
  }
  lappend text {*}$group
  if {[lsearch -regexp $group {timing_type : rising_edge;}] >= 0 && [dict exists $early_shift $current]} {
    set table ""
    foreach twin_line $group {
      if {[regexp {^(\s*)timing_type : rising_edge;} $twin_line -> indent]} {
        lappend text $twin_line "${indent}sdf_cond : \"early\";"
        continue
      }
      if {[regexp {^\s*(\w+)\(} $twin_line -> word] && $word ne "values" && $word ne "index_1"} {
        set table $word
      }
      if {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $twin_line -> head numbers tail]
          && [regexp {^cell_(rise|fall)$} $table -> rf] && [dict exists $early_shift $current $rf]} {
        set shift [dict get $early_shift $current $rf]
        set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}] ","]
        set twin_line "$head$numbers$tail"
      }
      lappend text $twin_line
    }
    incr twin_count
  }
  set group {}
}

set handle [open $library w]
puts -nonewline $handle [join $text \n]
close $handle
puts "abstract: [dict size $limited] pins limited to $pin_slew_limit ps (clk $clock_slew_limit ps), tables that follow the slew: $changed"
set shifts [lsort -real [concat {*}[lmap {name by_rf} $early_shift {dict values $by_rf}]]]
puts [format "abstract: %d check values derated, %d clock-to-output arcs with early twins %.1f to %.1f ps earlier" \
  $derated $twin_count [expr {-[lindex $shifts end]}] [expr {-[lindex $shifts 0]}]]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $directory/coho_port.lef
}
