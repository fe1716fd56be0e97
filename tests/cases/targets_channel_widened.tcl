# ------------------------------------------------------------------
# targets_channel_widened.tcl
# Partition u_pipe3 moved 8 um away from u_pipe2
# ------------------------------------------------------------------

# Databases without the partition are left as they are.
set inst [[ord::get_db_block] findInst u_pipe3]
if {$inst eq "NULL"} return
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + [ord::microns_to_dbu 8.0]}]
puts "case: u_pipe3 moved north by 8 um"
