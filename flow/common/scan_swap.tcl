# Scan swap: every plain ASAP7 flop becomes its scan twin (SDFH or SDFL)
#
# No ASAP7 DFT command works here, so the swap is done on the database. The scan
# input is looped back to the flop's own output until the chains are stitched, so
# that no pin floats and no net gets a fanout that stitching would undo.

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_swap_flops {block scan_enable exclude} {
  set db [ord::get_db]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    if {[string match SDF* $master_name] || [string match ICG* $master_name] || [$master isBlock]} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend kept $name
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      error "scan swap: $name ($master_name) has no scan twin"
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "scan swap: master $twin is not loaded"
    }

    # Same name, same nets
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin_inst [odb::dbInst_create $block $twin_master $name]
    foreach pin {CLK D QN} {
      [$twin_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$twin_inst findITerm SE] connect $scan_enable
    [$twin_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  return [list $swapped $kept]
}
