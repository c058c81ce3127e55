# A partition database that loaded the stock platform's withdrawn macro beside
# the kit's LEF set. No instance uses it, so only the database's own libraries
# show it.
set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeregfile_128x64.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip coho_port]
set dbu [[$db getTech] getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {162 * $dbu}] [expr {129 * $dbu}]]
set macro [odb::dbInst_create $block [$db findMaster fakeregfile_128x64] u_flow_table.u_bank0]
$macro setLocation [expr {20 * $dbu}] [expr {90 * $dbu}]
$macro setPlacementStatus FIRM

write_db $::env(CASE_DB)
