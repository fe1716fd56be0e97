# ------------------------------------------------------------------
# pin_blockages.tcl
# Blockages above the partitions' pins below M6, for the router
# ------------------------------------------------------------------

# A partition's abstract covers M1 to M6 with one obstruction over its
# whole outline, and its pins lie inside that outline at its edge. The
# detailed router takes the obstruction of a pin's own instance as no
# bar to reaching the pin, so on top-15 it dropped a via stack from M7
# onto u_pipe0/scan_in[12], an M4 pin, inside the outline, and sign-off's
# routing check read three shorts with the obstruction on M4, M5 and M6
# (signoff-top-15). A top-level blockage on every routing layer above
# such a pin, up to M7, over the pin and 0.1 um round it, leaves the
# router only the pin's own layer from outside the outline. The blockages
# are made before pin access at global route and removed after detailed
# routing, so no later stage or view carries them.

set pin_blockage_top_layer M7
set pin_blockage_margin_um 0.1

# Layer and rectangle, in database units, of every blockage
proc pin_blockage_rects {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set margin [expr {round($::pin_blockage_margin_um * $dbu)}]
  set top_level [[$tech findLayer $::pin_blockage_top_layer] getRoutingLevel]
  set limit_level [[$tech findLayer M6] getRoutingLevel]
  set rects {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set level 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
            set level [expr {max($level, [$layer getRoutingLevel])}]
          }
        }
      }
      if {$level == 0 || $level >= $limit_level} continue
      set bbox [$iterm getBBox]
      set rect [list [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
                     [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]]
      foreach layer [$tech getLayers] {
        set above [$layer getRoutingLevel]
        if {$above > $level && $above <= $top_level} {
          lappend rects [list [$layer getName] {*}$rect]
        }
      }
    }
  }
  return $rects
}

proc make_pin_blockages {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set count 0
  foreach rect [pin_blockage_rects] {
    lassign $rect name x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
    incr count
  }
  puts "pin blockages made: $count"
  if {!$count} { error "pin blockages: no partition pin below M6 found" }
  return $count
}

# Every blockage that make_pin_blockages made, found by layer and place;
# a missing one fails the stage.
proc remove_pin_blockages {} {
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach rect [pin_blockage_rects] {
    dict incr wanted $rect
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $wanted $key] && [dict get $wanted $key] > 0} {
      dict incr wanted $key -1
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  set left 0
  dict for {key count} $wanted { incr left $count }
  puts "pin blockages removed: $removed, not found: $left"
  if {$left} { error "pin blockages: $left blockages were not found" }
  return $removed
}
