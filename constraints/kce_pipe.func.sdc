# ------------------------------------------------------------------
# kce_pipe.func.sdc
# Functional mode constraints of the pipeline partition
# ------------------------------------------------------------------

# Clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
# The SRAM views are typical-only, so their instances carry 10% instead of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells { */fakeram7_64x28 */fakeram_256x128 */fakeregfile_128x64 }]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells { */fakeram7_64x28 */fakeram_256x128 */fakeregfile_128x64 }]

# Mode
# Scan shift is timed in the shift mode, so the scan path is held off here.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
source constraints/kce_pipe.budget.sdc

# Scan ports
set_input_delay {*}$outside -max 476 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 476 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
