# ------------------------------------------------------------------
# power_netlist.tcl
# Netlist of one level for the power simulation
# ------------------------------------------------------------------

read_db $::env(DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
