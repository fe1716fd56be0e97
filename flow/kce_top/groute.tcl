# ------------------------------------------------------------------
# groute.tcl
# Global route and repair on its parasitics for kce_top
# ------------------------------------------------------------------

set flow_corners {SS FF}
set start_db $::env(BUILD_DIR)/cts.odb
source [file join [file dirname [info script]] setup.tcl]

set build $::env(BUILD_DIR)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ==================================================================
# Global route
# ==================================================================

# The top's cells fill under a tenth of its rows, while the channels
# around the partitions carry every crossing, so the adjustments are
# lower than the partitions'. With theirs (0.50 on M2 down to 0.10 on
# M7) two iterations left 6,190 congested edges in the channels, with
# these 2,200.
foreach {layer adjustment} {M2 0.30 M3 0.15 M4 0.10 M5 0.10 M6 0.10 M7 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# Congestion is allowed so the stage can report it; any overflow still
# fails the stage, before detailed routing. The router writes a report only
# when it overflows, so old ones go first: a report left by an earlier run
# failed this stage once with the route itself clean.
file delete -force $build/groute_congestion.rpt $build/groute_congestion_repair.rpt
# Blockages above the partitions' pins below M6 (see pin_blockages.tcl),
# before pin access, so that the access points keep to the pins' layer
source [file join [file dirname [info script]] pin_blockages.tcl]
make_pin_blockages
pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/groute_congestion.rpt

# ==================================================================
# Repair on global-route parasitics
# ==================================================================

estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 150
# Setup is repaired to a margin, since hold repair, legalisation and the
# routed wires took it from +0.2 ps here to -27.1 ps at sign-off on the
# completion valids of u_pipe3 (top-5), and hold repair keeps 10 ps of it.
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 30

# Port inputs
# Extracted hold came out about 30 ps worse than this estimate on the lane
# inputs (top-3: +6.4 ps here at SS, -23.8 ps at sign-off). The inputs'
# minimum delay is lowered by 30 ps for a second hold repair and then set
# back, so only port paths get the extra margin. A 35 ps margin on every
# endpoint found 6,347 endpoints to repair and had not ended in 18 minutes.
#
# Home outputs
# A partition's view holds one clock-to-output table a corner, taken from
# its late path. The home's early path to bcast_clear[1] is 22 ps shorter
# at SS (home-5), and flat timing read hold into the top's broadcast
# registers up to 23.1 ps worse than the top's own timing (flat-top-5). The
# home's arcs get a further 5% of early derate for the same repair.
# Scan input ports are among them: scan_in[121] into reg_rdata[8]_reg/SI
# stood at +21.7 ps at FF here and -4.2 ps at SS at sign-off (top-8), its
# 107 um net from the port's buffer 27 ps slower on extraction than on
# this estimate (run top-si-1).
#
# Pipeline inputs
# This estimate puts the top's clock tree nets at up to 1.7 times their
# extracted load, so registers on deep branches are clocked later here than
# on the routed wires, while the pipelines' taps are short. Hold from
# g_pipe[1].u_dispatch.slot[2]_reg into u_pipe1/req_slot[2] fell from
# +16.7 ps here to -9.7 ps at sign-off (FF, top-14). A second repair gives
# the pipelines' clock pins more hold uncertainty (pipe_hold_extra_ps), and
# the pins' own uncertainty is removed after it. The inputs' minimum delay
# is raised by the same amount for it, since port paths have no branch of the top's tree
# and were repaired in the first pass: with both margins on them, 1,628
# endpoints failed the repair's margin (trial top-15g). With 25 ps, the
# pipelines' inputs met hold in the top's own timing (+1.7 ps at FF,
# signoff-top-15) while flat timing, which sees the pipelines' own clock
# arrivals and paths behind the pins, read -11.4 ps at FF from
# g_pipe[1].u_dispatch.slot[0]_reg into u_pipe1's input queue and 7 more
# endpoints under 0 (flat-top-15), so the margin is 38 ps.
set port_inputs [concat $lane_inputs $host_inputs $command_inputs $register_inputs \
  [get_ports {scan_in[*]}]]
set pipe_clock_pins [get_pins {u_pipe*/clk}]
set pipe_hold_extra_ps 38
proc repair_hold_with_margins {} {
  global outside port_inputs pipe_clock_pins pipe_hold_extra_ps
  set_input_delay {*}$outside -min -30 $port_inputs
  set_timing_derate -early -cell_delay 0.90 [get_cells u_home]
  repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 30
  set_timing_derate -early -cell_delay 0.95 [get_cells u_home]

  set_input_delay {*}$outside -min $pipe_hold_extra_ps $port_inputs
  set_clock_uncertainty -setup 30 $pipe_clock_pins
  set_clock_uncertainty -hold [expr {8 + $pipe_hold_extra_ps}] $pipe_clock_pins
  repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 30
  unset_clock_uncertainty -setup -hold $pipe_clock_pins
  set_input_delay {*}$outside -min 0 $port_inputs
}
repair_hold_with_margins

global_route -start_incremental
detailed_placement -max_displacement {200 40}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/groute_congestion_repair.rpt
check_placement -verbose

# Slew on the new routes
# The routed wires came out longer than these routes in the channels:
# top-7's routed database had 3 pins over the 320 ps slew limit at SS
# (worst place7200/Y, 373 ps) after the repair above at a 10% margin.
# Slew is repaired again on the legalised cells' routes, to the 20% margin
# that the partitions' global route stage uses for the same reason.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 150

# Hold again
# Legalisation and the new routes move the registers' clock wires: top-5
# left the repair at +5.0 ps and this stage at -10.6 ps of hold at FF, on
# scan inputs between the order queue's gated leaves. Hold is repaired once
# more on the new routes, with the same port and home margins.
estimate_parasitics -global_routing
repair_hold_with_margins

# Scan inputs
# Hold at a scan input fed straight from a register on another leaf fell
# further from this estimate to the routed wires than the margin above
# covers: top-7 left this stage at +5.0 ps at FF, and its routed database
# missed by 4.4 ps at TT and 3.5 ps at FF on three scan inputs of
# g_port[0].u_ingress (room_reg/QN into head_entry[146]_reg/SI). A scan
# input still under 22 ps here gets a delay cell in front of it alone,
# which only the shift path crosses, and that path has the rest of the
# period of setup slack. At 15 ps, top-14 still missed by 2.3 ps at TT on
# g_port[0].u_egress.open_reg/SI, launched from a deep gated branch.
# The margin grows with the net's length (see scan_hold.tcl).
set scan_hold_cell HB4xp67_ASAP7_75t_L
set scan_hold_margin_ps 22.0
set scan_hold_ps_per_um 0.4
global_route -start_incremental
set scan_hold_in_incremental_route 1
source [file join [file dirname [info script]] .. scan_hold.tcl]

# Partition inputs driven by a top port
# A port path into a partition pin that hold repair left gets a buffer in
# front of the pin alone (see port_hold.tcl).
set port_hold_cell BUFx2_ASAP7_75t_L
set port_hold_margin_ps 30.0
set port_hold_setup_min_ps 5.0
source [file join [file dirname [info script]] port_hold.tcl]
detailed_placement -max_displacement {200 40}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/groute_congestion_repair.rpt
check_placement -verbose
scan_hold_check_routes

# Drivers of partition inputs
# On top-10, the drivers of partition inputs that reached more than 150 ps
# on extraction came out up to 1.79 times slower there than on this
# estimate at this point of the stage (382 drivers, trial top-gr-11b), and
# the three slew pins were among them. Each driver is sized up until its
# slew here is under 170 ps, so that 1.79 times that, 304 ps, stays under
# the 320 ps limit (see partition_drivers.tcl).
source [file join [file dirname [info script]] partition_drivers.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
lassign [partition_driver_sizes 170] partition_nets partition_steps partition_unresolved
puts "partition input nets: $partition_nets, driver size steps: $partition_steps, left at the largest size: $partition_unresolved"
detailed_placement -max_displacement {200 40}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/groute_congestion_repair.rpt
check_placement -verbose

# Last slew and capacitance repair
# The legalisation above moves the cells that the slew repair placed, and
# top-8's routed database had 3 pins over 320 ps at SS (worst place7353/Y,
# 333 ps) after it. Repair and legalisation follow each other until this
# estimate shows no violation, and a capacitance violation left fails the
# stage.
source [file join [file dirname [info script]] .. groute_slew.tcl]
lassign [repair_slew_rounds 3 20 $build/groute_congestion_repair.rpt {-max_wire_length 150}] slew_left cap_left
global_connect

# The kit's technology view carries no antenna rules, so this is a check
set antenna_violations [check_antennas]

# ==================================================================
# Reports
# ==================================================================

set overflow 0
foreach file [list $build/groute_congestion.rpt $build/groute_congestion_repair.rpt] {
  if {[file exists $file]} {
    set handle [open $file]
    set overflow [expr {max($overflow, [regexp -all -line {^violation type:} [read $handle]])}]
    close $handle
  }
}

estimate_parasitics -global_routing
set path_report {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_checks {*}$path_report -path_delay max -group_path_count 5 > $build/groute_paths.rpt
report_checks {*}$path_report -path_delay min -group_path_count 5 > $build/groute_paths_hold.rpt
source [file join [file dirname [info script]] figures.tcl]
write_figures $build/groute.rpt [list overflow $overflow antenna_violations $antenna_violations \
  scan_hold_cells [llength $scan_hold_pins] port_hold_cells [llength $port_hold_pins] slew_violations $slew_left cap_violations $cap_left]

write_db $build/groute.odb
if {$overflow} {
  error "global route left $overflow overflowing edges, see $build/groute_congestion*.rpt"
}
if {$cap_left} {
  error "global route left $cap_left capacitance violations on its own estimate"
}
