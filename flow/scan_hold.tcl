# ------------------------------------------------------------------
# scan_hold.tcl
# A delay cell in front of scan inputs that hold repair left
# ------------------------------------------------------------------

# repair_timing -hold can leave a scan input whose driver also feeds logic
# (home: g_fetch[2].u_queue.entry_key[3][0]_reg/SI at -24.2 ps, RSZ-0064),
# since a buffer at that driver would delay the logic too. Each such pin
# gets the caller's scan_hold_cell in front of it alone, which the shift
# path's setup can afford at any corner. The caller has set the parasitics
# and the constraints, and legalises the new cells.

if {![info exists scan_hold_margin_ps]} { set scan_hold_margin_ps 0.0 }
set scan_hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $scan_hold_margin_ps] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![string match */SI $name] || [lsearch -exact $scan_hold_pins $name] >= 0} continue
  lappend scan_hold_pins $name
}
foreach name $scan_hold_pins {
  set pin [get_pins $name]
  insert_buffer -buffer_cell $scan_hold_cell -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins $pin -buffer_name scan_hold -net_name scan_hold_net
}
puts "scan inputs given a delay cell: [llength $scan_hold_pins]"
