#!/usr/bin/env tclsh
# ============================================================================
# stage_loss.tcl -- slack lost between stages, split by cause
# ============================================================================
# Usage: tclsh stage_loss.tcl list STAGE PLACE_SLACK CTS_SLACK LATE_SLACK DIR
#        tclsh stage_loss.tcl split PLACE_SLACK CTS_SLACK LATE_SLACK DIR
#
# The slack files are those of endpoint_slack.tcl. List writes the entries
# of one stage's path_parts.tcl session to DIR/endpoints_STAGE.txt, route
# first, then cts and place, since an earlier stage also times the later
# stage's worst path of each loser. Split reads DIR/parts_STAGE.txt and
# DIR/instances_STAGE.txt. Further inputs from the environment: ENDPOINTS,
# COUNT, HOLD_CELLS, RESIDUAL_LIMIT_PS, RUN, OUT (split only), and
# LATE_STAGE, route unless given, or grt when LATE_SLACK and the late
# parts are those of the global route.

set mode [lindex $argv 0]
if {$mode eq "list"} {
  lassign $argv mode list_stage place_file cts_file late_file dir
} elseif {$mode eq "split"} {
  lassign $argv mode place_file cts_file late_file dir
} else {
  error "usage: stage_loss.tcl list STAGE|split PLACE_SLACK CTS_SLACK LATE_SLACK DIR"
}
set late [expr {[info exists ::env(LATE_STAGE)] ? $::env(LATE_STAGE) : "route"}]
if {$late ni {route grt}} {
  error "LATE_STAGE $late: neither route nor grt"
}

source [file join [file dirname [info script]] slack_file.tcl]

set stages [dict create \
  place [read_slacks $place_file] \
  cts   [read_slacks $cts_file] \
  $late [read_slacks $late_file]]
set boundaries [list place cts cts $late]

# Largest losers of each boundary
# The earlier stage's ENDPOINTS worst endpoints are compared, as in
# stage_margins.tcl, and the COUNT largest losses among them are kept.
set losers [dict create]
foreach {earlier later} $boundaries {
  set earlier_slacks [dict get $stages $earlier]
  set later_slacks [dict get $stages $later]
  if {[dict size $earlier_slacks] < $::env(ENDPOINTS)} {
    error "$earlier: [dict size $earlier_slacks] endpoints, fewer than $::env(ENDPOINTS)"
  }
  set losses {}
  foreach name [lrange [dict keys $earlier_slacks] 0 [expr {$::env(ENDPOINTS) - 1}]] {
    if {![dict exists $later_slacks $name]} {
      error "$name: among the worst at $earlier, not found at $later"
    }
    lappend losses [list $name [expr {[dict get $earlier_slacks $name] - [dict get $later_slacks $name]}]]
  }
  set losses [lsort -real -decreasing -index 1 $losses]
  dict set losers $earlier,$later [lrange $losses 0 [expr {$::env(COUNT) - 1}]]
}

# Parts of each entry's path at one stage, by endpoint and start
# Every entry must hold its slack, start, launch, data steps, arrival,
# required lines and total, and they must add up. A missing or unparsed
# line stops the split: no part may be read as zero.
proc read_parts {file_name} {
  set channel [open $file_name]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set parts [dict create]
  set gates [dict create]
  set name ""
  set closed ""
  foreach line $lines {
    if {[regexp {^# end, ([0-9]+) (entries|gates)$} $line -> count kind]} {
      dict set closed $kind $count
      continue
    }
    if {[string match "#*" $line]} {
      continue
    }
    switch -regexp -matchvar match -- $line {
      {^endpoint (\S+)$} {
        set endpoint [lindex $match 1]
        set name ""
      }
      {^  from (\S+)$} {
        set name [list $endpoint [lindex $match 1]]
        dict set parts $name [dict create steps {} required {}]
      }
      {^  (slack|launch|arrival|total) (-?[0-9.]+)( .*)?$} {
        dict set parts $name [lindex $match 1] [lindex $match 2]
      }
      {^  start (\S+)$} {
        dict set parts $name start [lindex $match 1]
      }
      {^  (cell|wire) (-?[0-9.]+) (\S+) (\S+) (\S+)$} {
        dict set parts $name steps [linsert [dict get $parts $name steps] end [lrange $match 1 end]]
      }
      {^  required (requirement|capture|crpr|uncertainty|setup) (-?[0-9.]+) (.*)$} {
        dict set parts $name required [linsert [dict get $parts $name required] end [lrange $match 1 end]]
      }
      {^gate (\S+) clock_pin (-?[0-9.]+) early (-?[0-9.]+) registers ([0-9]+) mean (-?[0-9.]+) } {
        lassign $match -> gate late early count mean
        dict set gates $gate [dict create late $late early $early registers $count mean $mean]
      }
      default {
        error "[file tail $file_name]: unparsed line: $line"
      }
    }
  }
  if {![dict exists $closed entries] || [dict get $closed entries] != [dict size $parts] ||
      ![dict exists $closed gates] || [dict get $closed gates] != [dict size $gates]} {
    error "[file tail $file_name]: truncated, no closing counts or counts that differ"
  }
  dict for {name part} $parts {
    foreach key {slack start launch arrival total} {
      if {![dict exists $part $key]} {
        error "[file tail $file_name]: [join $name " from "] has no $key line"
      }
    }
    if {[llength [dict get $part steps]] == 0 || [llength [dict get $part required]] == 0} {
      error "[file tail $file_name]: [join $name " from "] has no data steps or no required lines"
    }
    set arrival [dict get $part launch]
    foreach step [dict get $part steps] {
      set arrival [expr {$arrival + [lindex $step 1]}]
    }
    set required 0.0
    foreach line [dict get $part required] {
      set required [expr {$required + [lindex $line 1]}]
    }
    if {abs($arrival - [dict get $part arrival]) > 0.01 || abs($required - [dict get $part total]) > 0.01 ||
        abs($required - $arrival - [dict get $part slack]) > 0.01} {
      error "[file tail $file_name]: [join $name " from "]: launch and steps give $arrival ps, required lines $required ps,\
        against arrival [dict get $part arrival], required [dict get $part total] and slack [dict get $part slack] ps"
    }
  }
  return [list $parts $gates]
}

proc read_names {file_name} {
  set channel [open $file_name]
  set names [dict create]
  foreach name [regexp -all -inline {\S+} [read $channel]] {
    dict set names $name 1
  }
  close $channel
  if {[dict size $names] == 0} {
    error "[file tail $file_name]: no names"
  }
  return $names
}

# Entries of one stage's session
# The later stage of a boundary times each loser's worst path; the earlier
# stage times the worst path and the path from the later stage's start.
if {$mode eq "list"} {
  set entries {}
  foreach {earlier later} $boundaries {
    if {$list_stage eq $earlier} {
      lassign [read_parts [file join $dir parts_$later.txt]] later_parts
    }
    foreach loss [dict get $losers $earlier,$later] {
      set name [lindex $loss 0]
      if {$list_stage eq $later} {
        lappend entries $name
      } elseif {$list_stage eq $earlier} {
        if {![dict exists $later_parts [list $name worst]]} {
          error "$name: no worst path at $later"
        }
        lappend entries $name "$name [dict get $later_parts [list $name worst] start]"
      }
    }
  }
  set channel [open [file join $dir endpoints_$list_stage.txt] w]
  puts $channel [join [lsort -unique $entries] "\n"]
  close $channel
  exit 0
}

# Sums of one path's parts
# Cell delays are kept apart by whether the instance was in the earlier
# stage's database, and inserted ones by whether they are hold cells.
proc path_sums {part earlier_instances hold_cells} {
  set sums [dict create launch [dict get $part launch] cell 0.0 wire 0.0 hold 0.0 repair 0.0 \
    requirement 0.0 capture 0.0 crpr 0.0 uncertainty 0.0 setup 0.0 inserted {}]
  foreach step [dict get $part steps] {
    lassign $step kind delay pin inst master
    if {$kind eq "wire"} {
      dict set sums wire [expr {[dict get $sums wire] + $delay}]
    } elseif {$earlier_instances eq "" || [dict exists $earlier_instances $inst]} {
      dict set sums cell [expr {[dict get $sums cell] + $delay}]
    } else {
      set key [expr {[dict exists $hold_cells $master] ? "hold" : "repair"}]
      dict set sums $key [expr {[dict get $sums $key] + $delay}]
      dict lappend sums inserted "$inst ($master, [format %.1f $delay])"
    }
  }
  foreach line [dict get $part required] {
    lassign $line kind delay
    dict set sums $kind [expr {[dict get $sums $kind] + $delay}]
  }
  return $sums
}

set parts [dict create]
set gates [dict create]
foreach stage [list place cts $late] {
  lassign [read_parts [file join $dir parts_$stage.txt]] stage_parts stage_gates
  dict set parts $stage $stage_parts
  dict set gates $stage $stage_gates
}
set hold_cells [read_names $::env(HOLD_CELLS)]
set limit $::env(RESIDUAL_LIMIT_PS)

# Columns: the loss, then each part's share of it
# The later stage's worst path of an endpoint may start elsewhere than the
# earlier stage's. Switch is then the slack by which that path was better
# than the endpoint's worst path at the earlier stage, and the parts after
# it compare the one path at both stages. A part's share is what it takes
# from the slack: a later launch, a longer data path, or an earlier
# capture, a larger uncertainty or setup time.
set columns {loss switch launch capture crpr cell wire hold repair setup uncertainty requirement residual}
set headings [dict create uncertainty unc requirement req residual resid]
set heading [format "  %-56s" endpoint]
foreach column $columns {
  append heading [format " %7s" [expr {[dict exists $headings $column] ? [dict get $headings $column] : $column}]]
}

set report [open $::env(OUT) w]
puts $report "Stage losses: setup slack lost between stages, split by cause"
puts $report [format "%-22s %s" run $::env(RUN)]
puts $report [format "%-22s %s" slack "slow corner, without the stage margin, worst path of each endpoint"]
puts $report [format "%-22s %s" endpoints "the $::env(COUNT) largest losses among the $::env(ENDPOINTS) worst of the earlier stage"]
puts $report [format "%-22s %s" parts "ps of slack lost, a negative share is slack gained"]
puts $report ""
puts $report [format "%-22s %s" switch "earlier worst path's slack less that of the later path at the earlier stage"]
puts $report [format "%-22s %s" launch "clock arrival at the launching register, or a port's input delay and reference"]
puts $report [format "%-22s %s" "capture, crpr" "clock arrival at the capturing pin, clock reconvergence pessimism removal"]
puts $report [format "%-22s %s" "cell, wire" "data path delays of cells found in the earlier database, and of wires"]
puts $report [format "%-22s %s" "hold, repair" "delays of cells inserted between the stages, hold cells and others"]
puts $report [format "%-22s %s" "setup, unc" "library setup time, clock uncertainty"]
puts $report [format "%-22s %s" req "clock edge, max delay or output delay"]
puts $report [format "%-22s %s" resid "loss less the sum of the parts"]
puts $report ""

set failures 0
set details {}
foreach {earlier later} $boundaries {
  set instances [read_names [file join $dir instances_$earlier.txt]]
  set totals [dict create]
  set groups [dict create]
  foreach column $columns {
    dict set totals $column 0.0
  }
  puts $report "$earlier to $later"
  puts $report $heading
  foreach loss [dict get $losers $earlier,$later] {
    lassign $loss name amount
    foreach stage [list $earlier $later] {
      if {![dict exists $parts $stage [list $name worst]]} {
        error "$name: no worst path at $stage"
      }
    }
    # Registers are never inserted, so an endpoint's own register must be
    # found by name in the earlier database, or the names do not match.
    if {[string first / $name] >= 0 && ![dict exists $instances [file dirname $name]]} {
      error "$name: instance [file dirname $name] not found in the $earlier instance names"
    }
    set later_part [dict get $parts $later [list $name worst]]
    set start [dict get $later_part start]
    if {![dict exists $parts $earlier [list $name $start]]} {
      error "$name: no path from $start at $earlier"
    }
    set worst_part [dict get $parts $earlier [list $name worst]]
    set earlier_part [dict get $parts $earlier [list $name $start]]
    set before [path_sums $earlier_part "" $hold_cells]
    set after [path_sums $later_part $instances $hold_cells]
    set shares [dict create loss $amount \
      switch      [expr {[dict get $worst_part slack] - [dict get $earlier_part slack]}] \
      launch      [expr {[dict get $after launch] - [dict get $before launch]}] \
      capture     [expr {[dict get $before capture] - [dict get $after capture]}] \
      crpr        [expr {[dict get $before crpr] - [dict get $after crpr]}] \
      cell        [expr {[dict get $after cell] - [dict get $before cell]}] \
      wire        [expr {[dict get $after wire] - [dict get $before wire]}] \
      hold        [dict get $after hold] \
      repair      [dict get $after repair] \
      setup       [expr {[dict get $before setup] - [dict get $after setup]}] \
      uncertainty [expr {[dict get $before uncertainty] - [dict get $after uncertainty]}] \
      requirement [expr {[dict get $before requirement] - [dict get $after requirement]}]]
    set sum 0.0
    foreach column [lrange $columns 1 end-1] {
      set sum [expr {$sum + [dict get $shares $column]}]
    }
    dict set shares residual [expr {$amount - $sum}]
    if {abs([dict get $shares residual]) > $limit} {
      incr failures
    }
    # Group by the later path's start: a port, or a register's unit
    if {[string first / $start] < 0} {
      set group "from port $start"
    } else {
      set group "from a register in [lindex [split $start /] 0]"
    }
    if {[dict get $shares hold] > 0} {
      append group ", hold cell"
    }
    dict lappend groups $group $shares

    set row [format "  %-56s" $name]
    foreach column $columns {
      append row [format " %7.1f" [dict get $shares $column]]
      dict set totals $column [expr {[dict get $totals $column] + [dict get $shares $column]}]
    }
    puts $report $row

    # Largest change of one wire and of one cell on the path
    set earlier_steps [dict create]
    foreach step [dict get $earlier_part steps] {
      dict set earlier_steps [lindex $step 2] [lindex $step 1]
    }
    set changes [dict create wire {0.0 "" 0.0 0.0} cell {0.0 "" 0.0 0.0}]
    foreach step [dict get $later_part steps] {
      lassign $step kind delay step_pin
      if {![dict exists $earlier_steps $step_pin]} {
        continue
      }
      set change [expr {$delay - [dict get $earlier_steps $step_pin]}]
      if {abs($change) > abs([lindex [dict get $changes $kind] 0])} {
        dict set changes $kind [list $change $step_pin [dict get $earlier_steps $step_pin] $delay]
      }
    }
    lappend details [list $earlier $later $name [dict get $worst_part start] $start \
      [dict get $worst_part slack] [dict get $later_part slack] \
      [dict get $earlier_part launch] [dict get $later_part launch] [dict get $after inserted] $changes]
  }
  set row [format "  %-56s" "mean of the [llength [dict get $losers $earlier,$later]]"]
  foreach column $columns {
    append row [format " %7.1f" [expr {[dict get $totals $column] / [llength [dict get $losers $earlier,$later]]}]]
  }
  puts $report $row
  puts $report ""

  # Means by group, largest loss first
  set group_rows {}
  dict for {group members} $groups {
    set row [format "  %-48s %7d" $group [llength $members]]
    set group_loss 0.0
    foreach column $columns {
      set sum 0.0
      foreach shares $members {
        set sum [expr {$sum + [dict get $shares $column]}]
      }
      append row [format " %7.1f" [expr {$sum / [llength $members]}]]
      if {$column eq "loss"} {
        set group_loss $sum
      }
    }
    lappend group_rows [list $group_loss $row]
  }
  puts $report [format "  %-48s %7s" "start of the $later path, mean of each part" endpoints]
  foreach group_row [lsort -real -decreasing -index 0 $group_rows] {
    puts $report [lindex $group_row 1]
  }
  puts $report ""

  # Clock gates among the losers, as the later stage places their clocks
  # Offset is the registers' mean arrival less the gate's clock pin arrival.
  set gate_rows {}
  foreach loss [dict get $losers $earlier,$later] {
    set gate [file dirname [lindex $loss 0]]
    if {[dict exists $gates $later $gate]} {
      lappend gate_rows [list $gate [lindex $loss 0]]
    }
  }
  if {[llength $gate_rows]} {
    puts $report "  clock gates whose enables are among the losers, late rising arrival at $later in ps"
    puts $report [format "  %-58s %8s %8s %9s %8s %8s" gate "clock" "early" registers "mean" offset]
    foreach gate_row [lsort -unique -index 0 $gate_rows] {
      set gate [lindex $gate_row 0]
      set figures [dict get $gates $later $gate]
      puts $report [format "  %-58s %8.1f %8.1f %9d %8.1f %8.1f" $gate \
        [dict get $figures late] [dict get $figures early] [dict get $figures registers] \
        [dict get $figures mean] [expr {[dict get $figures mean] - [dict get $figures late]}]]
    }
    puts $report ""
  }
}

# Start points and inserted cells of each path
puts $report "Paths: slack and start of the worst path at each stage, and of the later stage's path"
puts $report "its launch, the cells inserted on it and its largest change of one wire and one cell"
foreach detail $details {
  lassign $detail earlier later name start_before start_after slack_before slack_after \
    launch_before launch_after inserted changes
  puts $report "  $earlier to $later, $name"
  puts $report [format "    %-6s slack %7.1f ps, start %s" $earlier $slack_before $start_before]
  puts $report [format "    %-6s slack %7.1f ps, start %s" $later $slack_after $start_after]
  puts $report [format "    launch %.1f ps at %s, %.1f ps at %s" $launch_before $earlier $launch_after $later]
  foreach cell $inserted {
    puts $report "    inserted $cell"
  }
  dict for {kind change} $changes {
    lassign $change amount step_pin before after
    if {$step_pin ne ""} {
      puts $report [format "    largest %s change %+.1f ps at %s (%.1f to %.1f ps)" \
        $kind $amount $step_pin $before $after]
    }
  }
}
puts $report ""
puts $report [format "%-22s %s" "residual limit" "$limit ps"]
puts $report [format "%-22s %s" result [expr {$failures ? "FAIL, $failures residuals over the limit" : "PASS, every residual within the limit"}]]
close $report

if {$failures} {
  exit 1
}
