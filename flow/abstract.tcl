# ------------------------------------------------------------------
# abstract.tcl
# Abstract LEF or one corner's timing view
# ------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the top.
set flow_corners [list $::env(CORNER)]
if {$::env(CORNER) eq "none"} { set flow_corners {SS} }
source $::env(FLOW_DIR)/common.tcl
load_checkpoint final

# Abstract LEF
if {$::env(CORNER) eq "none"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# Timing view
# write_timing_model counts an input's driving cell into every arc, so the
# constraints are read without set_driving_cell; the top adds its own drivers.
# scan_en is left free, so the view also holds the shift arcs.
read_spef $out/final.spef
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell
unset_case_analysis [get_ports scan_en]
read_spef $out/final.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$::env(CORNER) $out/${level}_$::env(CORNER).lib
