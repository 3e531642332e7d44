# ============================================================================
# func.sdc -- functional mode constraints of iwb
# ============================================================================
# Units: ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# cfg_clk is divided from core_clk outside the block: its rising edges
# coincide with every second core_clk rising edge, so both are timed together.
create_clock -name core_clk -period 1176 -waveform {0 588}  [get_ports core_clk]
create_clock -name cfg_clk  -period 2352 -waveform {0 1176} [get_ports cfg_clk]

# Flow stages add their margin through STAGE_SETUP_MARGIN: 60 ps at
# placement, 30 ps after the clock tree, none after routing. Sign-off reads
# this file without it.
set in_flow [info exists ::env(STAGE_SETUP_MARGIN)]
set stage_margin [expr {$in_flow ? $::env(STAGE_SETUP_MARGIN) : 0}]

# In the flow only, until the tree is built: ideal clocks carry neither the
# tree's skew nor its on-chip variation, which the derates apply to the
# part of the tree that launch and capture do not share. Between placement
# and the tree of a71667b that cost 29 to 51 ps of setup slack (clock
# columns of the stage loss split, 45.3 ps on the mean of its 20 largest
# losses), so placement times with 40 ps more until the tree exists.
set tree_estimate [expr {$in_flow && ![info exists ::clock_tree_built] ? 40 : 0}]

set_clock_uncertainty -setup [expr {35 + $stage_margin + $tree_estimate}] [all_clocks]

# In the flow only, until the tree is built: port budgets count from the
# mean register arrival, and at the fast corner the tree adds to a port
# path's hold need the derates on the whole insertion delay (10% of about
# 260 ps) and the capturing register's lateness against the mean (up to
# half the register spread). On 703ce01's tree that was up to 51 ps on the
# AW channel registers behind m_axi_awready, whose hold cells then came in
# after the tree and cost up to 48 ps of setup there. Placement's hold
# repair of the port paths (flow/iwb/place/post_resize.tcl) therefore sees
# minimum port delays of -55 ps instead of 0.
set port_min_delay [expr {$in_flow && ![info exists ::clock_tree_built] ? -55 : 0}]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clocks reach their ports through separate routes from the divider,
# and the interface allows their edges to differ there by up to 20 ps either
# way. Paths between them carry that skew on top of the uncertainty above,
# which an inter-clock value replaces, so the sum is given.
set port_skew 20
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set_clock_uncertainty -setup [expr {35 + $stage_margin + $tree_estimate + $port_skew}] \
    -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {8 + $port_skew}] \
    -from [get_clocks $launch] -to [get_clocks $capture]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The flow times scan_en and test_mode as ports instead (see below), so that
# its repair also covers the scan enable and test paths.
if {!$in_flow} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Resets come from the synchronizers, not the test bypass
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# In the flow only: no net drives more than 23 loads. Until the global
# route, a net's wire delays are estimated from its placement, and on
# a71667b the global route added a median 3.8 ps to that estimate on nets
# of 16 to 23 loads but 7.6 to 17.3 ps on nets of 24 loads or more (make
# measure-fanout-wires), so design repair splits the larger nets.
if {$in_flow} {
  set_max_fanout 23 [current_design]
}

# On-chip variation derates of the kit
source flow/kit/asap7/derates.sdc

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge  [at_mean_arrival cfg_clk]

# Ingress
set ingress_inputs [get_ports -filter "direction == input" ing_*]
set_input_delay  {*}$core_edge -max 530 $ingress_inputs
set_input_delay  {*}$core_edge -min $port_min_delay $ingress_inputs
set_output_delay {*}$core_edge -max 530 [get_ports ing_ready]
set_output_delay {*}$core_edge -min $port_min_delay [get_ports ing_ready]

# IOMMU translation and invalidation links
set iommu_inputs  [get_ports -filter "direction == input" iommu_*]
set iommu_outputs [get_ports -filter "direction == output" iommu_*]
set_input_delay  {*}$core_edge -max 590 $iommu_inputs
set_input_delay  {*}$core_edge -min $port_min_delay $iommu_inputs
set_output_delay {*}$core_edge -max 590 $iommu_outputs
set_output_delay {*}$core_edge -min $port_min_delay $iommu_outputs

# AXI4 write egress
set axi_inputs  [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay  {*}$core_edge -max 640 $axi_inputs
set_input_delay  {*}$core_edge -min $port_min_delay $axi_inputs
set_output_delay {*}$core_edge -max 640 $axi_outputs
set_output_delay {*}$core_edge -min $port_min_delay $axi_outputs

# AXI4-Lite control on cfg_clk
set control_inputs  [get_ports -filter "direction == input" s_axil_*]
set control_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay  {*}$cfg_edge -max 940 $control_inputs
set_input_delay  {*}$cfg_edge -min $port_min_delay $control_inputs
set_output_delay {*}$cfg_edge -max 940 $control_outputs
set_output_delay {*}$cfg_edge -min $port_min_delay $control_outputs

# Scan chains 0 to 14 are core_clk registers, chain 15 cfg_clk registers.
# Their ports are held to 40% of the core_clk period, as in shift mode.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max 470 $core_scan_inputs
set_input_delay  {*}$core_edge -min $port_min_delay $core_scan_inputs
set_output_delay {*}$core_edge -max 470 $core_scan_outputs
set_output_delay {*}$core_edge -min $port_min_delay $core_scan_outputs
set_input_delay  {*}$cfg_edge  -max 470 [get_ports {scan_in[15]}]
set_input_delay  {*}$cfg_edge  -min $port_min_delay [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_edge  -max 470 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_edge  -min $port_min_delay [get_ports {scan_out[15]}]

# In the flow only: scan enable and test mode change long before a test
# clock edge, so they get the whole core_clk cycle to reach every flop.
if {$in_flow} {
  set_input_delay {*}$core_edge 0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Clock gates before the tree is built
# ----------------------------------------------------------------------------

# In the flow only. With ideal clocks a clock gate's enable is checked at
# its registers' edge, but the gate sits above the local tree that it
# drives, so once the tree is built the check comes earlier by that tree's
# latency. Until then the gate's clock pin carries that latency, and its
# output is set back to zero so that its registers keep the ideal edge.
# The latency was fitted on a balanced tree at the slow corner: 47 ps plus
# 4.9 ps times the square root of the gate's register count (16 registers:
# 67 ps, 577 registers: 165 ps). A gate in front of a macro clock pin drives
# that pin alone, with no tree: its clock pin is early by the gate's own
# delay into the pin, 34 ps at the slow corner. The tree stage clocks every
# macro pin macro_clock_lead ps before the registers that write the macro
# (flow/iwb/cts/post_cts.tcl, macro taps), so that the macros' 50 ps hold
# time on their inputs is met without hold cells; the macro gate's output
# carries that lead, and its clock pin the lead and the gate's delay.
# The stage margin measurement (flow/iwb/reports/endpoint_slack.tcl) sets
# ::stage_slack and reads this file as sign-off does, apart from this model.
set macro_clock_lead 25.0
if {$in_flow || [info exists ::stage_slack]} {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set clock_pin [get_pins [get_full_name $gate]/CLK]
    set gated_pin [get_pins [get_full_name $gate]/GCLK]
    if {[info exists ::clock_tree_built]} {
      unset_clock_latency [list $clock_pin $gated_pin]
    } else {
      set loads [get_pins -of_objects [get_nets -of_objects $gated_pin] -filter "direction == input"]
      if {[llength $loads] == 1 && [string match fake* [get_property [get_cells -of_objects $loads] ref_name]]} {
        set_clock_latency [expr {-(34.0 + $macro_clock_lead)}] $clock_pin
        set_clock_latency [expr {-$macro_clock_lead}] $gated_pin
      } else {
        set_clock_latency [expr {-(47.0 + 4.9 * sqrt([llength $loads]))}] $clock_pin
        set_clock_latency 0 $gated_pin
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset asserts asynchronously and is released through the two-stage
# synchronizer of its own domain, so it has no hold relation to either clock.
# The bound of one period of its domain keeps the port-to-synchronizer path
# short, so both synchronizer stages see the release in the same cycle.
# The reset inputs count from the plain clock edge, not from a register's
# arrival, since the bound below ignores clock latency at both ends: from
# the mean arrival, the launch took the tree's whole insertion delay once the
# tree was built.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk  [get_ports cfg_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2352 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
