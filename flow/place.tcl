# ------------------------------------------------------------------
# place.tcl
# Electrical repair, detailed placement and placement reports
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_checkpoint global
read_sdc $sdc_func
estimate_parasitics -placement

# Repair
# The resizer leaves a net held by case analysis alone, so scan_en is freed
# while slew and load are repaired, and its enable tree is built here. A
# level that sets buffer_all_ports gives every port a buffer of its own
# first, since signoff's electrical check wants one at each port.
unset_case_analysis [get_ports scan_en]
if {[info exists buffer_all_ports] && $buffer_all_ports} {
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
}
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Setup repair
repair_timing -setup -repair_tns 100 -verbose

# Detailed placement
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement -max_displacement {200 40}
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# Reports
set path_report {-path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_checks {*}$path_report -group_path_count 5 > $out/place_paths.rpt
report_checks {*}$path_report -group_path_count 5 -from [all_registers] -to [all_registers] > $out/place_paths_internal.rpt
report_checks {*}$path_report -group_path_count 3 -from [all_inputs] > $out/place_paths_inputs.rpt
report_checks {*}$path_report -group_path_count 3 -to [all_outputs] > $out/place_paths_outputs.rpt
report_floorplan $out/place_floorplan.rpt
report_figures $out/place.rpt
save_checkpoint placed
save_image -width 800 $out/placed.png
