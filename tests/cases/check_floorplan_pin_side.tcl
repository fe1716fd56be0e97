# ------------------------------------------------------------------
# check_floorplan_pin_side.tcl
# Floorplan check case: pins moved to the wrong edge
# ------------------------------------------------------------------

# The check must reject a design whose clock pin has left its edge.
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name clk -layer M5 -location [list [ord::dbu_to_microns [$die xCenter]] [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.2} -force_to_die_boundary
