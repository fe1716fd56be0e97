# ------------------------------------------------------------------
# cts.tcl
# Clock tree, post-tree repair and detailed placement
# ------------------------------------------------------------------

set flow_corners {SS FF}
source $::env(FLOW_DIR)/common.tcl
load_checkpoint placed
estimate_parasitics -placement
read_constraints

set block [ord::get_db_block]

# Clock wires
# The tree is routed on M5 and above, whose resistance is a third of the
# platform's clock estimate.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder gives macros a tree of their own, clocked well before the
# flops. Their clock pins come off the tree here and go back on a register
# leaf next to each macro once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_register_clock]} continue
    set flops {}
    foreach load [$net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend flops [[$load getInst] getName]
      }
    }
    if {![llength $flops]} { error "no register shares the clock of [$inst getName]/[[$iterm getMTerm] getName]" }
    lappend macro_clocks [list $iterm $flops]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $macro_clocks]"

# Clock tree
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# Far registers
# The tree builder assigns sinks to the branch points of its H-tree by count,
# so where a gate's registers are sparse (table_base registers at the
# south end of the route channel, 140 um from the rest) a leaf can drive
# a register 80 um away, whose clock pin slew then far exceeds the limit once
# the wire is routed on the lower layers. Such registers get a leaf buffer of
# their own beside them. A level sets the reach
# (clock_leaf_reach_um).
if {[info exists clock_leaf_reach_um]} {
  set leaf_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set reach [ord::microns_to_dbu $clock_leaf_reach_um]
  set far_groups {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$pin getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
    dict lappend far_groups [[$driver getInst] getName] [list $pin $x $y]
  }
  set count 0
  dict for {leaf_name pins} $far_groups {
    set levels {}
    set net [[[$block findInst $leaf_name] findITerm A] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set cell [[$net getFirstOutput] getInst]
      set buffer_level [string match BUF* [[$cell getMaster] getName]]
      if {!$buffer_level && [llength $levels]} break
      lappend levels [list $cell $net]
      if {!$buffer_level} break
      set net [[$cell findITerm A] getNet]
    }
    set pins [lsort -integer -index 2 [lsort -integer -index 1 $pins]]
    while {[llength $pins]} {
      lassign [lindex $pins 0] first first_x first_y
      set cluster {}
      set rest {}
      foreach item $pins {
        lassign $item pin x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach} { lappend cluster $item } else { lappend rest $item }
      }
      set pins $rest
      set sum_x 0
      set sum_y 0
      foreach item $cluster {
        lassign $item pin x y
        incr sum_x $x
        incr sum_y $y
      }
      set center_x [expr {$sum_x / [llength $cluster]}]
      set center_y [expr {$sum_y / [llength $cluster]}]

      # Source of the new leaf
      # It is taken from the lowest of the three levels above the leaf whose
      # buffer lies within the reach a stage, with one repeater for each
      # level that it skips, so the registers keep their number of stages.
      # A 47 um run from the parent, routed on M2 and M3, clocked the leaf's
      # siblings 70 ps late at global route. Failing that, the nearest of
      # the three levels serves.
      # A clock gate's output is no level unless the leaf hangs on it
      # directly: the gates are ICGx1 and drive one tree buffer. On the
      # idle-gated home RTL, eight fetch-queue entry groups of 24 registers
      # (g_fetch[2].u_queue.entry_key) spread over 57 um, and repeaters hung
      # on their gates' outputs clocked all 24 registers of each about
      # 100 ps late at SS (565 to 602 ps against a mean of 485). The
      # balance to the mean then put 79 buffers in front of the other gates
      # to chase that mean, and global route failed (home-6a to home-6e).
      set best_level -1
      set nearest_level 0
      set nearest_run 1e12
      set level 0
      foreach item [lrange $levels 0 2] {
        lassign [[lindex $item 0] getLocation] x y
        set run [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$best_level < 0 && $run <= $reach * ($level + 1)} {
          set best_level $level
          set best_run [expr {$run / ($level + 1)}]
        }
        if {$run < $nearest_run} {
          set nearest_run $run
          set nearest_level $level
        }
        incr level
      }
      if {$best_level < 0} {
        set best_level $nearest_level
        set best_run [expr {$nearest_run / ($nearest_level + 1)}]
      }
      lassign [lindex $levels $best_level] upper source
      lassign [$upper getLocation] upper_x upper_y
      set name clkbuf_far_[incr count]
      for {set step 1} {$step <= $best_level} {incr step} {
        set fraction [expr {double($step) / ($best_level + 1)}]
        set repeater [odb::dbInst_create $block $leaf_buffer ${name}_repeater_$step]
        set repeated [odb::dbNet_create $block ${name}_repeater_${step}_net]
        $repeated setSigType CLOCK
        [$repeater findITerm A] connect $source
        [$repeater findITerm Y] connect $repeated
        $repeater setLocation [expr {round($upper_x + $fraction * ($center_x - $upper_x))}] \
          [expr {round($upper_y + $fraction * ($center_y - $upper_y))}]
        $repeater setPlacementStatus PLACED
        set source $repeated
      }
      set buffer [odb::dbInst_create $block $leaf_buffer $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      foreach item $cluster {
        set pin [lindex $item 0]
        $pin disconnect
        $pin connect $net
      }
      $buffer setLocation $center_x $center_y
      $buffer setPlacementStatus PLACED
      puts [format "%s: %d registers of %s, fed from %s with %d repeaters, %.1f um a run" $name [llength $cluster] \
        $leaf_name [$upper getName] $best_level [ord::dbu_to_microns [expr {round($best_run)}]]]
    }
  }
  puts "far registers: $count leaf buffers added beside them"
}

# SRAM clock pins on the register tree
# Each pin gets a buffer of its own beside the macro, driven from the input
# of the leaf buffer nearest to it among the registers it shared its clock
# with, so no leaf takes a macro's wire. The buffer is a BUFx12: a BUFx4
# into the 25 fF clock pin clocked the SRAMs 31 ps after their registers,
# which with the SRAMs' 50 ps hold put hold buffers on every data pin.
set db [ord::get_db]
set macro_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set count 0
foreach item $macro_clocks {
  lassign $item iterm flops
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_driver ""
  set best_distance 1e12
  foreach name $flops {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_driver $driver
      }
    }
  }
  set leaf [$best_driver getInst]
  set source [$best_driver getNet]
  if {[string match BUF* [[$leaf getMaster] getName]]} {
    set source [[$leaf findITerm A] getNet]
  }
  set name clkbuf_macro_[incr count]

  # Earlier clock for a macro
  # A level may take a macro's clock that many buffers further up the tree
  # (macro_clock_advance, by instance pattern), to launch its read data
  # earlier where that path binds and its inputs have slack to spare.
  if {![info exists macro_clock_advance]} { set macro_clock_advance {} }
  foreach {pattern stages} $macro_clock_advance {
    if {![string match $pattern [[$iterm getInst] getName]]} continue
    for {set stage 0} {$stage < $stages} {incr stage} {
      set upper ""
      foreach driver [$source getITerms] {
        if {[$driver getIoType] eq "OUTPUT" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set upper [[[$driver getInst] findITerm A] getNet]
        }
      }
      if {$upper eq ""} break
      set source $upper
    }
  }

  # Repeaters on a long run
  # In the home the gated registers gather under the host pins, so a context
  # macro's source can be 150 um away. That wire on the global route's layers
  # clocked the macro 150 ps after its registers at FF, and every input
  # missed hold. Repeaters spaced evenly on the run keep each wire short.
  set driver_x $pin_x
  set driver_y $pin_y
  foreach driver [$source getITerms] {
    if {[$driver getIoType] eq "OUTPUT"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
  }
  set run [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
  set repeaters [expr {int($run / $macro_clock_repeat_um)}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set repeater [odb::dbInst_create $block $macro_buffer ${name}_repeater_$step]
    set repeated [odb::dbNet_create $block ${name}_repeater_${step}_net]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $repeated
    $repeater setLocation [expr {round($driver_x + $fraction * ($pin_x - $driver_x))}] \
      [expr {round($driver_y + $fraction * ($pin_y - $driver_y))}]
    $repeater setPlacementStatus PLACED
    set source $repeated
  }

  # Later clock for a macro
  # A level may put that many buffers in front of a macro's own buffer
  # (macro_clock_delay, by instance pattern), where its inputs bind on
  # setup and both its inputs' hold and its read data have slack to spare.
  # In pipe-8 the request inputs missed setup into tag macro 2 alone
  # (-7.2 ps at SS, req_set[1] to addr_in[1]), while its inputs' worst
  # hold was +32.7 ps at FF and its read data had +545 ps of setup at SS;
  # a BUFx12 of the tree adds about 22 ps at SS and 14 ps at FF.
  if {![info exists macro_clock_delay]} { set macro_clock_delay {} }
  foreach {pattern stages} $macro_clock_delay {
    if {![string match $pattern [string map {\\ {}} [[$iterm getInst] getName]]]} continue
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set delay [odb::dbInst_create $block $macro_buffer ${name}_delay_$stage]
      set delayed [odb::dbNet_create $block ${name}_delay_${stage}_net]
      $delayed setSigType CLOCK
      [$delay findITerm A] connect $source
      [$delay findITerm Y] connect $delayed
      $delay setLocation [expr {$pin_x - [ord::microns_to_dbu [expr {3.0 + 3.0 * $stage}]]}] $pin_y
      $delay setPlacementStatus PLACED
      set source $delayed
    }
    puts "[[$iterm getInst] getName]: clock delayed by $stages buffers"
  }

  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 3.0]}] [expr {$pin_y}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s from %s, leaf %.1f um away, run %.1f um, %d repeaters" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $name [$source getName] [ord::dbu_to_microns $best_distance] $run $repeaters]
}
detailed_placement -max_displacement {200 40}

# Timing with the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
report_clock_skew -digits 1

# Balance to the mean arrival
# The tree builder pads every branch to the latency that it estimates for
# its slowest gated leaf tree, and that estimate was about 75 ps above what
# the fill and table_base trees deliver, so the free-running branch, whose
# paths are mostly its delay chains, came out 65 ps after the gated branch.
# Port registers must lie within 5% of the period of the mean arrival at
# every corner. A delay buffer whose registers all stay within the tolerance
# of the mean without it is removed, and a clock gate whose registers are all
# early by more than a buffer gets one in front of its clock pin, one move at
# a time, measured again after each. A level sets the tolerance
# (clock_trim_tolerance_ps) and the most moves (clock_trim_rounds).
if {[info exists clock_trim_tolerance_ps]} {
  proc clock_cells_above {inst} {
    set cells {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      lappend cells $cell
      set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
      set net [[$cell findITerm $input] getNet]
    }
    return $cells
  }
  proc cell_delay {cell input} {
    set name [$cell getName]
    set before [::clock_arrival::at_vertex [lindex [[get_pins $name/$input] vertices] 0] rise 1]
    set after [::clock_arrival::at_vertex [lindex [[get_pins $name/[expr {$input eq "CLK" ? "GCLK" : "Y"}]] vertices] 0] rise 1]
    set delays {}
    foreach corner $::flow_corners {
      dict set delays $corner [expr {([dict get $after clk $corner] - [dict get $before clk $corner]) * 1e12}]
    }
    return $delays
  }
  set trim_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set trim_moves 0
  for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
    estimate_parasitics -placement
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    foreach corner $flow_corners { set sums($corner) 0.0 }
    dict for {pin corners} $latencies {
      foreach corner $flow_corners { set sums($corner) [expr {$sums($corner) + [dict get $corners $corner]}] }
    }
    foreach corner $flow_corners { set mean($corner) [expr {$sums($corner) / [dict size $latencies]}] }

    # Registers below each clock cell, with their offsets from the mean
    set below {}
    dict for {pin corners} $latencies {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set offsets {}
      foreach corner $flow_corners { lappend offsets [expr {([dict get $corners $corner] - $mean($corner)) * 1e12}] }
      foreach cell [clock_cells_above $inst] { dict lappend below [$cell getName] $offsets }
    }

    # A buffer added in front of a gate is taken to delay it as much as the
    # tree's own delay buffers do on average.
    if {![info exists trim_delay]} {
      foreach corner $flow_corners { set trim_delay($corner) 0.0 }
      set chain 0
      foreach cell [$block getInsts] {
        if {![string match delaybuf_* [$cell getName]]} continue
        set delays [cell_delay $cell A]
        foreach corner $flow_corners { set trim_delay($corner) [expr {$trim_delay($corner) + [dict get $delays $corner]}] }
        incr chain
      }
      if {!$chain} { error "no delay buffers in the tree to measure" }
      foreach corner $flow_corners { set trim_delay($corner) [expr {$trim_delay($corner) / $chain}] }
      puts [format "delay buffer average: %s" [join [lmap corner $flow_corners { format "%s %.1f ps" $corner $trim_delay($corner) }] ", "]]
    }

    # The move that brings the most registers towards the mean
    # Removals come first, since they shorten the tree.
    set best ""
    set best_score 0.0
    set best_removal 0
    dict for {name offsets} $below {
      set cell [$block findInst $name]
      set master [[$cell getMaster] getName]
      if {[string match delaybuf_* $name]} {
        set sign -1
        set delays [cell_delay $cell A]
      } elseif {[string match ICG* $master]} {
        set sign 1
        set delays {}
        foreach corner $flow_corners { dict set delays $corner $trim_delay($corner) }
      } else {
        continue
      }
      set allowed 1
      set index 0
      foreach corner $flow_corners {
        set shift [expr {$sign * [dict get $delays $corner]}]
        set values [lmap item $offsets { lindex $item $index }]
        set low [expr {[tcl::mathfunc::min {*}$values] + $shift}]
        set high [expr {[tcl::mathfunc::max {*}$values] + $shift}]
        if {($sign < 0 && $low < -$clock_trim_tolerance_ps) || ($sign > 0 && $high > $clock_trim_tolerance_ps)} { set allowed 0 }
        if {$index == 0} {
          set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
          set score [expr {[llength $values] * (abs($average) - abs($average + $shift))}]
        }
        incr index
      }
      set removal [expr {$sign < 0}]
      if {$allowed && $score > 0 && ($removal > $best_removal || ($removal == $best_removal && $score > $best_score))} {
        set best $cell
        set best_score $score
        set best_sign $sign
        set best_removal $removal
      }
    }
    if {$best eq ""} break

    set name [$best getName]
    if {$best_sign < 0} {
      set input [[$best findITerm A] getNet]
      set output [[$best findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        $load disconnect
        $load connect $input
      }
      odb::dbInst_destroy $best
      odb::dbNet_destroy $output
      puts "trim round $round: delay buffer $name removed ([llength [dict get $below $name]] registers)"
    } else {
      set pin [$best findITerm CLK]
      set source [$pin getNet]
      set buffer [odb::dbInst_create $block $trim_buffer clkbuf_trim_$round]
      set net [odb::dbNet_create $block clkbuf_trim_${round}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $pin disconnect
      $pin connect $net
      $buffer setLocation {*}[$best getLocation]
      $buffer setPlacementStatus PLACED
      puts "trim round $round: buffer before clock gate $name ([llength [dict get $below $name]] registers)"
    }
    incr trim_moves
  }
  puts "clock trim: $trim_moves moves"
  detailed_placement -max_displacement {200 40}
  estimate_parasitics -placement
  read_constraints
  report_clock_skew -digits 1
}

# Gated and free-running branches
# The registers behind the root clock gate should see the same latency as
# those on the free-running branch; the difference is reported here.
proc branch_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set found [string map {\\ {}} [$inst getName]] 1
      } elseif {[regexp {^(BUF|CKINV|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}
proc branch_latencies {gate} {
  set gated [branch_registers $gate]
  set latency {gated {} free {}}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [get_full_name [$pin instance]]
    set branch [expr {[dict exists $gated $inst] ? "gated" : "free"}]
    dict lappend latency $branch [expr {[dict get $corners SS] * 1e12}]
  }
  set means {}
  foreach branch {gated free} {
    set values [dict get $latency $branch]
    set mean [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}]
    puts [format "%-6s branch: %5d registers, latency at SS %.1f ps mean, %.1f to %.1f" $branch [llength $values] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    lappend means $mean
  }
  return $means
}
set root_gate {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_gate [$inst getName]]} { lappend root_gate $inst }
}
if {[llength $root_gate] != 1} { error "expected one root clock gate, found [llength $root_gate]" }
branch_latencies $root_gate

# Post-tree repair
# Most hold misses are port inputs with the budgets' 20 ps minimum delay,
# captured by registers clocked after the mean arrival, so the buffer
# allowance is raised above the default.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
# A level may free the kit's HB delay cells, which the xp pattern keeps out,
# for hold repair alone. They take about half the cells of plain buffers but
# are slow enough at SS to break setup on paths shared with hold misses.
if {![info exists hold_delay_cells]} { set hold_delay_cells {} }
foreach pattern $hold_delay_cells {
  unset_dont_use [get_lib_cells $pattern]
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 50
foreach pattern $hold_delay_cells {
  set_dont_use [get_lib_cells $pattern]
}

# Delay cells on long nets
# Hold repair puts a delay cell beside the driver of the net it delays. In
# the home the fetch_key pins stand 45 to 50 um south of their entry
# registers, across the rows beside the tag macros, so HB4xp67 cells beside
# the pins drove 50 um nets, which detailed routing took round on up to
# 170 um (home-8: hold2882/Y 33.2 fF against 23.0 fF and 673 ps of slew at
# the registers). A level may set hold_cell_reach_um: an HB cell whose net
# spans more is moved to the middle of its loads. Where its input is then a
# port's own net, that port gets a BUFx4 beside its pin to drive the long
# wire in its place.
if {[info exists hold_cell_reach_um]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  set long_ports {}
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set box [$net getTermBBox]
    if {($box eq "NULL") || ([$box dx] + [$box dy]) <= $hold_cell_reach_um * $dbu} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      lassign [$load getAvgXY] found x y
      if {!$found} { lassign [[$load getInst] getLocation] x y }
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {!$loads} continue
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    $inst setPlacementStatus PLACED
    incr moved
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getBTerms]] && [lsearch -exact $long_ports [$input getName]] < 0} {
      lappend long_ports [$input getName]
    }
  }
  set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach name $long_ports {
    set net [$block findNet $name]
    set bterm [lindex [$net getBTerms] 0]
    set pin_box [$bterm getBBox]
    set buffer [odb::dbInst_create $block $port_buffer_master hold_port_buffer_[incr hold_port_buffers]]
    set driven [odb::dbNet_create $block hold_port_buffer_net_$hold_port_buffers]
    $driven setSigType SIGNAL
    foreach load [$net getITerms] {
      $load disconnect
      $load connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }
  # The buffers are not kept from repair: hold repair at global route
  # fails (RSZ-3009) where it would buffer a port whose load is kept.
  puts "delay cells moved to their loads: $moved; port buffers for them: [llength $long_ports]"
}

# Detailed placement
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement -max_displacement {200 40}
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -placement

# Reports
report_clock_skew -digits 1
branch_latencies $root_gate
set path_report {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_checks {*}$path_report -path_delay max -group_path_count 5 > $out/cts_paths.rpt
report_checks {*}$path_report -path_delay min -group_path_count 5 > $out/cts_paths_hold.rpt
report_figures $out/cts.rpt
save_checkpoint cts
