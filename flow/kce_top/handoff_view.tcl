# ------------------------------------------------------------------
# handoff_view.tcl
# Abstract LEF or one corner's Liberty of kce_top for the hand-off
# ------------------------------------------------------------------

# As the partitions' views: one corner a session, since with several
# loaded every view takes the slow corner's clock-to-output, and the
# constraints are read without set_driving_cell, which write_timing_model
# would count into every arc. scan_en is left free, so the view also holds
# the shift arcs.

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set out    $::env(OUT)
read_db $::env(ODB)

if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $out/kce_top.lef
  exit
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_FILES) $::env(PARTITION_LIBS)] {
  read_liberty $lib
}
# SRAMs at the top have a typical view only, used at every corner
set partitions {}
foreach lib $::env(PARTITION_LIBS) {
  lappend partitions [regsub {_(SS|TT|FF)\.lib$} [file tail $lib] {}]
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $partitions} {
    dict set macros [$master getName] 1
  }
}
foreach macro [dict keys $macros] {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

read_spef $::env(SPEF)
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name kce_top_$corner $out/kce_top_$corner.lib
