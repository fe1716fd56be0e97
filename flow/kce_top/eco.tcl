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
set after [slack_line "after swaps:"]

set handle [open $build/eco.rpt w]
puts $handle $before
puts $handle $after
puts $handle [format "%-20s %d" vt_swaps $swapped]
close $handle

set handle [open $build/eco_swaps.txt w]
foreach {name master} $swaps {
  puts $handle "$name $master"
}
close $handle
