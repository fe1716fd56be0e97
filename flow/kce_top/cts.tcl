# ------------------------------------------------------------------
# cts.tcl
# Clock tree, post-tree repair and legalisation of kce_top
# ------------------------------------------------------------------

set flow_corners {SS FF}
set start_db $::env(BUILD_DIR)/place.odb

source [file join [file dirname [info script]] setup.tcl]

set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ==================================================================
# Clock spine
# ==================================================================

# The tree runs on M5 and above, a third of the platform's estimate
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_spine.tcl]
set leaf_nets [build_clock_spine]

# ==================================================================
# Leaf trees
# ==================================================================

# The builder builds only the nets below the spine's taps and gates.
# Dummy loads are left out, because the builder finds no layout for
# the SLVT inverter that it picks for them (CTS-0118).
#
# Leaves of 12 registers at most: the builder's 20 left a port 0 order
# leaf with 15 registers over 16 by 24 um at 64.2 ps of clock pin slew at
# TT (top-5, limit 60 ps).
clock_tree_synthesis \
  -clk_nets [join $leaf_nets " "] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -distance_between_buffers 50 \
  -dont_use_dummy_load \
  -repair_clock_nets

# Registers more than 25 um from their leaf get a leaf of their own, as in
# the partitions (the reach that met the clock pin slew limit in the home)
set clock_leaf_reach_um 25
source [file join [file dirname [info script]] far_leaves.tcl]
detailed_placement -max_displacement {200 40}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ==================================================================
# Tap delays
# ==================================================================

report_clock_groups $build/cts_groups_unbalanced.rpt
balance_clock_spine 8 4.0
estimate_parasitics -placement
report_clock_groups $build/cts_groups.rpt
report_clock_skew -digits 1

# Spread of the top's own register clocks around their mean at SS
proc register_spread {file} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(DFF|SDFH)} [$master getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend arrivals [expr {[dict get $arrival clk SS] * 1e12}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set outside 0
  foreach arrival $arrivals {
    if {abs($arrival - $mean) > 47.6} { incr outside }
  }
  set handle [open $file w]
  puts $handle [format "%-20s %d" registers [llength $arrivals]]
  puts $handle [format "%-20s %.1f" mean_ps $mean]
  puts $handle [format "%-20s %.1f" earliest_ps [tcl::mathfunc::min {*}$arrivals]]
  puts $handle [format "%-20s %.1f" latest_ps [tcl::mathfunc::max {*}$arrivals]]
  puts $handle [format "%-20s %d" beyond_47.6_ps $outside]
  close $handle
}
register_spread $build/cts_spread.rpt

# ==================================================================
# Post-tree repair
# ==================================================================

repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 150
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 30

detailed_placement -max_displacement {200 40}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ==================================================================
# Reports
# ==================================================================

report_clock_groups $build/cts_groups_repaired.rpt
report_clock_skew -digits 1
set path_report {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_checks {*}$path_report -path_delay max -group_path_count 5 > $build/cts_paths.rpt
report_checks {*}$path_report -path_delay min -group_path_count 5 > $build/cts_paths_hold.rpt
source [file join [file dirname [info script]] figures.tcl]
write_figures $build/cts.rpt

write_db $build/cts.odb
