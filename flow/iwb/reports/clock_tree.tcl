# ============================================================================
# clock_tree.tcl -- insertion delay, skew and offset between trees
# ============================================================================

# Inputs from the environment: ODB, SPEF, SDC, CORNERS with SLOW_LIB_FILES
# and FAST_LIB_FILES, OFFSET_LIMIT_PS, RUN, OUT and DETAIL (the full clock
# report). Both corners are loaded; the clocks are primary clocks on ports,
# so their latencies do not mix between corners.

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)

# Sign-off constraints on the built tree
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}

# Register arrivals in ps: {clock corner} -> list
# An arrival is the midpoint of early and late latency at a register clock
# pin; clock gates and macros are not sinks.
set arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin times} $pins {
    dict for {corner seconds} $times {
      dict lappend arrivals [list $clock $corner] [expr {1e12 * $seconds}]
    }
  }
}

set report [open $::env(OUT) w]
puts $report "Clock trees: insertion delay, skew and offset between the trees"
puts $report [format "%-10s %s" run $::env(RUN)]
puts $report [format "%-10s %s" database "[file tail $::env(ODB)], [file tail $::env(SPEF)]"]
puts $report ""
puts $report [format "%-9s %-6s %6s %10s %10s %10s %10s" \
  clock corner sinks "mean (ps)" "min (ps)" "max (ps)" "skew (ps)"]

# Insertion delay and skew per clock
set failures 0
set means [dict create]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach corner $::env(CORNERS) {
    if {![dict exists $arrivals [list $clock $corner]]} {
      puts $report [format "%-9s %-6s no propagated arrival at any register" $clock $corner]
      incr failures
      continue
    }
    set times [dict get $arrivals [list $clock $corner]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set means $clock $corner $mean
    puts $report [format "%-9s %-6s %6d %10.1f %10.1f %10.1f %10.1f" \
      $clock $corner [llength $times] $mean $low $high [expr {$high - $low}]]
  }
}

# Offset between the trees
# cfg_clk's tree is balanced to core_clk's mean arrival. Its mean is held to
# sign-off's least bar for a port register about its own clock's mean.
set limit $::env(OFFSET_LIMIT_PS)
puts $report ""
puts $report [format "%-24s %-6s %12s %12s %s" pair corner "offset (ps)" "limit (ps)" result]
foreach corner $::env(CORNERS) {
  if {![dict exists $means cfg_clk $corner] || ![dict exists $means core_clk $corner]} {
    puts $report [format "%-24s %-6s no mean arrival" "cfg_clk less core_clk" $corner]
    incr failures
    continue
  }
  set offset [expr {[dict get $means cfg_clk $corner] - [dict get $means core_clk $corner]}]
  set verdict [expr {abs($offset) <= $limit ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr failures
  }
  puts $report [format "%-24s %-6s %12.1f %12.1f %s" "cfg_clk less core_clk" $corner $offset $limit $verdict]
}

puts $report ""
puts $report "Skew and insertion delay have no limit in the specification and are reported only."
puts $report [format "%-10s %s" result [expr {$failures ? "FAIL" : "PASS"}]]
close $report

# Port registers and SRAM clock pins about the mean
set clock_report $::env(DETAIL)
source [file join [file dirname [info script]] clock_report.tcl]

if {$failures} {
  exit 1
}
