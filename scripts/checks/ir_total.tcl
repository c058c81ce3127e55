# Static IR drop of the two levels together against the specification's 2.5%
# Usage: tclsh ir_total.tcl PARTITION_REPORT TOP_REPORT (signoff's report.json of each level)
package require json

set limit 2.5

proc level_drop {file} {
  if {![file exists $file]} {
    error "no sign-off report $file"
  }
  set handle [open $file]
  set report [json::json2dict [read $handle]]
  close $handle
  if {![dict exists $report checks ir]} {
    error "$file: the ir check did not run"
  }
  set check [dict get $report checks ir]
  if {[dict get $check status] ni {pass fail}} {
    error "$file: the ir check ended [dict get $check status]"
  }
  if {![dict exists $check figures ir_drop_pct]} {
    error "$file: the ir check gives no ir_drop_pct"
  }

  # Drop of each supply net where the items give it, else the level's worst for every net
  set rails {}
  if {[dict exists $check items]} {
    foreach item [dict get $check items] {
      if {[regexp {(VDD|VSS)} [dict get $item name] -> net] &&
          [regexp {([0-9]+(?:\.[0-9]+)?) ?%} [dict get $item text] -> percent]} {
        dict set rails $net $percent
      }
    }
  }
  # A figure is a number, or (signoff 1.6d) a dict whose value is the number
  set worst [dict get $check figures ir_drop_pct]
  if {[llength $worst] > 1 && [dict exists $worst value]} {
    set worst [dict get $worst value]
  }
  if {![string is double -strict $worst]} {
    error "$file: ir_drop_pct is '$worst'"
  }
  return [list $worst $rails]
}

if {[llength $argv] != 2} {
  puts "IR FAIL: usage: ir_total.tcl PARTITION_REPORT TOP_REPORT"
  exit 1
}
if {[catch {
  lassign [level_drop [lindex $argv 0]] partition_worst partition_rails
  lassign [level_drop [lindex $argv 1]] top_worst top_rails
} message]} {
  puts "IR FAIL: $message"
  exit 1
}

set failed 0
foreach net {VDD VSS} {
  set partition [expr {[dict exists $partition_rails $net] ? [dict get $partition_rails $net] : $partition_worst}]
  set top [expr {[dict exists $top_rails $net] ? [dict get $top_rails $net] : $top_worst}]
  set total [expr {$partition + $top}]
  set ok [expr {$total <= $limit}]
  puts [format "%-4s %-4s partition %.2f%% + top %.2f%% = %.2f%%, at most %.1f%%" \
    [expr {$ok ? "PASS" : "FAIL"}] $net $partition $top $total $limit]
  if {!$ok} {
    incr failed
  }
}
if {$failed} {
  puts "IR FAIL: total static drop over $limit% on $failed rails"
  exit 1
}
puts "IR PASS"
