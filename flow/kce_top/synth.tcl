# ------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of kce_top around hardened partitions
# ------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set period   $::env(CLOCK_PERIOD)
set platform $::env(PLATFORM_DIR)

# ==================================================================
# Libraries
# ==================================================================

# Same cell rules as the partitions: logic over LVT and SLVT, flops and
# clock gates in LVT
set cell_libs $::env(CELL_LIB_FILES)
set seq_lib   $::env(SEQ_LIB_FILE)

# The RVT sequential library only declares the clock gate that the RTL names
foreach lib [concat $::env(RVT_SEQ_LIB_FILE) $seq_lib $cell_libs] {
  yosys read_liberty -lib $lib
}

# ==================================================================
# Read
# ==================================================================

# The partitions are read as their port lists only and kept as black
# boxes, because they are hardened on their own
yosys read_slang {*}$::env(RTL_FILES) {*}$::env(PARTITION_STUBS) --top kce_top \
  --blackboxed-module kce_pipe --blackboxed-module kce_home
yosys hierarchy -check -top kce_top

# The reset tree has one register for each partition, placed at its pin;
# without keep, synthesis merges them into one that drives the whole die
set stages {kce_top/w:u_reset.*_stage}
yosys techmap {kce_top/c:$driver$u_reset.*_stage}
yosys setattr -set keep 1 $stages {%ci1:+$_DFF_P_[Q]} $stages %d

yosys chtype -map ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L

# ==================================================================
# Generic synthesis
# ==================================================================

yosys synth -top kce_top -flatten -noabc -extra-map $platform/../common/lcu_kogge_stone.v
yosys opt -purge

# Register-bank clock gates
# The test enable is tied low here and joined to scan_en by the scan stage.
yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Flops are named after the register they hold, so that timing reports
# name the registers of a path
yosys splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ==================================================================
# Mapping
# ==================================================================

# DFFHQx4 has no scan twin, so every flop maps to DFFHQNx1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* SDF* ICG* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
yosys setundef -zero

# The dispatch's slot select is mapped on its own first, so that the
# retires, which arrive late from the completion valids of every pipeline,
# stay on its last gates; mapped with the rest they ran through the count's
# adder (top-12). On the synthesized netlist with ideal clocks the worst
# path from a pipeline's completion valid into the slot counts went from
# 497.9 to 459.5 ps at SS (trial slot-select-1).
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
yosys abc {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr -D $period \
  -script $abc_script a:src=*/kce_top_slot_select.sv:*
yosys abc {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr -D $period \
  -script $abc_script

# ==================================================================
# Clean-up and ties
# ==================================================================

yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys opt_clean -purge

# The partitions take their default parameters
yosys setparam -unset REPLAY_DEPTH t:kce_pipe

yosys check -assert
yosys tee -o $build/synth_stat.txt stat -liberty $seq_lib {*}$liberty_args
yosys write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
