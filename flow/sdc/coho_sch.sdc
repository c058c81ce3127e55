# coho_sch top level, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# Test pins
# A flow stage can leave scan_en and test_mode free (FLOW_TEST_PINS_FREE=1) so that
# shift and bypass paths get repaired too. Sign-off holds them at their functional values.
set test_pins_free [expr {[info exists ::env(FLOW_TEST_PINS_FREE)] && $::env(FLOW_TEST_PINS_FREE)}]
if {!$test_pins_free} {
  # Scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # Reset synchronizer bypass is off in functional operation
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
# The partition views are written per corner, so no instance here needs the typical-only margin.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Input hold margin of the flow
# The register nearest the mean arrival moves by 15 ps or more between
# sessions, modes and the flat view, so a delay counted from it in one session
# can be early in another. Stages that repair hold (FLOW_INPUT_HOLD_MARGIN)
# move the inputs' minimum delay later by that margin. Sign-off reads 0.
set input_hold [expr {[info exists ::env(FLOW_INPUT_HOLD_MARGIN)] ? $::env(FLOW_INPUT_HOLD_MARGIN) : 0}]

# Buffer-manager interfaces
set bm_inputs [get_ports {enq_valid* enq_data* gnt_ready*}]
set bm_outputs [get_ports {enq_ready* gnt_valid* gnt_data*}]
set_input_delay {*}$core -max 470 $bm_inputs
set_input_delay {*}$core -min $input_hold $bm_inputs
set_output_delay {*}$core -max 470 $bm_outputs
set_output_delay {*}$core -min 0 $bm_outputs

# MAC credit returns
set_input_delay {*}$core -max 590 [get_ports crd_*]
set_input_delay {*}$core -min $input_hold [get_ports crd_*]

# Register ring
set_input_delay {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring -min $input_hold [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan ports
# They carry nothing in the functional mode, where scan_en is low and scan_out
# is free. They keep a timed path, with a tenth of the period outside.
# Chain 11 holds the ring-clock flops, so its ports are timed on ring_clk.
set ring_scan_in [get_ports {scan_in[11]}]
set ring_scan_out [get_ports {scan_out[11]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != 11} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
if {$test_pins_free} {
  set core_scan_in [concat $core_scan_in [get_ports {scan_en test_mode}]]
}
set_input_delay {*}$core -max 118 $core_scan_in
set_input_delay {*}$core -min $input_hold $core_scan_in
set_output_delay {*}$core -max 118 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 1000 $ring_scan_in
set_input_delay {*}$ring -min $input_hold $ring_scan_in
set_output_delay {*}$ring -max 1000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# Asynchronous resets
# rst_n and ring_rst_n clear the reset synchronizers of both domains
# asynchronously and reach nothing else. The logic takes each reset from a
# register behind its synchronizer, which puts the synchronizer's
# asynchronous fall onto a clock edge, as the second stage does the release.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# Assertion reaches every reset synchronizer within one core period
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold is not defined for pins asynchronous to both clocks, and removal at
# the synchronizers is resolved by their second stage
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core handshake
# The request and acknowledge each cross through a two-flop synchronizer.
# The request fields and the read data are held steady while their control is
# high, and the control takes two cycles of the receiving clock through the
# synchronizer, so one core period bounds every one of these wires with margin.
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
