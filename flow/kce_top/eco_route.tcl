# ------------------------------------------------------------------
# eco_route.tcl
# Vt swaps, hold and slew buffers on the routed kce_top, routed
# incrementally
# ------------------------------------------------------------------

# The swaps that eco.tcl chose are applied to the routed database; the
# design is then timed on eco.tcl's parasitics (the swaps change no wire),
# and hold and slew misses that are left get buffers, which only the nets
# whose pins changed are routed again for (eco_buffers.tcl).

set flow_corners {SS TT FF}
set start_db $::env(BUILD_DIR)/routed.odb
source [file join [file dirname [info script]] setup.tcl]

set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set db    [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7

# Swaps
set count 0
set handle [open $build/eco_swaps.txt]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} continue
  # Names keep their escaped brackets, so the line is split, not parsed as a list.
  lassign [split [string trim $line] " "] name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cannot swap $name to $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "swap of $name to $master_name refused"
  }
  incr count
}
close $handle
puts "Vt swaps applied: $count"

foreach corner $flow_corners {
  read_spef -corner $corner $build/eco_before.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set hold_margin_ps 7.0
set hold_delay_cells {}
set eco_report     $build/eco_route.rpt
set eco_drc        $build/eco_route_drc.rpt
set eco_congestion $build/eco_route_congestion.rpt
# Buffers stay out here too. On top-8 the repair put in 26 hold and 2 slew
# buffers (hold -6.8 to +7.0 ps on the flow's extraction, trial top-eco-1),
# but the incremental route did not converge in the flow's run (top-9):
# 3,210 and 799 markers after its first two passes, then DRT-1231 at
# g_port[1].u_order.queue_tag[166]_reg/D, and the route started again from
# that state stayed at 760 markers from its seventh pass to its last, most
# of them spacing to the supply rails in the lane strip.
set eco_insert_buffers 0
# Cells change in place instead: setup sizing where Vt swaps leave a miss,
# and hold swaps (top-17: -2.1 ps of setup at SS on u_pipe3/cpl_retire[0],
# -6.3 ps of hold at FF on u_home/host_req_ready after the swaps).
set eco_setup_sizes 1
set eco_hold_swaps  1
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* ICG* DHL* DLL*}
set eco_route_iterations 12
source [file join [file dirname [info script]] .. eco_buffers.tcl]
global_connect
write_db $build/eco.odb
