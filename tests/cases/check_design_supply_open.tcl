# ------------------------------------------------------------------
# check_design_supply_open.tcl
# Design check case: one cell cut off its supply
# ------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  [$inst findITerm VDD] disconnect
  break
}
