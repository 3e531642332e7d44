# ============================================================================
# scan_stitch.tcl -- scan chains split and ordered by placement
# ============================================================================
# Sourced after global placement. Each clock domain's scan flops are split
# into one region per chain, of equal flop count, and each chain runs through
# its region in nearest-neighbour order from its scan_in pin. Chain and
# position are kept in the properties scan_chain and scan_position of each
# flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains of each clock domain
set domain_chains {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
  cfg_clk  {15}
}

# Splits flops {inst x y} into count regions of equal size, cutting the
# longer side of the bounding box each time
proc split_regions {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $flops]

  set first_count [expr {$count / 2}]
  set cut [expr {([llength $flops] * $first_count + $count / 2) / $count}]
  return [concat \
    [split_regions [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_regions [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Orders flops {inst x y} by nearest neighbour, starting from the point x y
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best_index 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best_index]
    lappend order $flop
    set flops [lreplace $flops $best_index $best_index]
    lassign $flop inst x y
  }
  return $order
}

# Manhattan length of a path of points {x y}, um
proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $from 0] - [lindex $to 0])
      + abs([lindex $from 1] - [lindex $to 1])}]
  }
  return $length
}

# Centre of a box, um
proc box_centre {box dbu} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Buffer at a pin x y, inside the core's bounding box
proc pin_buffer {name pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  lassign $pin pin_x pin_y
  set core [$block getCoreArea]
  set buffer_x [expr {max([$core xMin], min([$core xMax] - $dbu, round($pin_x * $dbu)))}]
  set buffer_y [expr {max([$core yMin], min([$core yMax] - $dbu, round($pin_y * $dbu)))}]
  $buffer setLocation [expr {int($buffer_x)}] [expr {int($buffer_y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ----------------------------------------------------------------------------
# Scan flops and pins
# ----------------------------------------------------------------------------

set domain_flops [dict create]
foreach inst [$block getInsts] {
  set domain [odb::dbStringProperty_find $inst scan_domain]
  if {$domain eq "NULL"} {
    continue
  }
  lassign [box_centre [$inst getBBox] $dbu] x y
  dict lappend domain_flops [$domain getValue] [list $inst $x $y]
}

set scan_in_pins {}
set scan_out_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  dict set scan_in_pins $chain [box_centre [$scan_in getBBox] $dbu]
  dict set scan_out_pins $chain [box_centre [$scan_out getBBox] $dbu]
}

# ----------------------------------------------------------------------------
# Chains by placement, and by name for comparison
# ----------------------------------------------------------------------------

# Regions go to chains in order of x, the order of the chains' pins on the
# north edge (x 118 to 158 um)
set chain_flops [dict create]
set name_length 0.0

dict for {domain flops} $domain_flops {
  if {![dict exists $domain_chains $domain]} {
    utl::error FLW 401 "scan: [llength $flops] flops on clock '$domain' have no chain"
  }
  set chains [dict get $domain_chains $domain]
  set count [llength $chains]

  set regions [lmap region [split_regions $flops $count] {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $region {lindex $flop 1}]] / [llength $region]}]
    list $centre_x $region
  }]
  foreach chain $chains entry [lsort -real -index 0 $regions] {
    dict set chain_flops $chain [nearest_order [lindex $entry 1] {*}[dict get $scan_in_pins $chain]]
  }

  # For comparison: chains in name order, as stitched before placement
  set sorted [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * [llength $sorted] / $count}]
    set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
    set points [concat [list [dict get $scan_in_pins $chain]] \
      [lmap flop [lrange $sorted $first $last] {lrange $flop 1 2}] \
      [list [dict get $scan_out_pins $chain]]]
    set name_length [expr {$name_length + [path_length $points]}]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set placement_length 0.0

foreach chain [lsort -integer [dict keys $chain_flops]] {
  set flops [dict get $chain_flops $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }

  # Port buffers
  # The chains are stitched after the flow has buffered its ports, so each
  # scan port gets its buffer here; port_buffers.tcl puts it on the rows at
  # its pin.
  set buffer [pin_buffer scan_in_buffer_$chain [dict get $scan_in_pins $chain]]
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous

  set position 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    odb::dbIntProperty_create $inst scan_chain $chain
    odb::dbIntProperty_create $inst scan_position $position
    incr position
  }
  set buffer [pin_buffer scan_out_buffer_$chain [dict get $scan_out_pins $chain]]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if {$port_net eq "NULL"} {
    utl::error FLW 406 "scan: a net named scan_out\[$chain\] exists already"
  }
  [$buffer findITerm Y] connect $port_net
  [$block findBTerm "scan_out\[$chain\]"] connect $port_net

  set points [concat [list [dict get $scan_in_pins $chain]] \
    [lmap flop $flops {lrange $flop 1 2}] [list [dict get $scan_out_pins $chain]]]
  set length [path_length $points]
  set placement_length [expr {$placement_length + $length}]
  utl::info FLW 402 [format "scan chain %2d: %4d flops, %7.1f um" $chain [llength $flops] $length]
}

utl::info FLW 403 [format "scan chain wire length: %.1f um by placement, %.1f um by name" \
  $placement_length $name_length]
