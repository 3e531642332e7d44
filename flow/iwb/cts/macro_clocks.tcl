# ============================================================================
# macro_clocks.tcl -- each macro clock pin behind its own gate on the branch
# ============================================================================
# Defines check_macro_clocks, sourced by post_cts.tcl and by the Makefile's
# macro-clocks targets. The sign-off's clocks check leaves macro clock pins
# out of its clock-pin slew limit, so the flow holds them to its own:
# every macro clock pin is driven by a clock gate of the macro gate cell,
# that gate is driven by a leaf buffer of the SRAM clock branch
# (sram_clkbuf_*) with no other clock gate above it, and the pin's
# transition at the given corner is within the bar. Returns the number of pins that fail, after one line for each.

# The first clock gate met on the way from a clock net up to its port, else
# an empty string
proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc check_macro_clocks {corner bar_ps gate_master_name} {
  set block [ord::get_db_block]
  set scene [sta::find_scene $corner]
  set failures 0
  set pins 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      incr pins
      set name [get_full_name $pin]
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL"} {
        utl::warn FLW 330 "$name: no driver"
        incr failures
        continue
      }
      set failed 0
      set gate [$driver getInst]
      set cell [[$gate getMaster] getName]
      if {$cell ne $gate_master_name} {
        utl::warn FLW 331 "$name: driven by [$gate getName] ($cell), not by a $gate_master_name"
        set failed 1
      }
      set clock_input [$gate findITerm CLK]
      set clock_net [expr {$clock_input eq "NULL" ? "NULL" : [$clock_input getNet]}]
      set branch [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
      if {$branch eq "NULL" || ![string match sram_clkbuf_* [[$branch getInst] getName]]} {
        utl::warn FLW 332 "$name: gate [$gate getName] is not driven by the SRAM clock branch"
        set failed 1
      }
      set upper [gate_above $clock_net]
      if {$upper ne ""} {
        utl::warn FLW 336 "$name: gate [$gate getName] is clocked through clock gate $upper"
        set failed 1
      }
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max([$vertex slew_scenes_string rise [list $scene] max 0 3],
                          [$vertex slew_scenes_string fall [list $scene] max 0 3])}]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $bar_ps} {
        utl::warn FLW 333 [format "%s: transition %.1f ps at %s, over %.1f ps" $name $slew $corner $bar_ps]
        set failed 1
      }
      incr failures $failed
    }
  }
  utl::info FLW 334 [format "macro clock pins: %d, %d failing; worst transition %.1f ps at %s (bar %.1f ps)" \
    $pins $failures $worst $corner $bar_ps]
  if {$pins == 0} {
    incr failures
  }
  return $failures
}
