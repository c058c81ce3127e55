# Libraries, constraints and parasitics shared by the own flow stages

set kit $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)
source $kit/liberty_suppressions.tcl

# Corners
# FLOW_CORNERS names the corners to load (ss for setup, ff for hold).
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss"}]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set tag [dict get {ss SS ff FF tt TT} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The platform's release only, where the kit ships a later one beside it
      set files [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  # The macro has a typical view only, which stands in at every corner
  read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_128x64.lib
}

# Placement padding
# PAD_SITES free sites on each side of every cell leave the router room for
# pin access on M2, where the partition's first route ended with most of its
# end-of-line violations.
proc placement_padding {} {
  if {[info exists ::env(PAD_SITES)] && $::env(PAD_SITES) > 0} {
    set_placement_padding -global -left $::env(PAD_SITES) -right $::env(PAD_SITES)
  }
}

# Fanout limit of the flow's repairs
# It is the flow's own and stays out of the sign-off constraints. In the
# partition's clean build one BUFx24 drove a 96-load select of the prefetch's
# age compare over the block, and its extracted wires broke the slew limit on
# up to 41 pins.
proc flow_fanout_limit {} {
  if {[info exists ::env(MAX_FANOUT)] && $::env(MAX_FANOUT) > 0} {
    set_max_fanout $::env(MAX_FANOUT) [current_design]
  }
}

# Design
proc read_stage {odb} {
  read_db $odb
  placement_padding
  read_sdc $::env(FLOW_SDC)
  flow_fanout_limit
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Design after the clock tree
# Parasitics come first, because the SDC picks the register nearest the mean
# clock arrival as the reference pin of every port delay. PARASITICS is
# placement (estimated, clock wires as M5) or spef (one file per loaded corner,
# named CORNER.spef in SPEF_DIR).
proc read_built_stage {odb parasitics} {
  read_db $odb
  placement_padding
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$parasitics eq "spef"} {
    foreach corner $::flow_corners {
      read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
    }
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  flow_fanout_limit
}

# Stage output, renamed into place so that make never sees half a database
proc write_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
  puts "wrote $odb"
}
