# ------------------------------------------------------------------
# figures.tcl
# Slack, area and utilization figures of a kce_top stage
# ------------------------------------------------------------------

# Worst setup and hold slack of each corner, total negative setup slack,
# cell area and utilization of the rows, and any extra figures given
proc write_figures {file {extra {}}} {
  set handle [open $file w]
  foreach corner $::flow_corners {
    foreach {kind delay} {setup max hold min} {
      # One path a group, the worst of them
      set slack none
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "none" || $path_slack < $slack} {
          set slack $path_slack
        }
      }
      puts $handle [format "%-20s %s" ${kind}_${corner}_ps $slack]
    }
  }
  puts $handle [format "%-20s %.1f" tns_ps [sta::total_negative_slack -max]]

  # Standard cells only: partitions, taps, fill and other physical cells aside
  set cell_area 0.0
  set cells 0
  set slvt 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  # Only the part of the rows that no partition covers
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    foreach cover $blocks {
      set dx [expr {min([$box xMax], [$cover xMax]) - max([$box xMin], [$cover xMin])}]
      set dy [expr {min([$box yMax], [$cover yMax]) - max([$box yMin], [$cover yMin])}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - double($dx) * $dy}]
      }
    }
    set row_area [expr {$row_area + $area / pow([$block getDbUnitsPerMicron], 2)}]
  }
  puts $handle [format "%-20s %d" cells $cells]
  puts $handle [format "%-20s %d (%.1f%%)" slvt_cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $handle [format "%-20s %.1f" cell_area_um2 $cell_area]
  puts $handle [format "%-20s %.1f" utilization_pct [expr {100.0 * $cell_area / $row_area}]]
  foreach {name value} $extra {
    puts $handle [format "%-20s %s" $name $value]
  }
  close $handle
}
