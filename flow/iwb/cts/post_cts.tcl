# ============================================================================
# post_cts.tcl -- SRAM clocks, cfg_clk balance and timing repair after CTS
# ============================================================================
# Sourced as POST_CTS_TCL, after the tree is built and legalized.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Long clock nets
# ----------------------------------------------------------------------------

# The tree builder leaves cfg_clk leaf nets that span up to 150 um, whose far
# registers saw 190 ps of clock slew at the slow corner against sign-off's
# 60 ps at the typical corner. Buffers split every clock net over 60 um,
# ahead of the balancing below.
repair_clock_nets -max_wire_length 60

# ----------------------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------------------

# No register leaf of the ungated tree lies near the data SRAMs, whose
# neighbours are all behind clock gates, so the SRAMs get a branch of their
# own, hung on the root of the register tree (the net that the tree builder
# names after the clock net with _regs). Its loads are the sinks that
# pre_cts.tcl took off the clock net: the clock pins of the gates in front
# of the macro clock pins, each beside its macro; the gates stay on their
# macros. The branch is a binary tree of the kit's clock buffers: sinks
# within 20 um of each other share a leaf buffer, and each pair of nearest nodes is driven from their Manhattan
# midpoint, so that both children of a node see the same wire length. A node
# left without a partner gets a buffer of its own, which keeps every leaf at
# the same depth.
set ::clock_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

# Places a clock buffer at x y that drives loads; returns x y and its input
proc add_clock_buffer {name x y loads {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::clock_master
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf clusters
set clusters {}
foreach entry $::sram_clock_pins {
  set iterm [$block findITerm [lindex $entry 0]]
  lassign [pin_center $iterm] x y
  set joined 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters $index] cluster_x cluster_y members
    if {abs($cluster_x - $x) + abs($cluster_y - $y) < 20.0} {
      lappend members $iterm
      set count [llength $members]
      set cluster_x [expr {$cluster_x + ($x - $cluster_x) / $count}]
      set cluster_y [expr {$cluster_y + ($y - $cluster_y) / $count}]
      lset clusters $index [list $cluster_x $cluster_y $members]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend clusters [list $x $y [list $iterm]]
  }
}

set level 0
set nodes {}
foreach cluster $clusters {
  lassign $cluster x y members
  lappend nodes [add_clock_buffer sram_clkbuf_${level}_[llength $nodes] $x $y $members]
}

# Levels above the leaves
while {[llength $nodes] > 1} {
  incr level
  set pairs {}
  for {set first 0} {$first < [llength $nodes]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $nodes]} {incr second} {
      lassign [lindex $nodes $first] x1 y1
      lassign [lindex $nodes $second] x2 y2
      lappend pairs [list [expr {abs($x1 - $x2) + abs($y1 - $y2)}] $first $second]
    }
  }
  set paired {}
  set parents {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance first second
    if {$first in $paired || $second in $paired} {
      continue
    }
    lappend paired $first $second
    lassign [lindex $nodes $first] x1 y1 input1
    lassign [lindex $nodes $second] x2 y2 input2
    lappend parents [add_clock_buffer sram_clkbuf_${level}_[llength $parents] \
      [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [list $input1 $input2]]
  }
  for {set index 0} {$index < [llength $nodes]} {incr index} {
    if {$index ni $paired} {
      lassign [lindex $nodes $index] x y input
      lappend parents [add_clock_buffer sram_clkbuf_${level}_[llength $parents] $x $y [list $input]]
    }
  }
  set nodes $parents
}

# Branch root beside the register tree's root buffer
set register_root [$block findNet [lindex $::sram_clock_pins 0 1]_regs]
if {$register_root eq "NULL"} {
  utl::error FLW 311 "no register tree root below [lindex $::sram_clock_pins 0 1]"
}
set register_root_box [[[$register_root getFirstOutput] getInst] getBBox]
set sram_root_x [ord::dbu_to_microns [$register_root_box xMin]]
set sram_root_y [ord::dbu_to_microns [$register_root_box yMin]]
lassign [lindex $nodes 0] top_x top_y top_input
set sram_root [add_clock_buffer sram_clkbuf_root $sram_root_x $sram_root_y [list $top_input]]
[lindex $sram_root 2] connect $register_root
set sram_root_output [[$block findInst sram_clkbuf_root] findITerm Y]
utl::info FLW 312 [format "SRAM clock branch: %d sinks for %d macro clock pins, %d leaves, %d levels, top at (%.1f, %.1f), root on %s" \
  [llength $::sram_clock_pins] [llength $::sram_macro_pins] [llength $clusters] [expr {$level + 2}] $top_x $top_y \
  [$register_root getName]]
foreach entry $::sram_clock_pins {
  set iterm [$block findITerm [lindex $entry 0]]
  utl::info FLW 319 "SRAM clock branch sink [lindex $entry 0] on [[$iterm getNet] getName]"
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# The SDC places port budgets at the registers' mean clock arrival once
# clock_tree_built is set. It is read again after the cfg_clk balance below,
# which moves that clock's mean.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set ::macro_clock_lead $macro_clock_lead
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock arrivals and delay chains
# ----------------------------------------------------------------------------

set ::balance_corner [lindex $::env(CORNERS) 0]
set ::delay_cell [lindex $::env(CTS_BUF_LIST) 0]

# Clock arrival in ps at a pin, midway between early and late. The timer
# fills in arrivals only when asked for slack.
proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrival [dict values [::clock_arrival::at_vertex $vertex rise]]
  expr {1e12 * [dict get [lindex $arrival 0] $corner]}
}

proc mean_pin_arrival {pins corner} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [pin_arrival $name $corner]}]
  }
  expr {$sum / [llength $pins]}
}

# Inserts clock buffers after a driver at x y until the gap that
# gap_command returns in ps is less than half a buffer's delay. The first
# buffer measures the delay of one; each later round inserts as many as the
# remaining gap asks for.
proc delay_chain {driver prefix x y gap_command} {
  set gap [uplevel #0 $gap_command]
  set step $gap
  set stages 0
  while {$stages < 40} {
    set count [expr {$stages == 0 ? ($gap > 0) : int(floor($gap / $step + 0.5))}]
    if {$count < 1} {
      break
    }
    for {set index 0} {$index < $count} {incr index} {
      incr stages
      insert_buffer -buffer_cell $::delay_cell -net [[$driver getNet] getName] -location [list $x $y] \
        -buffer_name ${prefix}_$stages -net_name ${prefix}_$stages
    }
    estimate_parasitics -placement
    set remaining [uplevel #0 $gap_command]
    set step [expr {($gap - $remaining) / $count}]
    set gap $remaining
    if {$step <= 0} {
      break
    }
  }
  utl::info FLW 313 [format "%s: %d %s, %.1f ps left" $prefix $stages $::delay_cell $gap]
}

# ----------------------------------------------------------------------------
# Clock arrival balance
# ----------------------------------------------------------------------------

# The tree builder balances the branches behind the 77 clock gates and the
# free register tree only coarsely: on the placed design the register
# arrivals spread over about 105 ps, while the registers of any one leaf
# net lie within 8 ps of each other. Each clock is therefore balanced up to
# its latest register by clock buffers in front of tree nodes. A node is a
# clock buffer or a clock gate, and the delay that it can take is the gap
# between the latest register below it and the target; nodes are visited
# from the root down, so a delay shared by a whole branch is inserted once,
# at the branch's top. A buffer put in front of a node drives only that
# node's clock input, which keeps the leaf slews as the tree builder left
# them and gives steps of about one buffer delay. Delaying a gate also
# moves its enable check later, towards its registers.

# Clock input of a tree node: a clock buffer, a clock gate or a register
proc clock_input {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return NULL
  }
  set name [$master getName]
  if {[string match BUF* $name] || [string match INV* $name]} {
    return [$inst findITerm A]
  }
  return [$inst findITerm CLK]
}

# Register arrivals below each node, and each node's parent, for one clock.
# Registers are nodes too, for the few that share a net with clock buffers.
proc clock_nodes {clock corner} {
  set nodes [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [pin_arrival [get_full_name $pin] $corner]
    set child [$inst getName]
    dict set nodes $child [dict create latest $arrival parent "" children {}]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input [clock_input $inst]
      if {$input eq "NULL"} {
        break
      }
      set name [$inst getName]
      if {![dict exists $nodes $name]} {
        dict set nodes $name [dict create latest $arrival parent "" children {}]
      } elseif {$arrival > [dict get $nodes $name latest]} {
        dict set nodes $name latest $arrival
      }
      if {[lsearch -exact [dict get $nodes $name children] $child] < 0} {
        dict with nodes $name {
          lappend children $child
        }
        dict set nodes $child parent $name
      }
      set child $name
      set net [$input getNet]
    }
  }
  return $nodes
}

# Inserts count clock buffers in front of a node's clock input
proc delay_node {name count} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [clock_input $inst]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  for {set index 0} {$index < $count} {incr index} {
    set tree_net [$input getNet]
    set input [lindex [add_clock_buffer clock_balance_$::balance_buffers $x $y [list $input] $::balance_master] 2]
    $input connect $tree_net
    incr ::balance_buffers
  }
}

# A clock buffer or gate, which may take a delay in front of it; a register
# does not, since a buffer for one clock pin costs more power than the few
# picoseconds that it gains
proc tree_node {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  expr {[regexp {^(BUF|INV|ICG)} [$master getName]] == 1}
}

# One pass from the root down: returns {node count latest} of each node delayed
proc balance_clock {clock corner target step} {
  set nodes [clock_nodes $clock $corner]
  set delayed {}
  set queue {}
  dict for {name node} $nodes {
    if {[dict get $node parent] eq ""} {
      lappend queue [list $name 0.0]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry name shift
    set latest [dict get $nodes $name latest]
    set gap [expr {$target - $latest - $shift}]
    set count [expr {int(floor($gap / $step + 0.2))}]
    if {$count > 0 && [tree_node $name]} {
      delay_node $name $count
      set shift [expr {$shift + $count * $step}]
      lappend delayed [list $name $count $latest]
    }
    foreach child [dict get $nodes $name children] {
      lappend queue [list $child $shift]
    }
  }
  return $delayed
}

proc clock_spread {clock corner} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    lappend times [pin_arrival [get_full_name $pin] $corner]
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# The first round assumes a long step, so that it stays short of the
# target; the later rounds use the step measured on the nodes delayed so
# far. Only the leading node of each delayed branch is measured, as the
# latest register below it. The buffer is the kit's small clock buffer,
# since it drives one clock input.
#
# The rounds stop once the registers' spread is within 40 ps at the slow
# corner, 10 ps inside the routed skew goal of 50 ps. On the first run with
# gated macros, rounds 3 and 4 went on to the latest register with a
# step of 25 ps and put 1,262 buffers in front of single nodes, for 3 ps
# less spread (39.0 to 35.7 ps).
set ::balance_skew_ps 40.0
set ::balance_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set ::balance_buffers 0
foreach clock {core_clk cfg_clk} {
  lassign [clock_spread $clock $::balance_corner] earliest target
  set step 30.0
  set spread [expr {$target - $earliest}]
  for {set round 1} {$round <= 4 && $spread > $::balance_skew_ps} {incr round} {
    set delayed [balance_clock $clock $::balance_corner $target $step]
    estimate_parasitics -placement
    if {[llength $delayed] == 0} {
      break
    }
    set nodes [clock_nodes $clock $::balance_corner]
    set added 0.0
    set count 0
    foreach entry $delayed {
      lassign $entry name buffers before
      set added [expr {$added + [dict get $nodes $name latest] - $before}]
      incr count $buffers
    }
    set step [expr {max(5.0, $added / $count)}]
    lassign [clock_spread $clock $::balance_corner] low high
    set spread [expr {$high - $low}]
    utl::info FLW 316 [format "%s balance round %d: %d buffers at %d nodes, %.1f ps each; registers %.1f to %.1f ps (were %.1f to %.1f)" \
      $clock $round $count [llength $delayed] $step $low $high $earliest $target]
  }
}

# Trial rounds
# The rounds above count buffers with one mean step, and a buffer's delay
# differs from node to node: 54 ps in front of the upper branches, about
# 20 ps in front of a leaf. When the mean step leaves the spread above the
# stop, each round puts one buffer in front of the top node of every branch
# that lies at least trial_gap_ps before the latest register, measures, and
# takes the buffer out again where it made that node later than the latest
# register by more than trial_over_ps. A node that lost its buffer is not
# tried again, and its children are tried in its place. A register that
# shares its clock net with tree buffers is a node with no node below it
# to take the delay; it gets a buffer of its own once it is at least
# trial_register_gap_ps early, about one buffer's delay in front of a
# single clock pin. On the placement of a5d42fb one such register stayed
# 92 ps before the latest and held the spread there. Every round aims at
# the latest register before the first: aimed at the latest of each round,
# the rounds of de77ff0 moved it up by 4 ps a round and kept 800 buffers
# in seven rounds for no less spread. The rounds go on
# until the registers lie within trial_skew_ps: port budgets sit on the
# registers' mean arrival, so a register that is early against the mean
# loses that much setup on its port paths. On the run that stopped at the
# 40 ps of the rounds above, the AW channel registers behind m_axi_awready
# were 37 ps before the mean and lost up to 125 ps of setup from placement
# to the tree.
proc remove_clock_buffer {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input [$buffer findITerm A]
  set output_net [[$buffer findITerm Y] getNet]
  set tree_net [$input getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $tree_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

proc trial_round {clock corner target rejected_name} {
  upvar #0 $rejected_name rejected
  set nodes [clock_nodes $clock $corner]
  set tried {}
  set queue {}
  dict for {name node} $nodes {
    if {[dict get $node parent] eq ""} {
      lappend queue $name
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set gap [expr {$target - [dict get $nodes $name latest]}]
    if {$gap >= $::trial_gap_ps && ![dict exists $rejected $name]
        && ([tree_node $name] || $gap >= $::trial_register_gap_ps)} {
      set buffer clock_balance_$::balance_buffers
      delay_node $name 1
      lappend tried [list $name $buffer [dict get $nodes $name latest]]
      continue
    }
    foreach child [dict get $nodes $name children] {
      lappend queue $child
    }
  }
  if {[llength $tried] == 0} {
    return {0 0}
  }
  estimate_parasitics -placement
  set after [clock_nodes $clock $corner]
  set kept 0
  set removed 0
  foreach entry $tried {
    lassign $entry name buffer before
    if {[dict get $after $name latest] > $target + $::trial_over_ps} {
      remove_clock_buffer $buffer
      dict set rejected $name 1
      incr removed
    } else {
      incr kept
    }
  }
  if {$removed > 0} {
    estimate_parasitics -placement
  }
  list $kept $removed
}

set ::trial_gap_ps 12.0
set ::trial_over_ps 4.0
set ::trial_skew_ps 24.0
set ::trial_register_gap_ps 24.0
set ::trial_removed 0
foreach clock {core_clk cfg_clk} {
  lassign [clock_spread $clock $::balance_corner] low target
  set high $target
  set ::trial_rejected [dict create]
  for {set round 1} {$round <= 12 && $high - $low > $::trial_skew_ps} {incr round} {
    lassign [trial_round $clock $::balance_corner $target ::trial_rejected] kept removed
    incr ::trial_removed $removed
    lassign [clock_spread $clock $::balance_corner] low high
    utl::info FLW 323 [format "%s trial round %d: %d buffers kept, %d taken out; registers %.1f to %.1f ps" \
      $clock $round $kept $removed $low $high]
    if {$kept == 0 && $removed == 0} {
      break
    }
  }
}
utl::info FLW 317 "[expr {$::balance_buffers - $::trial_removed}] clock buffers inserted for balance"

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scan scan_order.tcl]

# The chains' new nets are repaired as placement repaired the chains as
# stitched then: the long links' buffers are sized and their wires split.
estimate_parasitics -placement
repair_design_helper

# ----------------------------------------------------------------------------
# SRAM branch and cfg_clk delays
# ----------------------------------------------------------------------------

# The branch is balanced on the macro clock pins, behind their gates
set ::sram_pin_names $::sram_macro_pins

# Leaf trim
# The branch's leaves have equal depth but not equal wire: on the first run
# with gated macros the metadata and tag macros were clocked 17 to 23 ps
# before the data macros at the slow corner, and the metadata write data
# were the worst setup endpoints after the tree. Each leaf whose macro
# pins are early against the latest leaf by more than half a step gets
# clock buffers of the kit's small size in front of its input, as the
# register balance does; the chain below then moves the whole branch to
# the registers' mean.
set sram_leaves [dict create]
foreach name $::sram_pin_names {
  set gate [[[[$block findITerm $name] getNet] getFirstOutput] getInst]
  set leaf [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  dict lappend sram_leaves [$leaf getName] $name
}
set trim_step 30.0
set trim_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set leaf_means [dict map {leaf pins} $sram_leaves {
    mean_pin_arrival $pins $::balance_corner
  }]
  set latest [tcl::mathfunc::max {*}[dict values $leaf_means]]
  set trimmed {}
  dict for {leaf mean} $leaf_means {
    set count [expr {int(floor(($latest - $mean) / $trim_step + 0.5))}]
    if {$count < 1} {
      continue
    }
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    set box [$inst getBBox]
    for {set index 0} {$index < $count} {incr index} {
      set tree_net [$input getNet]
      set input [lindex [add_clock_buffer sram_clk_trim_$trim_buffers \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [list $input] $::balance_master] 2]
      $input connect $tree_net
      incr trim_buffers
    }
    lappend trimmed [list $leaf $count [expr {$latest - $mean}]]
  }
  if {[llength $trimmed] == 0} {
    break
  }
  estimate_parasitics -placement
  set added 0.0
  set count 0
  foreach entry $trimmed {
    lassign $entry leaf buffers gap
    set after [mean_pin_arrival [dict get $sram_leaves $leaf] $::balance_corner]
    set added [expr {$added + $after - ($latest - $gap)}]
    incr count $buffers
  }
  set trim_step [expr {max(5.0, $added / $count)}]
  utl::info FLW 315 [format "SRAM leaf trim round %d: %d buffers at %d leaves, %.1f ps each" \
    $round $count [llength $trimmed] $trim_step]
}
set leaf_means [dict map {leaf pins} $sram_leaves {
  mean_pin_arrival $pins $::balance_corner
}]
utl::info FLW 315 [format "SRAM leaf trim: %d buffers; leaf means %.1f to %.1f ps" $trim_buffers \
  [tcl::mathfunc::min {*}[dict values $leaf_means]] [tcl::mathfunc::max {*}[dict values $leaf_means]]]

# Hang point
# Hung on the register tree's root, the branch reaches the SRAMs later than
# the registers' mean. It moves up the trunk above that root, to the first
# net that is early by at least that excess, and the chain below makes up
# the rest.
set late [expr {[mean_pin_arrival $::sram_pin_names $::balance_corner]
                - [mean_clock_arrival core_clk $::balance_corner]}]
set hang $register_root
set hang_driver [$register_root getFirstOutput]
set limit [expr {[pin_arrival [$hang_driver getName] $::balance_corner] - $late}]
while {$late > 0} {
  set input [[$hang_driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    break
  }
  set hang [$input getNet]
  set hang_driver [$hang getFirstOutput]
  if {$hang_driver eq "NULL" || [pin_arrival [$hang_driver getName] $::balance_corner] <= $limit} {
    break
  }
}
if {$hang ne $register_root} {
  set hang_box [expr {$hang_driver eq "NULL" ? [[lindex [$hang getBTerms] 0] getBBox] : [[$hang_driver getInst] getBBox]}]
  set sram_root_x [ord::dbu_to_microns [$hang_box xMin]]
  set sram_root_y [ord::dbu_to_microns [$hang_box yMin]]
  set root_instance [$block findInst sram_clkbuf_root]
  $root_instance setLocation [ord::microns_to_dbu $sram_root_x] [ord::microns_to_dbu $sram_root_y]
  [lindex $sram_root 2] connect $hang
  estimate_parasitics -placement
}
utl::info FLW 314 [format "SRAM clock branch on %s, %.1f ps later than the registers on %s" \
  [$hang getName] $late [$register_root getName]]

# The SRAMs are clocked macro_clock_lead (constraints/func.sdc) before the
# registers' mean arrival at the slow corner; the taps below move each leaf
# to that lead against its own macros' launching registers.
delay_chain $sram_root_output sram_clk_delay $sram_root_x $sram_root_y {
  expr {[mean_clock_arrival core_clk $::balance_corner] - $::macro_clock_lead
        - [mean_pin_arrival $::sram_pin_names $::balance_corner]}
}

# ----------------------------------------------------------------------------
# Macro taps
# ----------------------------------------------------------------------------

# The SRAM branch leaves the register tree near its root and shares only
# the first 50 ps (FF) of clock path with the registers that write the
# macros, so the 5% derates act on about 200 ps of each side. With the
# macros' 50 ps hold time, the metadata macros' write data then needed
# 35 ps of hold delay at FF, whose cells took up to 266 ps of setup at SS.
# A leaf whose macros are written mostly (tap_share) by registers below one
# clock buffer well down the tree (tap_depth of their mean depth) is driven
# from that buffer's net instead, through a buffer beside it, and its macro
# pins are set tap_lead_ps before those registers' mean. The deepest buffer
# from which the macros can still make the lead is tried first, judged by
# the leaf's present delay to its macro pins; where they arrive too late,
# that delay is measured again and the next buffer up is tried.
set ::tap_share 0.75
set ::tap_depth 0.6
set ::tap_lead_ps $::macro_clock_lead
set ::tap_slack_ps 8.0
set ::tap_buffer_ps 20.0

# Clock arrival in ps at a pin object, as pin_arrival
proc object_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set arrival [dict values [::clock_arrival::at_vertex $vertex rise]]
  expr {1e12 * [dict get [lindex $arrival 0] $corner]}
}

proc mean_object_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [object_arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins]}
}

# Clock pins of the standard-cell registers that launch into macros, by name
proc launch_clock_pins {macros} {
  set pins [dict create]
  foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction==input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
        set inst [sta::sta_to_db_inst $start]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach clock_pin [get_pins -of_objects $start -filter "is_clock==1"] {
          dict set pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return $pins
}

# Clock buffers of the ungated tree above a clock pin, nearest first. The
# buffers below a clock gate carry its gated clock and are left out: a
# macro leaf hung there would be clocked only when that gate is enabled.
proc clock_buffers_above {pin} {
  set buffers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [clock_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set buffers {}
    } elseif {[string match BUF* $master]} {
      lappend buffers $inst
    }
    set net [$input getNet]
  }
  return $buffers
}

# A tap lies up to 200 um from its leaf. One buffer beside the tap would
# drive that whole wire: on run f5020b4 a tap buffer drove 150 um to its
# leaf, whose input saw 337 ps of transition at sign-off against 320 ps.
# The wire from the tap to the leaf is therefore split, as the tree's other
# clock nets are (repair_clock_nets above), into tap_wire_um pieces, each
# driven by a clock buffer on the straight line between tap and leaf.
set ::tap_wire_um 60.0

proc tap_pieces {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  expr {max(1, int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / $::tap_wire_um)))}
}

# Places the tap buffer at from and its repeaters towards to, the last of
# them driving load; returns the instance names, tap buffer first, and
# leaves the tap buffer's input unconnected
proc add_tap_chain {name from to load} {
  lassign $from x1 y1
  lassign $to x2 y2
  set pieces [tap_pieces $from $to]
  set names {}
  set input $load
  for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
    set fraction [expr {double($piece) / $pieces}]
    set input [lindex [add_clock_buffer ${name}_wire_$piece \
      [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}] [list $input]] 2]
    set names [linsert $names 0 ${name}_wire_$piece]
  }
  add_clock_buffer $name $x1 $y1 [list $input]
  linsert $names 0 $name
}

proc remove_tap_chain {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc inst_origin {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
}

set tap_count 0
dict for {leaf pins} $sram_leaves {
  set macros [lsort -unique [lmap name $pins {file dirname $name}]]
  set launch [launch_clock_pins $macros]
  set register_count [dict size $launch]
  if {$register_count == 0} {
    continue
  }

  # Buffers above tap_share of the launching registers, deepest first
  set counts [dict create]
  set heights [dict create]
  set above [dict create]
  set depth 0
  dict for {name clock_pin} $launch {
    set buffers [clock_buffers_above $clock_pin]
    dict set above $name $buffers
    set height [llength $buffers]
    incr depth $height
    foreach buffer $buffers {
      dict incr counts $buffer
      dict set heights $buffer $height
      incr height -1
    }
  }
  set depth [expr {double($depth) / $register_count}]
  set candidates {}
  dict for {buffer count} $counts {
    set height [dict get $heights $buffer]
    if {$count >= $::tap_share * $register_count && $height >= $::tap_depth * $depth} {
      lappend candidates [list $height $buffer]
    }
  }
  set candidates [lsort -integer -decreasing -index 0 $candidates]

  # The leaf moves with its trim buffers
  set leaf_inst [$block findInst $leaf]
  set head $leaf_inst
  while {1} {
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sram_clk_trim_* [[$driver getInst] getName]]} {
      break
    }
    set head [$driver getInst]
  }
  set leaf_input [$head findITerm A]
  set branch_net [$leaf_input getNet]
  set before [mean_pin_arrival $pins $::balance_corner]
  set leaf_delay [expr {$before - [pin_arrival [$head getName]/A $::balance_corner] + $::tap_buffer_ps}]
  set ::tap_macro_pins $pins
  set tapped ""
  set tries 0
  foreach candidate $candidates {
    lassign $candidate height tap
    if {[catch {pin_arrival [$tap getName]/Y $::balance_corner} tap_arrival]} {
      continue
    }
    set ::tap_registers {}
    dict for {name buffers} $above {
      if {$tap in $buffers} {
        lappend ::tap_registers [dict get $launch $name]
      }
    }
    set registers [mean_object_arrival $::tap_registers $::balance_corner]
    set limit [expr {$registers - $::tap_lead_ps + $::tap_slack_ps}]
    set pieces [tap_pieces [inst_origin $tap] [inst_origin $head]]
    if {$tap_arrival + $leaf_delay + ($pieces - 1) * $::tap_buffer_ps > $limit} {
      continue
    }
    set tap_name sram_clk_tap_$tap_count
    incr tap_count
    incr tries
    $leaf_input disconnect
    set chain [add_tap_chain $tap_name [inst_origin $tap] [inst_origin $head] $leaf_input]
    set tap_buffer [$block findInst $tap_name]
    set leaf_driver [$block findInst [lindex $chain end]]
    [$tap_buffer findITerm A] connect [[$tap findITerm Y] getNet]
    estimate_parasitics -placement
    set macro_mean [mean_pin_arrival $pins $::balance_corner]
    set registers [mean_object_arrival $::tap_registers $::balance_corner]
    if {$macro_mean <= $registers - $::tap_lead_ps + $::tap_slack_ps} {
      set tapped $tap
      break
    }
    set leaf_delay [expr {$macro_mean - [pin_arrival [$tap getName]/Y $::balance_corner]
                          - ($pieces - 1) * $::tap_buffer_ps}]
    utl::info FLW 326 [format "macro tap: leaf %s on %s, macro pins %.1f ps against %.1f ps of %d registers, given up" \
      $leaf [$tap getName] $macro_mean $registers [llength $::tap_registers]]
    $leaf_input disconnect
    remove_tap_chain $chain
    $leaf_input connect $branch_net
    estimate_parasitics -placement
  }
  if {$tapped eq ""} {
    utl::info FLW 325 [format "macro tap: leaf %s stays on the SRAM branch (%d launching registers, %d buffers tried)" \
      $leaf $register_count $tries]
    continue
  }

  # The chain's first buffer adds 15 to 25 ps, so a smaller gap is left
  set ::tap_gap_command {
    expr {[mean_object_arrival $::tap_registers $::balance_corner] - $::tap_lead_ps
          - [mean_pin_arrival $::tap_macro_pins $::balance_corner]}
  }
  if {[uplevel #0 $::tap_gap_command] >= 12.0} {
    set leaf_box [$leaf_inst getBBox]
    delay_chain [$leaf_driver findITerm Y] ${tap_name}_delay \
      [ord::dbu_to_microns [$leaf_box xMin]] [ord::dbu_to_microns [$leaf_box yMin]] $::tap_gap_command
  }
  utl::info FLW 325 [format "macro tap: leaf %s on %s, %d levels down of %.1f, %d of %d launching registers below it at %.1f ps; macro pins %.1f ps, were %.1f ps" \
    $leaf [$tapped getName] $height $depth [llength $::tap_registers] $register_count \
    [mean_object_arrival $::tap_registers $::balance_corner] [mean_pin_arrival $pins $::balance_corner] $before]
}

# Branch buffers left without a load by the taps
set removed_buffers 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^sram_clk(buf|_delay|_trim)_} [$inst getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} {
      continue
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    incr removed_buffers
    set found 1
  }
}
estimate_parasitics -placement
utl::info FLW 327 "macro taps: $tap_count tried, $removed_buffers SRAM branch buffers left without a load removed"

# cfg_clk registers exchange data with core_clk registers in every cycle of
# cfg_clk, so its small tree is delayed at its root buffer until its mean
# arrival meets that of core_clk.
set cfg_port [$block findBTerm [get_full_name [get_property [get_clocks cfg_clk] sources]]]
set cfg_root_box [[[lindex [[$cfg_port getNet] getITerms] 0] getInst] getBBox]
delay_chain $cfg_port cfg_clk_delay \
  [ord::dbu_to_microns [$cfg_root_box xMin]] [ord::dbu_to_microns [$cfg_root_box yMin]] {
  expr {[mean_clock_arrival core_clk $::balance_corner]
        - [mean_clock_arrival cfg_clk $::balance_corner]}
}

source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair, setup then hold, at both corners
# ----------------------------------------------------------------------------

repair_timing_helper -setup

# The delay cells are freed for hold repair alone, which takes the kit's
# hold estimate of the wires. Repair inserts the freed cell of the best
# delay per area, the largest: an HB4xp67 adds 38 to 60 ps at FF and 72 to
# 180 ps at SS, which on afe2576 took 150 to 266 ps of setup from SRAM write
# data and port paths that needed 10 to 35 ps of hold. Only the narrowest
# cell of the kit's list is freed, about 16 ps at FF and 28 ps at SS, so
# that a path gets close to the delay that it needs.
set hold_cell [lindex [lsort -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
}}} $::env(HOLD_CELLS)] 0]
utl::info FLW 324 "hold repair with $hold_cell alone"
set_wire_rc {*}$::kit_hold_wire_rc
estimate_parasitics -placement
unset_dont_use $hold_cell
repair_timing_helper -hold
set_dont_use $hold_cell
set_wire_rc {*}$::kit_setup_wire_rc

# Port buffers that repair resized are legalized with the rest
set resized_port_buffers {}
dict for {name master} $::port_buffer_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    lappend resized_port_buffers $inst
  }
}
utl::info FLW 318 "[llength $resized_port_buffers] port buffers resized by repair, legalized again"

detailed_placement
foreach inst $resized_port_buffers {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each macro clock pin must be driven by its own x8 gate, hung on the SRAM
# branch, with a transition of at most 60 ps at the slow corner (sign-off
# leaves macro clock pins out of its 60 ps bar at the typical corner).
source [file join [file dirname [info script]] macro_clocks.tcl]
if {[check_macro_clocks [lindex $::env(CORNERS) 0] 60.0 ICGx8DC_ASAP7_75t_L] > 0} {
  utl::error FLW 335 "macro clock pins fail their gate, branch or transition check (FLW-330 to FLW-333, FLW-336)"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  utl::info FLW 320 [format "%s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
    $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -group_path_count 20 \
  -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/4_cts_setup_endpoints.txt
report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] -group_path_count 20 \
  -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/4_cts_hold_endpoints.txt
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_worst_path.txt

set clock_report $::env(REPORTS_DIR)/4_cts_clock.txt
source [file join [file dirname [info script]] .. reports clock_report.tcl]
