# ============================================================================
# port_nets.tcl -- port nets by distance from pin to cell
# ============================================================================

# Inputs from the environment: ODB, LIB_FILES (one corner's), SPEF (routed
# database) or LAYER_RC (placed database), COUNT, RUN, OUT, DETAIL.
#
# For each signal port, the cell at the other end of its net inside the
# block: an output's driver, an input's farthest load. The distance runs
# from the pin's centre to the cell pin's centre. The net's length is the
# routed length where the net has wires, or else the half perimeter of its
# pins; its capacitance is that of the wire alone, from the SPEF or the
# placement estimate. OUT lists the COUNT farthest of each direction,
# DETAIL every port.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted, [file tail $::env(SPEF)]"
} elseif {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
  source $::env(LAYER_RC)
  estimate_parasitics -placement
  set parasitics "placement estimate, [file tail $::env(LAYER_RC)]"
} else {
  error "neither SPEF nor LAYER_RC is given"
}
set scene [lindex [sta::scenes] 0]

proc centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Half perimeter of a net's pins, um
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [centre [$bterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Routed lengths of the port nets that have wires, um, from the router's
# own report
proc routed_lengths {nets file} {
  set names [lmap net $nets { if {[$net getWire] eq "NULL"} continue; $net getName }]
  set lengths [dict create]
  if {[llength $names] == 0} {
    return $lengths
  }
  file delete $file
  report_wire_length -net $names -detailed_route -file $file
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {![regexp {^drt: (\S+) ([0-9.]+) [0-9]+ *$} $line -> name length]} {
      error "$file: unparsed line '$line'"
    }
    dict set lengths $name $length
  }
  close $channel
  if {[dict size $lengths] != [llength $names]} {
    error "$file: [dict size $lengths] lengths for [llength $names] routed nets"
  }
  return $lengths
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set port_nets [lmap port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} continue
  $port getNet
}]
set lengths [routed_lengths $port_nets $::env(DETAIL).lengths]
set rows {}
set unloaded {}
set methods [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  set pin [centre [$port getBBox]]
  set direction [string tolower [$port getIoType]]

  # Cell at the other end
  set farthest -1.0
  set cell ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {$direction eq "output" && ![$iterm isOutputSignal]} {
      continue
    }
    if {$direction eq "input" && ![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set reach [distance $pin [centre [$iterm getBBox]]]
    if {$reach > $farthest} {
      set farthest $reach
      set inst [$iterm getInst]
      set cell [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  if {$cell eq "" && $direction eq "input"} {
    lappend unloaded $name
    continue
  }
  if {$cell eq ""} {
    error "port $name ($direction): no cell on net [$net getName]"
  }

  if {[dict exists $lengths [$net getName]]} {
    set length [dict get $lengths [$net getName]]
    dict incr methods routed
  } else {
    set length [half_perimeter $net]
    dict incr methods "half perimeter"
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    error "net [$net getName] of port $name is unknown to the timer"
  }
  set wire_cap [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
  set kind [expr {"CLOCK" in [list [$port getSigType] [$net getSigType]] ? "clock" : $direction}]
  lappend rows [list $name $kind $farthest $length $wire_cap $loads {*}$cell]
}
if {[llength $rows] == 0} {
  error "$::env(ODB): no signal ports"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set sorted [lsort -real -decreasing -index 2 $rows]
set header [format "%-22s %-7s %9s %9s %8s %5s  %-16s %s" port kind "dist(um)" "len(um)" "wire(fF)" cells \
  master instance]

proc row_line {row} {
  lassign $row name kind farthest length wire_cap loads inst master
  format "%-22s %-7s %9.2f %9.2f %8.2f %5d  %-16s %s" $name $kind $farthest $length $wire_cap $loads \
    [regsub {_ASAP7_75t_} $master _] $inst
}

set report [open $::env(OUT) w]
puts $report "Port nets by distance from the pin to the cell at the other end"
puts $report "Written by flow/iwb/reports/port_nets.tcl"
puts $report [format "%-12s %s" run $::env(RUN)]
puts $report [format "%-12s %s" database [file tail $::env(ODB)]]
puts $report [format "%-12s %s" parasitics $parasitics]
puts $report [format "%-12s %s" length [join [lmap {method count} $methods { list "$method $count" }] ", "]]
puts $report ""
puts $report "dist: pin centre to the driver's output pin (output) or to the farthest load pin (input),"
puts $report "Manhattan. len: the port net's length. wire: its wire capacitance. cells: drivers or loads."
puts $report "Inputs without a load: [expr {[llength $unloaded] ? [join $unloaded {, }] : "none"}]"
foreach kind {output input clock} {
  set subset [lsearch -all -inline -index 1 $sorted $kind]
  set distances [lmap row $subset { lindex $row 2 }]
  if {[llength $subset] == 0} {
    if {$kind ne "clock"} {
      error "no $kind ports"
    }
    puts $report ""
    puts $report "clock ports: none"
    continue
  }
  set over {}
  foreach limit {2 5 10 20} {
    lappend over "[llength [lmap value $distances { if {$value <= $limit} continue; set value }]] over $limit um"
  }
  puts $report ""
  puts $report [format "%s ports: %d, farthest %.2f um, median %.2f um; %s" $kind [llength $subset] \
    [lindex $distances 0] [lindex $distances [expr {[llength $distances] / 2}]] [join $over ", "]]
  puts $report $header
  foreach row [lrange $subset 0 [expr {$::env(COUNT) - 1}]] {
    puts $report [row_line $row]
  }
}
close $report

set detail [open $::env(DETAIL) w]
puts $detail $header
foreach row $sorted {
  puts $detail [row_line $row]
}
close $detail

set channel [open $::env(OUT)]
puts -nonewline [read $channel]
close $channel
