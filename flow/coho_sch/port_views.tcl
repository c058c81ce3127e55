# Partition timing views, one per loaded corner

set port_views [expr {[info exists ::env(PORT_VIEW_DIR)] ? $::env(PORT_VIEW_DIR) : "$::env(COHO_ROOT)/build/coho_port/abstract"}]
foreach corner $flow_corners {
  read_liberty -corner $corner $port_views/coho_port_[string toupper $corner].lib
}

# Placed partition views
# A view written before the partition had its clock tree carries no real clock
# pin (about 2 pF and 452 ps at SS), so the paths through its pins can't be
# closed against it. The flow's repairs leave them out until a routed view
# arrives; sign-off times them as they are.
proc placed_partition_view {} {
  set handle [open $::port_views/READY]
  set text [read $handle]
  close $handle
  return [regexp {placed, ideal clock} $text]
}

proc leave_out_placed_view_paths {} {
  if {[placed_partition_view]} {
    puts "port views: placed, ideal clock; paths through the partition pins are left out of repair"
    set_false_path -through [get_pins u_port*/*]
  }

  # With the test pins free, the scan shift checks at the flops are timed and
  # repaired. The pins themselves are static in both modes, and their nets
  # reach every flop and clock gate, so their own paths are left out of repair.
  if {[info exists ::env(FLOW_TEST_PINS_FREE)] && $::env(FLOW_TEST_PINS_FREE)} {
    set_false_path -from [get_ports {scan_en test_mode}]
  }
}
