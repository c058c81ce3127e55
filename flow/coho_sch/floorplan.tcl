# coho_sch floorplan

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
read_stage $::env(STAGE_IN)
set block [ord::get_db_block]

# Synthesis buffers
# The netlist's buffers only split fanout for ABC's load model, and repair after
# placement buffers by the real wires.
remove_buffers

# Partitions
# Two rows of four above the top strip. The strip is 40 um tall. At 30 um the
# lane buses and the slots' gated clocks overflowed its horizontal tracks once
# the clock tree was in. Column j holds port 2j in the lower row
# and port 2j+1 in the upper row. Offsets are snapped to 0.432 um in x, the
# common grid of the sites and the M5 tracks, and to two rows in y.
set strip_height 40.0
set channel 10.0
set side_margin 9.5
set core_margin 1.08

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "coho_port"} {
    regexp {(\d+)\D*$} [$inst getName] -> port
    dict set partitions $port $inst
  }
}
if {[dict size $partitions] != 8 || [lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected coho_port instances for ports 0 to 7, found [dict keys $partitions]"
}

set master [[dict get $partitions 0] getMaster]
set part_width [ord::dbu_to_microns [$master getWidth]]
set part_height [ord::dbu_to_microns [$master getHeight]]
set column_pitch [snap_up [expr {$part_width + $channel}] 0.432]
set row_pitch [snap_up [expr {$part_height + $channel}] 0.54]
set array_left [snap_up $side_margin 0.432]
set lower_row [snap_up [expr {$core_margin + $strip_height}] 0.54]
set upper_row [expr {$lower_row + $row_pitch}]

# Outline
# The die follows from the partition: four columns and the side margins across,
# the strip, two rows and a channel up, and a north margin as wide as the sides
# for the scan pins. The core keeps four rows of margin inside the die edge.
set die_width [snap_up [expr {2 * $array_left + 3 * $column_pitch + $part_width}] 0.432]
set die_height [snap_up [expr {$upper_row + $part_height + $side_margin}] 0.27]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, %.2f to 1, partitions %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $part_width $part_height]

dict for {port inst} $partitions {
  set column [expr {$port / 2}]
  set x [expr {$array_left + $column * $column_pitch}]
  set y [expr {$port % 2 ? $upper_row : $lower_row}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s (port %d) at %.3f %.3f" [$inst getName] $port $x $y]
}
puts [format "floorplan: channels %.3f um across, %.3f um between rows" \
  [expr {$column_pitch - $part_width}] [expr {$row_pitch - $part_height}]]

# Rows
# Rows under the partitions are removed, with a halo for pin access.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# Pins
# Pins on the north and south edges are on M5, those on the west edge on M4.
# Each sits on a track of its layer, 0.288 um deep.
proc place_edge_pins {names side first pitch} {
  set layer [expr {$side eq "west" ? "M4" : "M5"}]
  set size [expr {$side eq "west" ? {0.288 0.024} : {0.024 0.288}}]
  set track 0.048
  set position $first
  foreach name $names {
    set on_track [expr {0.012 + round(($position - 0.012) / $track) * $track}]
    switch $side {
      south { set location [list $on_track 0.144] }
      north { set location [list $on_track [expr {$::die_height - 0.144}]] }
      west { set location [list 0.144 $on_track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
}

# Pin plan
# doc/pin_order.csv gives each pin its edge, its group and its place in the order.
set handle [open $::env(COHO_ROOT)/doc/pin_order.csv]
set pin_plan {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\d+,(south|north|west),(\w+),(\S+)$} $line -> edge group pin]} {
    dict lappend pin_plan $edge,$group $pin
  }
}
close $handle

# South edge, in the buffer manager's order
# Groups 2j and 2j+1 stand under column j, and clk and rst_n in the middle channel.
set middle [expr {$array_left + $column_pitch + $part_width + ($column_pitch - $part_width) / 2}]
for {set column 0} {$column < 4} {incr column} {
  set names [concat [dict get $pin_plan south,[expr {2 * $column}]] [dict get $pin_plan south,[expr {2 * $column + 1}]]]
  set pin_pitch [expr {min(0.96, floor(($part_width - 4.0) / ([llength $names] - 1) / 0.048) * 0.048)}]
  set centre [expr {$array_left + $column * $column_pitch + $part_width / 2}]
  place_edge_pins $names south [expr {$centre - $pin_pitch * ([llength $names] - 1) / 2}] $pin_pitch
}
place_edge_pins [dict get $pin_plan south,centre] south [expr {$middle - 0.96}] 1.92

# West edge, the register ring in the strip
place_edge_pins [dict get $pin_plan west,ring] west 4.0 0.576

# North edge
# Each partition's chains stand above its column, the lower row's port to the
# west, and the top's own chains with scan_en and test_mode above the middle channel.
for {set column 0} {$column < 4} {incr column} {
  set names [concat [dict get $pin_plan north,p[expr {2 * $column}]] [dict get $pin_plan north,p[expr {2 * $column + 1}]]]
  set centre [expr {$array_left + $column * $column_pitch + $part_width / 2}]
  place_edge_pins $names north [expr {$centre - 0.96 * ([llength $names] - 1) / 2}] 0.96
}
set names [dict get $pin_plan north,top]
place_edge_pins $names north [expr {$middle - 0.96 * ([llength $names] - 1) / 2}] 0.96

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0

report_design_area
write_stage $::env(STAGE_OUT)
