# ------------------------------------------------------------------
# scan_shift_gate_tied.tcl
# Test enable of one clock gate tied low
# ------------------------------------------------------------------

set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] case_test_enable_tie]
  set net [odb::dbNet_create $block case_test_enable_low]
  [$tie findITerm L] connect $net
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $net
  puts "case: [$inst getName] SE tied low"
  break
}
