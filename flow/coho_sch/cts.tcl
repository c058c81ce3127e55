# coho_sch clock tree and the repair against it at both corners

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
source $::env(COHO_ROOT)/flow/coho_sch/stage_report.tcl
source $::env(COHO_ROOT)/flow/coho_sch/clock_balance.tcl
source $::env(COHO_ROOT)/flow/coho_sch/clock_trunk.tcl
read_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *SL}

# Clock wires
# The platform estimates every clock wire at 51 ohm/um. The tree's trunks run on
# M5 (19 ohm/um), so the estimate follows that layer.
set_wire_rc -clock -layer M5

# Partitions off the register tree
# The builder would put the partitions and the 208 clock gates on one macro
# tree and pad every other branch to the partitions' insertion delay (4,491
# delay buffers on the first try). The partitions get a tree of their own.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "coho_port"} {
    [$inst findITerm clk] disconnect
  }
}

# Port registers off the register tree
# Port budgets count from the mean arrival over every register of the clock,
# and each port register must arrive within 30 ps of it. The ungated ones get
# trunks of their own below.
set port_pins {}
set port_sta_pins {}
foreach name [port_registers] {
  set pin [get_pins -quiet $name/CLK]
  if {![llength $pin]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getName] eq "clk" && [llength [$net getBTerms]]} {
    lappend port_pins $iterm
    lappend port_sta_pins $pin
    $iterm disconnect
  }
}
puts "cts: [llength $port_pins] port registers off the register tree"

# Partition tree
# The partitions' clock pins sit at the middle of each partition's south edge,
# the lower row's on the strip and the upper row's on the channel between the
# rows. The tree is drawn by hand as an H over the strip: a root at the clk pin,
# one buffer between the columns on each half of the strip, one under each
# column, and from there one leaf buffer under the lower partition and one in
# the row channel under the upper one. Every partition sees the same four
# stages, and the two halves the same wire.
proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set lower_box [[$block findInst u_port0] getBBox]
set strip_y [expr {[ord::dbu_to_microns [$lower_box yMin]] - 3.0}]
set upper_box [[$block findInst u_port1] getBBox]
set channel_y [ord::dbu_to_microns [expr {([$lower_box yMax] + [$upper_box yMin]) / 2}]]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_box [lindex [$clock_pin getBoxes] 0]
set root_x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set root_net [clock_buffer clkbuf_partitions $root_x 2.0 [[$block findBTerm clk] getNet]]

for {set column 0} {$column < 4} {incr column} {
  set lower [$block findInst u_port[expr {2 * $column}]]
  dict set column_x $column [pin_x [$lower findITerm clk]]
}
set half_nets [dict create \
  0 [clock_buffer clkbuf_partitions_west [expr {([dict get $column_x 0] + [dict get $column_x 1]) / 2}] $strip_y $root_net] \
  1 [clock_buffer clkbuf_partitions_east [expr {([dict get $column_x 2] + [dict get $column_x 3]) / 2}] $strip_y $root_net]]
for {set column 0} {$column < 4} {incr column} {
  set x [dict get $column_x $column]
  set column_net [clock_buffer clkbuf_partitions_column$column $x $strip_y [dict get $half_nets [expr {$column / 2}]]]
  set lower_net [clock_buffer clkbuf_partitions_port[expr {2 * $column}] [expr {$x + 2.0}] $strip_y $column_net]
  set upper_net [clock_buffer clkbuf_partitions_port[expr {2 * $column + 1}] $x $channel_y $column_net]
  [[$block findInst u_port[expr {2 * $column}]] findITerm clk] connect $lower_net
  [[$block findInst u_port[expr {2 * $column + 1}]] findITerm clk] connect $upper_net
}

# Ring clock
build_ring_tree $block

# Trunks and the leaves below their taps
# The clock nets get no double-spacing rule. Over 200 gated clock nets of the
# event distributor's slots run in the strip, where the lane buses already
# take most of the horizontal tracks, and the rule left global routing there
# without convergence. The builder is given the tap nets and every gated net,
# so that it leaves the trunk as drawn and builds a tree behind each gate.
# The clock gates hang on the taps like the registers. Left to the builder,
# they went on a tree of their own, and a slot gate's clock came 316 ps ahead
# of the lane register that drives its enable, which failed setup at SS.
place_gates_at_flops $block
set tree_nets [build_trunk $block clkbuf_trunk registers [[$block findNet clk] getITerms]]
lappend tree_nets {*}[build_trunk $block clkbuf_ports ports $port_pins]
lappend tree_nets {*}[gated_nets $block]
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
global_connect
write_db $::env(TOP_BUILD)/6_cts_tree.odb

# Scan chains by clock leaf
source $::env(COHO_ROOT)/flow/coho_sch/scan_chains.tcl
set lengths [restitch_by_clock_leaf $block {0 1 2 3 4 5 6 7 8 9 10} 11 1500]
set handle [open $reports/scan_chains.txt w]
dict for {chain length} $lengths {
  puts "cts: scan chain $chain, $length flops"
  puts $handle "scan_in\[$chain\] $length"
}
close $handle

# Timing with the built tree
# The SDC is read again so that the port delays count from the mean arrival at
# the registers, as sign-off counts them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
leave_out_placed_view_paths

# Taps to one insertion
# The taps' groups differ in size, so the trees below them differ in depth,
# and a gate's flops see the gate's own delay on top. Each row's trunk and
# then each tap's buffer get delay stages up to the latest group, at SS.
set register_pins [clock_register_pins]
report_trunk_taps $reports/cts_trunk_taps.txt "cts trunk taps"
report_taps $::trunk_classes $reports/cts_taps_before.txt "cts taps before balance"
if {[balance_rows "cts trunk"]} {
  estimate_parasitics -placement
}
if {[balance_groups $::trunk_classes "cts taps"]} {
  estimate_parasitics -placement
}
if {[balance_groups $::ring_leaves "cts ring leaves"]} {
  estimate_parasitics -placement
}
report_taps $::trunk_classes $reports/cts_taps.txt "cts taps"
report_taps $::ring_leaves $reports/cts_ring_leaves.txt "cts ring leaves"

# Root balance
if {[balance_partition_root $register_pins cts]} {
  estimate_parasitics -placement
  partition_clock_difference $register_pins cts
}

# The port registers' trunks meet the mean of all registers the same way
sta::worst_slack_cmd max
set port_mean [mean_arrival $port_sta_pins ss]
set register_mean [mean_arrival $register_pins ss]
set stages [expr {int(round(($register_mean - $port_mean) / 22.0))}]
puts [format "cts: port registers %.1f ps against %.1f ps for all registers" $port_mean $register_mean]
if {$stages > 0} {
  set port_root_pin [[$block findInst clkbuf_ports] findITerm A]
  delay_chain [$port_root_pin getNet] [list $port_root_pin] $stages clkdelay_ports
}

report_slack_by_corner "cts before repair"
report_port_latency $reports/cts_port_latency_before.txt
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt

# Repair
# Hold is repaired at both corners with a margin for the difference between the
# placement estimate and the extracted wires.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 12 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack_by_corner "cts"
report_port_latency $reports/cts_port_latency.txt
report_taps $::trunk_classes $reports/cts_taps_repaired.txt "cts taps after repair"
puts [count_cells $block]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/cts_hold.rpt

write_stage $::env(STAGE_OUT)
