# ------------------------------------------------------------------
# finish.tcl
# Fill, final views, extraction and final timing of kce_top
# ------------------------------------------------------------------

set flow_corners {SS FF}
set start_db $::env(BUILD_DIR)/eco.odb
source [file join [file dirname [info script]] setup.tcl]

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# ==================================================================
# Fill
# ==================================================================

# Decaps and fillers of both Vt flavours close every row, since the placer
# matches a gap's filler to its neighbours (DPL-0050 with LVT alone)
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ==================================================================
# Final views
# ==================================================================

# The database and the DEF are written before extraction, which drops
# the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $build/final.v

# The streaming script reads the kit's layer map from a run-time copy of
# its KLayout technology, with every LEF named by its full path
set handle [open $platform/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lef_elements ""
foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(PARTITION_LEFS)] {
  append lef_elements "<lef-files>[file normalize $file]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_elements technology
set handle [open $build/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

# ==================================================================
# Extraction
# ==================================================================

# The kit has one set of extraction rules, so one SPEF serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/final.spef
}

# ==================================================================
# Final timing
# ==================================================================

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set path_report {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
foreach corner $flow_corners {
  report_checks {*}$path_report -scenes $corner -path_delay max -group_path_count 5 > $build/final_paths_setup_$corner.rpt
  report_checks {*}$path_report -scenes $corner -path_delay min -group_path_count 5 > $build/final_paths_hold_$corner.rpt
}
report_clock_skew -digits 1 > $build/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt

set handle [open $build/route.rpt]
set routed [read $handle]
close $handle
regexp -line {^drc\s+(\d+)} $routed -> drc
source [file join [file dirname [info script]] figures.tcl]
write_figures $build/final.rpt [list drc $drc]

# ==================================================================
# Picture
# ==================================================================

# Supply straps hidden, so the partitions and the top's cells show, at a
# quarter micron a pixel, since coarser pictures leave out the cells
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $build/final.png
