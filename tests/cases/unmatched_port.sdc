# Functional constraints plus one delay on a port name that matches nothing
source $::env(COHO_ROOT)/flow/sdc/coho_port.sdc
set_input_delay -clock clk 100 [get_ports enq_date*]
