# ECO repairs that repair_design and repair_timing leave alone

source $::env(COHO_ROOT)/flow/common/wire_slew.tcl

# Port buffers
# Setup repair at global route took the buffers off two gnt_ready inputs, and
# the scan ports that run straight to a partition pin never had one. Every
# input that reaches a partition, or logic among several loads, and every
# output that a partition drives gets a buffer beside its pin.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set logic_loads 0
    set block_pin 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set block_pin 1
      }
      if {[$iterm isInputSignal]} {
        incr loads
        if {![string match BUF* [$master getName]]} {
          incr logic_loads
        }
      }
    }
    set io [$bterm getIoType]
    set bare_input [expr {$io eq "INPUT" && ($block_pin || ($loads > 1 && $logic_loads > 0))}]
    if {!$bare_input && !($io eq "OUTPUT" && $block_pin)} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set sta_net [get_nets [$net getName]]
    if {$io eq "INPUT"} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $sta_net -location [list $x $y] \
        -buffer_name port_buffer_$name -net_name port_buffer_net_$name
    } else {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $sta_net -load_pins [get_ports [$bterm getName]] \
        -location [list $x $y] -buffer_name port_buffer_$name -net_name port_buffer_net_$name
    }
    lappend buffered [$bterm getName]
  }
  puts "eco: [llength $buffered] ports buffered: [join $buffered { }]"
  return [llength $buffered]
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

