# ------------------------------------------------------------------
# check_design_unclocked.tcl
# Design check case: one register without its clock
# ------------------------------------------------------------------

# Its data input becomes an unconstrained endpoint.
set flop [lindex [all_registers -edge_triggered] 0]
set_case_analysis 0 [get_pins [get_full_name $flop]/CLK]
