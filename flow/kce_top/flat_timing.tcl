# ------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold of kce_top across its partitions
# ------------------------------------------------------------------

set corner $::env(CORNER)
set mode   $::env(MODE)
set out    $::env(OUT)

sta::set_thread_count $::env(THREADS)

# ==================================================================
# Libraries
# ==================================================================

# The kit's Liberty has timing groups on output pins, which OpenSTA
# ignores with a warning a group
suppress_msg 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The SRAMs have a typical view only, used at every corner
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/fakeram*.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile*.lib] {
  read_liberty $lib
}

# ==================================================================
# Netlists
# ==================================================================

read_verilog $::env(PIPE_NETLIST)
read_verilog $::env(HOME_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kce_top

# ==================================================================
# Parasitics
# ==================================================================

# Each level's extracted parasitics, a partition's once for every copy.
# The kit has one set of extraction rules, so a level's SPEF serves
# every corner.
set spef_files [list $::env(TOP_SPEF) $::env(PIPE_SPEF) $::env(HOME_SPEF)]
set annotated 1
foreach file $spef_files {
  if {![file exists $file]} {
    set annotated 0
  }
}
if {$annotated} {
  lassign $spef_files top_spef pipe_spef home_spef
  read_spef $top_spef
  foreach inst {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
    read_spef -path $inst $pipe_spef
  }
  read_spef -path u_home $home_spef
}

# ==================================================================
# Constraints
# ==================================================================

set clock_tree_built $annotated
read_sdc constraints/kce_top.$mode.sdc
if {$annotated} {
  set_propagated_clock [all_clocks]
}

# ==================================================================
# Reports
# ==================================================================

set report $out/flat_${mode}_$corner.rpt
if {!$annotated} {
  set handle [open $report w]
  puts $handle "no parasitics: wires are not counted and clocks are ideal"
  close $handle
}
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_check_types -violators >> $report
puts "flat timing $mode $corner: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
