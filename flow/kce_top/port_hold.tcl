# ------------------------------------------------------------------
# port_hold.tcl
# A buffer in front of partition inputs that a top input port drives
# ------------------------------------------------------------------

# A top input reaches a partition pin through its port buffer alone when
# the partition registers it at once (host_req_ready into u_home). Its
# input delay counts from the clock arrival at a register of the top's
# tree, which this estimate puts later than the routed wires do, so the
# estimate reads such a path's hold too good and its setup too bad by
# about the same amount. On top-15, u_home/host_req_ready stood at +17.4 ps
# of hold here and -8.2 ps at FF on extraction (-7.6 ps at sign-off,
# signoff-top-15), with +49.3 ps of setup at SS on extraction. Hold repair
# left it (RSZ-0064), since a hold buffer would have taken the setup that
# this estimate showed below its margin.
#
# Each partition input whose worst hold path starts at a top input port
# and is under port_hold_margin_ps here, and whose setup is at least
# port_hold_setup_min_ps here, gets port_hold_cell in front of it alone.
# BUFx2 adds about 14 ps at FF and 25 ps at SS at this load, so a pin at
# the margin keeps about 6 ps of hold on extraction at the gap above. On
# top-15's global-route database with the placement estimate, the pin read
# +16.1 ps of setup against +49.3 ps on extraction, so a pin at the setup
# floor keeps about as much setup on extraction as the floor.
#
# The caller has opened an incremental global route, set the parasitics
# and the constraints, and legalises and routes the new cells; the new
# nets join the scan hold nets, whose routes the caller checks.

if {![info exists scan_hold_in_incremental_route] || !$scan_hold_in_incremental_route} {
  error "port hold: the caller must open an incremental global route first"
}
foreach variable {port_hold_cell port_hold_margin_ps port_hold_setup_min_ps} {
  if {![info exists $variable]} { error "port hold: $variable is not set" }
}

set port_hold_block [ord::get_db_block]
set port_hold_master [[ord::get_db] findMaster $port_hold_cell]
if {$port_hold_master eq "NULL"} { error "port hold: no cell $port_hold_cell" }

# Partition inputs under the margin, with a port as the startpoint
# The hold paths are read before any setup search, since a search frees
# the paths of the one before it.
set port_hold_found {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
                -slack_max $port_hold_margin_ps] {
  set end [get_property $path endpoint]
  set iterm [sta::sta_to_db_pin $end]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set start [get_property $path startpoint]
  if {![$start is_top_level_port]} continue
  lappend port_hold_found [list $end $iterm [get_full_name $start] [get_property $path slack]]
}
set port_hold_pins {}
foreach found $port_hold_found {
  lassign $found end iterm start_name hold
  set setup 1e9
  foreach setup_path [find_timing_paths -path_delay max -to $end -group_path_count 1] {
    set setup [expr {min($setup, [get_property $setup_path slack])}]
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$setup < $port_hold_setup_min_ps} {
    puts [format "port hold: %s left, hold %.1f ps, setup %.1f ps under the floor" $name $hold $setup]
    continue
  }
  if {[lsearch -exact $port_hold_pins $name] >= 0} continue
  puts [format "port hold: %s from %s, hold %.1f ps, setup %.1f ps" $name $start_name $hold $setup]
  lappend port_hold_pins $name
}

# The cells
set port_hold_index 0
foreach name $port_hold_pins {
  set slash [string last / $name]
  set inst [$port_hold_block findInst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  while {[$port_hold_block findInst port_hold_$port_hold_index] ne "NULL" ||
         [$port_hold_block findNet port_hold_net_$port_hold_index] ne "NULL"} {
    incr port_hold_index
  }
  set cell [odb::dbInst_create $port_hold_block $port_hold_master port_hold_$port_hold_index]
  set new_net [odb::dbNet_create $port_hold_block port_hold_net_$port_hold_index]
  $new_net setSigType SIGNAL
  $iterm disconnect
  $iterm connect $new_net
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $new_net
  # Beside the pin, outside the partition: the pin's own location
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { error "port hold: no location for $name" }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend scan_hold_nets $new_net
}
puts "partition inputs given a port hold buffer: [llength $port_hold_pins] (margin $port_hold_margin_ps ps, setup floor $port_hold_setup_min_ps ps)"
