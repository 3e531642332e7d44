# ============================================================================
# scan_swap.tcl -- scan flop swap and clock domain of each flop
# ============================================================================
# Sourced as POST_FLOORPLAN_TCL. Every DFFHQN flop becomes the SDFH flop of
# the same drive and Vt, with the same name and connections, and records its
# clock domain in the property scan_domain. The chains are stitched after
# global placement (scan_stitch.tcl), so the scan inputs and outputs stay
# open until then and do not pull on the placement.

set block [ord::get_db_block]
set db [ord::get_db]

# Clock port that a clock pin's net comes from, through gates and buffers
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} {
      set source [[$driver getInst] findITerm A]
    }
    set net [$source getNet]
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The reset synchronizers (instances of iwb_sync) stay plain flops. Test mode
# takes the resets from the pins, so their outputs are not used in test, and
# a chain through them would end or start on a synchronizer stage.
set swapped 0
set unscanned {}

foreach flop [$block getInsts] {
  set name [$flop getName]
  set master [$flop getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  if {[string match */u_sync/* $name]
      || ![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    lappend unscanned "$name ([$master getName])"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$flop findITerm $pin] getNet]
  }
  set domain [clock_root [dict get $connections CLK]]

  $flop rename ${name}_unscanned
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbStringProperty_create $scan_flop scan_domain $domain
  odb::dbInst_destroy $flop
  incr swapped
}

utl::info FLW 1 "scan: $swapped flops swapped, [llength $unscanned] left off the chains"
foreach entry $unscanned {
  utl::info FLW 2 "scan: off the chains: $entry"
}

# ----------------------------------------------------------------------------
# Chain outputs
# ----------------------------------------------------------------------------

# The RTL ties each scan_out low. The port is opened here, and the tie cell
# and the buffers that only drove it are removed.
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      break
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}
