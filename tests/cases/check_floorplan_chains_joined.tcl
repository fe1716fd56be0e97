# ------------------------------------------------------------------
# check_floorplan_chains_joined.tcl
# Floorplan check case: two scan chains joined
# ------------------------------------------------------------------

# Chain 1 hangs off the end of chain 0, so its own scan input drives nothing.
set block [ord::get_db_block]
set end_net [[$block findBTerm {scan_out[0]}] getNet]
set head_net [[$block findBTerm {scan_in[1]}] getNet]
foreach iterm [$head_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $end_net
  }
}
