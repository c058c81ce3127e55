# coho_sch final database, netlist, parasitics and reports

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
source $::env(COHO_ROOT)/flow/coho_sch/stage_report.tcl
source $::env(COHO_ROOT)/flow/coho_sch/eco_repairs.tcl
read_built_stage $::env(STAGE_IN) placement
global_connect
check_port_buffers final
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
set final [file rootname $::env(STAGE_OUT)]

# Database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_def $final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $final.v
write_stage $::env(STAGE_OUT)

# Parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
foreach corner $flow_corners {
  write_spef $final.$corner.spef
}
foreach corner $flow_corners {
  read_spef -corner $corner $final.$corner.spef
}

# Reports
report_slack_by_corner "final"
report_port_latency $reports/final_port_latency.txt
puts [count_cells $block]
report_clock_skew -setup > $reports/final_skew.rpt
report_clock_skew -hold >> $reports/final_skew.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end > $reports/final_hold.rpt
report_checks -path_delay max -fields {slew cap input fanout} -digits 1 > $reports/final_worst_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
