# ============================================================================
# vt_share.tcl -- standard cells by threshold voltage, SLVT share
# ============================================================================

# Inputs from the environment: ODB, SLVT_LIMIT_PCT, RUN, OUT.

read_db $::env(ODB)

# Count logic cells by Vt
# Tap, filler and decap cells carry no logic and stay out. A cell whose name
# ends in no known Vt suffix stops the count rather than go uncounted.
array set count {L 0 R 0 SL 0}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    error "[$inst getName]: no threshold voltage in cell name [$master getName]"
  }
  incr count($vt)
}

set cells [expr {$count(L) + $count(R) + $count(SL)}]
if {$cells == 0} {
  error "$::env(ODB): no standard cells"
}
set slvt_pct [expr {100.0 * $count(SL) / $cells}]
set limit $::env(SLVT_LIMIT_PCT)
set result [expr {$slvt_pct <= $limit ? "PASS" : "FAIL"}]

set report [open $::env(OUT) w]
puts $report "Threshold voltage mix of the standard cells"
puts $report [format "%-24s %s" run $::env(RUN)]
puts $report [format "%-24s %s" database [file tail $::env(ODB)]]
puts $report [format "%-24s %8d" "standard cells" $cells]
foreach {vt name} {L LVT R RVT SL SLVT} {
  puts $report [format "%-24s %8d  %5.1f%%" "$name cells" $count($vt) [expr {100.0 * $count($vt) / $cells}]]
}
puts $report [format "%-24s %8d  (not counted)" macros $macros]
puts $report [format "%-24s %8.1f%%" "SLVT limit" $limit]
puts $report [format "%-24s %s" result $result]
close $report

if {$result ne "PASS"} {
  exit 1
}
