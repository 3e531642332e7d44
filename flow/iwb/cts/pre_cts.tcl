# ============================================================================
# pre_cts.tcl -- clock wire estimate and SRAM clock pins before CTS
# ============================================================================
# Sourced as PRE_CTS_TCL.

# Clock gates
# The RTL's gate is the kit's smallest, in RVT. At the slow corner its
# delay into a local tree varies with the tree's size by more than the tree
# builder models, which left the groups of small gates 60 ps behind the
# registers' mean. Every gate becomes the LVT cell of twice the drive.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
utl::info FLW 300 "$gate_count clock gates swapped to [$gate_master getName]"

# SRAM clock pins
# The tree builder puts every macro on a separate macro tree, which clocks
# the SRAMs well ahead of the registers that they talk to. Their clock pins
# are taken off the clock net here and joined to the register tree in
# post_cts.tcl.
set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$iterm getName] [$net getName]]
    $iterm disconnect
  }
}

utl::info FLW 301 "[llength $::sram_clock_pins] SRAM clock pins taken off their clock nets"

# Port buffers
# Hold repair after the tree fills the rows behind the input buffers, and
# legalization then pushed them up to 13.6 um from their pins. They are
# fixed where port_buffers.tcl put them, so that detailed placement moves
# their neighbours instead. post_cts.tcl frees a buffer that repair widened
# for its legalization and fixes it again afterwards.
set ::port_buffer_masters [dict create]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
      dict set ::port_buffer_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
}
utl::info FLW 302 "[dict size $::port_buffer_masters] port buffers fixed at their pins"
