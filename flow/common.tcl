# ------------------------------------------------------------------
# common.tcl
# Kit views and settings shared by every OpenROAD stage
# ------------------------------------------------------------------

set level    $::env(LEVEL)
set out      $::env(OUT)
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM

set_thread_count $::env(THREADS)
source $flow_dir/$level/settings.tcl

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_cells {
  read_lef $platform/lef/$macro.lef
}

# Timing views
# Placement is timed at the slow corner alone, later stages at the slow and
# fast corners, so hold is repaired where it binds.
if {![info exists flow_corners]} { set flow_corners {SS} }
source $platform/liberty_suppressions.tcl
proc read_corner_views {corner corner_args} {
  global libs macro_cells
  foreach vt {LVT SLVT} {
    read_liberty {*}$corner_args $libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_args $libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The SRAMs have one typical view, read at every corner.
  foreach macro $macro_cells {
    read_liberty {*}$corner_args $libs/$macro.lib
  }
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    read_corner_views $corner [list -corner $corner]
  }
} else {
  read_corner_views $flow_corners {}
}

# Cells kept out of repair
# DFFHQx4 has no scan twin, and the scan stage alone places scan flops and ICG
# cells. Repair may still size a scan flop up within SDFH, for its clock-to-output.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDFL* ICG* DHL* DLL*}

# Functional constraints of the level
set sdc_func constraints/$level.func.sdc

# Once the tree is built the port budgets count from the mean clock arrival,
# which the constraints measure as they are read, so they are read after the
# parasitics are estimated. From the tree on, scan_en is left free, so the
# chains' shift paths get hold repair with the functional paths.
set ::clock_tree_built 0
proc read_constraints {} {
  read_sdc $::sdc_func
  if {$::clock_tree_built} {
    unset_case_analysis [get_ports scan_en]

    # scan_en switches only in shift, whose 10 ns period the shift
    # constraints time, so here it keeps its hold checks alone.
    set_false_path -setup -from [get_ports scan_en]
  }
}

proc load_checkpoint {name} {
  global out
  read_db $out/$name.odb
  set_dont_use $::dont_use_cells
  source $::platform/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
}

proc save_checkpoint {name} {
  global out
  write_db $out/$name.odb
}

# Cell area over row area; taps and other physical-only cells are left out.
proc utilization_figures {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  return [list $cell_area $row_area]
}

proc report_floorplan {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [utilization_figures] cell_area row_area
  set report [open $file w]
  puts $report [format "%-20s %.3f x %.3f" die_um [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $report [format "%-20s %.3f x %.3f" core_um [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $report [format "%-20s %.1f" cell_area_um2 $cell_area]
  puts $report [format "%-20s %.1f" row_area_um2 $row_area]
  puts $report [format "%-20s %.1f" utilization_pct [expr {100.0 * $cell_area / $row_area}]]
  close $report
  puts [format "utilization %.1f%% (cells %.1f um2, rows %.1f um2)" [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]
}

# Slack, utilization and Vt mix of a placed design
proc report_figures {file} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  lassign [utilization_figures] cell_area row_area
  set report [open $file w]
  puts $report [format "%-20s %.1f" wns_ps [sta::worst_slack -max]]
  puts $report [format "%-20s %.1f" tns_ps [sta::total_negative_slack -max]]
  if {$::clock_tree_built} {
    puts $report [format "%-20s %.1f" hold_wns_ps [sta::worst_slack -min]]
    puts $report [format "%-20s %.1f" hold_tns_ps [sta::total_negative_slack -min]]
  }
  puts $report [format "%-20s %d" cells $cells]
  puts $report [format "%-20s %.1f" cell_area_um2 $cell_area]
  puts $report [format "%-20s %.1f" utilization_pct [expr {100.0 * $cell_area / $row_area}]]
  puts $report [format "%-20s %d (%.1f%%)" slvt_cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
  close $report
}

# Every supply pin of every instance sits on a supply net of its kind.
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
}
