# ------------------------------------------------------------------
# scan.tcl
# Scan flop swap, test enables and chain stitching
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_checkpoint power

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan flop swap
# SDFH has no twin with a plain Q, so every flop is DFFHQN and becomes the
# SDFH of its own Vt, its pins and place carried over.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(L|SL)$} $master_name -> vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  lappend flops $flop
}
puts "scan flops: [llength $flops]"
if {[llength $flops] > $scan_chains * $scan_chain_max} {
  error "[llength $flops] flops need more than $scan_chains chains of $scan_chain_max"
}

# Clock gate test enables
# Synthesis tied them low; in shift every gate must pass the clock.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "clock gates on scan_en: $gates"

# Rough places for the chain order
global_placement -skip_nesterov_place -skip_io

# Chain order
# Flops are taken along a serpentine through horizontal bands and cut
# into equal chains, so each chain covers one area.
set core [$block getCoreArea]
set bands [expr {max(1, $scan_chains / 2)}]
set band_height [expr {double([$core dy]) / $bands}]
set keyed {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $along $flop]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $item 2]
}

# Chain stitching
# SDFH gives QN, so each flop's scan input takes the previous flop's inverted output.
set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $scan_chains}]
  set members [lrange $ordered $start [expr {$end - 1}]]
  set start $end
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # A chain never ends on a reset synchronizer's first stage.
  if {[llength $members] > 1 && [string match *first_stage* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set previous [$scan_in getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[$old_net getITermCount] + [$old_net getBTermCount] <= 1} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  puts "chain $chain: [llength $members] flops"
}

# Ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
save_checkpoint scan
