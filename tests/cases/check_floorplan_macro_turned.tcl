# ------------------------------------------------------------------
# check_floorplan_macro_turned.tcl
# Floorplan check case: one SRAM turned and moved
# ------------------------------------------------------------------

# The check must reject a macro that is not R0 and sits in a channel.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus PLACED
  $inst setOrient R180
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 1000}] $y
  break
}
