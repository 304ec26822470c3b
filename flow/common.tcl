# pnc flow common setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(PNC_OUT)
set_thread_count $threads

# Read the kit's libraries and the macros' views
proc read_views {} {
  global tech_lef cell_lefs macro_lefs slow_libs macro_libs
  foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

# Open the previous stage's database with its timing context
proc open_stage {db_file} {
  global dont_use_cells min_routing_layer max_routing_layer
  read_views
  read_db $db_file
  read_timing
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# Read the functional constraints and the wire model
proc read_timing {} {
  global platform_dir
  read_sdc $::env(PNC_SDC)
  source $platform_dir/setRC.tcl

  # Use the wire model fitted to extraction for placement estimates
  global clock_wire_resistance clock_wire_capacitance signal_wire_resistance signal_wire_capacitance
  set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
  set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

  # Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  puts "pnc: wrote $out_dir/$name.odb"
}

# Instances whose name matches a regular expression
proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

proc report_stage_timing {name} {
  global out_dir
  estimate_parasitics -placement
  set report $out_dir/reports/$name.timing.rpt
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  report_tns >> $report
  report_wns >> $report
  puts "pnc: $name worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
}

# Turn the spare-column blockages into an exclusive fence
# The global placer diverges on a fence whose cells are all fixed, and the detailed placer rejects
# taps under a hard blockage, so the columns are blockages until global placement and a fence after.
proc fence_columns {} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block spare_columns]
  set group [odb::dbGroup_create $region spare_columns]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbBlockage_destroy $blockage
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach column [$region getBoundaries] {
      if {[$box xMin] >= [$column xMin] && [$box xMax] <= [$column xMax]
          && [$box yMin] >= [$column yMin] && [$box yMax] <= [$column yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "pnc: $joined taps and spares fenced in the spare columns"
}
