# Holds a placed database to the floorplan and scan targets of its level.
# Run as: CHECK_DB=build/coho_port/5_place.odb openroad -exit scripts/check_floorplan.tcl
# (CHECK_GLOBAL_PLACEMENT=1 for a database straight from global placement)

# Targets per level
# Utilization: the floorplan's starting figure and the most after repair.
# Pins: port patterns on each edge. Macros: master, units and orientations west to east.
set targets {
  coho_port {
    start_utilization {52.0 54.0}
    max_utilization 75.0
    halo 2.0
    top_layer M6
    supply_layer M6
    chain_bound 1500
    synchronizers {*sync*.stage*}
    south {clk rst_n enq_* gnt_* crd_* vtime* reg_*}
    north {scan_* test_mode}
    east {}
    west {}
    macro_master fakeregfile_128x64
    macro_units {u_backlog u_flow u_flow u_flow u_flow u_backlog}
    macro_orients {MY R0 MY R0 MY R0}
  }
}

set failures {}
set notes {}
proc fail {message} {
  lappend ::failures $message
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "CHECK FAIL: no database (set CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set design [$block getName]
if {![dict exists $targets $design]} {
  puts "CHECK FAIL: no targets for $design"
  exit 1
}
set target [dict get $targets $design]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization
# Filler and decap cells, which the fill stage adds after routing, don't count.
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
lassign [dict get $target start_utilization] low high
set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
  fail "the floorplan recorded no starting utilization"
} else {
  set start [$property getValue]
  if {$start < $low || $start > $high} {
    fail [format "starting utilization %.1f%% is outside %.1f%% to %.1f%%" $start $low $high]
  }
  lappend notes [format "starting utilization %.1f%%" $start]
}
if {$utilization > [dict get $target max_utilization]} {
  fail [format "utilization %.1f%% is over %.1f%%" $utilization [dict get $target max_utilization]]
}
lappend notes [format "utilization %.1f%%" $utilization]

# Macros: master, row order, orientation, north edge
set row {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne [dict get $target macro_master]} {
    fail "macro [$inst getName] is a [[$inst getMaster] getName]"
  }
  lappend row [list [[$inst getBBox] xMin] $inst]
}
set row [lsort -integer -index 0 $row]
if {[llength $row] != [llength [dict get $target macro_units]]} {
  fail "[llength $row] macros, expected [llength [dict get $target macro_units]]"
} else {
  foreach entry $row unit [dict get $target macro_units] orient [dict get $target macro_orients] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    if {![string match "${unit}.*" $name]} {
      fail "macro $name stands where a macro of $unit belongs"
    }
    if {[$inst getOrient] ne $orient} {
      fail "macro $name is [$inst getOrient], expected $orient"
    }
    set box [$inst getBBox]
    if {[$core yMax] - [$box yMax] > round(2.16 * $dbu)} {
      fail "macro $name is not on the north edge of the core"
    }
  }
}

# Keep-outs: no cell and no row within the halo of a macro
set halo [expr {round([dict get $target halo] * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc inside_keepout {keepouts x0 y0 x1 y1} {
  foreach keepout $keepouts {
    lassign $keepout name kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      return $name
    }
  }
  return ""
}
# Cells of a database that is only globally placed (CHECK_GLOBAL_PLACEMENT=1) are not
# legal yet, so only the rows are judged there.
set global_only [expr {[info exists ::env(CHECK_GLOBAL_PLACEMENT)] && $::env(CHECK_GLOBAL_PLACEMENT)}]
if {$global_only} {
  lappend notes "globally placed: cells in keep-outs not judged, rows are"
}
set intruders 0
foreach inst [$block getInsts] {
  if {$global_only || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set macro [inside_keepout $keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$macro ne "" && [incr intruders] <= 5} {
    fail "cell [$inst getName] lies in the keep-out of $macro"
  }
}
set bad_rows 0
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  set macro [inside_keepout $keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$macro ne "" && [incr bad_rows] <= 5} {
    fail "row [$site_row getName] reaches into the keep-out of $macro"
  }
}

# Pin sides and layers
set top_layer [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  set expected ""
  foreach side {south north east west} {
    foreach pattern [dict get $target $side] {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_layer} {
        fail "pin $name is on [$layer getName]"
      }
      set side ""
      if {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      }
      if {$side ne $expected} {
        fail "pin $name is on the [expr {$side eq "" ? "inside" : $side}] edge, expected $expected"
      }
    }
  }
}

# Supply pins and grid layers
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne [dict get $target supply_layer]} {
    fail "$net_name pins are on {[lsort -unique $pin_layers]}, expected [dict get $target supply_layer]"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
        fail "$net_name has grid on [$layer getName]"
        break
      }
    }
  }
}

# Signal wires, once routed
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# Scan flops
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDF* [$master getName]]} {
    dict set scan_flops [$inst getName] 0
    continue
  }
  set synchronizer 0
  foreach pattern [dict get $target synchronizers] {
    if {[string match $pattern [$inst getName]]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer && [incr plain] <= 5} {
    fail "flop [$inst getName] is a [$master getName], not a scan flop"
  }
}
if {$plain > 5} {
  fail "[expr {$plain - 5}] more plain flops"
}

# Chains, traced from each scan input through SI and QN, across repair buffers
proc chain_step {net depth} {
  set found [list NULL ""]
  if {$depth > 20} {
    return $found
  }
  foreach out [$net getBTerms] {
    if {[string match scan_out* [$out getName]]} {
      lset found 1 [$out getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      return [list $inst ""]
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set deeper [chain_step [$output getNet] [expr {$depth + 1}]]
          if {[lindex $deeper 0] ne "NULL"} {
            return $deeper
          }
          if {[lindex $deeper 1] ne ""} {
            lset found 1 [lindex $deeper 1]
          }
        }
      }
    }
  }
  return $found
}

set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {$net ne "NULL"} {
    lassign [chain_step $net 0] next ended
    if {$next eq "NULL"} {
      break
    }
    if {[dict get $scan_flops [$next getName]]} {
      fail "scan flop [$next getName] sits on two chains or a loop"
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr chains
  lappend notes "chain $bit: $length flops to [expr {$ended eq "" ? "no scan output" : $ended}]"
  if {$length > [dict get $target chain_bound]} {
    fail "chain $bit holds $length flops, over [dict get $target chain_bound]"
  }
  if {$ended ne "scan_out\[$bit\]"} {
    fail "chain $bit ends on [expr {$ended eq "" ? "no scan output" : $ended}]"
  }
}
if {$chains == 0} {
  lappend notes "no chains stitched yet, chain length not judged"
} else {
  set loose [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$loose} {
    fail "$loose scan flops are on no chain"
  }
}

# Verdict
foreach note $notes {
  puts "note: $note"
}
foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  puts "CHECK FAIL: [llength $failures] findings on $::env(CHECK_DB)"
  exit 1
}
puts "CHECK PASS: $::env(CHECK_DB)"
