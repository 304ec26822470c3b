# pnc global placement

source [file dirname [info script]]/common.tcl
open_stage $out_dir/3_spares.odb

# Buffer the ports
buffer_ports

# Place once without the pins, then place the pins against the cells
global_placement -skip_io -density $place_density
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Place again with the pins, driven by timing
global_placement -density $place_density -timing_driven

# Fence the spare columns for legalization
fence_columns

# Connect the supplies of new buffers
global_connect

report_stage_timing 4_global
save_stage 4_global
