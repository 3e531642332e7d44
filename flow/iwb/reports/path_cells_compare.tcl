#!/usr/bin/env tclsh
# ============================================================================
# path_cells_compare.tcl -- path cells of two stages side by side
# ============================================================================
# Usage: tclsh path_cells_compare.tcl losers EARLIER_SLACK LATER_SLACK OUT
#        tclsh path_cells_compare.tcl starts LATER_CELLS OUT
#        tclsh path_cells_compare.tcl compare EARLIER_SLACK LATER_SLACK EARLIER_CELLS LATER_CELLS
#
# Losers lists the COUNT largest losses among the ENDPOINTS worst endpoints
# of the earlier stage. Starts lists each endpoint of a later session with
# its start, for the earlier session, which then times the same path.
# Compare writes, for each endpoint, every cell of the later path beside
# the same instance on the earlier path. Further inputs from the
# environment: ENDPOINTS, COUNT, EARLIER, LATER, RUN, OUT (compare only),
# LIST (the endpoint file, when the endpoints were listed, not the losers).

source [file join [file dirname [info script]] slack_file.tcl]

# Entries of a path_cells.tcl file by endpoint
# A line that does not parse or a file without its closing count stops
# the comparison.
proc read_cells {file_name} {
  set channel [open $file_name]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set entries [dict create]
  set closed -1
  set name ""
  foreach line $lines {
    if {[regexp {^# end, ([0-9]+) entries$} $line -> closed]} {
      continue
    }
    if {[string match "#*" $line]} {
      continue
    }
    switch -regexp -matchvar match -- $line {
      {^endpoint (\S+)$} {
        set name [lindex $match 1]
        dict set entries $name [dict create cells {}]
      }
      {^  (slack|launch|capture|wire_end) (-?[0-9.]+)$} {
        dict set entries $name [lindex $match 1] [lindex $match 2]
      }
      {^  start (\S+)$} {
        dict set entries $name start [lindex $match 1]
      }
      {^  cell (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ([0-9]+)$} {
        lassign $match -> inst master slew wire delay out_slew load wire_load fanout
        dict set entries $name cells [linsert [dict get $entries $name cells] end \
          [dict create inst $inst master $master slew $slew wire $wire delay $delay out_slew $out_slew \
            load $load wire_load $wire_load fanout $fanout]]
      }
      default {
        error "[file tail $file_name]: unparsed line: $line"
      }
    }
  }
  if {$closed != [dict size $entries]} {
    error "[file tail $file_name]: truncated, no closing count or a count that differs"
  }
  dict for {name entry} $entries {
    foreach key {slack start launch capture wire_end} {
      if {![dict exists $entry $key]} {
        error "[file tail $file_name]: $name has no $key line"
      }
    }
    if {[llength [dict get $entry cells]] == 0} {
      error "[file tail $file_name]: $name has no cell"
    }
  }
  return $entries
}

set mode [lindex $argv 0]
switch $mode {
  losers {
    lassign $argv mode earlier_file later_file out
    set earlier [read_slacks $earlier_file]
    set later [read_slacks $later_file]
    if {[dict size $earlier] < $::env(ENDPOINTS)} {
      error "[file tail $earlier_file]: fewer than $::env(ENDPOINTS) endpoints"
    }
    set losses {}
    foreach name [lrange [dict keys $earlier] 0 [expr {$::env(ENDPOINTS) - 1}]] {
      if {![dict exists $later $name]} {
        error "$name: not found in [file tail $later_file]"
      }
      lappend losses [list $name [expr {[dict get $earlier $name] - [dict get $later $name]}]]
    }
    set channel [open $out w]
    foreach loss [lrange [lsort -real -decreasing -index 1 $losses] 0 [expr {$::env(COUNT) - 1}]] {
      puts $channel [lindex $loss 0]
    }
    close $channel
  }
  starts {
    lassign $argv mode later_file out
    set channel [open $out w]
    dict for {name entry} [read_cells $later_file] {
      puts $channel "$name [dict get $entry start]"
    }
    close $channel
  }
  compare {
    lassign $argv mode earlier_slack_file later_slack_file earlier_file later_file
    set earlier_slacks [read_slacks $earlier_slack_file]
    set later_slacks [read_slacks $later_slack_file]
    set earlier [read_cells $earlier_file]
    set later [read_cells $later_file]
    set e $::env(EARLIER)
    set l $::env(LATER)

    set report [open $::env(OUT) w]
    puts $report "Path cells: each cell of the later stage's worst path, at both stages"
    puts $report [format "%-12s %s" run $::env(RUN)]
    puts $report [format "%-12s %s" stages "$e and $l, slow corner, without the stage margin"]
    puts $report [format "%-12s %s" endpoints [expr {[info exists ::env(LIST)] && $::env(LIST) ne "" ?
      "[dict size $later] listed in [file tail $::env(LIST)]" :
      "the $::env(COUNT) largest losses among the $::env(ENDPOINTS) worst at $e"}]]
    puts $report [format "%-12s %s" columns "master; input slew, wire delay into the cell, cell delay (ps); load and its wire part (fF); fanout"]
    puts $report [format "%-12s %s" "" "each as $e then $l; a cell missing at $e was inserted after it"]
    puts $report ""

    # Delay change of every cell, by kind
    set totals [dict create]
    foreach kind {same resized inserted wire clock} {
      dict set totals $kind 0.0
    }
    set growth {}
    dict for {name late_entry} $later {
      if {![dict exists $earlier $name]} {
        error "$name: not found in [file tail $earlier_file]"
      }
      set early_entry [dict get $earlier $name]
      if {[dict get $early_entry start] ne [dict get $late_entry start]} {
        error "$name: the $e path starts at [dict get $early_entry start], the $l path at [dict get $late_entry start]"
      }
      set early_cells [dict create]
      foreach cell [dict get $early_entry cells] {
        dict set early_cells [dict get $cell inst] $cell
      }
      set loss [expr {[dict get $earlier_slacks $name] - [dict get $later_slacks $name]}]
      set clock [expr {([dict get $late_entry launch] - [dict get $early_entry launch])
        - ([dict get $late_entry capture] - [dict get $early_entry capture])}]
      dict set totals clock [expr {[dict get $totals clock] + $clock}]
      puts $report "endpoint $name"
      puts $report [format "  worst slack %.1f at %s, %.1f at %s, loss %.1f; path from %s, slack %.1f and %.1f" \
        [dict get $earlier_slacks $name] $e [dict get $later_slacks $name] $l $loss [dict get $late_entry start] \
        [dict get $early_entry slack] [dict get $late_entry slack]]
      puts $report [format "  launch %.1f and %.1f, capture %.1f and %.1f, clock loss %.1f" \
        [dict get $early_entry launch] [dict get $late_entry launch] [dict get $early_entry capture] \
        [dict get $late_entry capture] $clock]
      puts $report [format "  %-44s %-20s %-20s %13s %13s %13s %7s %13s %13s %9s" instance "master $e" "master $l" \
        "slew in" "wire in" delay change load "wire load" fanout]
      foreach cell [dict get $late_entry cells] {
        set inst [dict get $cell inst]
        if {[dict exists $early_cells $inst]} {
          set old [dict get $early_cells $inst]
          set change [expr {[dict get $cell delay] - [dict get $old delay]}]
          set wire_change [expr {[dict get $cell wire] - [dict get $old wire]}]
          set kind [expr {[dict get $old master] eq [dict get $cell master] ? "same" : "resized"}]
          dict set totals $kind [expr {[dict get $totals $kind] + $change}]
          dict set totals wire [expr {[dict get $totals wire] + $wire_change}]
          lappend growth [list $change $name $inst [dict get $old master] [dict get $cell master] \
            [dict get $old load] [dict get $cell load] [dict get $old slew] [dict get $cell slew] \
            [dict get $old fanout] [dict get $cell fanout]]
          puts $report [format "  %-44s %-20s %-20s %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %7.1f %6.2f %6.2f %6.2f %6.2f %4d %4d" \
            $inst [dict get $old master] [dict get $cell master] [dict get $old slew] [dict get $cell slew] \
            [dict get $old wire] [dict get $cell wire] [dict get $old delay] [dict get $cell delay] $change \
            [dict get $old load] [dict get $cell load] [dict get $old wire_load] [dict get $cell wire_load] \
            [dict get $old fanout] [dict get $cell fanout]]
        } else {
          dict set totals inserted [expr {[dict get $totals inserted] + [dict get $cell delay] + [dict get $cell wire]}]
          puts $report [format "  %-44s %-20s %-20s %6s %6.1f %6s %6.1f %6s %6.1f %7.1f %6s %6.2f %6s %6.2f %4s %4d" \
            $inst - [dict get $cell master] - [dict get $cell slew] - [dict get $cell wire] - [dict get $cell delay] \
            [expr {[dict get $cell delay] + [dict get $cell wire]}] - [dict get $cell load] - [dict get $cell wire_load] \
            - [dict get $cell fanout]]
        }
      }
      puts $report ""
    }

    # Summary: the parts, and the cells whose delay grew most
    set count [dict size $later]
    puts $report "Mean change per endpoint in ps: clock [format %.1f [expr {[dict get $totals clock] / $count}]],\
      cells of the same master [format %.1f [expr {[dict get $totals same] / $count}]],\
      resized cells [format %.1f [expr {[dict get $totals resized] / $count}]],\
      inserted cells with their wires [format %.1f [expr {[dict get $totals inserted] / $count}]],\
      wires into found cells [format %.1f [expr {[dict get $totals wire] / $count}]]"
    puts $report ""
    puts $report "Cells whose delay grew most, once each"
    puts $report [format "  %-44s %7s  %-20s %-20s %13s %13s %9s" instance change "master $e" "master $l" \
      "load" "slew in" fanout]
    set seen [dict create]
    foreach item [lsort -real -decreasing -index 0 $growth] {
      lassign $item change name inst old_master new_master old_load new_load old_slew new_slew old_fanout new_fanout
      if {[dict exists $seen $inst] || [dict size $seen] >= 15} {
        continue
      }
      dict set seen $inst 1
      puts $report [format "  %-44s %7.1f  %-20s %-20s %6.2f %6.2f %6.1f %6.1f %4d %4d" $inst $change \
        $old_master $new_master $old_load $new_load $old_slew $new_slew $old_fanout $new_fanout]
    }
    close $report
  }
  default {
    error "usage: path_cells_compare.tcl losers|starts|compare ..."
  }
}
