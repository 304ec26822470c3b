# pnc scan shift mode constraints (ps, fF)

# Test clock on both clock ports
# The tester drives clk and aclk at 100 MHz with aligned edges, so the two are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]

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
# The tester holds test_mode and scan_en at 1 for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {host_out[*]}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set axi_arrival [at_mean_arrival aclk]

# Scan chains
# Chains 0 to 6 shift on clk and chain 7 on aclk.
set_input_delay {*}$core_arrival -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_arrival -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$axi_arrival -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_arrival -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_arrival -min 0 [get_ports {scan_out[7]}]

# Functional ports
# During shift the tester holds every functional input still and ignores every functional output,
# so the functional ports carry no shifted data. They are bounded like the scan ports and have no
# hold requirement.
set functional_inputs [get_ports {s_axis_* ptrs_* host_in[*] s_axil_*} -filter "direction == input"]
set functional_outputs [get_ports {m_axis_* host_out[*] s_axil_*} -filter "direction == output"]
set_max_delay 4000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 4000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Resets
# With test_mode at 1 the synchronizers are bypassed and rst_n and aresetn drive the synchronized
# resets and their registered copies directly. The tester holds them still during shift, so they are
# bounded like the scan inputs and have no hold requirement.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
