# Outlines, names and signal nets of a placed database for scripts/unit_picture.py

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_BOXES) w]

proc microns {box} {
  global scale
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"

# Instances
# Clock nets and nets of more than 40 pins (scan enable, resets) are left out,
# because they would join every unit to every other.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set box [microns [$inst getBBox]]
  if {[$master getType] eq "BLOCK"} {
    puts $out "macro [$inst getName] [$master getName] $box"
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
      continue
    }
    lappend nets [$net getId]
  }
  puts $out "cell [$inst getName] [$master getName] $box [join $nets]"
}

# Signal pins
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    puts $out "pin [$term getName] [microns [$pin getBBox]]"
  }
}
close $out
