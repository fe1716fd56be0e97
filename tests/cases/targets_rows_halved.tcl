# ------------------------------------------------------------------
# targets_rows_halved.tcl
# Every other placement row removed
# ------------------------------------------------------------------

set index 0
foreach row [[ord::get_db_block] getRows] {
  if {[incr index] % 2} { odb::dbRow_destroy $row }
}
puts "case: [expr {($index + 1) / 2}] of $index rows removed"
