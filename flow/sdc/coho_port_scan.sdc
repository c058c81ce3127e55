# coho_port, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test pins
# Every scan flop takes its scan input and every clock gate is forced open
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The register-file macro has only a typical view, so it gets twice the cell margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
if {!([info exists ::env(WRITE_TIMING_VIEW)] && $::env(WRITE_TIMING_VIEW))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# The same split as in functional mode, 60% of the period to the top
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 6000

# Scan ports
set_input_delay {*}$outside -max $top_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max $top_share [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]

# Functional ports, which the scan muxes keep off the flops while shifting
set_input_delay {*}$outside -max $top_share [get_ports {enq_valid enq_data* gnt_ready crd_* vtime* rst_n reg_req_*}]
set_input_delay {*}$outside -min 0 [get_ports {enq_valid enq_data* gnt_ready crd_* vtime* rst_n reg_req_*}]
set_output_delay {*}$outside -max $top_share [get_ports {enq_ready gnt_valid gnt_data* reg_rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {enq_ready gnt_valid gnt_data* reg_rsp_*}]
