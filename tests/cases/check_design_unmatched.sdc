# ------------------------------------------------------------------
# check_design_unmatched.sdc
# Design check case: a constraint on a port that does not exist
# ------------------------------------------------------------------

set_input_delay -clock clk 100 [get_ports request_valid]
