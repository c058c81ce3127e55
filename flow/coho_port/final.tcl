# coho_port final views: database, DEF, netlist, SPEF by corner and the sign-off report

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/common/report.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set views $::env(VIEW_DIR)
file mkdir $views $views/spef
global_connect

# Layout views
# They are written ahead of extraction, which drops the router's patches.
write_stage $::env(STAGE_OUT)
file copy -force $::env(STAGE_OUT) $views/coho_port.odb
write_def $views/coho_port.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/coho_port.v

# Extraction
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss ff tt} {
  write_spef $views/spef/$corner.spef
}
file delete coho_port.totCap

# Timing on the extracted layout
foreach corner $flow_corners {
  read_spef -corner $corner $views/spef/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set reports $::env(PORT_BUILD)/reports
report_stage $block $reports/$::env(REPORT_NAME)
report_port_clocks $reports/$::env(REPORT_NAME)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(REPORT_NAME).electrical
