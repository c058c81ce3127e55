# coho_sch top level, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# Test pins
# Every scan flop takes its scan input during shift
set_case_analysis 1 [get_ports scan_en]
# Test mode passes rst_n and ring_rst_n straight through the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released for the whole shift. In test mode they
# reach the reset registers directly, so left free, ring_rst_n would be timed
# on ring_clk into the core domain's ring reset register.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# On-chip variation
# The partition views are written per corner, so no instance here needs the typical-only margin.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports
# A tester drives every input, so each side gets half the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Chain 11 holds the ring-clock flops, so its ports are timed on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != 11} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

set core_inputs [concat [get_ports {enq_valid* enq_data* gnt_ready* crd_* rst_n}] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {enq_ready* gnt_valid* gnt_data*}] [get_ports $core_scan_out]]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[11]}]
set ring_outputs [get_ports {ring_out_* scan_out[11]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Ring and core handshake
# The clocks stay asynchronous during shift, and these crossings are still
# timed. The first stage of each synchronizer is a plain flop that keeps
# capturing, and the library also checks a scan flop's D pin with no condition
# on SE. Each crossing keeps the functional mode's bound of one core period.
set request_sync [get_cells u_reg_bus.u_request_sync.stage1*]
set ack_sync [get_cells u_ring_endpoint.u_ack_sync.stage1*]
set request_fields [get_cells {u_ring_endpoint.request_write* u_ring_endpoint.request_address* u_ring_endpoint.request_data*}]
set read_data [get_cells u_reg_bus.read_data*]

# Request into its synchronizer, bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
# Hold across the asynchronous boundary is not defined, and the synchronizer resolves it
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# Acknowledge into its synchronizer, bounded to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to $ack_sync
# Hold across the asynchronous boundary is not defined, and the synchronizer resolves it
set_false_path -hold -from [get_clocks clk] -to $ack_sync

# Request fields, settled one core period after they are written
set_max_delay 1176 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# The fields are held from before the request rises until after the acknowledge is seen
set_false_path -hold -from $request_fields -to [get_clocks clk]

# Read data, settled one core period after it is written
set_max_delay 1176 -ignore_clock_latency -from $read_data -to [get_clocks ring_clk]
# The read data is held while the acknowledge is high and is taken only after it is seen
set_false_path -hold -from $read_data -to [get_clocks ring_clk]
