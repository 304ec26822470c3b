# pnc timing repair after global placement

source [file dirname [info script]]/common.tcl
open_stage $out_dir/4_stitch.odb
estimate_parasitics -placement

# Free the test controls
# The resizer skips nets held by case analysis, so scan_en (one load per scan flop) and test_mode
# would keep a single port driver. Both are timed from clk while their trees are built.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock clk 400 [get_ports {scan_en test_mode}]

# Repair slew, capacitance and fanout
repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
read_sdc $::env(PNC_SDC)

# Repair setup
# SLVT enters only here, by swapping cells on failing paths.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Connect the supplies of new buffers
global_connect

report_stage_timing 4_repair
save_stage 4_repair
