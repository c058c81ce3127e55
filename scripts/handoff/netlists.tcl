# Final netlists of one level, with and without the physical cells
read_db $::env(HANDOFF_DB)

# Fill, decap and tap cells have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set counts {logical 0 physical 0}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [expr {[[$inst getMaster] getName] in $physical ? "physical" : "logical"}]
}
if {[dict get $counts physical] == 0} {
  puts "HANDOFF FAIL: no fill, decap or tap cell in $::env(HANDOFF_DB)"
  exit 1
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
puts "netlists: [dict get $counts logical] cells, [dict get $counts physical] physical cells beside them"
