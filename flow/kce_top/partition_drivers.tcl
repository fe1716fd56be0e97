# ------------------------------------------------------------------
# partition_drivers.tcl
# Stronger drivers on the top's nets into partition inputs
# ------------------------------------------------------------------

# The wires into the partitions' pins come out slower on extraction than
# on the global route's estimate: on top-10's routed database the three
# pins over the 320 ps slew limit drove partition inputs and stood at 279,
# 202 and 193 ps on the global route's estimate (343, 323 and 322 ps
# extracted), and among the drivers of partition inputs over 150 ps
# extracted the estimate fell short by up to 1.79 times (trials
# top-slew-11 and top-gr-11b). A pin's limit cannot be narrowed here, since
# set_max_transition takes no pins or instances, so the driver of each
# such net is sized up in its family, one drive step at a time, until its
# slew on this estimate is under the caller's limit or the family has no
# larger cell. The caller has estimated the parasitics, opened an
# incremental global route and legalises afterwards. On top-10's tree
# database a limit of 170 ps took 281 steps (88 AO221x2, 73 INVx2, 58
# BUFx3 among them) and 192 ps took 190; neither changed setup or hold at
# global route, and neither overflowed (trials top-gr-11a to top-gr-11c).
# partition_driver_sizes returns {nets steps unresolved}.

proc partition_driver_next {master} {
  # BUF: the kit's buffers in order of drive; others: the next xN.
  if {![regexp {^([A-Z0-9]+)x([0-9]+[a-z]*)_(ASAP7_75t_[A-Z]+)$} $master -> base drive suffix]} { return "" }
  if {$base eq "BUF"} {
    set order {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
    set index [lsearch -exact $order $drive]
    if {$index < 0} { return "" }
    foreach next [lrange $order [expr {$index + 1}] end] {
      if {[[ord::get_db] findMaster BUFx${next}_$suffix] ne "NULL"} { return BUFx${next}_$suffix }
    }
    return ""
  }
  if {![regexp {^([0-9]+)} $drive -> number]} { return "" }
  for {set next [expr {$number + 1}]} {$next <= 8} {incr next} {
    foreach tail {"" f} {
      set name ${base}x${next}${tail}_$suffix
      if {[[ord::get_db] findMaster $name] ne "NULL"} { return $name }
    }
  }
  return ""
}

proc partition_driver_sizes {limit_ps} {
  set block [ord::get_db_block]
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set into 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} { set into 1; break }
    }
    if {!$into} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    lappend drivers $driver
  }
  set resized 0
  set unresolved 0
  foreach driver $drivers {
    set inst [$driver getInst]
    set pin [get_pins [string map {\\ {}} "[$inst getName]/[[$driver getMTerm] getName]"]]
    while {[get_property $pin slew_max] > $limit_ps} {
      set next [partition_driver_next [[$inst getMaster] getName]]
      if {$next eq ""} { incr unresolved; break }
      replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */$next] 0]
      puts "partition driver [$inst getName]: $next"
      incr resized
    }
  }
  return [list [llength $drivers] $resized $unresolved]
}
