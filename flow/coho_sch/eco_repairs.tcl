# ECO repairs that repair_design and repair_timing leave alone

source $::env(COHO_ROOT)/flow/common/wire_slew.tcl

# Port buffers
# Every input that drives a cell or a partition pin has a buffer beside its pin,
# and so has every output that a partition drives. The inputs are those of the
# constraints, all but the clock sources, and not what earlier repairs left:
# hold buffers had happened to cover most inputs, and crd_valid[7], whose hold
# was met, reached sign-off with an AND2 as its only load. An input counts as
# buffered where its only load is a buffer within port_buffer_reach of the pin.
set port_buffer_reach 20.0

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc bare_input_ports {} {
  set block [ord::get_db_block]
  set reach [expr {round($::port_buffer_reach * [$block getDbUnitsPerMicron])}]
  set bare {}
  foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} {
      error "ports: no pin for the input [get_full_name $port]"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [input_loads $net]
    if {![llength $loads]} continue
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      lassign [bterm_centre $bterm] x y
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {[string match BUF* [[$inst getMaster] getName]] && $distance <= $reach} continue
    }
    lappend bare $bterm
  }
  return $bare
}

proc insert_port_buffer {bterm args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [bterm_centre $bterm] x y
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer_$name -net_name port_buffer_net_$name {*}$args
}

proc buffer_input_ports {} {
  set buffered [lmap bterm [bare_input_ports] {
    insert_port_buffer $bterm
    $bterm getName
  }]
  puts "ports: [llength $buffered] inputs buffered: [join $buffered { }]"
  return [llength $buffered]
}

proc buffer_bare_ports {} {
  set count [buffer_input_ports]
  set block [ord::get_db_block]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set block_pin 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_pin 1
      }
    }
    if {!$block_pin} continue
    insert_port_buffer $bterm -load_pins [get_ports [$bterm getName]]
    lappend buffered [$bterm getName]
  }
  puts "eco: [llength $buffered] outputs buffered: [join $buffered { }]"
  return [expr {$count + [llength $buffered]}]
}

# The stage fails where an input lost its buffer
proc check_port_buffers {stage} {
  set bare [bare_input_ports]
  if {[llength $bare]} {
    error "$stage: [llength $bare] inputs without a buffer within $::port_buffer_reach um of the pin:\
      [join [lmap bterm $bare {$bterm getName}] { }]"
  }
  puts "$stage: every input with a load has its buffer within $::port_buffer_reach um of the pin"
}

# Repairs may take a buffer out, so the port buffers are held while they run
proc hold_port_buffers {hold} {
  set cells [get_cells -quiet port_buffer_*]
  if {![llength $cells]} return
  if {$hold} {
    set_dont_touch $cells
  } else {
    unset_dont_touch $cells
  }
}

# Clock slew
# The tree builder's long-wire repair left buffers up to 160 um from the gated
# clocks that they drive, one ring_clk leaf spans 185 um of the south edge, and
# the port trees' delay chains end in a BUFx2 with up to 22 registers. A clock
# net whose sinks see more than the given slew at SS gets a driver two sizes up
# where its sinks are near, and otherwise a buffer at each group of sinks. The
# nets named in every_net get their group buffers whatever their slew.
# Sinks are registers, clock gates and partitions; the tree's own buffers are left
# to the tree.
proc clock_sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}


proc repair_clock_slew {limit {every_net {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round(25.0 * $dbu)}]
  set sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set resized 0
  set inserted 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} continue
    set slew [clock_sink_slew $sta_net]
    set forced [expr {[lsearch -exact $every_net [$net getName]] >= 0}]
    if {$slew <= $limit && !$forced} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    set driver_box [$driver_inst getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set far 0
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $driver_x) + abs(([$box yMin] + [$box yMax]) / 2 - $driver_y)}]
      if {$distance > $reach} {
        set far 1
      }
    }
    set size [lsearch -exact $sizes $master]
    if {!$forced && !$far && $size >= 0 && $size < [llength $sizes] - 1} {
      replace_cell [get_cells [$driver_inst getName]] [lindex $sizes [expr {min($size + 2, [llength $sizes] - 1)}]]
      puts [format "eco: clock net %s %.1f ps, driver %s resized" [$net getName] $slew [$driver_inst getName]]
      incr resized
      continue
    }
    foreach group [sink_groups $sinks $reach] {
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
      set pins [lmap point $group {
        set iterm [lindex $point 2]
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]
      set cell [expr {[llength $pins] > 8 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -net $sta_net -load_pins $pins -location [list $x $y] \
        -buffer_name clkslew_$index -net_name clkslew_net_$index
      incr inserted
      incr index
    }
    puts [format "eco: clock net %s %.1f ps, %d sinks, buffers at their groups" [$net getName] $slew [llength $sinks]]
  }
  puts "eco: clock slew over $limit ps at SS: $resized drivers resized, $inserted buffers inserted"
  return [expr {$resized + $inserted}]
}

