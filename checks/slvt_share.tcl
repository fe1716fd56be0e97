# ------------------------------------------------------------------
# slvt_share.tcl
# Share of SLVT cells in one level
# ------------------------------------------------------------------

read_db $::env(DB)
if {[info exists ::env(TARGET_CASE)] && $::env(TARGET_CASE) ne ""} {
  source $::env(TARGET_CASE)
}

# Logic cells of this level alone: macros, partitions and physical-only
# cells are left out.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
  puts "FIGURE error no cells"
  exit 1
}

puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE slvt_cells %d" $slvt]
puts [format "FIGURE slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
