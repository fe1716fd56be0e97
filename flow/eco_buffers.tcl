# ------------------------------------------------------------------
# eco_buffers.tcl
# Hold and slew buffers on a routed database, routed incrementally;
# shared by the partitions' and the top's ECO stages
# ------------------------------------------------------------------

# The caller has loaded the swapped routed database, read the extracted
# parasitics of every corner in flow_corners and the constraints, set the
# routing layers, and set block, hold_margin_ps, hold_delay_cells (patterns
# of cells freed for hold alone), eco_report, eco_drc, eco_congestion,
# eco_route_iterations and eco_insert_buffers. Every placed cell is locked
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

# Buffers are left out while eco_insert_buffers is 0, and the misses are
# only reported. The pipeline and the top set it so, since their
# incremental route did not converge; the home sets it to 1.
# With the neighbours' wires destroyed it stood at 8,434 and 10,404 markers
# after 20 minutes (run eco-route-1). Without them, both routes stopped on
# DRT-1231 at a scan enable pin, and the retry with that cell's nets stood
# at over 4,000 markers in its first pass after 18 minutes (eco-route-2).
if {!$eco_insert_buffers} {
  puts "buffers not inserted (eco_insert_buffers 0): the database is unchanged"
  puts $report [format "%-20s %d" buffers_added 0]
  puts $report "buffers             not inserted"
  close $report
  return
}

# Cells before the repair, with their masters and places
array set place_before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set place_before([$inst getName]) [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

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

# Slew first, with the margin of the earlier stages; then hold at every
# corner, with the delay cells that a level frees for hold alone. A hold
# buffer may take setup down to 1.5 ps, the most by which sign-off's own
# extraction has read setup worse than the flow's (1.4 ps); at the 3 ps
# margin of the swaps, repair left the pipeline's completion registers at
# -0.4 ps of hold (trial on pipe-v2). scan_en stays as the caller's
# constraints left it.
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
