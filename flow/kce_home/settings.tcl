# ------------------------------------------------------------------
# settings.tcl
# Settings of the home partition by stage
# ------------------------------------------------------------------

# Synthesis
set clock_period_ps   952
set macro_cells       {fakeram_256x128 fakeram7_256x34 fakeram_256x64}
set mapped_alone      {}

# Floorplan
# The macro halo is also the row cut-back, and channels between macro columns are twice it.
# The route channel widens the channel between the SRAM columns and holds no rows: the
# context read data and the fetch keys overflowed global route without it.
set utilization       0.52
set outline_height    257.04
# Die-area goal of the home's outline in the specification's limits
set die_area_max_um2  13600
set core_margin       1.08
set macro_halo        2.16
set macro_channel     4.32
set macro_gap         0.54
set route_channel     8.64
set tap_distance      25
set row_min_width     1.08

# Pin sides
set pin_sides {
  north {host_*}
  west  {fetch_* fill_* bcast_* clear_done*}
  south {clk rst_n scan_en scan_in* scan_out* home_ready host_read table_base* cmd_*}
}
set pin_layers {north M5 west M4 south M5}

# Power grid
set stripe_pitch      5.4
# The M5 offset puts two straps of each net into the 8.64 um row pieces of
# the route channel (VDD at 24.6 and 30.0 um) and brings the first strap of
# the rows under the host pins 1.9 um from their west end. At 0.3 um the
# channel rows had one strap in their middle, each end 4.3 um of M2 rail from
# it, and the worst static drop of signoff-home-3 (0.83%) was at such an end.
set m5_offset         1.730
set m6_offset         0.513

# Scan
set scan_chains       8
set scan_chain_max    250

# Placement
# The density target is 8 points above the cell share, as in the pipeline.
# With 15 points, global route of the home on the RTL of aeed534 left a
# band of overflow across the whole width between the context and version
# macros' read data (y 110 to 130 um, 1,405 edges, 1,158 of them on M5).
set place_density_margin 0.08
set pin_keepout      0
set place_padding     0

# Clock tree
# Hold misses at the inputs fill the narrow logic strip, so hold repair may
# use the HB delay cells.
set hold_delay_cells  {HB*}

# An SRAM clock run longer than this gets evenly spaced repeaters.
set macro_clock_repeat_um 50

# The tree stage can move delay cells whose net spans more than a reach to
# their loads (hold_cell_reach_um). At 25 um it moved 59 cells and buffered
# 38 ports in home-11, which left no capacitance pin, but the routed home had
# 24 slew pins on the flow's extraction (two 180 um fetch_key port nets, a BUFx2 driving 160 um, and
# 20 loads of one 79-load net) against home-8's 11, and hold -2.9 ps at FF
# on fetch_key[62], so the home does not set it.

# A register farther than this from its leaf gets a leaf of its own. Up to
# 25 um the leaf wire's delay stays under 10 ps even on M2.
set clock_leaf_reach_um 25

# Delay buffers are taken out of the tree, and buffers put in front of early
# clock gates, while every register they move stays within this of the mean
# arrival, a third of the port-register bound of 47.6 ps, which leaves room
# for the routed wires.
set clock_trim_tolerance_ps 15
set clock_trim_rounds       80

# The tag macros' read data into fill_context binds setup, and the tree
# clocked them 130 ps after those registers. Their clocks are taken from
# earlier buffers, which their inputs can afford (104 and 148 ps of setup
# slack at SS in finish-home-1).
set macro_clock_advance {u_tag_low.* 2 u_tag_high.* 1}

# Routing
# Global-route capacity is reduced most on M2, where the cell pins crowd the
# first tracks. The logic strip beside the SRAM columns is narrow, so the
# reductions are smaller than the pipeline's. Over the SRAM columns M5 is the
# only vertical layer and no cell pin needs its tracks, so it keeps nearly
# all of them: the overflow left after repair was vertical, over and beside
# the version macro. M5 keeps all of its tracks: on the RTL of aeed534 the
# route left 216 overflowing edges after repair, 214 of them vertical, in a
# band between the macro columns' ends (y 110 to 130 um), and the router
# asked for the 5% reduction of M5 to go.
set min_routing_layer M2
set max_routing_layer M6
set layer_adjustments {M2 0.40 M3 0.30 M4 0.20 M5 0.00 M6 0.15}

# Hold is repaired at global route too, where buffers can still be placed,
# and ports that still meet logic get a buffer there.
set groute_hold_repair 1
set groute_hold_margin 15
# Global route read the slews of the home's long nets 1.45 to 1.5 times
# below extraction, and those of long input nets up to 1.8 times (home-13:
# 47 pins over the 320 ps limit at sign-off, none on this stage's estimate
# after its 20% margin). The repair keeps 35%, and inputs over half the
# limit get a buffer beside their pins.
set groute_slew_margin  35
set port_buffer_slew_ps 160

# One round of hold repair, as in home-5. With a second round, and with a
# further margin on the fetch inputs and delay cells on scan inputs, this
# stage left 223 and then 14 overflowing edges and up to -99.6 ps of setup
# at the version macro's write data (runs home-6c and home-6d).
set groute_hold_rounds 1

set buffer_logic_ports 1
