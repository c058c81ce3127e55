# coho_sch floorplan targets on a placed database
# Usage: CHECK_DB=build/coho_sch/5_place.odb COHO_ROOT=. openroad -exit scripts/check_floorplan_top.tcl

set root $::env(COHO_ROOT)
set failures 0

proc result {ok name detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL database             no database given in CHECK_DB"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline
set ratio [expr {$die_width / $die_height}]
result [expr {$ratio >= 2.1 && $ratio <= 2.3}] outline [format "%.1f x %.1f um, %.2f to 1" $die_width $die_height $ratio]

# Partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "coho_port"} {
    regexp {(\d+)\D*$} [$inst getName] -> port
    dict set partitions $port $inst
  }
}
set found [lsort -integer [dict keys $partitions]]
result [expr {$found eq {0 1 2 3 4 5 6 7}}] partitions "ports $found"
if {$found ne {0 1 2 3 4 5 6 7}} {
  puts "check_floorplan_top: $failures failed"
  exit 1
}

set wrong {}
dict for {port inst} $partitions {
  if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
result [expr {![llength $wrong]}] orientation [expr {[llength $wrong] ? [join $wrong ", "] : "all R0 and fixed"}]

# Columns and rows
# Column j holds port 2j in the lower row and port 2j+1 in the upper row.
proc box {inst} {
  set bbox [$inst getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}
set arrangement {}
set channels {}
for {set column 0} {$column < 4} {incr column} {
  lassign [box [dict get $partitions [expr {2 * $column}]]] lx0 ly0 lx1 ly1
  lassign [box [dict get $partitions [expr {2 * $column + 1}]]] ux0 uy0 ux1 uy1
  if {abs($lx0 - $ux0) > 0.01 || $uy0 < $ly1} {
    lappend arrangement "column $column is not lower port [expr {2 * $column}] under upper port [expr {2 * $column + 1}]"
  }
  lappend channels [expr {$uy0 - $ly1}]
  if {$column > 0} {
    foreach port [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
      lassign [box [dict get $partitions [expr {$port - 2}]]] px0 py0 px1 py1
      lassign [box [dict get $partitions $port]] x0 y0 x1 y1
      if {abs($py0 - $y0) > 0.01} {
        lappend arrangement "port $port is not in the row of port [expr {$port - 2}]"
      }
      lappend channels [expr {$x0 - $px1}]
    }
  }
}
result [expr {![llength $arrangement]}] arrangement [expr {[llength $arrangement] ? [join $arrangement ", "] : "two rows of four, port 2j under 2j+1"}]

set narrowest [tcl::mathfunc::min {*}$channels]
set widest [tcl::mathfunc::max {*}$channels]
result [expr {$narrowest > 0 && $widest <= 12.0}] channels [format "%.2f to %.2f um, at most 12" $narrowest $widest]

lassign [box [dict get $partitions 0]] x0 strip_top
set strip [expr {$strip_top - [um [$core yMin]]}]
result [expr {$strip >= 38.0 && $strip <= 42.0}] strip [format "%.1f um of top strip under the lower row, 40 planned" $strip]

# Utilization of the area outside the partitions
# Filler cells from the fill stage don't count.
set partition_area 0.0
foreach inst [dict values $partitions] {
  lassign [box $inst] x0 y0 x1 y1
  set partition_area [expr {$partition_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $partition_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
result [expr {$utilization <= 70.0 && $unplaced == 0}] utilization \
  [format "%.1f%% of %.0f um2 outside the partitions, at most 70%%, %d unplaced" $utilization $free_area $unplaced]

# Pins
# Every pin's side and layer, and the south edge in the order of doc/pin_order.csv.
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [list [um [expr {([$shape xMin] + [$shape xMax]) / 2}]] [um [expr {([$shape yMin] + [$shape yMax]) / 2}]] \
        [[$shape getTechLayer] getName]]
    }
  }
  return {}
}
proc side_of {x y} {
  set margin 1.0
  if {$y < $margin} { return south }
  if {$y > $::die_height - $margin} { return north }
  if {$x < $margin} { return west }
  if {$x > $::die_width - $margin} { return east }
  return inside
}

set misplaced {}
set pin_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {![llength $place]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $place x y layer
  set side [side_of $x $y]
  switch -glob $name {
    enq_* - crd_* - gnt_* - clk - rst_n { set wanted south }
    ring_* { set wanted west }
    scan_* - test_mode { set wanted north }
    default { set wanted unknown }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on $side"
  }
  if {[scan [string range $layer 1 end] %d] > 7} {
    lappend misplaced "$name on $layer"
  }
  dict set pin_x $name $x
}
result [expr {![llength $misplaced]}] pin_sides [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "[dict size $pin_x] pins on their edges, M7 and below"}]

set handle [open $root/doc/pin_order.csv]
set plan {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\d+,(south|north|west),(\w+),(\S+)$} $line -> edge group pin]} {
    dict lappend plan $edge [list $group $pin]
  }
}
close $handle

# Each edge in the order of the pin plan, west to east or south to north
proc order_check {name rows coordinate count} {
  set out_of_order {}
  set previous -1.0
  foreach row $rows {
    set pin [lindex $row 1]
    if {![dict exists $coordinate $pin]} {
      lappend out_of_order "$pin missing"
      continue
    }
    set position [dict get $coordinate $pin]
    if {$position <= $previous} {
      lappend out_of_order $pin
    }
    set previous $position
  }
  result [expr {[llength $rows] == $count && ![llength $out_of_order]}] $name \
    [expr {[llength $out_of_order] ? [join [lrange $out_of_order 0 9] ", "] : "[llength $rows] pins in plan order"}]
}
set pin_y {}
foreach bterm [$block getBTerms] {
  set place [pin_place $bterm]
  if {[llength $place]} {
    dict set pin_y [$bterm getName] [lindex $place 1]
  }
}
order_check pin_order [dict get $plan south] $pin_x 938
order_check north_order [dict get $plan north] $pin_x [expr {2 * 76 + 2}]
order_check west_order [dict get $plan west] $pin_y 36

# Each lane group stands under the column of its port, each port's scan chains
# above its column, clk and rst_n in the middle channel, and the top's own test
# pins over the middle channel, between the centres of the two middle columns.
set strays {}
foreach row [concat [dict get $plan south] [dict get $plan north]] {
  lassign $row group pin
  if {![dict exists $pin_x $pin]} continue
  set x [dict get $pin_x $pin]
  if {$group eq "centre"} {
    lassign [box [dict get $partitions 2]] x0 y0 left
    lassign [box [dict get $partitions 4]] right
  } elseif {$group eq "top"} {
    lassign [box [dict get $partitions 2]] x0 y0 x1
    set left [expr {($x0 + $x1) / 2}]
    lassign [box [dict get $partitions 4]] x0 y0 x1
    set right [expr {($x0 + $x1) / 2}]
  } else {
    lassign [box [dict get $partitions [string trimleft $group p]]] left y0 right
  }
  if {$x < $left || $x > $right} {
    lappend strays $pin
  }
}
result [expr {![llength $strays]}] pin_groups [expr {[llength $strays] ? "[llength $strays] pins outside their span, first [lindex $strays 0]" : "every group under or over its column"}]

# Scan chains
# Each top chain is traced from scan_in through buffers to scan_out. It must
# hold at most 1,500 flops of one clock, and end on no synchronizer's first
# stage. A partition's chain runs from its scan_in port to its partition and back.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set pin [$cell findITerm $input]
    if {$pin eq "NULL"} break
    set net [$pin getNet]
  }
  return none
}

set chain_faults {}
set chain_lengths {}
for {set chain 0} {$chain < 12} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no input"
    continue
  }
  set net [$input getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  while {$length <= 1500} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or breaks after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $object"
      }
      set ended 1
      break
    }
    incr length
    dict set clocks [clock_port $object] 1
    set last [$object getName]
    set net [[$object findITerm QN] getNet]
  }
  if {!$ended && ![string match "*chain $chain *" $chain_faults]} {
    lappend chain_faults "chain $chain is over 1,500 flops"
  }
  if {[dict size $clocks] > 1} {
    lappend chain_faults "chain $chain mixes [dict keys $clocks]"
  }
  if {[string match *sync*stage1* $last]} {
    lappend chain_faults "chain $chain ends on $last"
  }
  lappend chain_lengths $length
}
proc forward_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
proc backward_pin {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}
for {set port 0} {$port < 8} {incr port} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set index [expr {12 + 8 * $port + $chain}]
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    set reached {}
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set reached [forward_pins [$input getNet]]
    }
    if {$reached ne [list "u_port$port/scan_in\[$chain\]"]} {
      lappend chain_faults "scan_in\[$index\] reaches [lindex $reached 0]"
    }
    set source none
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set source [backward_pin [$output getNet]]
    }
    if {$source ne "u_port$port/scan_out\[$chain\]"} {
      lappend chain_faults "scan_out\[$index\] comes from $source"
    }
  }
}
result [expr {![llength $chain_faults]}] scan_chains [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] ", "] : "top chains of [join $chain_lengths /] flops, 64 partition chains on their ports"}]

# Routing layers
# Signal routing stops at M7, and M8 and M9 carry supply only.
set settings [open $root/flow/coho_sch/place.tcl]
set text [read $settings]
close $settings
set layers_ok [regexp -line {^set_routing_layers -signal M2-M7 -clock M4-M7$} $text]
set upper_signal 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
      incr upper_signal
      break
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set mesh [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] && [dict exists $supply_layers M7]}]
result [expr {$layers_ok && !$upper_signal && $mesh}] routing_layers \
  "signals M2 to M7 in the flow: [expr {$layers_ok ? "yes" : "no"}], signal shapes on M8 or M9: $upper_signal, supply on [lsort [dict keys $supply_layers]]"

if {$failures} {
  puts "check_floorplan_top: $failures failed"
  exit 1
}
puts "check_floorplan_top: all passed"
