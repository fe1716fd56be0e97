# ------------------------------------------------------------------
# eco.tcl
# Vt swaps of kce_top on its extracted routed design
# ------------------------------------------------------------------

# The routed top is extracted and timed at SS, TT and FF, as sign-off times
# it, one corner a scene, and setup and hold misses are repaired by Vt swaps
# that keep every wire (eco_swaps.tcl). The swaps are written out and
# applied to the routed database in a session of its own (eco_route.tcl),
# since a database saved after extraction loses the router's patches.

set flow_corners {SS TT FF}
set start_db $::env(BUILD_DIR)/routed.odb
source [file join [file dirname [info script]] setup.tcl]

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# Margins
# The partitions' ECO aims at the same margins: sign-off's extraction read
# setup up to 1.4 ps and hold up to 6.9 ps worse than the flow's.
set setup_margin_ps 3.0
set hold_margin_ps  7.0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/eco_before.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

source [file join [file dirname [info script]] .. eco_swaps.tcl]

# Slew swaps
# A net over the slew limit on this extraction gets its driver's SLVT twin
# when the driver is an LVT cell off the clock network and every path
# through it keeps hold_margin_ps of hold at every corner; else the swap is
# taken back. top-16 left _25617_/Y, an OAI21x1 (the largest of its kind)
# driving u_pipe0/req_slot[0], at 340 ps at SS against 320 ps, where global
# route had sized every partition input's driver that it could; its SLVT
# twin put the net under the limit with hold at +65.8 ps at FF on that
# path (a report on top-16's final database).
proc slew_violators {} { report_check_types -max_slew -violators }
tee -variable slew_report slew_violators
set slew_swaps 0
set slew_seen {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} continue
    set name [$inst getName]
    if {[lsearch -exact $slew_seen $name] >= 0} continue
    lappend slew_seen $name
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
    if {[string match ICG* $base] || [string match *DFF* $base] || [string match *DHL* $base] || [string match *DLL* $base]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set inst_net [$iterm getNet]
      if {$inst_net ne "NULL" && [$inst_net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock} continue
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$twin eq ""} continue
    replace_cell $cell [lindex $twin 0]
    if {[cell_slack $cell min] < $hold_margin_ps} {
      replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
      puts "slew swap of $name taken back for hold"
      continue
    }
    puts "slew swap: $name ([$master getName]) for $pin_name"
    lappend swaps $name ${base}_ASAP7_75t_SL
    incr swapped
    incr slew_swaps
  }
}
puts "slew swaps: $slew_swaps"
set after [slack_line "after swaps:"]

set handle [open $build/eco.rpt w]
puts $handle $before
puts $handle $after
puts $handle [format "%-20s %d" vt_swaps $swapped]
puts $handle [format "%-20s %d" slew_swaps $slew_swaps]
close $handle

set handle [open $build/eco_swaps.txt w]
foreach {name master} $swaps {
  puts $handle "$name $master"
}
close $handle
