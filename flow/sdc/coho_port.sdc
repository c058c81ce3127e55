# coho_port, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test pins
# Scan shift is off in functional operation. The scan flops' SI checks stay timed
# under this case, so the flow still repairs hold on the shift paths.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The register-file macro has only a typical view, so it gets twice the cell margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# Timing views are written without the driver (WRITE_TIMING_VIEW=1), because
# write_timing_model would fold its delay into every arc.
if {!([info exists ::env(WRITE_TIMING_VIEW)] && $::env(WRITE_TIMING_VIEW))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Each port runs from a register in the top to a register at the partition pin.
# The top takes 60% of the period (706 ps) for its register and channel wiring,
# and the partition keeps 470 ps less uncertainty for its pin buffer and flop.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 706

# Buffer-manager interfaces
set_input_delay {*}$outside -max $top_share [get_ports {enq_valid enq_data* gnt_ready}]
set_input_delay {*}$outside -min 0 [get_ports {enq_valid enq_data* gnt_ready}]
set_output_delay {*}$outside -max $top_share [get_ports {enq_ready gnt_valid gnt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {enq_ready gnt_valid gnt_data*}]

# MAC credit
set_input_delay {*}$outside -max $top_share [get_ports crd_*]
set_input_delay {*}$outside -min 0 [get_ports crd_*]

# Virtual time, staged reset and register bus
set_input_delay {*}$outside -max $top_share [get_ports {vtime* rst_n reg_req_*}]
set_input_delay {*}$outside -min 0 [get_ports {vtime* rst_n reg_req_*}]
set_output_delay {*}$outside -max $top_share [get_ports reg_rsp_*]
set_output_delay {*}$outside -min 0 [get_ports reg_rsp_*]

# Scan and test ports
set_input_delay {*}$outside -max $top_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max $top_share [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]
