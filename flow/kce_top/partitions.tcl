# ------------------------------------------------------------------
# partitions.tcl
# Partition pin assignment, port budgets and stand-in views
# ------------------------------------------------------------------

# Usage: tclsh partitions.tcl PORT_DIR [STAND_IN_DIR], where PORT_DIR
# holds the Yosys portlist of each partition as LEVEL.ports

set root       [file normalize [file join [file dirname [info script]] .. ..]]
set port_dir   [lindex $argv 0]
set stand_in   [lindex $argv 1]
set generator  flow/kce_top/partitions.tcl

# ==================================================================
# Outlines
# ==================================================================

# Estimates of the floorplan plan, used until a partition flow writes
# flow/LEVEL/outline.tcl with outline_width and outline_height
set default_outline(kce_pipe) {112.0 100.0}
set default_outline(kce_home) {62.0 110.0}

proc outline {level} {
  global root default_outline
  set file [file join $root flow $level outline.tcl]
  if {![file exists $file]} {
    return [list {*}$default_outline($level) default]
  }
  set reader [interp create -safe]
  interp invokehidden $reader source $file
  set size [$reader eval {list $outline_width $outline_height}]
  interp delete $reader
  return [list {*}$size flow/$level/outline.tcl]
}

# ==================================================================
# Ports
# ==================================================================

# Yosys lists a one-bit port as [0:0]; only widths above one are buses
proc read_portlist {level} {
  global port_dir
  set ports {}
  set handle [open [file join $port_dir $level.ports]]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
      dict set ports $name [list $direction [expr {$msb - $lsb + 1}]]
    }
  }
  close $handle
  if {[dict size $ports] == 0} {
    error "no ports read for $level from $port_dir"
  }
  return $ports
}

proc bus_widths {level} {
  return [dict map {name port} [read_portlist $level] {lindex $port 1}]
}

# Every bit as {name direction}
proc read_ports {level} {
  set bits {}
  dict for {name port} [read_portlist $level] {
    lassign $port direction width
    foreach bit [expand $level [list $name]] {
      lappend bits [list $bit $direction]
    }
  }
  return $bits
}

proc expand {level names} {
  set widths [bus_widths $level]
  set bits {}
  foreach name $names {
    if {![dict exists $widths $name]} {
      error "$level has no port $name"
    }
    set width [dict get $widths $name]
    if {$width == 1} {
      lappend bits $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  }
  return $bits
}

# ==================================================================
# Edges and tracks
# ==================================================================

# M4 serves the west and east edges, M5 the north and south edges. M6
# is left to the partition's supply straps, which a pin there would
# meet at the first strap. Offsets and pitches are the kit's tracks.
set edge_layers(west)  {M4}
set edge_layers(east)  {M4}
set edge_layers(north) {M5}
set edge_layers(south) {M5}

array set track_offset {M3 0.009 M4 0.012 M5 0.012 M6 0.016}
array set track_pitch  {M3 0.036 M4 0.048 M5 0.048 M6 0.064}
array set layer_width  {M3 0.018 M4 0.024 M5 0.024 M6 0.032}
set pin_depth 0.2

# Spread pins over the fraction [from, to] of an edge, south to north
# or west to east, each on the nearest track of its layer
proc place_group {level edge names from to} {
  global outline_of edge_layers track_offset track_pitch pins used
  lassign $outline_of($level) width height
  set bits [expand $level $names]
  set length [expr {$edge in {west east} ? $height : $width}]
  set start [expr {$from * $length}]
  set step [expr {($to - $from) * $length / [llength $bits]}]
  set index 0
  foreach bit $bits {
    set layer [lindex $edge_layers($edge) [expr {$index % [llength $edge_layers($edge)]}]]
    set along [expr {$start + ($index + 0.5) * $step}]
    set fraction [format %.5f [expr {$along / $length}]]
    set track [expr {round(($along - $track_offset($layer)) / $track_pitch($layer))}]
    set along [expr {$track_offset($layer) + $track * $track_pitch($layer)}]
    set key "$level/$edge/$layer/$track"
    if {[info exists used($key)]} {
      error "$level: $bit and $used($key) share track $key"
    }
    set used($key) $bit
    lappend pins($level) [list $bit $edge $layer [format %.3f $along] $fraction]
    incr index
  }
}

# ==================================================================
# Pipeline pins
# ==================================================================

set outline_of(kce_pipe) [outline kce_pipe]

# West edge faces the lane strip: requests in the south half, the clock
# at the centre, completions in the north half
set request_ports {req_valid req_port req_slot req_key req_set req_bucket
  req_variant req_vaddr req_addr_error req_length req_access req_domain
  req_credit}
set completion_ports {cpl_valid cpl_retire cpl_status cpl_haddr}
place_group kce_pipe west $request_ports   0.04 0.48
place_group kce_pipe west {clk}            0.49 0.51
place_group kce_pipe west $completion_ports 0.52 0.96

# req_wake takes the middle of the gap between req_valid and req_port
# rather than a place in the request group, so that every other request
# pin keeps its track
place_group kce_pipe west {req_wake} [lindex $pins(kce_pipe) 0 4] [lindex $pins(kce_pipe) 1 4]

# East edge faces the home channel: fill, broadcast and fetch in the
# north part, reset and scan towards the south-east block
set channel_ports {fill_valid fill_key fill_context fill_version fill_absent
  bcast_valid bcast_clear bcast_key bcast_bucket bcast_version
  fetch_valid fetch_key clear_done}
set control_ports {rst_n pipe_ready scan_en scan_in scan_out}
place_group kce_pipe east $control_ports  0.04 0.30
place_group kce_pipe east $channel_ports  0.34 0.96

# ==================================================================
# Home pins
# ==================================================================

set outline_of(kce_home) [outline kce_home]

# West edge faces the home channel and the pipelines
set channel_ports {fetch_valid fetch_key clear_done fill_valid fill_key
  fill_context fill_version fill_absent bcast_valid bcast_clear bcast_key
  bcast_bucket bcast_version}
place_group kce_home west $channel_ports 0.04 0.96

# North edge lies on the die edge, under the host pins of the top
set host_ports {host_req_valid host_req_ready host_req_addr host_req_id
  host_rsp_valid host_rsp_ready host_rsp_id host_rsp_data}
place_group kce_home north $host_ports 0.03 0.97

# South edge faces the command and register block
set south_ports {clk rst_n home_ready host_read scan_en scan_in scan_out
  cmd_valid cmd_ready cmd_key table_base}
place_group kce_home south $south_ports 0.05 0.95

# Every port must have a place
foreach level {kce_pipe kce_home} {
  set placed {}
  foreach pin $pins($level) {
    lappend placed [lindex $pin 0]
  }
  foreach bit [read_ports $level] {
    if {[lindex $bit 0] ni $placed} {
      error "$level: port [lindex $bit 0] has no place"
    }
  }
  if {[llength $placed] != [llength [read_ports $level]]} {
    error "$level: [llength $placed] pins placed for [llength [read_ports $level]] ports"
  }
}

# ==================================================================
# Pin rectangles
# ==================================================================

proc pin_rect {level edge layer along} {
  global outline_of layer_width pin_depth
  lassign $outline_of($level) width height
  set half [expr {$layer_width($layer) / 2.0}]
  switch $edge {
    west  { return [list 0.0 [expr {$along - $half}] $pin_depth [expr {$along + $half}]] }
    east  { return [list [expr {$width - $pin_depth}] [expr {$along - $half}] $width [expr {$along + $half}]] }
    south { return [list [expr {$along - $half}] 0.0 [expr {$along + $half}] $pin_depth] }
    north { return [list [expr {$along - $half}] [expr {$height - $pin_depth}] [expr {$along + $half}] $height] }
  }
}

# ==================================================================
# Pin scripts
# ==================================================================

proc banner {handle name description {comment "#"}} {
  set rule [string repeat - 66]
  puts $handle "$comment $rule"
  puts $handle "$comment $name"
  puts $handle "$comment $description"
  puts $handle "$comment $rule"
  puts $handle ""
}

# Each pin is given by its edge and its place along the edge as a
# fraction, so the assignment follows the outline when it is resized
foreach level {kce_pipe kce_home} {
  set handle [open [file join $root flow kce_top pins_$level.tcl] w]
  banner $handle pins_$level.tcl "Pin assignment of $level, set by the top"
  puts $handle "# Generated by $generator. Edit the generator, never this file."
  puts $handle ""
  puts $handle "set die \[\[ord::get_db_block\] getDieArea\]"
  puts $handle "set width  \[ord::dbu_to_microns \[\$die dx\]\]"
  puts $handle "set height \[ord::dbu_to_microns \[\$die dy\]\]"
  puts $handle ""
  puts $handle "array set track_offset {[array get track_offset]}"
  puts $handle "array set track_pitch  {[array get track_pitch]}"
  puts $handle "array set layer_width  {[array get layer_width]}"
  puts $handle ""
  puts $handle "# Nearest track of the layer, one pin a track"
  puts $handle "proc edge_pin {name edge layer fraction} {"
  puts $handle "  global width height track_offset track_pitch layer_width used"
  puts $handle "  set length \[expr {\$edge in {west east} ? \$height : \$width}\]"
  puts $handle "  set track \[expr {round((\$fraction * \$length - \$track_offset(\$layer)) / \$track_pitch(\$layer))}\]"
  puts $handle "  if {\[info exists used(\$edge/\$layer/\$track)\]} {"
  puts $handle "    error \"\$name and \$used(\$edge/\$layer/\$track) share a track on the \$edge edge\""
  puts $handle "  }"
  puts $handle "  set used(\$edge/\$layer/\$track) \$name"
  puts $handle "  set along \[expr {\$track_offset(\$layer) + \$track * \$track_pitch(\$layer)}\]"
  puts $handle "  set depth $pin_depth"
  puts $handle "  switch \$edge {"
  puts $handle "    west  { set location \[list \[expr {\$depth / 2}\] \$along\]"
  puts $handle "            set size \[list \$depth \$layer_width(\$layer)\] }"
  puts $handle "    east  { set location \[list \[expr {\$width - \$depth / 2}\] \$along\]"
  puts $handle "            set size \[list \$depth \$layer_width(\$layer)\] }"
  puts $handle "    south { set location \[list \$along \[expr {\$depth / 2}\]\]"
  puts $handle "            set size \[list \$layer_width(\$layer) \$depth\] }"
  puts $handle "    north { set location \[list \$along \[expr {\$height - \$depth / 2}\]\]"
  puts $handle "            set size \[list \$layer_width(\$layer) \$depth\] }"
  puts $handle "  }"
  puts $handle "  place_pin -pin_name \$name -layer \$layer -location \$location -pin_size \$size -force_to_die_boundary"
  puts $handle "}"
  puts $handle ""
  set previous ""
  foreach pin $pins($level) {
    lassign $pin bit edge layer along fraction
    if {$edge ne $previous} {
      puts $handle ""
      puts $handle "# [string totitle $edge] edge"
      set previous $edge
    }
    puts $handle [format "edge_pin %-22s %-5s %s %s" "{$bit}" $edge $layer $fraction]
  }
  close $handle
}

# ==================================================================
# Port budgets
# ==================================================================

# Each group: ports, direction, the top's share of the cycle in ps
# (input: arrival at the pin; output: pin to the top's capture register),
# the hold floor in ps, and the reason. The request fields get a hold floor
# of 60 ps, since even the nearest pipeline is a T1 register, the 4:1 select
# and the lane strip's width away; a floor of 20 ps made hold repair in the
# pipeline break setup on the 162 ps left to those fields.
set budget(kce_pipe) {
  {{req_valid req_port req_slot req_set req_bucket req_addr_error} input 600 60
   "Requests leave the T1 register, pass the dispatch select and run up to 300 um from the lane strip."}
  {{req_key req_variant req_vaddr req_length req_access req_domain} input 760 60
   "The request's data fields also pass the enable tree of the 4:1 select, and the pipeline only registers them."}
  {{req_wake} input 500 60
   "The OR of the lane-head target registers skips the grant and the 4:1 select, and enables the P1 data gate."}
  {{req_credit} output 772 0
   "The credit returns to a counter in the lane strip, so the pipeline drives it from a register."}
  {{cpl_valid} output 672 0
   "Completion valid starts the E1 retire decision in the top, which returns on cpl_retire in the same cycle."}
  {{cpl_status cpl_haddr} output 560 0
   "Completion data reaches the egress registers through the E1 select."}
  {{cpl_retire} input 700 60
   "The E1 retire decision returns from the lane strip and must clear slots and advance the head. It leaves the order registers through that decision, so its hold floor is that of the requests. The top's paths into these pins kept 14.9 ps at SS on the pipeline's real views (signoff-top-10), while the pipeline missed its share by 3.6 ps (signoff-pipe-11), so 10 ps of the top's share moved to the pipeline. They kept 23.0 ps on top-15's extraction, while the pipeline missed its share by 10.6 ps (signoff-pipe-15c), so 10 ps more moved."}
  {{fetch_valid fetch_key clear_done} output 300 0
   "Captured by a home channel register next to the east edge, half way to the home."}
  {{fill_valid fill_key fill_context fill_version fill_absent bcast_valid
    bcast_clear bcast_key bcast_bucket bcast_version} input 300 20
   "Driven by home channel registers that sit half way between the home and the pipeline."}
  {{pipe_ready} output 400 0 "Read by the top's port control."}
  {{rst_n} input 80 20
   "Comes from this partition's reset-tree register, which the top places beside the pin."}
  {{scan_en} input 400 20 "Held by case analysis at the top, so the figure only sizes the enable tree."}
  {{scan_in} input 400 20 "Scan data from the die's south edge, with the shift period to spare."}
  {{scan_out} output 400 0 "Scan data to the die's south edge, with the shift period to spare."}
}

set budget(kce_home) {
  {{fetch_valid fetch_key clear_done} input 300 20
   "Driven by home channel registers half way from the pipelines."}
  {{fill_valid fill_key fill_context fill_version fill_absent bcast_valid
    bcast_clear bcast_key bcast_bucket bcast_version} output 300 0
   "Captured by home channel registers half way to the pipelines."}
  {{cmd_valid cmd_key} input 350 20
   "The command skid register sits in the south-east block, about 240 um away."}
  {{cmd_ready} output 400 0 "Pops the command skid buffer in the south-east block."}
  {{table_base} input 400 20 "Comes from the register block in the south-east."}
  {{home_ready} output 400 0 "Read by the top's port control."}
  {{host_read} output 400 0 "Counted by the register block in the south-east."}
  {{host_req_ready host_rsp_valid host_rsp_data host_rsp_id} input 550 0
   "The pins face the die's host pins across the 5.4 um host strip, so the specification's 520 ps and a port buffer are all the top adds."}
  {{host_req_valid host_req_addr host_req_id host_rsp_ready} output 550 0
   "The pins face the die's host pins across the 5.4 um host strip, so the specification's 520 ps and a port buffer are all the top adds."}
  {{rst_n} input 80 20
   "Comes from this partition's reset-tree register, which the top places beside the pin."}
  {{scan_en} input 400 20 "Held by case analysis at the top, so the figure only sizes the enable tree."}
  {{scan_in} input 400 20 "Scan data from the die's south edge, with the shift period to spare."}
  {{scan_out} output 400 0 "Scan data to the die's south edge, with the shift period to spare."}
}

set period      952
set uncertainty 30
set output_load 4

# Each bus is named by its bits, so a name never matches a prefix of another port
proc port_pattern {level names} {
  set widths [bus_widths $level]
  set patterns {}
  foreach name $names {
    if {[dict get $widths $name] == 1} {
      lappend patterns $name
    } else {
      lappend patterns "$name\[*\]"
    }
  }
  return $patterns
}

foreach level {kce_pipe kce_home} {
  set handle [open [file join $root constraints $level.budget.sdc] w]
  banner $handle $level.budget.sdc "Port budgets of $level, set by the top"
  puts $handle "# Generated by $generator from the top's register-to-pin paths."
  puts $handle "# Edit the generator, never this file. Times in ps. Each delay is the"
  puts $handle "# top's share of the [expr {$period - $uncertainty}] ps that remain after uncertainty, and counts"
  puts $handle "# from the mean clock arrival at the partition's registers. Read after"
  puts $handle "# the clock and case analysis of the partition's own constraints."
  puts $handle ""
  puts $handle "source /opt/signoff/sdc.tcl"
  puts $handle ""
  puts $handle "# Top wiring load"
  puts $handle "set_load $output_load \[all_outputs\]"
  puts $handle ""
  puts $handle "set outside \[at_mean_arrival clk\]"
  foreach group $budget($level) {
    lassign $group names direction share floor reason
    set ports [port_pattern $level $names]
    set inside [expr {$period - $uncertainty - $share}]
    puts $handle ""
    puts $handle "# $reason"
    puts $handle "# Inside the partition: $inside ps."
    if {$direction eq "input"} {
      puts $handle "set_input_delay {*}\$outside -max $share \[get_ports {$ports}\]"
      puts $handle "set_input_delay {*}\$outside -min $floor \[get_ports {$ports}\]"
    } else {
      puts $handle "set_output_delay {*}\$outside -max $share \[get_ports {$ports}\]"
      puts $handle "set_output_delay {*}\$outside -min $floor \[get_ports {$ports}\]"
    }
    foreach name $names {
      set covered($level/$name) 1
    }
  }
  close $handle

  # Every port but the clock needs a budget
  foreach name [dict keys [bus_widths $level]] {
    if {$name ne "clk" && ![info exists covered($level/$name)]} {
      error "$level: port $name has no budget"
    }
  }
}

if {$stand_in eq ""} {
  exit 0
}

# ==================================================================
# Stand-in views
# ==================================================================

# Estimated views of a partition that has no placed database yet. The
# LEF carries the assigned pins, M6 supply stripes and obstructions on
# M1 to M6. The Liberty times each pin exactly to its budget, except the
# scan inputs, which reach no timing check in functional mode.
file mkdir $stand_in

set stripe_width 0.288
set stripe_pitch 5.4

foreach level {kce_pipe kce_home} {
  lassign $outline_of($level) width height
  set handle [open [file join $stand_in $level.lef] w]
  puts $handle "VERSION 5.8 ;"
  puts $handle "BUSBITCHARS \"\[\]\" ;"
  puts $handle "DIVIDERCHAR \"/\" ;"
  puts $handle ""
  puts $handle "MACRO $level"
  puts $handle "  CLASS BLOCK ;"
  puts $handle "  ORIGIN 0 0 ;"
  puts $handle "  FOREIGN $level 0 0 ;"
  puts $handle "  SIZE $width BY $height ;"
  puts $handle "  SYMMETRY X Y ;"
  set direction_of {}
  foreach bit [read_ports $level] {
    dict set direction_of [lindex $bit 0] [lindex $bit 1]
  }
  foreach pin $pins($level) {
    lassign $pin bit edge layer along
    set rect [lmap value [pin_rect $level $edge $layer $along] {format %.4f $value}]
    puts $handle "  PIN $bit"
    puts $handle "    DIRECTION [string toupper [dict get $direction_of $bit]] ;"
    puts $handle "    USE [expr {$bit eq {clk} ? {CLOCK} : {SIGNAL}}] ;"
    puts $handle "    PORT"
    puts $handle "      LAYER $layer ;"
    puts $handle "        RECT $rect ;"
    puts $handle "    END"
    puts $handle "  END $bit"
  }

  # Supply stripes on M6 across the whole width
  set stripes {VDD {} VSS {}}
  set count [expr {int(($height - $stripe_pitch / 2) / ($stripe_pitch / 2))}]
  for {set index 1} {$index <= $count} {incr index} {
    set centre [expr {$index * $stripe_pitch / 2}]
    set net [expr {$index % 2 ? "VDD" : "VSS"}]
    dict lappend stripes $net [format "1.0 %.4f %.4f %.4f" [expr {$centre - $stripe_width / 2}] \
      [expr {$width - 1.0}] [expr {$centre + $stripe_width / 2}]]
  }
  foreach net {VDD VSS} {
    puts $handle "  PIN $net"
    puts $handle "    DIRECTION INOUT ;"
    puts $handle "    USE [expr {$net eq {VDD} ? {POWER} : {GROUND}}] ;"
    puts $handle "    PORT"
    puts $handle "      LAYER M6 ;"
    foreach rect [dict get $stripes $net] {
      puts $handle "        RECT $rect ;"
    }
    puts $handle "    END"
    puts $handle "  END $net"
  }

  # Obstructions stop short of the pins
  set inner [format "%.4f %.4f %.4f %.4f" 0.6 0.6 [expr {$width - 0.6}] [expr {$height - 0.6}]]
  puts $handle "  OBS"
  foreach layer {M1 M2 M3 M4 M5} {
    puts $handle "    LAYER $layer ;"
    puts $handle "      RECT $inner ;"
  }
  puts $handle "  END"
  puts $handle "END $level"
  puts $handle ""
  puts $handle "END LIBRARY"
  close $handle

  # Liberty, in the kit's units
  set handle [open [file join $stand_in $level.lib] w]
  puts $handle "library (${level}_stand_in) {"
  puts $handle "  delay_model : table_lookup;"
  puts $handle "  time_unit : \"1ps\";"
  puts $handle "  voltage_unit : \"1V\";"
  puts $handle "  current_unit : \"1mA\";"
  puts $handle "  capacitive_load_unit (1, ff);"
  puts $handle "  pulling_resistance_unit : \"1kohm\";"
  puts $handle "  leakage_power_unit : \"1nW\";"
  puts $handle "  nom_process : 1;"
  puts $handle "  nom_voltage : 0.63;"
  puts $handle "  nom_temperature : 100;"
  puts $handle "  default_max_transition : 320;"
  puts $handle "  input_threshold_pct_rise : 50;"
  puts $handle "  input_threshold_pct_fall : 50;"
  puts $handle "  output_threshold_pct_rise : 50;"
  puts $handle "  output_threshold_pct_fall : 50;"
  puts $handle "  slew_lower_threshold_pct_rise : 10;"
  puts $handle "  slew_lower_threshold_pct_fall : 10;"
  puts $handle "  slew_upper_threshold_pct_rise : 90;"
  puts $handle "  slew_upper_threshold_pct_fall : 90;"
  puts $handle "  slew_derate_from_library : 1;"
  puts $handle "  cell ($level) {"
  puts $handle "    area : [format %.3f [expr {$width * $height}]];"
  puts $handle "    dont_use : true;"
  puts $handle "    dont_touch : true;"
  puts $handle "    interface_timing : true;"
  puts $handle "    pin (clk) {"
  puts $handle "      direction : input;"
  puts $handle "      clock : true;"
  puts $handle "      capacitance : 2.0;"
  puts $handle "    }"
  set widths [bus_widths $level]
  foreach width [lsort -unique -integer [dict values $widths]] {
    if {$width > 1} {
      puts $handle "    type (bus_$width) {"
      puts $handle "      base_type : array;"
      puts $handle "      data_type : bit;"
      puts $handle "      bit_width : $width;"
      puts $handle "      bit_from : [expr {$width - 1}];"
      puts $handle "      bit_to : 0;"
      puts $handle "      downto : true;"
      puts $handle "    }"
    }
  }
  foreach group $budget($level) {
    lassign $group names direction share floor reason
    set inside [expr {$period - $uncertainty - $share}]
    foreach name $names {
      set width [dict get $widths $name]
      if {$width > 1} {
        puts $handle "    bus ($name) \{"
        puts $handle "      bus_type : bus_$width;"
      } else {
        puts $handle "    pin ($name) \{"
      }
      puts $handle "      direction : $direction;"
      if {$direction eq "input" && $name in {scan_en scan_in}} {
        puts $handle "      capacitance : 0.6;"
      } elseif {$direction eq "input"} {
        puts $handle "      capacitance : 0.6;"
        foreach {type value} [list setup_rising $inside hold_rising [expr {$floor - 8}]] {
          puts $handle "      timing () {"
          puts $handle "        related_pin : \"clk\";"
          puts $handle "        timing_type : $type;"
          puts $handle "        rise_constraint (scalar) { values (\"$value\"); }"
          puts $handle "        fall_constraint (scalar) { values (\"$value\"); }"
          puts $handle "      }"
        }
      } else {
        puts $handle "      max_capacitance : 40;"
        puts $handle "      timing () {"
        puts $handle "        related_pin : \"clk\";"
        puts $handle "        timing_type : rising_edge;"
        puts $handle "        cell_rise (scalar) { values (\"$inside\"); }"
        puts $handle "        cell_fall (scalar) { values (\"$inside\"); }"
        puts $handle "        rise_transition (scalar) { values (\"25\"); }"
        puts $handle "        fall_transition (scalar) { values (\"25\"); }"
        puts $handle "      }"
      }
      puts $handle "    \}"
    }
  }
  puts $handle "  }"
  puts $handle "}"
  close $handle
}
