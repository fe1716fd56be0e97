# ------------------------------------------------------------------
# global.tcl
# Timing-driven global placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_checkpoint scan
read_sdc $sdc_func

# Placement
# The target density sits a fixed margin above the cell share of the rows.
lassign [utilization_figures] cell_area row_area
global_placement -timing_driven -density [expr {min(0.9, $cell_area / $row_area + $place_density_margin)}]
estimate_parasitics -placement

# Constraint checks
# The log is scanned for unconstrained endpoints and patterns that match nothing.
check_setup -verbose
report_worst_slack -max -digits 1
report_tns -digits 1

# Supplies
global_connect
check_supply_pins

save_checkpoint global
