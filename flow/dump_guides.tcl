# ------------------------------------------------------------------
# dump_guides.tcl
# Route guides of a global-routed database, one box a line with its net
# ------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
set handle [open $::env(GUIDES) w]
set count 0
foreach net [$block getNets] {
  set id [$net getId]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $handle "$id [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    incr count
  }
}
close $handle
if {!$count} { error "no route guide in $::env(ODB)" }
puts "guides: $count"
