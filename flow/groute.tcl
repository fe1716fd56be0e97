# ------------------------------------------------------------------
# groute.tcl
# Global route, repair on its parasitics and antennas
# ------------------------------------------------------------------

set flow_corners {SS FF}
source $::env(FLOW_DIR)/common.tcl
load_checkpoint cts
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Layer adjustments
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# Congestion is allowed here so the stage can report it; any overflow still
# fails the stage below, before the router's output reaches detailed routing.
# The router writes a congestion report only when it overflows, so an old
# one is removed first.
file delete -force $out/groute_congestion.rpt $out/groute_congestion_repair.rpt
pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $out/groute_congestion.rpt

# Repair on global-route parasitics
# Cells moved by repair are legalised and their nets routed again.
# Setup repair here is slow and the misses left after the tree are port
# budgets, so it works on the worst tenth of the endpoints only. A level
# that sets groute_hold_repair repairs hold here too, since the routed
# database takes Vt swaps alone: the routed pipeline missed hold by 27 ps
# without it (finish-pipe-1). Hold buffers crowd the SRAM pins, and their
# legalisation can put long slews on nets there, so such a level usually
# widens the slew margin of the repair after it (groute_slew_margin).
if {![info exists groute_slew_margin]} { set groute_slew_margin 10 }
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 10 -max_passes 20

# Hold repair
# Port inputs: extracted hold at some inputs came out worse than this
# estimate, by more than the margin (home-5: fetch_key[6], -3.2 ps at FF at
# sign-off). A level may name such inputs (groute_input_hold_ports), which
# are repaired again with their minimum delays lowered by
# groute_input_hold_extra_ps and then restored. Lowering every input of the
# pipeline put two hold buffers on request data fields and took setup to
# -31.7 ps here (first run of pipe-6).
proc repair_hold_at_groute {} {
  global hold_delay_cells groute_hold_margin groute_input_hold_extra_ps groute_input_hold_ports level
  foreach pattern $hold_delay_cells {
    unset_dont_use [get_lib_cells $pattern]
  }
  repair_timing -hold -hold_margin $groute_hold_margin -max_buffer_percent 10

  if {$groute_input_hold_extra_ps > 0 && [llength $groute_input_hold_ports]} {
    set handle [open constraints/$level.budget.sdc]
    set budget_lines [split [read $handle] \n]
    close $handle
    set input_min_delays {}
    foreach line $budget_lines {
      if {![regexp {^set_input_delay \{\*\}\$outside -min (\S+) (.*)$} $line -> delay ports]} continue
      foreach name $groute_input_hold_ports {
        if {[string first "\{$name" $ports] >= 0 || [string first " $name" $ports] >= 0} {
          lappend input_min_delays $delay $ports
          break
        }
      }
    }
    if {![llength $input_min_delays]} {
      error "no minimum delay of $groute_input_hold_ports in constraints/$level.budget.sdc"
    }
    set outside [at_mean_arrival clk]
    foreach {delay ports} $input_min_delays {
      uplevel #0 [list set_input_delay {*}$outside -min [expr {$delay - $groute_input_hold_extra_ps}]] $ports
    }
    repair_timing -hold -hold_margin $groute_hold_margin -max_buffer_percent 10
    foreach {delay ports} $input_min_delays {
      uplevel #0 [list set_input_delay {*}$outside -min $delay] $ports
    }
    puts "input hold repaired with [expr {[llength $input_min_delays] / 2}] minimum delays lowered by $groute_input_hold_extra_ps ps"
  }
  if {[info exists ::scan_hold_cell]} {
    uplevel #0 [list source $::env(FLOW_DIR)/scan_hold.tcl]
  }
  foreach pattern $hold_delay_cells {
    set_dont_use [get_lib_cells $pattern]
  }
}
if {![info exists hold_delay_cells]} { set hold_delay_cells {} }
if {![info exists groute_hold_margin]} { set groute_hold_margin 10 }
if {![info exists groute_input_hold_extra_ps]} { set groute_input_hold_extra_ps 0 }
if {![info exists groute_input_hold_ports]} { set groute_input_hold_ports {} }
set groute_hold [expr {[info exists groute_hold_repair] && $groute_hold_repair}]
if {$groute_hold} { repair_hold_at_groute }

# Port buffers where needed
# A level that sets buffer_logic_ports gives a buffer to each port whose net
# still meets a gate or a register, since signoff's electrical check wants a
# buffer or an inverter at every port. Buffering every port instead
# overflowed the home (groute-home-8). It runs after timing repair, which
# may remove buffers.
if {[info exists buffer_logic_ports] && $buffer_logic_ports} {
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name port_buffer -net_name port_buffer_net
    incr port_buffers
    puts "port buffer on [$bterm getName]"
  }
  puts "port buffers inserted: $port_buffers"
}

# Buffers beside inputs with slow long nets
# The outside driver of an input charges the whole run to its first cell,
# and global route read such nets well below extraction: table_base[38], 176
# um from its pin to its first buffer, read 213 ps here and 384 ps at
# sign-off (home-13). A level may set port_buffer_slew_ps: an input whose
# loads reach more than that on this estimate gets a buffer beside its pin.
if {[info exists port_buffer_slew_ps]} {
  estimate_parasitics -global_routing
  set core [$block getCoreArea]
  set slow_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} { error "no timing pin for $name" }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $port_buffer_slew_ps} { lappend slow_ports $bterm $worst }
  }
  foreach {bterm worst} $slow_ports {
    set net [$bterm getNet]
    set before [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name slow_port_buffer -net_name slow_port_buffer_net
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getName] ni $before} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { error "no buffer found after insertion at [$bterm getName]" }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "slow port buffer on %s, %.1f ps" [$bterm getName] $worst]
  }
  puts "slow port buffers inserted: [expr {[llength $slow_ports] / 2}]"
}

global_route -start_incremental
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement -max_displacement {200 40}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/groute_congestion_repair.rpt
check_placement -verbose

# Slew repair on routed wires
# Global route detours around the context SRAM's write data pins, so nets
# there come out longer than placement estimated. A level may widen the
# margin (groute_slew_margin).
estimate_parasitics -global_routing
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
global_route -start_incremental
detailed_placement -max_displacement {200 40}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/groute_congestion_repair.rpt
check_placement -verbose

# Hold again
# Legalisation and the new routes move registers' clock wires and undo part
# of the repair: pipe-5 left this stage at -2.9 ps of hold after a 10 ps
# margin. Hold is repaired once more on the new routes, unless a level sets
# groute_hold_rounds to 1.
if {![info exists groute_hold_rounds]} { set groute_hold_rounds 2 }
if {$groute_hold && $groute_hold_rounds > 1} {
  estimate_parasitics -global_routing
  repair_hold_at_groute
  global_route -start_incremental
  detailed_placement -max_displacement {200 40}
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $out/groute_congestion_repair.rpt
  check_placement -verbose
}

# Antennas
# The kit's technology view carries no antenna rules, so this is a check.
set antenna_violations [check_antennas]
puts "antenna violations: $antenna_violations"

# Overflow
set overflow 0
foreach file [list $out/groute_congestion.rpt $out/groute_congestion_repair.rpt] {
  if {![file exists $file]} continue
  set handle [open $file]
  set overflow [expr {max($overflow, [regexp -all -line {^violation type:} [read $handle]])}]
  close $handle
}

# Reports
global_connect
check_supply_pins
estimate_parasitics -global_routing
set path_report {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_checks {*}$path_report -path_delay max -group_path_count 5 > $out/groute_paths.rpt
report_checks {*}$path_report -path_delay min -group_path_count 5 > $out/groute_paths_hold.rpt
report_figures $out/groute.rpt
set report [open $out/groute.rpt a]
puts $report [format "%-20s %d" overflow $overflow]
puts $report [format "%-20s %d" antenna_violations $antenna_violations]
close $report
save_checkpoint groute
if {$overflow} { error "global route left $overflow overflowing edges, see $out/groute_congestion*.rpt" }
