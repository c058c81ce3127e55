# Breaks a placed partition in four ways: two macros overlap, one macro is turned
# to R180, a cell loses its VDD pin's net and scan_en moves to the south edge.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
set second [lindex $macros 2 1]
set first [lindex $macros 1 1]
$second setPlacementStatus PLACED
$second setLocation [expr {[[$first getBBox] xMin] + 2 * $dbu}] [[$first getBBox] yMin]
$second setPlacementStatus FIRM
set turned [lindex $macros 0 1]
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [$box getDX]
set height [$box getDY]
set layer [$box getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm scan_en]]
odb::dbBox_create $pin $layer 10000 0 [expr {10000 + $width}] $height
$pin setPlacementStatus PLACED

write_db $::env(BAD_DB)
