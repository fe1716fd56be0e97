# ------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, scan and layer targets of a partition checkpoint
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block    [ord::get_db_block]
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc microns {value} { ord::dbu_to_microns $value }
proc box_of {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Utilization
# The outline is sized for the start figure; repair and scan grow it later.
if {$utilization != 0.52} { fail "utilization setting is $utilization, the start figure is 0.52" }
set start_report [open $out/floorplan.rpt]
regexp {utilization_pct\s+(\S+)} [read $start_report] -> start_pct
close $start_report
if {abs($start_pct - 52.0) > 2.0} { fail "floorplan utilization $start_pct%, not 52 +- 2%" }
lassign [utilization_figures] cell_area row_area
set now_pct [expr {100.0 * $cell_area / $row_area}]
if {$now_pct > 75.0} { fail [format "utilization has grown to %.1f%%" $now_pct] }
puts [format "utilization: start %.1f%%, now %.1f%%" $start_pct $now_pct]

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] ne "R0"} { fail "$name is [$inst getOrient], not R0" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} { fail "$name lies outside the core" }
  if {$x0 % 54 || $y0 % 270} { fail "$name is off the site and row grid" }
}
if {[llength $macros] != 7} { fail "[llength $macros] macros, expected 7" }
puts "macros: [llength $macros]"

# Macro keep-outs
# Macros side by side leave a routing channel, and no row or cell enters a halo.
set halo [ord::microns_to_dbu $macro_halo]
set channel [ord::microns_to_dbu $macro_channel]
foreach first $macros {
  set a [box_of [$first getBBox]]
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set b [box_of [$second getBBox]]
    if {[overlap $a $b]} { fail "[$first getName] overlaps [$second getName]" }
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set beside [expr {min($ay1, $by1) > max($ay0, $by0)}]
    set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    if {$beside && $gap >= 0 && $gap < $channel} { fail "channel of [microns $gap] um between [$first getName] and [$second getName]" }
  }
}
set keep_outs {}
foreach macro $macros {
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
}
foreach row [$block getRows] {
  foreach keep_out $keep_outs {
    if {[overlap [box_of [$row getBBox]] $keep_out]} { fail "row [$row getName] enters a macro halo" }
  }
}
set legal [expr {[info exists ::env(CHECK_LEGAL)] ? $::env(CHECK_LEGAL) : 1}]
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    foreach keep_out $keep_outs {
      if {[overlap $box $keep_out]} { fail "[$inst getName] lies in a macro halo" }
    }
  }
}

# Pin sides
set die [$block getDieArea]
set side_count [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
    if {$expected ne ""} break
  }
  if {$expected eq ""} { fail "$name has no side in the settings"; continue }
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "$name is not placed"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[string range $layer 1 end] > [string range $max_routing_layer 1 end]} { fail "$name is on $layer" }
  set actual [expr {
    [$box xMin] <= [$die xMin] ? "west" :
    [$box xMax] >= [$die xMax] ? "east" :
    [$box yMin] <= [$die yMin] ? "south" :
    [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {$actual ne $expected} { fail "$name is on the $actual side, expected $expected" }
  dict incr side_count $actual
}
puts "pins by side: $side_count"

# Routing layers and supply pins
if {$max_routing_layer ne "M6"} { fail "routing reaches $max_routing_layer, partitions stop at M6" }
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no $net_name net"; continue }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  if {[lsort -unique $layers] ne "M6"} { fail "$net_name pins are on [lsort -unique $layers], expected M6 only" }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [string range [$layer getName] 1 end] > 6} { fail "$net_name has a wire on [$layer getName]" }
    }
  }
}

# Scan chains
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { fail "[$inst getName] is a $master, not a scan flop" }
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ne $scan_enable} { fail "[$inst getName] SE is off scan_en" }
  }
  if {[string match ICG* $master] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    fail "clock gate [$inst getName] test enable is off scan_en"
  }
}
# Scan loads of a net, through the buffers and inverters that repair adds
proc scan_loads {net scan_out} {
  set flops {}
  set reached [expr {[$scan_out getNet] eq $net}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [scan_loads [$output getNet] $scan_out] more more_reached
          lappend flops {*}$more
          set reached [expr {$reached || $more_reached}]
        }
      }
    }
  }
  return [list $flops $reached]
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set last ""
  while 1 {
    lassign [scan_loads $net $scan_out] next reached
    if {$reached && ![llength $next]} break
    if {[llength $next] != 1 || $reached || $length > $scan_flops} {
      fail "chain $chain breaks after $length flops ([llength $next] scan loads, end [expr {$reached ? {reached} : {not reached}}])"
      break
    }
    incr length
    set last [lindex $next 0]
    set net [[$last findITerm QN] getNet]
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} { fail "chain $chain ends on [$last getName]" }
  if {$length > $scan_chain_max} { fail "chain $chain has $length flops, more than $scan_chain_max" }
  lappend lengths $length
  incr stitched $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} { fail "chains range from $shortest to $longest flops" }
if {$stitched != $scan_flops} { fail "$stitched of $scan_flops scan flops are on chains" }
puts "scan: $scan_flops flops in $scan_chains chains of $shortest to $longest"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
