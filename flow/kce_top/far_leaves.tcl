# ------------------------------------------------------------------
# far_leaves.tcl
# A leaf buffer of its own beside registers far from their leaf
# ------------------------------------------------------------------

# The tree builder clusters a gate's registers by count, so a leaf can
# drive registers far from the rest: in top-3 one leaf of the port 1
# ingress gate drove order_pipe registers 97 um away, whose clock pins read
# 75.4 ps of slew at TT at sign-off (limit 60 ps). Registers beyond the
# reach get a leaf buffer beside them, driven from the same net as their
# old leaf, so they keep its number of stages. The partitions' tree stage
# also feeds such leaves from higher levels through repeaters; at the top
# that spread the home channel registers from 518 to 809 ps once the taps
# were balanced (trial on the views of pipe-4 and home-3), while the top's
# clock wires run on M4 to M7, where a long run from the parent costs
# little. The caller sets block and clock_leaf_reach_um.

set leaf_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set reach [ord::microns_to_dbu $clock_leaf_reach_um]

# Registers beyond the reach, by leaf
set far_groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$pin getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
  dict lappend far_groups [[$driver getInst] getName] [list $pin $x $y]
}

# One new leaf a cluster
set count 0
dict for {leaf_name pins} $far_groups {
  set source [[[$block findInst $leaf_name] findITerm A] getNet]
  set pins [lsort -integer -index 2 [lsort -integer -index 1 $pins]]
  while {[llength $pins]} {
    lassign [lindex $pins 0] first first_x first_y
    set cluster {}
    set rest {}
    foreach item $pins {
      lassign $item pin x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach} { lappend cluster $item } else { lappend rest $item }
    }
    set pins $rest

    set sum_x 0
    set sum_y 0
    foreach item $cluster {
      lassign $item pin x y
      incr sum_x $x
      incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $cluster]}]
    set center_y [expr {$sum_y / [llength $cluster]}]

    set name clkbuf_far_[incr count]
    set buffer [odb::dbInst_create $block $leaf_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
      set pin [lindex $item 0]
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    puts [format "%s: %d registers of %s" $name [llength $cluster] $leaf_name]
  }
}
puts "far registers: $count leaf buffers added beside them"
