# Builds the bare input case and runs the placement stage's port buffer check on
# it, which must fail on valid_in and far_in.
set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT} {
  foreach group {INVBUF SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_verilog $::env(COHO_ROOT)/tests/cases/bare_input_port.v
link_design bare_input_port
initialize_floorplan -site asap7sc7p5t -die_area {0 0 40 20} -core_area {1.08 1.08 38.92 18.92}
source $kit/openRoad/make_tracks.tcl
create_clock -name clk -period 1176 [get_ports clk]

# Pins on the south edge, cells in the first rows
set x 4.0
foreach port {clk data_in valid_in far_in data_out far_out} {
  place_pin -pin_name $port -layer M5 -location [list [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}] 0.144] \
    -pin_size {0.024 0.288}
  set x [expr {$x + 4.0}]
}
set block [ord::get_db_block]
foreach {name x y} {port_buffer_data_in 7.992 1.08 port_buffer_far_in 30.024 14.04 u_gate 10.044 1.35
  u_flop 12.042 1.62 u_far_flop 32.04 1.62} {
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

source $::env(COHO_ROOT)/flow/coho_sch/eco_repairs.tcl
check_port_buffers case
