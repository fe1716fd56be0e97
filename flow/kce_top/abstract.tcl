# ------------------------------------------------------------------
# abstract.tcl
# Abstract LEF or one corner's Liberty of a partition
# ------------------------------------------------------------------

set_thread_count $::env(THREADS)

set level  $::env(LEVEL)
set corner $::env(CORNER)
set out    $::env(OUT)

read_db $::env(ODB)

# ==================================================================
# Abstract LEF
# ==================================================================

if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# ==================================================================
# Timing model
# ==================================================================

# One corner a session, or every view gets the slow clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The SRAMs have a typical view only, used at every corner
set platform_libs $::env(PLATFORM_DIR)/lib/NLDM
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  }
}
foreach macro [dict keys $macros] {
  read_liberty $platform_libs/$macro.lib
}

source $::env(PLATFORM_DIR)/setRC.tcl

# A partition past its clock tree step is timed with propagated clocks,
# and its budgets count from the mean arrival at its registers
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set clock_tree_built $tree_built

# write_timing_model would count a driving cell into every arc, so the
# partition's own set_driving_cell is skipped while its constraints are read
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# A routed partition is timed on its extracted parasitics, an earlier
# one on placement estimates
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set view $out/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $view

# Mean clock arrival at the partition's registers, from its clock pin,
# which the top's clock tree balances against its own registers
set handle [open $out/${level}_$corner.latency w]
puts $handle [format %.1f [mean_clock_arrival clk]]
close $handle

# Before its clock tree is built, a partition's root clock gate drives
# every flop directly, and the view takes that gate's delay (1.7 ns) as
# the clock tree path, which an ideal clock at the top then subtracts
# from every output arc. The top is timed with ideal clocks until its
# own tree is built, so the path is set to zero here.
if {!$tree_built} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set pattern {(timing_type : (?:max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
  set count [regsub -all $pattern $text {\10.00000\20.00000} text]
  if {$count != 2} {
    error "expected two clock tree paths in $view, found $count"
  }
  set handle [open $view w]
  puts -nonewline $handle $text
  close $handle
}
