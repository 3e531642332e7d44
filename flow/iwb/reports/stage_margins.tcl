#!/usr/bin/env tclsh
# ============================================================================
# stage_margins.tcl -- slack lost between stages against each stage's margin
# ============================================================================
# Usage: tclsh stage_margins.tcl PLACE_SLACK CTS_SLACK LATE_SLACK
#
# Inputs are the files of endpoint_slack.tcl. LATE_SLACK is that of the
# routed design, or of the global route when LATE_STAGE is grt. Further
# inputs from the environment: PLACE_MARGIN_PS, CTS_MARGIN_PS, ENDPOINTS,
# RUN, OUT, LATE_STAGE (route unless given).

lassign $argv place_file cts_file late_file
set late [expr {[info exists ::env(LATE_STAGE)] ? $::env(LATE_STAGE) : "route"}]
if {$late ni {route grt}} {
  error "LATE_STAGE $late: neither route nor grt"
}

source [file join [file dirname [info script]] slack_file.tcl]

set stages [dict create \
  place [read_slacks $place_file] \
  cts   [read_slacks $cts_file] \
  $late [read_slacks $late_file]]
set endpoints $::env(ENDPOINTS)

set report [open $::env(OUT) w]
puts $report "Stage margins: setup slack lost from one stage to the next"
puts $report [format "%-22s %s" run $::env(RUN)]
puts $report [format "%-22s %s" "slack" "slow corner, functional mode as signed off, no stage margin"]
puts $report ""

set failures 0
foreach {earlier later margin} [list place cts $::env(PLACE_MARGIN_PS) cts $late $::env(CTS_MARGIN_PS)] {
  set earlier_slacks [dict get $stages $earlier]
  set later_slacks [dict get $stages $later]
  if {[dict size $earlier_slacks] < $endpoints} {
    error "$earlier: [dict size $earlier_slacks] endpoints, fewer than $endpoints"
  }

  # Loss of each of the earlier stage's worst endpoints
  set losses {}
  set missing {}
  foreach name [lrange [dict keys $earlier_slacks] 0 [expr {$endpoints - 1}]] {
    if {![dict exists $later_slacks $name]} {
      lappend missing $name
      continue
    }
    lappend losses [list $name [expr {[dict get $earlier_slacks $name] - [dict get $later_slacks $name]}] \
      [dict get $earlier_slacks $name] [dict get $later_slacks $name]]
  }
  set losses [lsort -real -decreasing -index 1 $losses]
  set over 0
  foreach loss $losses {
    if {[lindex $loss 1] > $margin} {
      incr over
    }
  }
  set verdict [expr {$over == 0 && [llength $missing] == 0 ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr failures
  }

  puts $report "$earlier to $later"
  puts $report [format "  %-20s %d of the %d worst at %s" "endpoints compared" \
    [llength $losses] $endpoints $earlier]
  puts $report [format "  %-20s %d" "not found at $later" [llength $missing]]
  puts $report [format "  %-20s %8.1f ps  %s" "largest loss" [lindex $losses 0 1] [lindex $losses 0 0]]
  puts $report [format "  %-20s %8.1f ps  (%s stage margin)" limit $margin $earlier]
  puts $report [format "  %-20s %d" "over the limit" $over]
  puts $report [format "  %-20s %s" result $verdict]
  puts $report [format "  %-58s %9s %9s %9s" "largest losses" "loss" $earlier $later]
  foreach loss [lrange $losses 0 4] {
    lassign $loss name amount before after
    puts $report [format "    %-56s %9.1f %9.1f %9.1f" $name $amount $before $after]
  }
  foreach name [lrange $missing 0 4] {
    puts $report "    not found at $later: $name"
  }
  puts $report ""
}

puts $report [format "%-22s %s" result [expr {$failures ? "FAIL" : "PASS"}]]
close $report

if {$failures} {
  exit 1
}
