# coho_port taps and scan flops

source $::env(COHO_ROOT)/flow/common/setup.tcl
source $::env(COHO_ROOT)/flow/common/scan_swap.tcl
read_stage $::env(STAGE_IN)
set block [ord::get_db_block]

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Scan flops
# Synchronizer stages keep their plain flops, because no chain may end on a
# synchronizer's first stage and their inputs are asynchronous.
set scan_enable [[$block findBTerm scan_en] getNet]
lassign [scan_swap_flops $block $scan_enable {*sync*.stage*}] swapped kept
puts "scan flops: $swapped swapped, [llength $kept] synchronizer flops kept"
foreach name $kept {
  puts "  kept $name"
}

# Supplies of the new cells
global_connect

write_stage $::env(STAGE_OUT)
