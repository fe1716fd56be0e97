# ------------------------------------------------------------------
# global.tcl
# Timing-driven global placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_checkpoint scan
read_sdc $sdc_func

# SRAM pin keep-out
# A soft blockage in front of each macro's west pin edge keeps global
# placement back from the pins and is removed before legalisation, so the
# hold and repair buffers that later stages add there find free sites next
# to the pins instead of being pushed tens of microns away.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set keepouts {}
if {$pin_keepout > 0} {
  set halo  [ord::microns_to_dbu $macro_halo]
  set depth [ord::microns_to_dbu $pin_keepout]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
      [expr {max([$core xMin], [$box xMin] - $halo - $depth)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
      [expr {[$box xMin] - $halo}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
    $blockage setSoft
    lappend keepouts $blockage
  }
}

# Placement
# The target density sits a fixed margin above the cell share of the rows.
lassign [utilization_figures] cell_area row_area
global_placement -timing_driven -density [expr {min(0.9, $cell_area / $row_area + $place_density_margin)}]
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement

# Constraint checks
# The log is scanned for unconstrained endpoints and patterns that match nothing.
check_setup -verbose
report_worst_slack -max -digits 1
report_tns -digits 1

# Supplies
global_connect
check_supply_pins

save_checkpoint global
