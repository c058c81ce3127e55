# The functional constraints with the core clock at 600 ps, which no path of the
# design meets, for the flat timing check's bad input (ps)
source [file dirname [info script]]/../../flow/sdc/coho_sch.sdc
create_clock -name clk -period 600 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
