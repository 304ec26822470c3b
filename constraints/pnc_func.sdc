# pnc functional mode constraints (ps, fF)

# Core clock
create_clock -name clk -period 941.18 [get_ports clk]

# AXI4-Lite clock
# aclk is clk divided by two at the chip top with rising edges aligned, so the two are timed together.
create_clock -name aclk -period 1882.36 [get_ports aclk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so they get twice the standard-cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64}]

# Test controls
# test_mode and scan_en are static in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {host_out[*]}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set axi_arrival [at_mean_arrival aclk]

# Samples in, west edge
set_input_delay {*}$core_arrival -max 350 [get_ports {s_axis_*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {s_axis_*}]

# Samples out, east edge
set_output_delay {*}$core_arrival -max 350 [get_ports {m_axis_*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {m_axis_*}]

# PTRS measurements, east edge
set_input_delay {*}$core_arrival -max 470 [get_ports {ptrs_*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {ptrs_*}]

# Host bus, north to south
set_input_delay {*}$core_arrival -max 420 [get_ports {host_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {host_in[*]}]
set_output_delay {*}$core_arrival -max 420 [get_ports {host_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {host_out[*]}]

# AXI4-Lite, west edge
set_input_delay {*}$axi_arrival -max 1000 [get_ports {s_axil_*} -filter "direction == input"]
set_input_delay {*}$axi_arrival -min 0 [get_ports {s_axil_*} -filter "direction == input"]
set_output_delay {*}$axi_arrival -max 1000 [get_ports {s_axil_*} -filter "direction == output"]
set_output_delay {*}$axi_arrival -min 0 [get_ports {s_axil_*} -filter "direction == output"]

# Resets
# rst_n and aresetn clear the two flops of their synchronizers asynchronously, so a synchronized
# reset rises at no fixed phase of its clock. Only registers of its own domain that it clears take it
# as it stands, and an edge that misses it clears them at the next. The other domain and the
# register handshake take its registered copy, which changes at clock edges and is timed as any
# register. The release leaves the second synchronizer flop at a clock edge and is timed from it.
# The assertion has no hold requirement, and the bound keeps its delay from each port to every
# register that it reaches within half a clk cycle.
set_max_delay 470 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 470 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]

# Scan ports
# The chains shift only in shift mode, but the scan ports stay timed here with the sample ports'
# budget, so that no endpoint is left unconstrained and no exception is needed. Chains 0 to 6 run
# on clk and chain 7 on aclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 350 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 350 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$axi_arrival -max 350 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_arrival -max 350 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_arrival -min 0 [get_ports {scan_out[7]}]
