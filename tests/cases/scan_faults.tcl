# Builds the scan fault case as a database: tests/cases/scan_faults.v, plus a
# third chain of 1,501 flops, one over the specification's bound.
set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $::env(COHO_ROOT)/tests/cases/scan_faults.v
link_design scan_faults
set block [ord::get_db_block]
set db [ord::get_db]

# Long chain on scan_in[2] and scan_out[2]
set clock [[$block findBTerm clk] getNet]
set enable [[$block findBTerm scan_en] getNet]
set low [$block findNet low]
set input_net [odb::dbNet_create $block "scan_in\[2\]"]
odb::dbBTerm_create $input_net "scan_in\[2\]"
[$block findBTerm "scan_in\[2\]"] setIoType INPUT
set net $input_net
set flop [$db findMaster SDFHx1_ASAP7_75t_SL]
for {set index 0} {$index < 1501} {incr index} {
  set inst [odb::dbInst_create $block $flop "u_long_flop$index"]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect $enable
  [$inst findITerm D] connect $low
  [$inst findITerm SI] connect $net
  set net [odb::dbNet_create $block "long_stage$index"]
  [$inst findITerm QN] connect $net
}
set output [odb::dbBTerm_create $net "scan_out\[2\]"]
$output setIoType OUTPUT

write_db $::env(CASE_DB)
