# coho_port supply feed points for sign-off's IR analysis, written as TOML
#
# The top picks up the partition's M6 straps with M7 straps of 0.544 um at 10.8 um
# per net. Every crossing is a feed point. The crossings are those of u_port0,
# whose origin is at x = 9.504 um in the top, with the top's VDD straps starting
# 2.0 um inside its core (x = 1.08 um) and VSS 1.044 um east of VDD.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set origin 9.504
set pitch 10.8
set first [dict create VDD [expr {1.08 + 2.0 + 0.272}] VSS [expr {1.08 + 2.0 + 1.044 + 0.272}]]

set handle [open $::env(SOURCES_OUT) w]
foreach net {VDD VSS} {
  set columns {}
  set x [expr {[dict get $first $net] - $origin}]
  while {$x < 0} {
    set x [expr {$x + $pitch}]
  }
  for {} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    lappend columns $x
  }
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      foreach x $columns {
        if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax]} {
          lappend points [format {["M6", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  puts $handle "sources.$net = \["
  foreach point $points {
    puts $handle "  $point,"
  }
  puts $handle "\]"
}
close $handle
