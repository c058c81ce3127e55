# coho_sch detailed route

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/coho_sch/port_views.tcl
read_built_stage $::env(STAGE_IN) placement
set reports $::env(TOP_BUILD)/reports

if {![grt::have_routes]} {
  error "route: the database holds no global route"
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $reports/route_antennas.rpt
report_design_area
write_stage $::env(STAGE_OUT)
