# ------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, rows, taps and pins
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# Netlist and constraints
read_verilog $out/synth.v
link_design $level
read_sdc $sdc_func

# Outline
source $::env(OUTLINE)
set die_area  [list 0 0 $outline_width $outline_height]
set core_area [list $core_margin $core_margin [expr {$outline_width - $core_margin}] [expr {$outline_height - $core_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl

# Macros
source $flow_dir/$level/macros.tcl

# Rows and taps
# Taps double as end caps, so every row piece beside a macro starts and ends on a tap.
tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  $row_min_width

# Pins
# The top-level flow owns the pin assignment once it has written one.
if {[file exists $::env(TOP_PINS)]} {
  source $::env(TOP_PINS)
} else {
  source $flow_dir/pins_by_side.tcl
}

# Report
report_floorplan $out/floorplan.rpt
save_checkpoint floorplan
