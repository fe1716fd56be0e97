# ------------------------------------------------------------------
# kce_top.ports.sdc
# Functional interfaces of kce_top, both modes
# ------------------------------------------------------------------

# Times in ps. Read by a mode file after its clock, case analysis and
# loads, with $outside set from the mean clock arrival.

# ==================================================================
# Request and response lanes (west)
# ==================================================================

set lane_inputs  [get_ports {tx_req*_valid tx_req*_data[*] rx_req*_valid rx_req*_data[*]
                             tx_rsp*_ready rx_rsp*_ready}]
set lane_outputs [get_ports {tx_req*_ready rx_req*_ready tx_rsp*_valid tx_rsp*_data[*]
                             rx_rsp*_valid rx_rsp*_data[*]}]

set_input_delay  {*}$outside -max 380 $lane_inputs
set_input_delay  {*}$outside -min 0   $lane_inputs
set_output_delay {*}$outside -max 380 $lane_outputs
set_output_delay {*}$outside -min 0   $lane_outputs

# ==================================================================
# Host interface (north)
# ==================================================================

set host_inputs  [get_ports {host_req_ready host_rsp_valid host_rsp_data[*] host_rsp_id[*]}]
set host_outputs [get_ports {host_req_valid host_req_addr[*] host_req_id[*] host_rsp_ready}]

set_input_delay  {*}$outside -max 520 $host_inputs
set_input_delay  {*}$outside -min 0   $host_inputs
set_output_delay {*}$outside -max 520 $host_outputs
set_output_delay {*}$outside -min 0   $host_outputs

# ==================================================================
# Invalidate commands (south)
# ==================================================================

set command_inputs  [get_ports {cmd_valid cmd_data[*]}]
set command_outputs [get_ports {cmd_ready}]

set_input_delay  {*}$outside -max 430 $command_inputs
set_input_delay  {*}$outside -min 0   $command_inputs
set_output_delay {*}$outside -max 430 $command_outputs
set_output_delay {*}$outside -min 0   $command_outputs

# ==================================================================
# Register port (south)
# ==================================================================

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$outside -max 475 $register_inputs
set_input_delay  {*}$outside -min 0   $register_inputs
set_output_delay {*}$outside -max 475 $register_outputs
set_output_delay {*}$outside -min 0   $register_outputs

# ==================================================================
# Reset (west, centre)
# ==================================================================

# rst_n is asynchronous at the pin and enters the two-flop reset
# synchronizer, so it gets no input delay. The bound keeps the wire to
# the first stage short, and hold is meaningless for an asynchronous pin.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
