# pnc timing repair after global placement

source [file dirname [info script]]/common.tcl
open_stage $out_dir/4_stitch.odb
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -verbose

# Repair setup
# SLVT enters only here, by swapping cells on failing paths.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Connect the supplies of new buffers
global_connect

report_stage_timing 4_repair
save_stage 4_repair
