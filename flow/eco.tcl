# ------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database from its extracted parasitics
# ------------------------------------------------------------------

# The routed design is extracted and timed at SS, TT and FF with the final
# constraints, and setup misses are repaired on those parasitics. Sign-off
# times each corner alone, as here, and holds hold at TT too (signoff-home-3
# missed it at TT by 12.2 ps), so all three corners are loaded. The stage
# writes the list of swaps, which eco_apply.tcl turns into eco.odb for the
# finish stage.

set flow_corners {SS TT FF}

# Margins
# Sign-off extracts the wires itself, and its slack came out up to 1.4 ps
# worse in setup (pipeline: -0.2 here, -1.6 at signoff-pipe-3) and up to
# 6.9 ps worse in hold at FF (home: -12.5 here, -19.4 at signoff-home-3)
# than this stage's. Repair aims at those margins.
set setup_margin_ps 3.0
set hold_margin_ps  7.0
source $::env(FLOW_DIR)/common.tcl
load_checkpoint routed
set_wire_rc -clock -layer M5

# Extraction of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach corner $flow_corners {
  read_spef -corner $corner $out/eco_before.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so they follow the extracted
# wires. Read before them, the routed pipeline's port hold read 8 ps better
# here than at sign-off (finish-pipe-2).
set ::clock_tree_built 1
read_constraints

source $::env(FLOW_DIR)/eco_swaps.tcl
set changed $swapped
set antenna_violations [check_antennas]
global_connect
check_supply_pins

# Timing after the repair
# The wires are unchanged, so the extracted parasitics still hold.
set after [slack_line "after repair:"]
report_figures $out/eco.rpt
set report [open $out/eco.rpt a]
puts $report $before
puts $report $after
puts $report [format "%-20s %d" vt_swaps $changed]
puts $report [format "%-20s %d" antenna_violations $antenna_violations]
close $report

# The extraction above drops the router's patches from the database in
# memory, and a database saved from it lost them: the sign-off of the first
# routed home found 7,091 M2 minimum-area and 5,754 V1 enclosure errors. The
# swaps are therefore written out and applied to the routed database in a
# session of its own (eco_apply.tcl).
set handle [open $out/eco_swaps.txt w]
foreach {name master} $swaps {
  puts $handle "$name $master"
}
close $handle
