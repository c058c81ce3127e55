# CI gate on the globally placed partition: constraints, macros and supplies

source $::env(COHO_ROOT)/flow/common/setup.tcl
read_db $::env(CI_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
tee -variable sdc_log -quiet [list read_sdc $::env(CI_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Unconstrained endpoints and the rest of check_setup
# In scan shift OpenSTA passes no clock edge through an ICG whose SE is held at 1,
# so the gated registers look unclocked there (sign-off times them). That mode is
# held to the other checks only (CI_GATED_CLOCKS_UNTIMED=1).
set report $::env(CI_REPORT)
if {[info exists ::env(CI_GATED_CLOCKS_UNTIMED)] && $::env(CI_GATED_CLOCKS_UNTIMED)} {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks > $report
} else {
  check_setup -verbose > $report
}
set findings [string trim [read [set handle [open $report]]]]
close $handle
if {$findings ne ""} {
  lappend failures "check_setup is not clean:\n$findings"
}

# Macro placement
set core [$block getCoreArea]
set grid [expr {max(1, round(0.001 * $dbu))}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {$name_a < $name_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "macros $name_a and $name_b overlap"
    }
  }
}

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# Cells are not legalized yet, so the grid is checked as a floorplan: straps, vias
# and macro pins, with the cells' own pins judged by the loop above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Verdict
if {[llength $failures]} {
  foreach failure $failures {
    puts "CI FAIL $failure"
  }
  puts "CI FAIL: [llength $failures] findings on $::env(CI_DB) with $::env(CI_SDC)"
  exit 1
}
puts "CI PASS: $::env(CI_DB) with $::env(CI_SDC)"
