# pnc flow settings

# Run
set threads 8

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_256x256.lef \
  $platform_dir/lef/fakeram7_128x64.lef]
set slow_libs {}
foreach flavour {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $flavour]
  }
}
set macro_libs [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_128x64.lib]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Floorplan
# The outline was fixed at RTL freeze from 52% of the first synthesized netlist, so utilization
# at floorplan is now a measured figure.
set utilization 0.52
set aspect_ratio 2.0
set die_width 341.28
set die_height 170.64
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set margin_y 1.08
set margin_x [expr {2 * $margin_y}]
set channel_min 12.0
set channel_max 14.0
set column_width 2.0
set macro_halo_y 2.0
set buffer_macro_pattern {^u_lane([0-3])[./]u_sram_(lo|hi)[./]u_macro$}
set history_macro_pattern {^u_smoother[./]u_history[./]u_macro$}
set history_inset 4.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set host_pin_span 0.5

# Scan
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
               DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL \
               DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL}
set synchronizer_cells {DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}

# Power grid
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set top_strap_width 1.6
set top_strap_pitch 21.6
set m7_strap_width 0.544

# Spare cells
set spare_cells {
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
  AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
  SDFHx1_ASAP7_75t_L
}
set spare_reach 20.0
set spare_area_min_pct 2.0
set smoother_pattern {^u_smoother[./]}
set status_pattern {^u_regs[./]status}
set smoother_spare_gates 30
set status_spare_gates 10

# Placement
set place_density 0.62
set setup_margin 20
# repair_design keeps this share (%) inside each slew and capacitance limit, so that the routed
# design stays at least 5% inside them
set design_margin 10

# Wire model
# Fitted to the extracted parasitics of the first routed run (flow/calibrate_rc.tcl): its SPEF gives
# 84% of the estimated clock wire capacitance and 88% of the signal one, and a clock capacitance
# of 0.115 fF/um puts the estimated mean clk arrival at the extracted one (486 against 491 ps).
set clock_wire_resistance 1.93005e-02
set clock_wire_capacitance 0.115
set signal_wire_resistance 3.23151e-02
set signal_wire_capacitance 0.153139

# Clock trees and hold
# Register leaf groups are balanced to within leaf_band of the mean clk arrival at the slow corner,
# and each macro clock gate climbs the tree until its macro's inputs have macro_hold_target of
# hold slack at the fast corner. The target is twice the hold margin, since the tree balance and
# extraction after this move the macro clocks by several ps (run recover_second: 71 macro input
# hold buffers at the tree stage with a target of 10 ps, 92 in the final database).
set leaf_band 18.0
set macro_hold_target 20.0
set hold_margin 10
set hold_buffer_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
