# coho_sch pins as placed in the final database, held to the pin order
# Every signal pin must stand in the order, on its edge, and each edge must run
# in the order's sequence (south and north from west to east, west from south
# to north). The placed pins are written out as a table beside the order.
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
# A pin within 1 um of the die edge stands on that edge
set margin $dbu

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Placed pins
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box $shape
      break
    }
  }
  if {$box eq ""} {
    dict set placed [$bterm getName] {}
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < [$die yMin] + $margin} {
    set edge south
  } elseif {$y > [$die yMax] - $margin} {
    set edge north
  } elseif {$x < [$die xMin] + $margin} {
    set edge west
  } elseif {$x > [$die xMax] - $margin} {
    set edge east
  } else {
    set edge inside
  }
  dict set placed [$bterm getName] [list $edge $x $y [[$box getTechLayer] getName]]
}

# Pin order
set handle [open $::env(HANDOFF_PIN_ORDER)]
set rows {}
foreach line [split [read $handle] \n] {
  if {[regexp {^(\d+),(south|north|west),(\w+),(\S+)$} $line -> position edge group pin]} {
    lappend rows [list $position $edge $group $pin]
  } elseif {$line ne "" && ![string match "#*" $line] && $line ne "position,edge,group,pin"} {
    puts "FAIL pin order: unparsed line: $line"
    exit 1
  }
}
close $handle

set faults {}
set listed {}
set previous {}
set table [open $::env(HANDOFF_PIN_TABLE) w]
puts $table "position,edge,group,pin,x_um,y_um,layer"
foreach row $rows {
  lassign $row position edge group pin
  dict set listed $pin 1
  if {![dict exists $placed $pin]} {
    lappend faults "$pin is not a pin of the design"
    continue
  }
  set place [dict get $placed $pin]
  if {![llength $place]} {
    lappend faults "$pin is not placed"
    continue
  }
  lassign $place side x y layer
  puts $table "$position,$edge,$group,$pin,[um $x],[um $y],$layer"
  if {$side ne $edge} {
    lappend faults "$pin on the $side edge, ordered on the $edge"
    continue
  }
  set along [expr {$edge eq "west" ? $y : $x}]
  if {[dict exists $previous $edge] && $along <= [lindex [dict get $previous $edge] 0]} {
    lappend faults "$pin at [um $along] um, not after [lindex [dict get $previous $edge] 1]"
  }
  dict set previous $edge [list $along $pin]
}
close $table
foreach pin [dict keys $placed] {
  if {![dict exists $listed $pin]} {
    lappend faults "$pin is placed but not in the order"
  }
}

foreach edge {south north west} {
  set count [llength [lsearch -all -index 1 $rows $edge]]
  puts "pins $edge: $count in order"
}
foreach fault [lrange $faults 0 19] {
  puts "FAIL pin order: $fault"
}
if {[llength $faults]} {
  puts "PIN ORDER FAIL: [llength $faults] faults among [llength $rows] pins"
  exit 1
}
puts "PIN ORDER PASS: [llength $rows] pins placed on their edges in the order of the pin order, [dict size $placed] signal pins in the design"
