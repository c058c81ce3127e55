# coho_sch supply bumps: power.sources for signoff/coho_sch.toml, from the M9 straps
# Usage: BUMP_DB=build/coho_sch/3_pdn.odb BUMP_TOML=FILE openroad -exit flow/coho_sch/bumps.tcl
#
# Each rail has a bump on every second M9 strap of its net and every 43.2 um up
# the die, and the VSS bumps sit half a pitch across and up from the VDD ones,
# so neighbouring bumps are 30.5 um apart. A bump's 16 um pad lands on the
# strap under its centre, which is fed at three points along the pad.

read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set height [expr {[$die dy] / double($dbu)}]
set pitch 43.2
set pad 16.0
set handle [open $::env(BUMP_TOML) w]

foreach {net_name first_strap row_offset} [list VDD 0 21.6 VSS 1 43.2] {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  set bumps 0
  for {set index $first_strap} {$index < [llength $straps]} {incr index 2} {
    set x [lindex $straps $index]
    for {set y $row_offset} {$y + $pad / 2 < $height} {set y [expr {$y + $pitch}]} {
      incr bumps
      set feeds {}
      foreach offset {-6.0 0.0 6.0} {
        lappend feeds [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
      lappend points "  [join $feeds {, }],"
    }
  }
  puts $handle "# $net_name: $bumps bumps on [llength $straps] straps"
  puts $handle "sources.$net_name = \["
  puts $handle [join $points \n]
  puts $handle "\]"
}
close $handle
