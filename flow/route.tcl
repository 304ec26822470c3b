# pnc global routing

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_corners $out_dir/5_cts.odb
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and clocks from M4
# The clock tree was built against M5 wire, so its nets stay on the lower-resistance layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Route
file mkdir $out_dir/reports
global_route -congestion_iterations 50 -congestion_report_file $out_dir/reports/6_groute.congestion.rpt -verbose

# Repair on the routed estimate
# Setup first, then hold on both corners with scan_en free, and the new cells are routed incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
free_scan_enable
set hold_cells [get_lib_cells $hold_buffer_cells]
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose} message]} {
  puts "pnc: hold repair stopped: $message"
}
set_dont_use $hold_cells
read_sdc $::env(PNC_SDC)
set_propagated_clock [all_clocks]
detailed_placement -max_displacement {500 200}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out_dir/reports/6_groute.congestion_after_repair.rpt

# Repair antennas on the global route
# The kit's technology LEF has no antenna rules, so this is expected to add no diode.
if {[catch {repair_antennas -iterations 3} message]} {
  utl::error FLW 21 "antenna repair stopped: $message"
}
check_placement

# Judge timing on the routed estimate
estimate_parasitics -global_routing
report_corners 6_groute

# Report hold on the shift paths
free_scan_enable
foreach corner {slow fast} {
  puts [format "pnc: 6_groute %s hold WNS with scan_en free %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

save_stage 6_groute
