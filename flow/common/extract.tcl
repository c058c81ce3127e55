# Extraction of a routed database into one SPEF for every corner
#
# It runs in a session of its own. In the ECO's session, extract_parasitics
# left the routed nets in a state from which the detailed router routed every
# net again over its old wires (over a million violations in the first pass).

read_db $::env(STAGE_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $::env(SPEF_DIR)
foreach corner {ss ff} {
  write_spef $::env(SPEF_DIR)/$corner.spef
}
