# ============================================================================
# vt_repair.tcl -- threshold-voltage swaps that need no routing
# ============================================================================
# Sourced by eco.tcl. The ASAP7 cells of one function and size share their
# footprint and pins across the LVT, RVT and SLVT flavours, so a swap keeps
# every wire. Hold misses are repaired by a slower flavour of a cell on the
# path, where the cell's setup slack allows; slew misses by a faster flavour
# of the net's driver. Times are in the SDC's unit, ps.

# Flavour order, slowest first
set ::vt_order {R L SL}

proc vt_flavour {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# The next flavour of the instance's master, one step slower (-1) or
# faster (+1), or NULL
proc vt_step {inst direction} {
  set parts [vt_flavour [[$inst getMaster] getName]]
  if {$parts eq {}} {
    return NULL
  }
  lassign $parts base flavour
  set index [expr {[lsearch -exact $::vt_order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}[lindex $::vt_order $index]]
}

# Hold: per round, one cell on each missing path becomes slower. The cell
# nearest the endpoint whose output keeps its setup slack above the limit
# is taken.
proc vt_repair_hold {hold_margin setup_limit rounds} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    # A swap frees the timer's paths, so every path's output pins are
    # read, nearest the endpoint first, before the first swap.
    set path_pins {}
    foreach end $ends {
      set pins {}
      foreach point [lreverse [get_property $end points]] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend pins $pin
        }
      }
      lappend path_pins $pins
    }
    set round_swaps 0
    set touched [dict create]
    foreach pins $path_pins {
      foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $touched $name]} {
          break
        }
        set inst [sta::sta_to_db_inst $cell]
        set slower [vt_step $inst -1]
        if {$slower eq "NULL"} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "INF" || $setup < $setup_limit} {
          continue
        }
        $inst swapMaster $slower
        dict set touched $name 1
        incr round_swaps
        break
      }
    }
    utl::info FLW 350 "Vt hold round $round: [llength $ends] endpoints under $hold_margin ps, $round_swaps cells slower"
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}

# Slew: the driver of each net with a pin over its limit becomes faster
proc vt_repair_slew {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set swaps 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set faster [vt_step $inst 1]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr swaps
      }
    }
  }
  utl::info FLW 351 "Vt slew repair: $swaps drivers faster"
  return $swaps
}
