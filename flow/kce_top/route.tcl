# ------------------------------------------------------------------
# route.tcl
# Detailed route of kce_top on M1 to M7
# ------------------------------------------------------------------

set start_db $::env(BUILD_DIR)/groute.odb
source [file join [file dirname [info script]] setup.tcl]

set build $::env(BUILD_DIR)
set_routing_layers -signal M2-M7 -clock M4-M7

# M1 serves pin access only, and M8 and M9 belong to the supply. The
# router's markers are written after every pass, so a run that does not
# converge can be read before it ends (route_drc.rpt-N).
detailed_route \
  -output_drc $build/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 12 \
  -verbose 1

# The kit's technology view carries no antenna rules, so this is a check
set antenna_violations [check_antennas]

# Every marker that the router leaves is counted
set drc 0
if {[file exists $build/route_drc.rpt]} {
  set handle [open $build/route_drc.rpt]
  set drc [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set handle [open $build/route.rpt w]
puts $handle [format "%-20s %d" drc $drc]
puts $handle [format "%-20s %d" antenna_violations $antenna_violations]
close $handle
puts "router markers: $drc, antenna violations: $antenna_violations"

# The blockages above the partitions' pins served the router alone
source [file join [file dirname [info script]] pin_blockages.tcl]
remove_pin_blockages

write_db $build/routed.odb
