# coho_port ECO after its detailed route: antennas, fill, supplies

if {$violations > 0} {
  error "eco: $violations routing violations left"
}
check_antennas -report_file $reports/eco_antennas.rpt

# Fill again
set fill {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement

write_stage $::env(STAGE_OUT)
