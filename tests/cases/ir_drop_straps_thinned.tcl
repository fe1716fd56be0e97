# ------------------------------------------------------------------
# ir_drop_straps_thinned.tcl
# Upper supply straps cut to a third
# ------------------------------------------------------------------

# Two of every three wires on the level's two highest supply layers go.
set layers {}
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { lappend layers [[$wire getTechLayer] getRoutingLevel] }
    }
  }
}
set highest [lrange [lsort -integer -decreasing -unique $layers] 0 1]
set removed 0
foreach net_name {VDD VSS} {
  set index 0
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getRoutingLevel] ni $highest} continue
      if {[incr index] % 3} {
        odb::dbSBox_destroy $wire
        incr removed
      }
    }
  }
}
puts "case: $removed strap wires removed on routing levels $highest"
