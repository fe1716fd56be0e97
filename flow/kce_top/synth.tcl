# ------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of kce_top around hardened partitions
# ------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set libs    $::env(LIB_FILES)
set stubs   $::env(PARTITION_STUBS)
set period  $::env(CLOCK_PERIOD)

# ==================================================================
# Libraries
# ==================================================================

# The clock gate wrapper names an RVT cell, so its library is read too
foreach lib [concat $libs $::env(EXTRA_LIB_FILES)] {
  yosys read_liberty -lib -ignore_miss_func $lib
}

# ==================================================================
# Read
# ==================================================================

# The partitions are read as their port lists only and kept as black
# boxes, because they are hardened on their own.
yosys read_slang -D SYNTHESIS {*}$::env(RTL_FILES) {*}$stubs --top kce_top \
  --blackboxed-module kce_pipe --blackboxed-module kce_home
yosys hierarchy -check -top kce_top

# ==================================================================
# Generic synthesis
# ==================================================================

yosys synth -top kce_top -flatten -run :fine
yosys opt -purge

# Registers keep their RTL names, for equivalence and scan stitching
yosys splitnets
yosys rename -wire {t:$_DFF*}
yosys rename -wire {t:$_SDFF*}

yosys synth -top kce_top -flatten -run fine:check

# ==================================================================
# Mapping
# ==================================================================

# DFFHQx4 has no scan twin, and the kit's other exclusions stand
set dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}

yosys dfflegalize -cell {$_DFF_P_} 01
yosys dfflibmap {*}$liberty_args {*}$dont_use_args
yosys opt

yosys abc -D $period {*}$liberty_args {*}$dont_use_args
yosys opt_clean -purge

yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys setundef -zero
yosys opt_clean -purge
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y

# The partitions take their default parameters
yosys setparam -unset REPLAY_DEPTH t:kce_pipe

yosys check -assert -mapped -allow-tbuf
yosys tee -o $build/synth_stat.txt stat {*}$liberty_args
yosys write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
