# Bad input of the port_clocks check: the partition's functional constraints,
# with the leaf clock buffer of one port register (the one that drives
# gnt_valid) derated eightfold (about 20 ps to 160 ps), so that its registers come more than
# 30 ps after the port registers' mean.
source [file join [file dirname [info script]] .. .. flow sdc coho_port.sdc]
set case_clock_pin [lindex [get_fanin -to [get_ports gnt_valid] -startpoints_only -flat] 0]
set case_leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $case_clock_pin] -filter "direction == output"]]
set_timing_derate -clock -cell_delay -early 8.0 $case_leaf
set_timing_derate -clock -cell_delay -late 8.0 $case_leaf
