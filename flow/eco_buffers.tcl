# ------------------------------------------------------------------
# eco_buffers.tcl
# Hold and slew buffers on a routed database, routed incrementally;
# shared by the partitions' and the top's ECO stages
# ------------------------------------------------------------------

# The caller has loaded the swapped routed database, read the extracted
# parasitics of every corner in flow_corners and the constraints, set the
# routing layers, and set block, hold_margin_ps, hold_delay_cells (patterns
# of cells freed for hold alone), eco_report, eco_drc, eco_congestion,
# eco_route_iterations, eco_insert_buffers and, where buffers are left out,
# eco_hold_swaps and eco_setup_sizes (0 when unset). Every placed cell is locked
# while the new buffers are legalised, and only nets whose pins changed, and those of the cells
# beside them, lose their wires, so the router's work is confined to them.
# The caller saves the database.

proc worst {delay} {
  set worst 1e9
  foreach corner $::flow_corners {
    foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set setup_before [worst max]
set hold_before  [worst min]
set slew_before  [sta::max_slew_violation_count]
set cap_before   [sta::max_capacitance_violation_count]
puts [format "before buffers: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup_before $hold_before $slew_before $cap_before]

set report [open $eco_report w]
puts $report [format "%-20s %.1f" setup_before_ps $setup_before]
puts $report [format "%-20s %.1f" hold_before_ps $hold_before]
puts $report [format "%-20s %d" slew_misses_before $slew_before]

if {$hold_before >= $hold_margin_ps && $slew_before == 0 && $cap_before == 0} {
  puts "no hold or slew miss at the margins: the database is unchanged"
  puts $report [format "%-20s %d" buffers_added 0]
  close $report
  return
}

# Buffers are left out while eco_insert_buffers is 0. The pipeline and the
# top set it so, since their incremental route did not converge: with the
# neighbours' wires destroyed it stood at 8,434 and 10,404 markers after 20
# minutes (run eco-route-1). Without them, both routes stopped on DRT-1231
# at a scan enable pin, and the retry with that cell's nets stood at over
# 4,000 markers in its first pass after 18 minutes (eco-route-2). The home
# sets it to 1. A level without buffers may set eco_hold_swaps: hold misses
# are then mended by hold swaps in place (below); otherwise the misses are
# only reported.
if {![info exists eco_hold_swaps]} { set eco_hold_swaps 0 }
if {!$eco_insert_buffers && !$eco_hold_swaps} {
  puts "buffers not inserted (eco_insert_buffers 0): the database is unchanged"
  puts $report [format "%-20s %d" buffers_added 0]
  puts $report "buffers             not inserted"
  close $report
  return
}

# Pins over the slew limit less slew_margin_pct, read on the wires as they
# are timed now (the extracted parasitics before any change). The limit is
# the libraries' 320 ps; the design's limit is lowered by the margin for the
# search and restored after it.
set slew_limit_ps 320.0
proc slew_pins {margin_pct} {
  set_max_transition [expr {$::slew_limit_ps * (1.0 - $margin_pct / 100.0)}] [current_design]
  tee -variable text -quiet report_slew_violators
  set_max_transition $::slew_limit_ps [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "slew report line not parsed: $line"
    }
  }
  return [lsort -unique $pins]
}
proc report_slew_violators {} { report_check_types -max_slew -violators }

# Worst max slew (ps) over the pins of a net, at every corner; ports are
# found by their database names
set sta_ports {}
foreach port [get_ports *] {
  dict set sta_ports [[sta::sta_to_db_port $port] getName] $port
}
proc net_slew {odb_net} {
  set worst 0.0
  foreach iterm [$odb_net getITerms] {
    set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
  }
  foreach bterm [$odb_net getBTerms] {
    set worst [expr {max($worst, [get_property [dict get $::sta_ports [$bterm getName]] slew_max])}]
  }
  return $worst
}

# Slew from the extracted wires
# The resizer's repair_design finds its misses on the extracted wires but
# judges its repairs on wire-load models, since the routed database has no
# estimated parasitics (EST-0027): on home-16 the net of
# fill_context[75]_reg/QN, 58 um between its pins, was routed over about
# 250 um (45 fF), and repair_design sized its flop up once where a buffer
# was needed, leaving 478 ps at _11125_/A; an INVx1 driving the port
# fill_context[16] stayed at 332 ps (signoff-home-16r). Each net with a pin
# over the limit less the margin on the extracted wires is therefore
# mended first, still on those wires: a combinational driver is sized up
# within its own function and Vt to the smallest size that brings the net
# under that figure; a register, a macro or a driver that no size mends
# gets a BUFx4 beside it that drives the loads more than 10 um away (all
# of them when none is nearer). A net driven by a port is left alone.
proc slew_from_wires {margin_pct} {
  set target [expr {$::slew_limit_ps * (1.0 - $margin_pct / 100.0)}]
  set dbu [ord::microns_to_dbu 1.0]
  set nets {}
  foreach name [slew_pins $margin_pct] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set term [sta::sta_to_db_pin $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set term [sta::sta_to_db_port [get_ports $name]]
    } else {
      error "slew from wires: no pin or port $name"
    }
    set net [$term getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  set resized 0
  set buffered 0
  dict for {net_name odb_net} $nets {
    set before [net_slew $odb_net]
    set driver ""
    foreach iterm [$odb_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      puts [format "slew from wires: %s (%.0f ps) has no cell driver, left alone" $net_name $before]
      continue
    }
    set inst   [$driver getInst]
    set cell   [get_cells [$inst getName]]
    set master [[$inst getMaster] getName]
    set done 0
    # Sizes of the driver's own function and Vt, smallest area first
    if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]
        && [regexp {^(.*?)x[0-9]+[a-z0-9]*_ASAP7_75t_(\S+)$} $master -> base vt]} {
      set sizes {}
      foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {$name eq $master || ![regexp "^${base}x\[0-9\]" $name]} continue
        set barred 0
        foreach pattern $::dont_use_cells {
          if {[string match $pattern $name]} { set barred 1 }
        }
        if {$barred || [get_property $lib_cell area] <= [get_property [lindex [get_lib_cells */$master] 0] area]} continue
        dict set sizes $name [get_property $lib_cell area]
      }
      foreach {name area} [lsort -real -index 1 -stride 2 $sizes] {
        replace_cell $cell [lindex [get_lib_cells */$name] 0]
        if {[net_slew $odb_net] <= $target} {
          puts [format "slew from wires: %s %s to %s, %.0f to %.0f ps" $net_name [$inst getName] $name $before [net_slew $odb_net]]
          incr resized
          set done 1
          break
        }
      }
      if {!$done} { replace_cell $cell [lindex [get_lib_cells */$master] 0] }
    }
    if {$done} continue
    # A buffer beside the driver for its far loads
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set all {}
    foreach iterm [$odb_net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set load [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      lappend all $load
      lassign [$iterm getAvgXY] found lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > 10 * $dbu} { lappend far $load }
    }
    if {![llength $far]} { set far $all }
    if {![llength $far] || [llength [$odb_net getBTerms]]} {
      puts [format "slew from wires: %s (%.0f ps) drives a port or no cell, left to repair_design" $net_name $before]
      continue
    }
    # Names are given, since the command stopped in making one of its own
    # (a segmentation fault in a trial on home-16's final database).
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name -load_pins $far \
      -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
      -buffer_name slew_wire_buffer_$buffered -net_name slew_wire_net_$buffered
    puts [format "slew from wires: %s (%.0f ps) buffered after %s for %d of its loads" $net_name $before [$inst getName] [llength $far]]
    incr buffered
  }
  return [list $resized $buffered]
}

# Setup sizing in place
# Where Vt swaps leave a setup miss on a path of SLVT cells, a cell on the
# path takes another size of its function and Vt that fits at the same
# origin without covering another cell, so nothing moves. The size that
# betters the endpoint most is taken, provided the worst setup of the
# design does not drop, hold through the cell keeps the margin (or its
# figure before, if lower) and no slew limit is crossed. On top-17 the
# top's ECO left -2.1 ps at SS on u_pipe3/cpl_retire[0], every cell of the
# path SLVT; no larger buffer fitted beside the BUFx5 that drives the
# pin's 22 fF, and a BUFx4f in its place read +3.0 ps (a trial on top-17's
# final database).
proc fits_in_place {inst master} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [$box yMax]
  set inside 0
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $y0 && [$row_box yMax] >= $y1 && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1} {
      set inside 1
      break
    }
  }
  if {!$inside} { return 0 }
  foreach other $::row_cells([list $y0 $y1]) {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x0 && [$other_box xMin] < $x1} { return 0 }
  }
  return 1
}
proc endpoint_setup {pin} {
  set worst 1e9
  foreach corner $::flow_corners {
    foreach path [find_timing_paths -scenes $corner -path_delay max -to $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc through_hold {pin} {
  set worst 1e9
  foreach corner $::flow_corners {
    foreach path [find_timing_paths -scenes $corner -path_delay min -through $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc setup_sizes {margin hold_margin} {
  set db [ord::get_db]
  array unset ::row_cells
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    lappend ::row_cells([list [$box yMin] [$box yMax]]) $inst
  }
  # Endpoints under the margin and the cells on their paths
  set ends {}
  foreach corner $::flow_corners {
    foreach path [find_timing_paths -scenes $corner -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {[dict exists $ends $end]} continue
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        lappend cells [list $inst [get_full_name $pin]]
      }
      dict set ends $end $cells
    }
  }
  set slew_misses [sta::max_slew_violation_count]
  set sized 0
  dict for {end cells} $ends {
    set before [endpoint_setup [get_pins $end]]
    if {$before >= $margin} continue
    set design_before [worst max]
    set best ""
    set best_setup $before
    foreach entry [lreverse $cells] {
      lassign $entry inst out_name
      set master [$inst getMaster]
      set name [$master getName]
      if {![regexp {^(.*?)x[0-9]+[a-z0-9]*_ASAP7_75t_(\S+)$} $name -> base vt]} continue
      set out  [get_pins $out_name]
      set cell [get_cells [$inst getName]]
      set hold_floor [expr {min($hold_margin, [through_hold $out])}]
      set sizes {}
      foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
        set size [get_name $lib_cell]
        if {$size eq $name || ![regexp "^${base}x\[0-9\]" $size]} continue
        set barred 0
        foreach pattern $::dont_use_cells {
          if {[string match $pattern $size]} { set barred 1 }
        }
        if {!$barred} { dict set sizes $size [get_property $lib_cell area] }
      }
      foreach {size size_area} [lsort -real -index 1 -stride 2 $sizes] {
        set candidate [$db findMaster $size]
        if {$candidate eq "NULL" || ![fits_in_place $inst $candidate]} continue
        replace_cell $cell [lindex [get_lib_cells */$size] 0]
        set now [endpoint_setup [get_pins $end]]
        set ok [expr {$now > $best_setup && [worst max] >= min($design_before, $now)
                      && [through_hold $out] >= $hold_floor && [sta::max_slew_violation_count] <= $slew_misses}]
        replace_cell $cell [lindex [get_lib_cells */$name] 0]
        if {$ok} {
          set best [list $inst $size $name]
          set best_setup $now
        }
      }
      if {$best_setup >= $margin} break
    }
    if {$best eq ""} {
      puts [format "setup sizing: %s at %.1f ps, no cell on its path sized in place" $end $before]
      continue
    }
    lassign $best inst to from
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$to] 0]
    puts [format "setup sizing: %s %s to %s, %s from %.1f to %.1f ps" [$inst getName] $from $to $end $before $best_setup]
    incr sized
  }
  return $sized
}

# Hold swaps in place
# A buffer on the data path of a hold miss is swapped to the kit's hold
# buffer (HB1xp67 to HB4xp67, LVT) of no greater width, at its place, so
# nothing else moves and only the nets of the swapped cells are routed
# again. The smallest delay that brings the endpoint to the margin at every
# corner is taken, provided setup through the cell keeps setup_floor_ps at
# every corner and no slew limit is crossed; where none reaches the margin,
# the largest that keeps those is taken if it betters the endpoint. On
# pipe-16 the one miss, bcast_bucket[7] into replica_write_bucket[7]_reg at
# -2.4 ps (SS), runs through a BUFx4 port buffer; HB1xp67 there read
# +13.1 ps at SS, +11.8 at TT and +9.4 at FF with setup at 456.8 ps (a
# trial on pipe-16's final database).
proc endpoint_hold {pin} {
  set worst 1e9
  foreach corner $::flow_corners {
    foreach path [find_timing_paths -scenes $corner -path_delay min -to $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc through_setup {pin} {
  set worst 1e9
  foreach corner $::flow_corners {
    foreach path [find_timing_paths -scenes $corner -path_delay max -through $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc hold_swaps {margin setup_floor_ps} {
  set db [ord::get_db]
  # Endpoints under the margin and the buffers on their paths, collected
  # before any swap, since each search frees the paths of the one before.
  set ends {}
  foreach corner $::flow_corners {
    foreach path [find_timing_paths -scenes $corner -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {[dict exists $ends $end]} continue
      set buffers {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        lappend buffers $inst
      }
      dict set ends $end $buffers
    }
  }
  set slew_misses [sta::max_slew_violation_count]
  set swapped 0
  dict for {end buffers} $ends {
    set hold [endpoint_hold [get_pins $end]]
    if {$hold >= $margin} continue
    set best ""
    set best_hold $hold
    foreach inst [lreverse $buffers] {
      set master [$inst getMaster]
      set cell   [get_cells [$inst getName]]
      set out    [get_pins [$inst getName]/Y]
      foreach hb {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
        set candidate [$db findMaster ${hb}_ASAP7_75t_L]
        if {[$candidate getWidth] > [$master getWidth]} continue
        replace_cell $cell [lindex [get_lib_cells */[$candidate getName]] 0]
        set now [endpoint_hold [get_pins $end]]
        set ok [expr {[through_setup $out] >= $setup_floor_ps && [sta::max_slew_violation_count] <= $slew_misses}]
        replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
        if {$ok && $now > $best_hold} {
          set best [list $inst [$candidate getName] [$master getName]]
          set best_hold $now
          if {$now >= $margin} break
        }
      }
      if {$best_hold >= $margin} break
    }
    if {$best eq ""} {
      puts [format "hold swap: %s at %.1f ps, no buffer on its path mends it" $end $hold]
      continue
    }
    lassign $best inst to from
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$to] 0]
    puts [format "hold swap: %s %s to %s, %s from %.1f to %.1f ps" [$inst getName] $from $to $end $hold $best_hold]
    incr swapped
  }
  return $swapped
}

# Cells before the repair, with their masters and places
array set place_before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set place_before([$inst getName]) [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

if {$eco_insert_buffers} {
  # Only new cells may move: every placed cell is locked around the
  # legalisation and placed again after it.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental

  # Slew first: the misses that the extracted wires show, then those of the
  # resizer's estimate, with the margin of the earlier stages; then hold at
  # every corner, with the delay cells that a level frees for hold alone. A
  # hold buffer may take setup down to 1.5 ps, the most by which sign-off's
  # own extraction has read setup worse than the flow's (1.4 ps); at the
  # 3 ps margin of the swaps, repair left the pipeline's completion
  # registers at -0.4 ps of hold (trial on pipe-v2). scan_en stays as the
  # caller's constraints left it.
  lassign [slew_from_wires 10] slew_resized slew_buffered
  puts $report [format "%-20s %d" slew_wire_resized $slew_resized]
  puts $report [format "%-20s %d" slew_wire_buffers $slew_buffered]
  repair_design -slew_margin 10 -cap_margin 10
  if {![info exists hold_delay_cells]} { set hold_delay_cells {} }
  foreach pattern $hold_delay_cells {
    unset_dont_use [get_lib_cells $pattern]
  }
  repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 1.5 -max_buffer_percent 2
  foreach pattern $hold_delay_cells {
    set_dont_use [get_lib_cells $pattern]
  }

  set_placement_padding -global -left 0 -right 0
  detailed_placement -max_displacement {200 40}
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  # A locked cell can be left overlapping a new one: on top-8 a slew buffer
  # (BUFx24) came out over the locked place7353 and the placement check
  # failed (DPL-0033, trial top-eco-1). The cells are legalised once more,
  # every one of them free but within 20 um and 4 rows; a cell moved here
  # counts as changed below, so its nets are routed again.
  detailed_placement -max_displacement {20 4}
} else {
  # Setup sizing where a level asks for it, then hold swaps, at the flow's
  # hold margin and the swaps' setup margin
  global_route -start_incremental
  if {![info exists eco_setup_sizes]} { set eco_setup_sizes 0 }
  set setup_sized 0
  if {$eco_setup_sizes} {
    set setup_sized [setup_sizes 3.0 $hold_margin_ps]
    puts $report [format "%-20s %d" setup_sizes $setup_sized]
  }
  set hold_swapped [hold_swaps $hold_margin_ps 3.0]
  puts $report [format "%-20s %d" hold_swaps $hold_swapped]
  if {!$hold_swapped && !$setup_sized} {
    global_route -end_incremental
    puts "no setup sizing or hold swap found: the database is unchanged"
    puts $report [format "%-20s %d" buffers_added 0]
    close $report
    return
  }
}
check_placement -verbose

# Nets whose pins changed: every net of a new, resized or moved cell
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if {[info exists place_before($name)]} {
    if {$place_before($name) eq $now} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set removed 0
foreach name [array names place_before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}

# Neighbours of the new and changed cells
# A new cell beside a routed pin can take that pin's access point, and the
# router then stops with DRT-1231 on a net that was not touched (pipeline:
# a scan enable pin of u_fetch beside a hold buffer). Every cell within
# 1 um of a new or changed cell loses the wires of its nets too.
set reach [ord::microns_to_dbu 1.0]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[info exists place_before($name)] && $place_before($name) eq [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach grown $boxes {
    lassign $grown gx0 gy0 gx1 gy1
    if {$x1 < $gx0 || $x0 > $gx1 || $y1 < $gy0 || $y0 > $gy1} continue
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
    break
  }
}

puts "cells added $added, changed $changed, removed $removed, with their neighbours $neighbours; nets to route again [dict size $touched]"
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
destroy_wires $touched
global_route -end_incremental -allow_congestion \
  -congestion_report_file $eco_congestion

# Detailed route
# A pin left without an access point stops the router with DRT-1231, which
# names the pin only in its message. Its cell's nets then lose their wires
# as well, and the route is run again, at most five times.
proc eco_detailed_route {} {
  detailed_route -output_drc $::eco_drc -droute_end_iter $::eco_route_iterations -verbose 1
}
set attempts 0
while {[catch {tee -variable route_output eco_detailed_route} message]} {
  incr attempts
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_output]
  if {$attempts > 5 || ![llength $pins] || ![string match *DRT-1231* $message]} {
    error "ECO detailed route failed: $message"
  }
  set pin_name [lindex $pins end]
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$inst eq "NULL"} { error "ECO detailed route: no cell for $pin_name" }
  set again {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set again [$net getName] $net
    dict set touched [$net getName] $net
  }
  puts "DRT-1231 on $pin_name: [dict size $again] nets of its cell route again"
  global_route -start_incremental
  destroy_wires $again
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $eco_congestion
}
set antenna_violations [check_antennas]

set drc 0
if {[file exists $eco_drc]} {
  set handle [open $eco_drc]
  set drc [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts $report [format "%-20s %d" buffers_added $added]
puts $report [format "%-20s %d" cells_changed $changed]
puts $report [format "%-20s %d" cells_removed $removed]
puts $report [format "%-20s %d" nets_rerouted [dict size $touched]]
puts $report [format "%-20s %d" drc $drc]
puts $report [format "%-20s %d" antenna_violations $antenna_violations]
close $report
# Markers are counted as after the main route, and sign-off's routing and
# layout checks judge them
puts "router markers: $drc, antenna violations: $antenna_violations"
