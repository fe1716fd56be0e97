# ------------------------------------------------------------------
# setup.tcl
# Design, views and parasitics for kce_top sessions
# ------------------------------------------------------------------

set_thread_count $::env(THREADS)

# ==================================================================
# Design
# ==================================================================

# A stage starts from the netlist or from the previous stage's database
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(PARTITION_LEFS)] {
    read_lef $lef
  }
}

# Placement is timed at the slow corner alone, later stages at the slow
# and fast corners, so hold is repaired where it binds
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {![info exists flow_corners]} {
  set flow_corners {SS}
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [concat $::env(LIB_FILES_$corner) $::env(PARTITION_LIBS_$corner)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  set corner [lindex $flow_corners 0]
  foreach lib [concat $::env(LIB_FILES_$corner) $::env(PARTITION_LIBS_$corner)] {
    read_liberty $lib
  }
}

if {![info exists start_db]} {
  read_verilog $::env(NETLIST)
  link_design kce_top
}

read_sdc $::env(SDC_FILE)

# Same exclusions as the partitions: DFFHQx4 has no scan twin, and the
# scan stage alone places SDFH and ICG cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* ICG* DHL* DLL*}

# ==================================================================
# Parasitics
# ==================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance; these are the
# extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01
