# ------------------------------------------------------------------
# cell_models.tcl
# Simulation models of the kit's LVT and SLVT cells
# ------------------------------------------------------------------

yosys -import

set out    $::env(OUT)
set libs   $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out/lib

# Liberty copies
set lib_files {}
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 SIMPLE_${vt}_TT_nldm_211120} {
    set group [subst $group]
    exec zcat $libs/asap7sc7p5t_$group.lib.gz > $out/lib/$group.lib
    lappend lib_files $out/lib/$group.lib
  }
  lappend lib_files $libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}

# Functions and registers from Liberty
read_liberty -ignore_miss_func -ignore_miss_dir {*}$lib_files
write_verilog -noattr $out/cells.v

# Clock gates
# Yosys skips the integrated clock gates, whose Liberty has no function,
# so each gets a latch that is open while CLK is low.
set models [open $out/cells.v a]
foreach file $lib_files {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {-> cell} [regexp -all -inline {cell \((ICG\w+)\)} $text] {
    puts $models "module $cell (GCLK, ENA, SE, CLK);"
    puts $models "  output GCLK;"
    puts $models "  input ENA, SE, CLK;"
    puts $models "  reg enable_latched;"
    puts $models "  always @(CLK or ENA or SE)"
    puts $models "    if (!CLK) enable_latched <= ENA | SE;"
    puts $models "  assign GCLK = CLK & enable_latched;"
    puts $models "endmodule\n"
  }
}
close $models
