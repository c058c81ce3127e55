# coho_port SDC of one mode, as timed on the final layout

source $::env(COHO_ROOT)/flow/common/setup.tcl
set ::env(SPEF_DIR) $::env(VIEW_DIR)/spef
read_built_stage $::env(VIEW_DIR)/coho_port.odb spef
write_sdc -digits 4 $::env(SDC_OUT)
