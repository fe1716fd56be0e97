# ------------------------------------------------------------------
# targets_slvt_swapped.tcl
# Every second LVT cell swapped to its SLVT twin
# ------------------------------------------------------------------

set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL" || [incr index] % 2} continue
  $inst swapMaster $master
  incr swapped
}
puts "case: $swapped cells swapped to SLVT"
