# coho_port floorplan: core, macro row and pins

source $::env(COHO_ROOT)/flow/common/setup.tcl
read_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Core size
# The synthesized cells and the six macros fill 53% of the core, which keeps the
# aspect of the plan (120 x 95 um). For example 8,626 um2 of cells and 1,685 um2 of
# macros need 19,455 um2, so 157.0 x 124.2 um. The plan's 120 x 95 um holds 6,042 um2
# at 53%, which is 4,357 um2 of cells. PORT_CORE_SIZE fixes the size once the top has
# taken the outline.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / 0.53}]
set site_width 0.054
set row_height 0.27
if {[info exists ::env(PORT_CORE_SIZE)] && $::env(PORT_CORE_SIZE) ne ""} {
  lassign $::env(PORT_CORE_SIZE) core_width core_height
} else {
  set core_height [expr {sqrt($core_area * 95.0 / 120.0)}]
  set core_width [expr {$core_area / $core_height}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# Recorded for the floorplan check
set start [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block start_utilization $start

# Die and rows
# A margin of four rows keeps the pins and the grid's edge apart.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros
# Found by master and by the unit that holds them: u_flow has the four flow-state
# banks, sorted by bank index, and u_backlog the two backlog macros.
proc macros_under {block unit} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match "${unit}.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set banks [macros_under $block u_flow]
set backlog [macros_under $block u_backlog]
if {[llength $banks] != 4 || [llength $backlog] != 2} {
  error "expected 4 flow-state and 2 backlog macros, found [llength $banks] and [llength $backlog]"
}

# One row along the north edge. Pins sit on the macro's west edge in R0, so each
# channel has an MY macro on its west side and an R0 macro on its east side, and
# the pairs between channels stand back to back.
set macro_width 8.36
set macro_height 33.6
set row_order [list \
  [lindex $backlog 0] MY [lindex $banks 0] R0 \
  [lindex $banks 1] MY [lindex $banks 2] R0 \
  [lindex $banks 3] MY [lindex $backlog 1] R0]

# The end macros sit flush with the core's sides and the three channels share the
# rest. Back-to-back macros keep a 0.108 um gap, because place_macro snaps x to its
# own track grid. Macro origins sit on the M4 track pitch (0.048) and the row grid
# (0.27), so the macro pins line up with M4 tracks.
set gap 0.108
set channel [expr {($core_width - 6 * $macro_width - 2 * $gap) / 3.0}]
set macro_y [expr {floor(($margin + $core_height - $macro_height) / 2.16) * 2.16}]
set x $margin
foreach {name orientation} $row_order {
  set snapped [expr {$margin + floor(($x - $margin) / $site_width + 1e-6) * $site_width}]
  place_macro -macro_name $name -location [list $snapped $macro_y] -orientation $orientation
  set x [expr {$x + $macro_width + ($orientation eq "MY" ? $channel : $gap)}]
}
set spans {}
foreach {name orientation} $row_order {
  set box [[$block findInst $name] getBBox]
  lappend spans [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
# Channel x ranges between each MY macro and the R0 macro east of it
set channel_spans {}
foreach {west east} {1 2 5 6 9 10} {
  lappend channel_spans [list [lindex $spans $west] [lindex $spans $east]]
}
puts "macro channels: $channel_spans"

# Rows stop 2 um short of every macro
cut_rows -halo_width_x 2 -halo_width_y 2

# Pins
# South edge, west to east: register bus, virtual time, enqueue, clock and reset,
# credit, grant. Enqueue, credit and grant keep the order of the top's pin groups.
proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
proc place_group {names side from to die_height} {
  set count [llength $names]
  if {$count == 0} {
    error "no ports in group for $from..$to"
  }
  set step [expr {($to - $from) / double($count)}]
  set y [expr {$side eq "south" ? 0.0 : $die_height}]
  set index 0
  foreach name $names {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}
set south_groups [list \
  [concat [bus_bits reg_req_valid] [bus_bits reg_req_data*] [bus_bits reg_rsp_valid] [bus_bits reg_rsp_data*]] 0.03 0.15 \
  [bus_bits vtime*] 0.16 0.25 \
  [concat [bus_bits enq_valid] [bus_bits enq_data*] [bus_bits enq_ready]] 0.26 0.48 \
  [list clk rst_n] 0.495 0.52 \
  [concat [bus_bits crd_valid] [bus_bits crd_bytes*]] 0.53 0.62 \
  [concat [bus_bits gnt_valid] [bus_bits gnt_ready] [bus_bits gnt_data*]] 0.63 0.82]
foreach {names from to} $south_groups {
  place_group $names south [expr {$from * $die_width}] [expr {$to * $die_width}] $die_height
}

# Scan ports on the north edge, over the middle channel
lassign [lindex $channel_spans 1] west east
set scan_names [concat [list scan_en test_mode] [bus_bits scan_in*] [bus_bits scan_out*]]
place_group $scan_names north [expr {$west + 2.0}] [expr {$east - 2.0}] $die_height

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

write_stage $::env(STAGE_OUT)
