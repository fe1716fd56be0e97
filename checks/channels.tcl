# ------------------------------------------------------------------
# channels.tcl
# Channel widths between the partitions of the top
# ------------------------------------------------------------------

read_db $::env(DB)
if {[info exists ::env(TARGET_CASE)] && $::env(TARGET_CASE) ne ""} {
  source $::env(TARGET_CASE)
}
set block [ord::get_db_block]

# Partitions
# The top holds no SRAM of its own, so every block instance is a partition.
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    puts "FIGURE error [$inst getName] is not placed"
    exit 1
  }
  set box [$inst getBBox]
  dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
if {[dict size $boxes] < 2} {
  puts "FIGURE error [dict size $boxes] partitions placed"
  exit 1
}

# Facing pairs
# Two partitions face each other across a channel when their spans overlap
# along one axis and no third partition lies in the gap between them.
proc between {boxes first second axis low high span_low span_high} {
  dict for {name box} $boxes {
    if {$name eq $first || $name eq $second} continue
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} {
      set inside [expr {$x0 < $high && $x1 > $low && $y0 < $span_high && $y1 > $span_low}]
    } else {
      set inside [expr {$y0 < $high && $y1 > $low && $x0 < $span_high && $x1 > $span_low}]
    }
    if {$inside} { return 1 }
  }
  return 0
}

set widths {}
set names [dict keys $boxes]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $second] bx0 by0 bx1 by1
    set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$x_overlap > 0 && $y_overlap > 0} {
      puts [format "channel %s %s overlap" $first $second]
      lappend widths -1.0
    } elseif {$y_overlap > 0} {
      set low [expr {min($ax1, $bx1)}]
      set high [expr {max($ax0, $bx0)}]
      if {![between $boxes $first $second x $low $high [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]} {
        puts [format "channel %s %s x %.3f" $first $second [expr {$high - $low}]]
        lappend widths [expr {$high - $low}]
      }
    } elseif {$x_overlap > 0} {
      set low [expr {min($ay1, $by1)}]
      set high [expr {max($ay0, $by0)}]
      if {![between $boxes $first $second y $low $high [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]} {
        puts [format "channel %s %s y %.3f" $first $second [expr {$high - $low}]]
        lappend widths [expr {$high - $low}]
      }
    }
  }
}
if {![llength $widths]} {
  puts "FIGURE error no two partitions face each other"
  exit 1
}

puts [format "FIGURE partitions %d" [dict size $boxes]]
puts [format "FIGURE channels %d" [llength $widths]]
puts [format "FIGURE channel_min_um %.3f" [tcl::mathfunc::min {*}$widths]]
puts [format "FIGURE channel_max_um %.3f" [tcl::mathfunc::max {*}$widths]]
