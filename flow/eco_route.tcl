# ------------------------------------------------------------------
# eco_route.tcl
# Hold and slew buffers on the routed database, routed incrementally
# ------------------------------------------------------------------

# The Vt swaps of eco.tcl leave hold misses where no LVT cell is left on the
# path (the pipeline's cpl_retire inputs, -4.8 ps at sign-off of trial
# pipe-v2) and slews that only the extracted wires show (the home's
# table_base registers, 385 ps at sign-off of trial home-v2). This session
# takes the swapped database, times it on the parasitics that eco.tcl
# extracted (the swaps change no wire), inserts hold and slew buffers, places
# them with every other cell locked, and routes again only the nets whose
# pins changed. It changes nothing when no miss is left at the margins.

set flow_corners {SS TT FF}
set hold_margin_ps 7.0
source $::env(FLOW_DIR)/common.tcl
load_checkpoint eco
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

foreach corner $flow_corners {
  read_spef -corner $corner $out/eco_before.spef
}
set ::clock_tree_built 1
read_constraints

set eco_report     $out/eco_route.rpt
set eco_drc        $out/eco_route_drc.rpt
set eco_congestion $out/eco_route_congestion.rpt
# The home's slew misses are on long nets that only buffers mend; its
# incremental route converged with no marker (trial home-eco-15, on the
# layout of home-15). The pipeline's did not (eco-route-1, eco-route-2).
set eco_insert_buffers [expr {$::env(LEVEL) eq "kce_home"}]
# The pipeline's hold misses are mended by hold swaps in place, which move
# no cell (pipe-16 missed hold by 2.2 ps at SS on one port input,
# signoff-pipe-16r).
set eco_hold_swaps [expr {!$eco_insert_buffers}]
set eco_route_iterations 64
source $::env(FLOW_DIR)/eco_buffers.tcl
global_connect
check_supply_pins
save_checkpoint eco
