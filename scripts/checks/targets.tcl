# SLVT share and scan chain targets of one level
# Run as: CHECK_DB=X.odb CHECK_CHAINS=chains.txt openroad -exit scripts/checks/targets.tcl

set slvt_limit 25.0
set chain_limit 1500
set failures 0

proc result {ok name detail} {
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

foreach name {CHECK_DB CHECK_CHAINS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL input            $name is not set or missing"
    exit 1
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]

# Vt mix
# Every standard cell counts, physical-only cells (taps, fill, decap) and blocks aside.
set cells 0
set slvt 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr blocks $name
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result [expr {$cells > 0 && $share <= $slvt_limit}] slvt_share \
  [format "%s: %d of %d cells SLVT, %.1f%%, at most %.0f%%" $design $slvt $cells $share $slvt_limit]
puts "count $design cells $cells slvt $slvt"
dict for {name count} $blocks {
  puts "count $design block $name $count"
}

# Scan chains, from the trace of this database
set handle [open $::env(CHECK_CHAINS)]
set records {}
set problems {}
set summary {}
foreach line [split [read $handle] \n] {
  switch -- [lindex $line 0] {
    block { set summary $line }
    chain { lappend records $line }
    problem { lappend problems [lindex $line 1] }
    "" {}
    default {
      result 0 chain_trace "unparsed line in the chain file: [string range $line 0 60]"
    }
  }
}
close $handle
if {![llength $summary] || [dict get $summary block] ne $design} {
  result 0 chain_trace "the chain file does not trace $design"
  puts "TARGETS FAIL: $design"
  exit 1
}

set long {}
set mixed {}
set misrouted {}
set empty {}
set synchronizer_ends {}
set longest 0
set chains 0
foreach record $records {
  set bit [dict get $record chain]
  set length [dict get $record length]
  if {$length == 0} {
    lappend empty "scan_in\[$bit\]"
    continue
  }
  incr chains
  set longest [expr {max($longest, $length)}]
  if {$length > $chain_limit} {
    lappend long "chain $bit holds $length"
  }
  if {[llength [dict get $record clocks]] != 1} {
    lappend mixed "chain $bit on [join [dict get $record clocks] { and }]"
  }
  if {[dict get $record out] ne $bit} {
    lappend misrouted "chain $bit ends on [expr {[dict get $record out] eq "" ? "no scan output" : "scan_out\[[dict get $record out]\]"}]"
  }
  if {[string match {*sync*stage1*} [dict get $record last]]} {
    lappend synchronizer_ends "chain $bit"
  }
}
result [expr {![llength $long] && $chains > 0}] chain_length \
  [expr {[llength $long] ? [join $long ", "] : "$chains chains, longest $longest flops, at most $chain_limit"}]
result [expr {![llength $mixed] && $chains > 0}] chain_clocks \
  [expr {[llength $mixed] ? [join $mixed ", "] : "one clock and edge per chain"}]
set port_faults $misrouted
if {[llength $empty]} {
  lappend port_faults "[llength $empty] scan inputs without a chain ([join [lrange $empty 0 3] {, }][expr {[llength $empty] > 4 ? ", ..." : ""}])"
}
result [expr {![llength $port_faults]}] chain_ports \
  [expr {[llength $port_faults] ? [join $port_faults ", "] : "each chain from scan_in\[k\] to scan_out\[k\]"}]
result [expr {![llength $synchronizer_ends]}] chain_ends \
  [expr {[llength $synchronizer_ends] ? "[join $synchronizer_ends {, }] end on a synchronizer's first stage" : "no chain ends on a synchronizer's first stage"}]
set loose [dict get $summary loose]
result [expr {$loose == 0 && ![llength $problems]}] chain_trace \
  [expr {$loose || [llength $problems] ? "$loose scan flops on no chain, [llength $problems] problems: [lindex $problems 0]" : "[dict get $summary flops] scan flops, each on one chain"}]

if {$failures} {
  puts "TARGETS FAIL: $design, $failures failed"
  exit 1
}
puts "TARGETS PASS: $design"
