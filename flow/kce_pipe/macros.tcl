# ------------------------------------------------------------------
# macros.tcl
# SRAM placement of the pipeline partition
# ------------------------------------------------------------------

# Two columns stand along the east side, every macro R0 with its pins on
# its west edge. The column next to the logic holds tag ways 0 and 1 over
# both replica macros, so the replica and tag reads face the P1 logic. The
# east column holds tag ways 2 and 3 over the context SRAM, whose address
# pins sit at its top beside the tag compare and whose read data pins at
# its bottom face the logic rows under the inner column. A strip free of
# macros along the east edge lets the east pins reach the upper layers.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# Macros by master
set tags {}
set contexts {}
set replicas {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x28     { lappend tags $inst }
    fakeram_256x128    { lappend contexts $inst }
    fakeregfile_128x64 { lappend replicas $inst }
  }
}
if {[llength $tags] != 4 || [llength $contexts] != 1 || [llength $replicas] != 2} {
  error "expected 4 tag, 1 context and 2 replica macros, found [llength $tags], [llength $contexts] and [llength $replicas]"
}

# Places snap down to the site grid, and bottoms to 2.16 um, a multiple of
# both the row height and the M4 track pitch. The replica macros' M4 pins
# then lie on tracks; off them, the detailed router found no path into nine
# of their pins (DRT-0255).
proc place_on_grid {inst x y} {
  global core_bottom
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {max(ceil($core_bottom / 2.160 - 1e-6), floor($y / 2.160 + 1e-6)) * 2.160}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
}

proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# East column
set context [lindex $contexts 0]
set east_right [expr {$core_right - $east_escape}]
set east_column_left [expr {floor(($east_right - [width_of $context]) / 0.054 + 1e-6) * 0.054}]
place_on_grid $context $east_column_left $core_bottom
set top $core_top
foreach tag [lrange $tags 2 3] {
  set top [expr {$top - [height_of $tag]}]
  place_on_grid $tag [expr {$east_right - [width_of $tag]}] $top
  set top [expr {$top - $macro_gap}]
}

# Inner column, east edges aligned on the channel
set inner_right [expr {$east_column_left - $macro_channel}]
set top $core_top
foreach macro [concat [lrange $tags 0 1] $replicas] {
  set top [expr {$top - [height_of $macro]}]
  place_on_grid $macro [expr {$inner_right - [width_of $macro]}] $top
  set top [expr {$top - $macro_gap}]
}
