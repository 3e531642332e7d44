#!/usr/bin/env tclsh
# ============================================================================
# fanout_wires_compare.tcl -- wire delay estimates of two stages by fanout
# ============================================================================
# Usage: tclsh fanout_wires_compare.tcl EARLIER_FILE LATER_FILE
#
# Inputs are files of fanout_wires.tcl. Each net found in both with the
# same fanout counts in its fanout class. Further inputs from the
# environment: EARLIER, LATER, RUN, OUT.

proc read_nets {file_name} {
  set channel [open $file_name]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set nets [dict create]
  set closed -1
  foreach line $lines {
    if {[regexp {^# end, ([0-9]+) nets$} $line -> closed]} {
      continue
    }
    if {[string match "#*" $line]} {
      continue
    }
    if {![regexp {^(\S+) ([0-9]+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> name fanout wire delay]} {
      error "[file tail $file_name]: unparsed line: $line"
    }
    dict set nets $name [list $fanout $wire $delay]
  }
  if {$closed != [dict size $nets]} {
    error "[file tail $file_name]: truncated, no closing count or a count that differs"
  }
  return $nets
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * $fraction))}]
}

lassign $argv earlier_file later_file
set earlier [read_nets $earlier_file]
set later [read_nets $later_file]
set e $::env(EARLIER)
set l $::env(LATER)

set report [open $::env(OUT) w]
puts $report "Wire delay estimates by fanout: largest driver-to-load wire delay of each net"
puts $report [format "%-10s %s" run $::env(RUN)]
puts $report [format "%-10s %s" stages "$e and $l, slow corner; growth is the $l delay less the $e delay"]
puts $report ""
puts $report [format "%-9s %6s %9s %9s %9s %9s %9s %9s %9s" fanout nets "$e ps" "$l ps" "growth" "90%" largest "$e fF" "$l fF"]
set compared 0
foreach {low high} {8 12 12 16 16 24 24 32 32 48 48 64 64 100000} {
  set growth {}
  set before {}
  set after {}
  set wire_before {}
  set wire_after {}
  dict for {name values} $earlier {
    lassign $values fanout wire delay
    if {$fanout < $low || $fanout >= $high || ![dict exists $later $name]} {
      continue
    }
    lassign [dict get $later $name] later_fanout later_wire later_delay
    if {$later_fanout != $fanout} {
      continue
    }
    lappend growth [expr {$later_delay - $delay}]
    lappend before $delay
    lappend after $later_delay
    lappend wire_before $wire
    lappend wire_after $later_wire
  }
  if {[llength $growth] == 0} {
    continue
  }
  incr compared [llength $growth]
  puts $report [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" \
    [expr {$high > 1000 ? "$low+" : "$low-[expr {$high - 1}]"}] [llength $growth] \
    [quantile $before 0.5] [quantile $after 0.5] [quantile $growth 0.5] [quantile $growth 0.9] \
    [tcl::mathfunc::max {*}$growth] [quantile $wire_before 0.5] [quantile $wire_after 0.5]]
}
puts $report ""
puts $report "Columns are medians but for 90% and largest, which are of the growth."
puts $report "$compared nets compared"
close $report
if {$compared == 0} {
  error "no net found in both files"
}
