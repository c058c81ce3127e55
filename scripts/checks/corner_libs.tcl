# The kit's Liberty of one corner (SS, FF or TT), every release of each group
# in the flow's order, and the register file's typical view, which stands in
# at every corner. A missing group stops the check with its FAIL line.
proc read_corner_libs {kit tag fail} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
      if {![llength $files]} {
        puts "$fail: no Liberty for $group $vt $tag"
        exit 1
      }
      foreach file $files {
        read_liberty $file
      }
    }
  }
  read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
}
