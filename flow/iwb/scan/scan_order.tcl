# ============================================================================
# scan_order.tcl -- scan chains ordered by clock leaf after CTS
# ============================================================================
# Sourced in POST_CTS_TCL. Each chain keeps its flops and its ports; within
# the chain, flops that share a clock leaf net are linked one after another,
# so that most scan links see no skew and need no hold delay. Leaf groups
# follow each other in nearest-neighbour order from the chain's scan_in pin.
# Long links are buffered at their flops.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_centre {inst dbu} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Orders items {key x y} by nearest neighbour from x y; returns the keys
proc nearest_keys {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best_index 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best_index] key x y
    lappend order $key
    set items [lreplace $items $best_index $best_index]
  }
  return $order
}

# The net that the scan output's buffer leaves may keep the repair buffers
# that led to it. The buffers that now drive nothing are removed, up to the
# first net that has other loads.
proc remove_dangling {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getName] : ""}
    }] ""]
    if {[llength $loads] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      break
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Chain members by position
set chains [dict create]
foreach inst [$block getInsts] {
  set chain [odb::dbIntProperty_find $inst scan_chain]
  if {$chain eq "NULL"} {
    continue
  }
  set position [[odb::dbIntProperty_find $inst scan_position] getValue]
  dict set chains [$chain getValue] $position $inst
}

set links_before 0
set links_after 0
set link_buffers 0
set ::scan_link_limit 20.0
set ::scan_link_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set flops [lmap position [lsort -integer [dict keys $members]] { dict get $members $position }]
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]

  # Leaf groups with their centres
  set groups [dict create]
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} {
      incr links_before
    }
    set previous_leaf $leaf
    dict lappend groups $leaf $inst
  }
  set group_items {}
  dict for {leaf members} $groups {
    set xs [lmap inst $members { lindex [inst_centre $inst $dbu] 0 }]
    set ys [lmap inst $members { lindex [inst_centre $inst $dbu] 1 }]
    lappend group_items [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set box [$scan_in getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # New order: groups by nearest centre, flops within a group by nearest flop
  set order {}
  foreach leaf [nearest_keys $group_items $x $y] {
    set items [lmap inst [dict get $groups $leaf] { list $inst {*}[inst_centre $inst $dbu] }]
    foreach inst [nearest_keys $items $x $y] {
      lappend order $inst
      lassign [inst_centre $inst $dbu] x y
    }
    incr links_after
  }

  # Stitch again
  set previous $head_net
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    [odb::dbIntProperty_find $inst scan_position] setValue $position
    incr position
  }

  # The chain ends at the buffer that drives the scan output at its pin
  set port_buffer [[[$scan_out getNet] getFirstOutput] getInst]
  set buffer_input [$port_buffer findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  remove_dangling $old_net

  # Long links
  # A link's wire loads the output of its flop, which also drives
  # functional logic. The new order leaves links of up to 220 um, and the
  # scan output's link of 130 to 350 um, on such outputs; at the slow
  # corner each um of link slows an SDFHx1 output by about 0.9 ps (90 um
  # made trsp_tag_q[0] 83 ps slower). A link longer than 20 um therefore
  # gets a buffer beside its flop, which drives the scan wire alone.
  set loads [concat [lmap inst [lrange $order 1 end] { $inst findITerm SI }] [list $buffer_input]]
  foreach inst $order load $loads {
    set output [$inst findITerm QN]
    lassign [inst_centre $inst $dbu] x y
    set box [$load getBBox]
    set load_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set load_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($load_x - $x) + abs($load_y - $y) <= $::scan_link_limit} {
      continue
    }
    set name scan_link_buffer_${chain}_[[odb::dbIntProperty_find $inst scan_position] getValue]
    set buffer [odb::dbInst_create $block $::scan_link_master $name]
    set link_net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect [$output getNet]
    [$buffer findITerm Y] connect $link_net
    $load disconnect
    $load connect $link_net
    set flop_box [$inst getBBox]
    $buffer setLocation [$flop_box xMin] [$flop_box yMin]
    $buffer setPlacementStatus PLACED
    incr link_buffers
  }
}

utl::info FLW 404 "scan chains by clock leaf: $links_before links between leaves before, $links_after after"
utl::info FLW 405 "scan links over $::scan_link_limit um: $link_buffers buffered at their flops"
