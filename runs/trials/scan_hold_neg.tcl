# ------------------------------------------------------------------
# scan_hold_neg.tcl
# Bad-input run of scan_hold.tcl's two checks (trial scan-hold-neg)
# ------------------------------------------------------------------

# Sourced with no incremental global route declared, scan_hold.tcl must
# stop; with one declared but none open, its cells' nets get no global
# route and scan_hold_check_routes must fail. Run in a kce_top session
# (the top's setup.tcl environment, from the repository's root) on a copy
# of a global-route database named by START_DB. The trial ran it on a copy
# of top-9's, with scan_hold.tcl of commit 9c3e0e9.
set flow_corners {SS FF}
set start_db $::env(START_DB)
source flow/kce_top/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set scan_hold_cell HB4xp67_ASAP7_75t_L
set scan_hold_margin_ps 15.0
set scan_hold_ps_per_um 0.4
if {[catch {source flow/scan_hold.tcl} msg]} { puts "GUARD: $msg" }
set scan_hold_in_incremental_route 1
source flow/scan_hold.tcl
detailed_placement -max_displacement {200 40}
if {[catch {scan_hold_check_routes} msg]} { puts "CHECK FAILED AS EXPECTED: $msg" } else { puts "CHECK PASSED (unexpected)" }
