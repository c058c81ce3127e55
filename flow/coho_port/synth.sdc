# Clock for synthesis only; the stages read the SDC of each mode
create_clock -name clk -period 1176 [get_ports clk]
