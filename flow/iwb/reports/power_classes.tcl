# ============================================================================
# power_classes.tcl -- group and class of every leaf instance of a database
# ============================================================================
# Inputs from the environment: ODB, LIB_FILES, SDC and OUT. Run by
# power_classes.py, which adds the power of each class up.
#
# Writes one line per leaf instance, "instance group class", tab separated.
# The groups are those of report_power: macro (a block), clock (every
# output on the clock network, that is, reached by a clock), sequential (a
# register), combinational (any other cell with a Liberty view) and none
# (physical-only cells, without one). The classes are the project's own,
# within each group:
#
#   macro          the macro's master
#   clock          tree buffers (TritonCTS's clkbuf_* and delaybuf_*
#                  cells), tree dummy loads (its clkload* cells), balance
#                  buffers (clock_balance_*), long clock net buffers (the
#                  wire* and max_length* cells of repair_clock_nets), SRAM
#                  branch (sram_clkbuf_*, sram_clk_delay_*, sram_clk_trim_*,
#                  and the macro taps sram_clk_tap_*), cfg_clk delay
#                  (cfg_clk_delay_*), macro clock gates (a clock gate whose
#                  gated clock reaches a macro clock pin, through clock
#                  buffers if any), register clock gates (the other clock
#                  gates) and other clock network
#   sequential     register (split by power_classes.py into its clock pin's
#                  part and the rest)
#   combinational  hold cells by cause (hold_causes.tcl), port buffers (the
#                  buffer that is an input port's one load or drives an
#                  output port alone, as port_buffers.tcl finds them),
#                  data-path buffers (repeaters on the write data into the
#                  data SRAMs' wd_in pins or on their read data from rd_out)
#                  and other combinational
#
# The data SRAMs are the macros of the data buffer, u_data_buf, which hold
# the 512-bit beats. The flow's own clock cells carry the names that
# flow/iwb/cts/post_cts.tcl gives them; a name is matched within its module.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
source $::env(SDC)
source [file join [file dirname [info script]] hold_causes.tcl]

set data_sram_pattern u_data_buf/*

# Name within its module: the part after the last divider that is not
# escaped (TritonCTS names a gated branch's buffers after the net, as in
# clkbuf_0_u_slots\/skid_clk)
proc leaf_name {inst} {
  regsub {^.*[^\\]/} [$inst getName] "" leaf
  return $leaf
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc instance_group {cell inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$cell liberty_cell] eq "NULL"} {
    return none
  }
  set outputs 0
  set clock_outputs 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      incr outputs
      incr clock_outputs [expr {[llength [get_property $pin clocks]] > 0}]
    }
  }
  if {$outputs > 0 && $clock_outputs == $outputs} {
    return clock
  }
  if {[dict exists $::registers [$inst getName]]} {
    return sequential
  }
  return combinational
}

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# A gate is a macro clock gate when its gated clock reaches a macro's clock
# pin, directly or through clock buffers. Every clock pin of a macro counts,
# the register file's write clock too, which all_registers leaves out since
# no output follows it.
set macro_clock_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    dict set macro_clock_pins [[sta::sta_to_db_pin $pin] getName] 1
  }
}

proc drives_macro_clock {gate} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      if {[dict exists $::macro_clock_pins [$iterm getName]]} {
        return 1
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

set port_buffers [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set expected [expr {[$port getIoType] eq "INPUT" ? "input" : "output"}]
  if {($expected eq "input" && [$iterm isInputSignal]) || ($expected eq "output" && [$iterm isOutputSignal])} {
    dict set port_buffers [$inst getName] 1
  }
}

# ----------------------------------------------------------------------------
# Data-path buffers on the 512-bit buses
# ----------------------------------------------------------------------------

# Repeaters back from every wd_in pin and forward from every rd_out pin of
# the data SRAMs, through hold cells and port buffers, which keep their own
# classes
set data_srams 0
set data_path [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $data_sram_pattern [$inst getName]]} {
    continue
  }
  incr data_srams
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[string match {wd_in*} $pin]} {
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
          break
        }
        dict set data_path [[$driver getInst] getName] 1
        set net [[[$driver getInst] findITerm A] getNet]
      }
    } elseif {[string match {rd_out*} $pin]} {
      set queue [list $net]
      while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach load [$current getITerms] {
          if {![$load isInputSignal] || ![is_repeater [$load getInst]]} {
            continue
          }
          set name [[$load getInst] getName]
          if {![dict exists $data_path $name]} {
            dict set data_path $name 1
            set next [[[$load getInst] findITerm Y] getNet]
            if {$next ne "NULL"} {
              lappend queue $next
            }
          }
        }
      }
    }
  }
}
if {$data_srams == 0} {
  error "$::env(ODB): no data SRAM ($data_sram_pattern)"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc clock_class {inst} {
  set name [leaf_name $inst]
  if {[is_clock_gate $inst]} {
    return [expr {[drives_macro_clock $inst] ? "macro clock gates" : "register clock gates"}]
  }
  foreach {pattern class} {
    clock_balance_*  "balance buffers"
    sram_clkbuf_*    "SRAM branch"
    sram_clk_delay_* "SRAM branch"
    sram_clk_trim_*  "SRAM branch"
    sram_clk_tap_*   "SRAM branch"
    cfg_clk_delay_*  "cfg_clk delay"
    clkbuf_*         "tree buffers"
    delaybuf_*       "tree buffers"
    clkload*         "tree dummy loads"
    wire*            "long clock net buffers"
    max_length*      "long clock net buffers"
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return "other clock network"
}

set hold_labels {
  {port input} {port inputs} {scan link} {scan links} {macro input} {macro inputs}
  {register path} {register paths}
}

proc combinational_class {inst} {
  if {[is_hold_cell $inst]} {
    set cause [hold_cause $inst]
    if {[dict exists $::hold_labels $cause]} {
      return "hold cells, [dict get $::hold_labels $cause]"
    }
    return "hold cells, other"
  }
  if {[dict exists $::port_buffers [$inst getName]]} {
    return "port buffers"
  }
  if {[dict exists $::data_path [$inst getName]]} {
    return "data-path buffers"
  }
  return "other combinational"
}

set map [open $::env(OUT) w]
set count 0
foreach cell [get_cells -hierarchical *] {
  set inst [sta::sta_to_db_inst $cell]
  set group [instance_group $cell $inst]
  switch $group {
    macro {
      set class [[$inst getMaster] getName]
    }
    clock {
      set class [clock_class $inst]
    }
    sequential {
      set class register
    }
    combinational {
      set class [combinational_class $inst]
    }
    none {
      set class "physical-only cells"
    }
  }
  puts $map [join [list [string map {\\ ""} [get_full_name $cell]] $group $class] \t]
  incr count
}
close $map
if {$count != [llength [$block getInsts]]} {
  error "$count instances classified of the database's [llength [$block getInsts]]"
}
puts "power classes: $count instances, $data_srams data SRAMs, [dict size $port_buffers] port buffers, [dict size $data_path] repeaters on the data SRAM buses"
