# ------------------------------------------------------------------
# scan_netlist.tcl
# Netlist and testbench tables for the scan shift run
# ------------------------------------------------------------------

set level      $::env(LEVEL)
set out        $::env(OUT)
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {}}]

read_db $::env(DB)
set block [ord::get_db_block]
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}
write_verilog $out/$level.v

# Escaped identifier of an instance, as write_verilog spells it
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} { return $name }
  return "\\$name "
}

# Stubs
# SRAM macros stand as black boxes, physical-only cells as empty modules.
set stubs [open $out/$level.stubs.v w]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  if {$name in $partitions} continue
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend signal_pins $mterm
  }
  if {![$master isBlock] && [llength $signal_pins]} continue
  set widths [dict create]
  set directions [dict create]
  foreach mterm $signal_pins {
    set pin [$mterm getName]
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $pin -> pin bit
    dict set directions $pin [string tolower [$mterm getIoType]]
    if {![dict exists $widths $pin] || [dict get $widths $pin] <= $bit} { dict set widths $pin [expr {$bit + 1}] }
  }
  puts $stubs "module $name ([join [dict keys $widths] {, }]);"
  dict for {pin width} $widths {
    set range [expr {$width > 1 || [regexp {\[} $pin] ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $stubs "  [dict get $directions $pin] $range$pin;"
  }
  puts $stubs "endmodule\n"
}
close $stubs

# Ports
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $port -> port bit
  dict set directions $port [$bterm getIoType]
  if {![dict exists $widths $port] || [dict get $widths $port] <= $bit} { dict set widths $port [expr {$bit + 1}] }
}
set ports [open $out/$level.ports.svh w]
dict for {port width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $ports "wire $range$port;"
  if {[dict get $directions $port] eq "INPUT" && $port ni {clk scan_en scan_in}} {
    puts $ports "assign $port = 'x;"
  }
}
close $ports

# Scan flops and clock gates
# A partition's own lists are read back and prefixed with each of its
# instances, so the top run covers the whole die.
set flops 0
set gates {}
set paths {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { incr flops }
  if {[string match ICG* $master]} {
    lappend gates [$inst getName]
    lappend paths [verilog_name [$inst getName]]
  }
  if {$master in $partitions} {
    set handle [open $out/$master.flops]
    incr flops [string trim [read $handle]]
    close $handle
    set handle [open $out/$master.gates]
    foreach gate [split [string trim [read $handle]] \n] {
      lappend paths "[verilog_name [$inst getName]].[verilog_name $gate]"
    }
    close $handle
  }
}
set handle [open $out/$level.flops w]
puts $handle $flops
close $handle
set handle [open $out/$level.gates w]
puts $handle [join $gates \n]
close $handle

# Chain groups
# Chains are balanced within each level, so each scan input is traced
# through buffers to the partition or the level whose chain it feeds.
proc chain_group {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return [$inst getName] }
    if {[string match SDF* [$master getName]]} { return own }
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return [chain_group [$output getNet]] }
      }
    }
  }
  return none
}
set groups {}
set group_ids {}
for {set chain 0} {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set group [expr {[$bterm getNet] eq "NULL" ? "none" : [chain_group [$bterm getNet]]}]
  if {$group ni $groups} { lappend groups $group }
  lappend group_ids [lsearch $groups $group]
}

set table [open $out/$level.gates.svh w]
puts $table "localparam int GROUPS = [llength $groups];"
puts $table "int chain_group \[[llength $group_ids]\] = '{[join $group_ids {, }]};"
puts $table "string group_name \[[llength $groups]\] = '{\"[join $groups {", "}]\"};"
puts $table "localparam int GATES = [llength $paths];"
puts $table "localparam int SCAN_FLOPS = $flops;"
puts $table "int gate_edges \[GATES > 0 ? GATES : 1\];"
puts $table "string gate_name \[GATES > 0 ? GATES : 1\] = '{\"[join [lmap path [expr {[llength $paths] ? $paths : {none}}] {string map {\\ {} { } {}} $path}] {", "}]\"};"
set index 0
foreach path $paths {
  puts $table "initial force dut.$path.ENA = 1'b0;"
  puts $table "always @(posedge dut.$path.GCLK) gate_edges\[$index\] += 1;"
  incr index
}
close $table
puts "$level: [dict size $widths] ports, $flops scan flops, [llength $paths] clock gates"
