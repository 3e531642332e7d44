# ============================================================================
# rc_correlation.tcl -- wire delays and net capacitances for RC correlation
# ============================================================================

# Inputs from the environment: PARASITICS (extracted or estimated), ODB,
# SDC, LIB_FILES (slow corner), DIR, and
#   extracted: SPEF, PATHS, MIN_LENGTH_UM;
#   estimated (global routes) or placement (Steiner trees): LAYER_RC, and
#   DIR's paths and nets of the extracted session.
# The extracted session chooses the paths and nets from the routed design;
# the estimated session measures the same pins and nets by name.

set mode $::env(PARASITICS)
set dir $::env(DIR)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
source $::env(SDC)

if {$mode eq "extracted"} {
  read_spef $::env(SPEF)
} elseif {$mode eq "placement"} {
  source $::env(LAYER_RC)
  estimate_parasitics -placement
} elseif {$mode eq "estimated"} {
  source $::env(LAYER_RC)
  if {![grt::have_routes]} {
    error "$::env(ODB): no global routes"
  }
  estimate_parasitics -global_routing
} else {
  error "PARASITICS is $mode, neither extracted, estimated nor placement"
}
sta::find_timing

# Wire delay in ps from a driver pin to a load pin: the load's latest
# arrival less the driver's, the mean of rise and fall. The load's only
# timing arc in is this wire, so the difference holds for every path.
proc wire_delay {driver load} {
  set delays {}
  foreach transition {rise fall} {
    set load_arrival [get_property $load arrival_max_$transition]
    set driver_arrival [get_property $driver arrival_max_$transition]
    # An unreached pin reads as INF, which Tcl also takes for a number
    if {[string is double -strict $load_arrival] && [string is double -strict $driver_arrival]
        && abs($load_arrival) < 1e9 && abs($driver_arrival) < 1e9} {
      lappend delays [expr {$load_arrival - $driver_arrival}]
    }
  }
  if {[llength $delays] == 0} {
    error "no arrival at [get_full_name $driver] or [get_full_name $load]"
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Signal nets by database name, which the wire length files use
set nets [dict create]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ni {POWER GROUND}} {
    dict set nets [$db_net getName] [list $net $db_net]
  }
}

# Wire lengths by layer, one line per net: drt for routed wires, grt for
# global routes
proc write_lengths {file_name db_nets routed} {
  grt::create_wl_report_file $file_name 1
  foreach db_net $db_nets {
    grt::report_net_wire_length $db_net [expr {!$routed}] $routed 1 $file_name
  }
}

if {$mode eq "extracted"} {

  # --------------------------------------------------------------------------
  # Worst setup paths and their net arcs
  # --------------------------------------------------------------------------

  set ends [find_timing_paths -path_delay max -group_path_count $::env(PATHS) \
    -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$::env(PATHS) - 1}]]
  if {[llength $ends] < $::env(PATHS)} {
    error "[llength $ends] setup paths, fewer than $::env(PATHS)"
  }

  # Pins run from the endpoint back through the launch clock. The arcs are
  # collected first, since reading arrivals may release the path objects.
  set paths {}
  foreach end $ends {
    set path [$end path]
    set start [[$path start_path] pin]
    set arcs {}
    set previous ""
    foreach pin [lreverse [$path pins]] {
      if {$previous eq "" && $pin ne $start} {
        continue
      }
      if {$previous ne "" && [$previous is_driver] && [$pin is_load]} {
        lappend arcs [list [get_full_name $previous] [get_full_name $pin]]
      }
      set previous $pin
    }
    lappend paths [list [expr {1e12 * [$end slack]}] [get_full_name [$end pin]] $arcs]
  }

  set channel [open $dir/paths_extracted.txt w]
  puts $channel "# worst setup paths, net arcs with wire delay in ps, extracted"
  set index 0
  foreach path $paths {
    lassign $path slack endpoint arcs
    puts $channel [format "path %d %.2f %s" [incr index] $slack $endpoint]
    foreach arc $arcs {
      lassign $arc driver_name load_name
      puts $channel [format "arc %s %s %.4f" $driver_name $load_name \
        [wire_delay [sta::find_pin $driver_name] [sta::find_pin $load_name]]]
    }
  }
  puts $channel "# end, $index paths"
  close $channel

  # --------------------------------------------------------------------------
  # Nets longer than the limit, with their wire capacitance
  # --------------------------------------------------------------------------

  write_lengths $dir/lengths_extracted.csv [lmap {name pair} $nets { lindex $pair 1 }] 1

  set channel [open $dir/lengths_extracted.csv]
  set lines [split [read $channel] "\n"]
  close $channel

  # Database names keep their backslashes, so lines are split on spaces
  # rather than read as Tcl lists
  set long_nets {}
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "drt:" && [lindex $fields 2] > $::env(MIN_LENGTH_UM)} {
      lappend long_nets [lindex $fields 1]
    }
  }
  if {[llength $long_nets] == 0} {
    error "no routed net longer than $::env(MIN_LENGTH_UM) um"
  }

  set channel [open $dir/nets_extracted.txt w]
  puts $channel "# nets over $::env(MIN_LENGTH_UM) um, wire capacitance in fF, extracted"
  foreach name $long_nets {
    set capacitance [sta::Net_wire_capacitance [lindex [dict get $nets $name] 0] [sta::cmd_scene] max]
    puts $channel [format "net %s %.4f" $name [expr {1e15 * $capacitance}]]
  }
  puts $channel "# end, [llength $long_nets] nets"
  close $channel

} else {

  # --------------------------------------------------------------------------
  # The same arcs and nets on global-route estimates
  # --------------------------------------------------------------------------

  set channel [open $dir/paths_extracted.txt]
  set lines [split [read $channel] "\n"]
  close $channel

  set output [open $dir/paths_estimated.txt w]
  puts $output "# worst setup paths, net arcs with wire delay in ps, estimated"
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      path {
        puts $output $line
      }
      arc {
        lassign $fields kind driver_name load_name
        set driver [sta::find_pin $driver_name]
        set load [sta::find_pin $load_name]
        if {$driver eq "NULL" || $load eq "NULL"} {
          puts $output "missing $driver_name $load_name"
        } else {
          puts $output [format "arc %s %s %.4f" $driver_name $load_name [wire_delay $driver $load]]
        }
      }
      \# {
        if {[string match "# end,*" $line]} {
          puts $output $line
        }
      }
    }
  }
  close $output

  set channel [open $dir/nets_extracted.txt]
  set lines [split [read $channel] "\n"]
  close $channel

  set output [open $dir/nets_estimated.txt w]
  puts $output "# nets over the length limit, wire capacitance in fF, estimated"
  set found {}
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ne "net"} {
      continue
    }
    set name [lindex $fields 1]
    if {![dict exists $nets $name]} {
      puts $output "missing $name"
      continue
    }
    lassign [dict get $nets $name] net db_net
    lappend found $db_net
    puts $output [format "net %s %.4f" $name [expr {1e15 * [sta::Net_wire_capacitance $net [sta::cmd_scene] max]}]]
  }
  puts $output "# end"
  close $output

  if {$mode eq "estimated"} {
    write_lengths $dir/lengths_estimated.csv $found 0
  }
}
