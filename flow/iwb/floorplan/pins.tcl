# ============================================================================
# pins.tcl -- iwb pins by interface and edge
# ============================================================================

set block [ord::get_db_block]

# Outline
# The notch's inner corner is the one die vertex inside the bounding box.
set die [$block getDieArea]
set die_left   [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right  [ord::dbu_to_microns [$die xMax]]
set die_top    [ord::dbu_to_microns [$die yMax]]
set core_left  [ord::dbu_to_microns [[$block getCoreArea] xMin]]

set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax]
      && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch_x [ord::dbu_to_microns [$point getX]]
    set notch_y [ord::dbu_to_microns [$point getY]]
  }
}

# Places pins in order along one die edge, spread evenly over the tracks of
# the layer between from and to. The edge is named by the side of the block
# that it faces; a pin lies inside the die against that edge.
proc place_pin_row {pins layer_name facing edge from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length 0.240

  if {$facing in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set low  [ord::microns_to_dbu $from]
  set high [ord::microns_to_dbu $to]
  set usable [lmap track $tracks {
    if {$track < $low || $track > $high} continue
    set track
  }]

  set count [llength $pins]
  set step [expr {[llength $usable] / $count}]
  if {$step < 1} {
    utl::error FLW 101 "$count pins do not fit on $layer_name between $from and $to um"
  }
  set first [expr {([llength $usable] - $step * ($count - 1)) / 2}]

  set inset [expr {$length / 2}]
  foreach pin $pins {
    set track [ord::dbu_to_microns [lindex $usable $first]]
    incr first $step
    switch $facing {
      west  { set location [list [expr {$edge + $inset}] $track]; set size [list $length $width] }
      east  { set location [list [expr {$edge - $inset}] $track]; set size [list $length $width] }
      south { set location [list $track [expr {$edge + $inset}]]; set size [list $width $length] }
      north { set location [list $track [expr {$edge - $inset}]]; set size [list $width $length] }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size
  }
}

# Returns the bits of a bus port, or the port itself, in ascending order
proc port_bits {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -dictionary $names
}

# Corners and bands
# As in macros.tcl, the four slice columns of the data buffer share the
# width west of the ingress band, and their two tiers hang from the north
# band; the south band lies below them.
set corner 2.0
set ingress_band 12.0
set north_band 10.0
set data_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set south_band_top [expr {$core_top - $north_band - 2 * $data_height}]
set column_width [expr {($notch_x - $ingress_band - $core_left) / 4.0}]

# ----------------------------------------------------------------------------
# Notch west edge: ingress data and handshake
# ----------------------------------------------------------------------------

# Handshake next to the inner corner, near the ingress control; the data bits
# above it, beside the ingress registers that write the upper tier.
set handshake [list ing_valid ing_ready ing_sop ing_eop]
set handshake_top [expr {$notch_y + $corner + 3.0}]
place_pin_row $handshake M4 east $notch_x [expr {$notch_y + $corner}] $handshake_top
place_pin_row [port_bits ing_data*] M4 east $notch_x $handshake_top [expr {$die_top - $corner}]

# ----------------------------------------------------------------------------
# Notch south edge: ingress header
# ----------------------------------------------------------------------------

# DW address, DW length, byte enables and domain feed the stream lookup and
# slot allocation below; the east end stays clear over the tag macros.
set header [concat [port_bits ing_dw_addr*] [port_bits ing_dw_len*] [port_bits ing_first_be*] \
  [port_bits ing_last_be*] [port_bits ing_domain*]]
place_pin_row $header M5 north $notch_y [expr {$notch_x + $corner}] [expr {$notch_x + 0.6 * ($die_right - $notch_x)}]

# ----------------------------------------------------------------------------
# South edge: AXI4 write egress
# ----------------------------------------------------------------------------

# W data and strobes of each 128-bit slice under that slice's column and its
# bank read mux
for {set slice 0} {$slice < 4} {incr slice} {
  set data {}
  for {set bit [expr {128 * $slice}]} {$bit < 128 * ($slice + 1)} {incr bit} {
    lappend data "m_axi_wdata\[$bit\]"
  }
  for {set bit [expr {16 * $slice}]} {$bit < 16 * ($slice + 1)} {incr bit} {
    lappend data "m_axi_wstrb\[$bit\]"
  }
  set from [expr {$core_left + $column_width * $slice + 0.5}]
  set to   [expr {$core_left + $column_width * ($slice + 1) - 0.5}]
  place_pin_row $data M5 south $die_bottom $from $to
}

# W handshake at the east end of the read mux, then AW and B under the
# egress logic of region B
set w_control [list m_axi_wvalid m_axi_wready m_axi_wlast]
set region_b [expr {$notch_x - $ingress_band}]
place_pin_row $w_control M5 south $die_bottom [expr {$region_b - 0.5}] [expr {$region_b + 0.7}]

set write_address [concat m_axi_awvalid m_axi_awready [port_bits m_axi_awaddr*] [port_bits m_axi_awlen*] \
  [port_bits m_axi_awsize*] [port_bits m_axi_awburst*] [port_bits m_axi_awcache*] \
  [port_bits m_axi_awprot*] [port_bits m_axi_awuser*]]
set write_response [concat m_axi_bvalid m_axi_bready [port_bits m_axi_bresp*]]
set aw_to [expr {$region_b + 0.55 * ($die_right - $region_b)}]
place_pin_row $write_address M5 south $die_bottom [expr {$region_b + 1.0}] $aw_to
place_pin_row $write_response M5 south $die_bottom $aw_to [expr {$aw_to + 4.0}]

# ----------------------------------------------------------------------------
# West edge: IOMMU links
# ----------------------------------------------------------------------------

# Both links face the south band, where their registers start the way east
# to the stream table and the invalidation unit in region B. Translation
# above invalidation, each with a share of the edge by its pin count.
set translation [concat [port_bits iommu_treq_*] [port_bits iommu_trsp_*]]
set invalidation [concat [port_bits iommu_inv_*] [port_bits iommu_invc_*]]
set west_from [expr {$die_bottom + $corner}]
set west_to   [expr {$south_band_top - $corner}]
set west_split [expr {$west_from + ($west_to - $west_from) * [llength $invalidation] \
  / ([llength $invalidation] + [llength $translation])}]
place_pin_row $invalidation M4 west $die_left $west_from $west_split
place_pin_row $translation  M4 west $die_left $west_split $west_to

# ----------------------------------------------------------------------------
# North edge: AXI4-Lite, test, resets and clocks
# ----------------------------------------------------------------------------

# The clocks sit at the middle of the block's width, so that the longest
# route from them to a register is about equal to the east and to the west.
set middle [expr {($die_left + $die_right) / 2.0}]
place_pin_row [list cfg_clk core_clk] M5 north $die_top [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pin_row [list cfg_rst_n core_rst_n] M5 north $die_top [expr {$middle - 3.0}] [expr {$middle - 1.0}]

set control [concat [port_bits s_axil_aw*] [port_bits s_axil_w*] [port_bits s_axil_b*] \
  [port_bits s_axil_ar*] [port_bits s_axil_r*]]
place_pin_row $control M5 north $die_top [expr {$die_left + 30.0}] [expr {$middle - 50.0}]

set test [concat scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]
place_pin_row $test M5 north $die_top [expr {$middle - 45.0}] [expr {$middle - 5.0}]

# Every signal port has its place
set unplaced [lmap port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [llength [$port getBPins]] > 0} continue
  $port getName
}]
if {[llength $unplaced] > 0} {
  utl::error FLW 102 "Ports without a place: [lrange $unplaced 0 9]"
}
