# ------------------------------------------------------------------
# check_design.tcl
# Constraint and supply checks of a partition checkpoint
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_checkpoint [file rootname [file tail $::env(CHECK_DB)]]
read_sdc $sdc_func

# A case adds constraints or edits the design before the checks.
set case [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]
if {[file extension $case] eq ".sdc"} { read_sdc $case }
if {[file extension $case] eq ".tcl"} { source $case }

# Constraints
# The make rule fails on the warnings that these print.
check_setup -verbose

# Supplies
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
