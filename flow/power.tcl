# ------------------------------------------------------------------
# power.tcl
# Power grid of a partition on M1 to M6
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_checkpoint floorplan

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M6 straps are the partition's supply pins, where the top-level grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $stripe_pitch -offset $m5_offset
if {![info exists m6_pitch]} { set m6_pitch $stripe_pitch }
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM supply pins are M4 bars across each macro, reached from the M5 straps above it.
# Dense M5 over the SRAMs
# A level that sets macro_strap_pitch gives each SRAM its own M5 straps at
# that pitch. The core grid crosses a 6 um tag macro with two or three M5
# straps a net, and the drop along them reached 1.4% at the pipeline's tag
# macros (signoff-pipe-2). Sign-off feeds a macro's whole current into the
# middle of its supply bars, so the drop is set by the straps and M6
# crossings near the centre. Grids of neighbouring macros must not overlap,
# or the later one loses its straps there, so such a grid keeps a small halo.
set sram_halo $macro_halo
if {[info exists macro_strap_pitch]} { set sram_halo 0.2 }
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_cells -orient R0 \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}
if {[info exists macro_strap_pitch]} {
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen

# Checks
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
save_checkpoint power
