# Scan chains traced on a database, and the netlist and testbench files to shift them
# Run as: CHECK_DB=X.odb CHECK_OUT=DIR [BLOCK_CHAINS=DIR/../coho_port/chains.txt] openroad -exit scripts/checks/scan_chains.tcl

foreach name {CHECK_DB CHECK_OUT} {
  if {![info exists ::env($name)]} {
    puts "SCAN FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "SCAN FAIL: no database $::env(CHECK_DB)"
  exit 1
}
set out $::env(CHECK_OUT)
file mkdir $out
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]

# Chains of hardened blocks, from their own trace
# A block's chain is a scan_in to scan_out pass-through of known length and parity.
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
  foreach file $::env(BLOCK_CHAINS) {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[lindex $line 0] eq "block"} {
        set master [lindex $line 1]
      } elseif {[lindex $line 0] eq "chain"} {
        dict set block_chains $master [dict get $line in] $line
      }
    }
    close $handle
  }
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}
proc is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# Clock roots
# A flop's clock is traced back through buffers, inverters and clock gates to an
# input port, or to the clock pin of a hardened block. The result names the port
# and the edge at the flop.
set clock_cache {}
proc clock_root {net} {
  global clock_cache block_chains
  if {$net eq "NULL"} {
    return "undriven"
  }
  set key [$net getName]
  if {[dict exists $clock_cache $key]} {
    return [dict get $clock_cache $key]
  }
  lassign [driver_of $net] kind driver
  set root "undriven"
  if {$kind eq "port"} {
    set root "$driver:rise"
  } elseif {$kind eq "pin"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $master]} {
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set root [clock_root [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]]
      if {[is_inverter $master]} {
        set root [string map {:rise :fall :fall :rise} $root]
      }
    } else {
      set root "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  dict set clock_cache $key $root
  return $root
}

# Flop edges: SDFH and DFFH clock on the rising edge, SDFL and DFFL on the falling one
proc flop_clock {inst} {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {[regexp {^(SDFL|DFFL)} [[$inst getMaster] getName]]} {
    set root [string map {:rise :fall :fall :rise} $root]
  }
  return $root
}

# Next stage of a chain
# Returns the loads that continue the chain from a net, through buffers and
# inverters: a scan flop's SI, a block's scan input or a scan output port.
proc chain_loads {net parity depth} {
  set loads {}
  if {$depth > 40} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend loads [list block $iterm $parity]
      }
    } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
      lappend loads [list flop $inst $parity]
    } elseif {[is_buffer [$master getName]]} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set next_parity [expr {$parity ^ [is_inverter [$master getName]]}]
        lappend loads {*}[chain_loads [$output getNet] $next_parity [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

# Scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# Walk every chain from its scan input
set records {}
set problems {}
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend inputs [list $bit $bterm]
  }
}
foreach entry [lsort -integer -index 0 $inputs] {
  lassign $entry bit bterm
  set net [$bterm getNet]
  set length 0
  set parity 0
  set clocks {}
  set segments {}
  set first ""
  set last ""
  set end ""
  set members {}
  while {$net ne "NULL"} {
    set loads [chain_loads $net 0 0]
    set onward [lsearch -all -inline -not -index 0 $loads port]
    set ports {}
    foreach load [lsearch -all -inline -index 0 $loads port] {
      if {[string match scan_out* [lindex $load 1]]} {
        lappend ports $load
      }
    }
    if {[llength $onward] > 1} {
      lappend problems "chain $bit forks after [expr {$last eq "" ? "scan_in\[$bit\]" : $last}] into [llength $onward] scan inputs"
      break
    }
    if {[llength $onward] == 0} {
      if {[llength $ports] == 1} {
        lassign [lindex $ports 0] kind end step_parity
        set parity [expr {$parity ^ $step_parity}]
      } elseif {[llength $ports] > 1} {
        lappend problems "chain $bit reaches [llength $ports] output ports"
      }
      break
    }
    if {[llength $ports]} {
      lappend problems "chain $bit also drives [lindex $ports 0 1] after $length flops"
    }
    lassign [lindex $onward 0] kind object step_parity
    set parity [expr {$parity ^ $step_parity}]
    if {$kind eq "flop"} {
      set name [$object getName]
      if {[dict get $scan_flops $name]} {
        lappend problems "chain $bit meets flop $name a second time"
        break
      }
      dict set scan_flops $name 1
      lappend members $name
      incr length
      # SDFH and SDFL hold the inverted scan input and show it on QN
      set parity [expr {$parity ^ 1}]
      dict set clocks [flop_clock $object] 1
      if {$first eq ""} {
        set first $name
      }
      set last $name
      set net [[$object findITerm QN] getNet]
    } else {
      set inst [$object getInst]
      set master [[$inst getMaster] getName]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
      if {![dict exists $block_chains $master $inner]} {
        lappend problems "chain $bit enters [$inst getName] ($master) at scan_in\[$inner\], whose chain is not known"
        break
      }
      set inner_chain [dict get $block_chains $master $inner]
      if {[dict get $inner_chain length] == 0} {
        lappend problems "chain $bit enters [$inst getName] at scan_in\[$inner\], which has no chain inside"
        break
      }
      incr length [dict get $inner_chain length]
      set parity [expr {$parity ^ [dict get $inner_chain invert]}]
      # The block's clock roots are its own ports, which the top drives
      foreach root [dict get $inner_chain clocks] {
        lassign [split $root :] port edge
        set pin [$inst findITerm $port]
        if {$pin eq "NULL"} {
          dict set clocks "[$inst getName]/$port:$edge" 1
        } else {
          set outer [clock_root [$pin getNet]]
          if {$edge eq "fall"} {
            set outer [string map {:rise :fall :fall :rise} $outer]
          }
          dict set clocks $outer 1
        }
      }
      lappend segments [list [$inst getName] $inner [dict get $inner_chain length]]
      if {$first eq ""} {
        set first "[$inst getName]/scan_in\[$inner\]"
      }
      set last "[$inst getName]/scan_out\[$inner\]"
      set net [[$inst findITerm "scan_out\[[dict get $inner_chain out]\]"] getNet]
    }
  }
  if {$length == 0 && $end eq ""} {
    lappend records [list chain $bit in $bit out "" length 0 invert 0 clocks {} first "" last "" blocks {}]
    continue
  }
  set out_bit ""
  regexp {^scan_out\[(\d+)\]$} $end -> out_bit
  set handle [open $out/chain_$bit.flops w]
  puts $handle [join $members \n]
  close $handle
  lappend records [list chain $bit in $bit out $out_bit length $length invert $parity \
    clocks [dict keys $clocks] first $first last $last blocks $segments]
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]

# Nets named like a port
# write_verilog names a net by its own name, so a net that is not the port's own
# but carries the port's name drives that port a second time in the netlist.
foreach bterm [$block getBTerms] {
  set namesake [$block findNet [$bterm getName]]
  if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
    set drivers {}
    foreach iterm [$namesake getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
    lappend problems "net [$bterm getName] is not the port's net but has its name, so the written netlist drives the port from [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}] too"
  }
}

# Chain file
set handle [open $out/chains.txt w]
puts $handle [list block $design flops [dict size $scan_flops] loose $loose]
foreach record $records {
  puts $handle $record
}
foreach problem $problems {
  puts $handle [list problem $problem]
}
close $handle

# Netlist, without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
write_verilog -remove_cells [lsort -unique $physical] $out/$design.v

# Models of the blocks in the netlist
# A macro drives 0 on every output. A hardened block with a known chain passes
# scan data through a shift register of its chain's length and parity.
proc port_groups {master} {
  set groups {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      if {[dict exists $groups $base]} {
        lassign [dict get $groups $base] direction low high
        dict set groups $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
      } else {
        dict set groups $base [list $direction $index $index]
      }
    } else {
      dict set groups $name [list $direction "" ""]
    }
  }
  return $groups
}
set handle [open $out/blocks.v w]
dict for {name master} $used {
  if {![$master isBlock]} {
    continue
  }
  set groups [port_groups $master]
  puts $handle "module $name ([join [dict keys $groups] {, }]);"
  dict for {port info} $groups {
    lassign $info direction low high
    set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    puts $handle "  $direction $range$port;"
  }
  dict for {port info} $groups {
    lassign $info direction low high
    if {$direction eq "output" && !($port eq "scan_out" && [dict exists $block_chains $name])} {
      puts $handle "  assign $port = 0;"
    }
  }
  if {[dict exists $block_chains $name]} {
    dict for {inner chain} [dict get $block_chains $name] {
      set length [dict get $chain length]
      if {$length == 0} {
        puts $handle "  assign scan_out\[$inner\] = 1'bx;"
        continue
      }
      lassign [split [lindex [dict get $chain clocks] 0] :] clock edge
      set edge [expr {$edge eq "fall" ? "negedge" : "posedge"}]
      puts $handle "  reg \[[expr {$length - 1}]:0\] chain_$inner;"
      if {$length == 1} {
        puts $handle "  always @($edge $clock) chain_$inner <= scan_en ? scan_in\[$inner\] : 1'bx;"
      } else {
        puts $handle "  always @($edge $clock) chain_$inner <= scan_en ? {chain_$inner\[[expr {$length - 2}]:0\], scan_in\[$inner\]} : {$length{1'bx}};"
      }
      puts $handle "  assign scan_out\[[dict get $chain out]\] = chain_$inner\[[expr {$length - 1}]\] ^ 1'b[dict get $chain invert];"
    }
  }
  puts $handle "endmodule\n"
}
close $handle

# Testbench set-up
# Clock ports reach flops, resets (*rst_n) are held inactive, scan_en and
# test_mode high, and every other input low.
set clock_ports {}
dict for {key root} $clock_cache {
  if {[regexp {^([^/:]+):(rise|fall)$} $root -> port]} {
    dict set clock_ports $port 1
  }
}
set handle [open $out/scan_dut.svh w]
set connections {}
set scan_width 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^scan_in\[(\d+)\]$} $name -> bit]} {
    set scan_width [expr {max($scan_width, $bit + 1)}]
  }
}
set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[\d+\]$} $name {} base
  dict set groups $base [string tolower [$bterm getIoType]]
}
dict for {port direction} $groups {
  if {$port eq "scan_in"} {
    lappend connections "    .scan_in(scan_in\[[expr {$scan_width - 1}]:0\])"
  } elseif {$port eq "scan_out"} {
    lappend connections "    .scan_out(scan_out\[[expr {$scan_width - 1}]:0\])"
  } elseif {$direction ne "input"} {
    lappend connections "    .${port}()"
  } elseif {[dict exists $clock_ports $port]} {
    lappend connections "    .${port}(tester_clock)"
  } elseif {$port in {scan_en test_mode} || [string match *rst_n $port]} {
    lappend connections "    .${port}(1'b1)"
  } else {
    lappend connections "    .${port}('0)"
  }
}
puts $handle "  $design dut (\n[join $connections ",\n"]\n  );"
close $handle

set handle [open $out/scan_setup.svh w]
set chains {}
foreach record $records {
  if {[dict get $record length] > 0} {
    lappend chains $record
  }
}
set longest 0
puts $handle "  localparam SCAN_WIDTH = $scan_width;"
puts $handle "  localparam CHAINS = [llength $chains];"
foreach record $chains {
  set longest [expr {max($longest, [dict get $record length])}]
}
puts $handle "  localparam LONGEST = $longest;"
close $handle

set handle [open $out/scan_chains.svh w]
set index 0
foreach record $chains {
  set out_bit [dict get $record out]
  puts $handle "    chain_in\[$index\] = [dict get $record in]; chain_out\[$index\] = [expr {$out_bit eq "" ? -1 : $out_bit}]; chain_length\[$index\] = [dict get $record length]; chain_invert\[$index\] = [dict get $record invert];"
  incr index
}
close $handle

puts "design $design: [llength $records] scan inputs, [llength $chains] chains, [dict size $scan_flops] scan flops, $loose on no chain"
foreach problem $problems {
  puts "problem: $problem"
}
puts "wrote $out"
