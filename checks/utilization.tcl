# ------------------------------------------------------------------
# utilization.tcl
# Standard-cell utilization of a partition floorplan
# ------------------------------------------------------------------

read_db $::env(DB)
if {[info exists ::env(TARGET_CASE)] && $::env(TARGET_CASE) ne ""} {
  source $::env(TARGET_CASE)
}
set block [ord::get_db_block]

# Cell area
# Taps, fill and other physical-only cells are left out, macros too.
set cell_area 0.0
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
}

# Row area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$row_area <= 0 || $cells == 0} {
  puts "FIGURE error no rows or no cells"
  exit 1
}

puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE row_area_um2 %.1f" $row_area]
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * $cell_area / $row_area}]]
puts [format "FIGURE core_utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
