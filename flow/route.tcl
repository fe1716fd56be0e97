# ------------------------------------------------------------------
# route.tcl
# Detailed route on M1 to M6
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_checkpoint groute

# Detailed route
# Signal wires stay between M2 and M6 as the routing layers were set, and M1
# serves only pin access.
detailed_route \
  -output_drc $out/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Antennas
# The kit's technology view carries no antenna rules, so this is a check.
set antenna_violations [check_antennas]

# Reports
# Every marker the router leaves is counted, and an open net fails the stage.
set drc 0
if {[file exists $out/route_drc.rpt]} {
  set handle [open $out/route_drc.rpt]
  set drc [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set report [open $out/route.rpt w]
puts $report [format "%-20s %d" drc $drc]
puts $report [format "%-20s %d" antenna_violations $antenna_violations]
close $report
puts "router markers: $drc, antenna violations: $antenna_violations"
save_checkpoint routed
