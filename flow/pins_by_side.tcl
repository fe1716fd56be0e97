# ------------------------------------------------------------------
# pins_by_side.tcl
# Pin placement of a partition by edge
# ------------------------------------------------------------------

# Used when the top-level flow has not written a pin assignment. Pins on
# M6 are placed on their own tracks between the supply straps; the rest
# go to the pin placer, held to their edge.

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_right   [ord::dbu_to_microns [$die xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

proc natural_order {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc pins_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command natural_order $names]
}

set side_regions {west left:* east right:* north top:* south bottom:*}

foreach {side patterns} $pin_sides {
  set names [pins_matching $patterns]
  if {![llength $names]} { error "no pin matches the $side side patterns $patterns" }

  if {[dict get $pin_layers $side] ne "M6"} {
    set_io_pin_constraint -pin_names $names -region [dict get $side_regions $side]
    continue
  }

  # M6 tracks clear of the straps, spread evenly over the core height
  set strap_span [expr {2 * 0.288 + 0.096}]
  if {![info exists m6_pitch]} { set m6_pitch $stripe_pitch }
  set tracks {}
  for {set y 0.016} {$y < $core_top} {set y [expr {$y + 0.064}]} {
    if {$y < $core_bottom + 0.1} continue
    set phase [expr {fmod($y - $core_bottom - $m6_offset + $m6_pitch, $m6_pitch)}]
    if {$phase > $m6_pitch - 0.1 || $phase < $strap_span + 0.1} continue
    lappend tracks $y
  }
  if {[llength $tracks] < [llength $names]} { error "$side side: [llength $names] pins for [llength $tracks] M6 tracks" }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [lindex $tracks [expr {int($index * $step + $step / 2)}]]
    place_pin -pin_name $name -layer M6 -location [list $die_right $y] -pin_size {0.256 0.032} -force_to_die_boundary
    incr index
  }
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance 2.0
