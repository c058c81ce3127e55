# coho_port filler and decap cells

source $::env(COHO_ROOT)/flow/common/setup.tcl
read_db $::env(STAGE_IN)

# Decap and filler in every Vt, largest first. Their only metal is the M1 rails,
# so they go in after routing.
set masters {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $masters
global_connect
check_placement

write_stage $::env(STAGE_OUT)
