# ------------------------------------------------------------------
# scan_shift_chain_cut.tcl
# Scan input of one chained flop moved to scan_en
# ------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set driver [[$scan_input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
  $scan_input disconnect
  $scan_input connect $scan_enable
  puts "case: [$inst getName] SI moved to scan_en"
  break
}
