# ------------------------------------------------------------------
# scan_hold.tcl
# A delay cell in front of scan inputs that hold repair left
# ------------------------------------------------------------------

# repair_timing -hold can leave a scan input whose driver also feeds logic
# (home: g_fetch[2].u_queue.entry_key[3][0]_reg/SI at -24.2 ps, RSZ-0064),
# since a buffer at that driver would delay the logic too. Each such pin
# gets the caller's scan_hold_cell in front of it alone, which the shift
# path's setup can afford at any corner. The caller has set the parasitics
# and the constraints, and legalises and routes the new cells.
#
# Margin: a scan input gets a cell when its hold slack is under
# scan_hold_margin_ps plus scan_hold_ps_per_um for each micron of its net's
# half-perimeter. The top's global-route estimate of hold at its 4,633
# scan inputs came out worse than extraction by a mean under 1 ps on nets
# under 40 um, but by up to 35.9 ps on nets of 40 to 80 um and 59.8 ps on
# nets over 80 um (run top-si-1, on top-8's databases); 15 ps and 0.4 ps/um
# cover every scan input that top-8's sign-off missed. The rate was fitted
# on those same databases, so top-8 is no test of it.
#
# Search: every endpoint under the largest margin is searched. A search
# capped at 200 paths a group gave 199 of the 624 scan inputs under 15 ps
# a cell at top-8's global route and missed
# g_pipe[1].u_dispatch.lane_request[0]_reg/SI at +14.1 ps at FF, which
# sign-off read at -2.2 ps.
#
# Insertion: the cells are made in the database directly. insert_buffer
# took about two seconds a cell at the top, since it updates the routes
# and parasitics of each new net; here the caller's incremental global
# route routes them all at once. The caller opens that incremental route
# (global_route -start_incremental) before sourcing this file, so that the
# router sees the new nets, and checks them afterwards with
# scan_hold_check_routes.

if {![info exists scan_hold_in_incremental_route] || !$scan_hold_in_incremental_route} {
  error "scan hold: the caller must open an incremental global route first"
}
if {![info exists scan_hold_margin_ps]} { set scan_hold_margin_ps 0.0 }
if {![info exists scan_hold_ps_per_um]} { set scan_hold_ps_per_um 0.0 }

proc scan_hold_net_hpwl_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

set scan_hold_block [ord::get_db_block]

# Margin of each scan input
set scan_hold_margins [dict create]
set scan_hold_margin_max $scan_hold_margin_ps
foreach inst [$scan_hold_block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set margin [expr {$scan_hold_margin_ps + $scan_hold_ps_per_um * [scan_hold_net_hpwl_um $net]}]
  dict set scan_hold_margins "[$inst getName]/SI" $margin
  set scan_hold_margin_max [expr {max($scan_hold_margin_max, $margin)}]
}
if {![dict size $scan_hold_margins]} { error "scan hold: no scan input found" }

# Scan inputs under their margin
# Pins are named as the database names them: the database escapes the
# brackets of flattened instance names (g_pipe\[1\].u_dispatch...) and
# the timer does not, so the timer's names matched only the scan inputs
# of unbracketed instances, 13 in the first run of top-10.
set scan_hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -slack_max $scan_hold_margin_max] {
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $scan_hold_margins $name]} continue
  if {[get_property $path slack] >= [dict get $scan_hold_margins $name]} continue
  if {[lsearch -exact $scan_hold_pins $name] >= 0} continue
  lappend scan_hold_pins $name
}

# The cells
set scan_hold_master [[ord::get_db] findMaster $scan_hold_cell]
if {$scan_hold_master eq "NULL"} { error "scan hold: no cell $scan_hold_cell" }
set scan_hold_nets {}
set scan_hold_index 0
foreach name $scan_hold_pins {
  set slash [string last / $name]
  set inst [$scan_hold_block findInst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm SI]
  set net [$iterm getNet]
  while {[$scan_hold_block findInst scan_hold_$scan_hold_index] ne "NULL" ||
         [$scan_hold_block findNet scan_hold_net_$scan_hold_index] ne "NULL"} {
    incr scan_hold_index
  }
  set cell [odb::dbInst_create $scan_hold_block $scan_hold_master scan_hold_$scan_hold_index]
  set new_net [odb::dbNet_create $scan_hold_block scan_hold_net_$scan_hold_index]
  $new_net setSigType SIGNAL
  $iterm disconnect
  $iterm connect $new_net
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $new_net
  set box [$inst getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  lappend scan_hold_nets $new_net
}
puts "scan inputs given a delay cell: [llength $scan_hold_pins] (margin $scan_hold_margin_ps ps + $scan_hold_ps_per_um ps/um, search to [format %.1f $scan_hold_margin_max] ps)"

# After the caller's incremental route: every new net and every net that
# now drives a delay cell must have a global route, or detailed routing
# would leave it open.
proc scan_hold_check_routes {} {
  set missing 0
  foreach net $::scan_hold_nets {
    if {![llength [$net getGuides]]} { incr missing }
  }
  puts "scan hold nets without a global route: $missing of [llength $::scan_hold_nets]"
  if {$missing} { error "scan hold: $missing new nets have no global route" }
}
