# ------------------------------------------------------------------
# groute_slew.tcl
# Slew and capacitance repair after the last legalisation of global route
# ------------------------------------------------------------------

# Each repair's new cells are legalised afterwards, and the routes found
# after that are longer than those that the repair saw. The home's hold
# buffers beside its west ports then drove 45 um wires, at up to 35.3 fF
# against their 23 fF limit on the stage's own estimate, and global route
# ended with 13 slew and 2 capacitance violations that reached sign-off
# (home-8). One more repair on that database mended all of them (trial
# home-rd-1).
#
# repair_slew_rounds repairs and legalises until the estimate shows no slew
# or capacitance violation, at most rounds times, and returns the counts
# left on the last estimate: {slew capacitance}. repair_args go to each
# repair_design. The caller has loaded the constraints and decides what a
# count left means. The top's global route uses it (the partitions' run
# home-9a that used it was reverted).
proc repair_slew_rounds {rounds margin congestion_report {repair_args {}}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts "last slew repair, round $round: $slew slew and $cap capacitance violations"
    if {$slew == 0 && $cap == 0} break
    repair_design -slew_margin $margin -cap_margin $margin {*}$repair_args
    global_route -start_incremental
    detailed_placement -max_displacement {200 40}
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $congestion_report
    check_placement -verbose
  }
  estimate_parasitics -global_routing
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "after the last slew repair: $slew slew and $cap capacitance violations"
  return [list $slew $cap]
}
