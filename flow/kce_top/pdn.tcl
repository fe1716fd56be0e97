# ------------------------------------------------------------------
# pdn.tcl
# Supply grid of kce_top on M8 and M9
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Top grid
# ==================================================================

# Cell rails on M1 and M2 rise straight to the M9 straps, because the
# top keeps M3 to M7 for signals. An M8 strap over the rows would cut
# the rails beneath it off from M9, so M8 runs over the partitions only.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9}

# ==================================================================
# Partitions
# ==================================================================

# Each partition brings its supply on M6 stripes, which the M9 straps
# cross. M8 straps over the partition join the M9 straps into a mesh.
# Cut pitches are those that the layout deck accepts on V6 and V8.
define_pdn_grid -name partitions -macro -cells {kce_pipe kce_home} -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

pdngen
