# Partition timing views, one per loaded corner

set port_views [expr {[info exists ::env(PORT_VIEW_DIR)] ? $::env(PORT_VIEW_DIR) : "$::env(COHO_ROOT)/build/coho_port/abstract"}]
foreach corner $flow_corners {
  read_liberty -corner $corner $port_views/coho_port_[string toupper $corner].lib
}
