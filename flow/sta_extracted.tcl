# pnc timing on extracted parasitics, one mode and corner

source [file dirname [info script]]/common.tcl
set corner $::env(PNC_CORNER)
if {$corner ni {SS TT FF}} { utl::error FLW 60 "PNC_CORNER is $corner, not SS, TT or FF" }

# Read one corner's libraries
# One corner a session, as sign-off times them, so that no clock latency mixes corners.
foreach lib [concat $slow_libs $macro_libs] { read_liberty [string map [list _SS_ _${corner}_] $lib] }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(PNC_DB)

# Read the mode's constraints on the built tree, and the extracted wires
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PNC_SPEF)
set mode [file rootname [file tail $::env(PNC_SDC)]]

# Free scan_en for the shift paths
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so the shift mode leaves the
# gated registers untimed. With scan_en free at the functional clocks every scan input is timed
# for hold, which does not depend on the period. scan_en itself is timed from the mean clock
# arrival, held 400 ps after the edge by the tester.
if {[info exists ::env(PNC_FREE_SCAN)]} {
  unset_case_analysis [get_ports scan_en]
  source /opt/signoff/sdc.tcl
  set arrival [at_mean_arrival clk]
  set_input_delay {*}$arrival -max 400 [get_ports scan_en]
  set_input_delay {*}$arrival -min 400 [get_ports scan_en]
  append mode _scan_free
}

# Report
set report $out_dir/reports/sta_${mode}_$corner.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_count [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_count [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
# Time the macro paths apart in function
# Paths that start or end at a macro pin rest on the macros' typical model, derated 0.90 and 1.10.
set macro_figures {}
if {$mode eq "pnc_func"} {
  set macros [get_cells -filter "ref_name =~ fakeram7_*" *]
  if {[llength $macros] != 9} { utl::error FLW 61 "found [llength $macros] macros, not 9" }
  foreach {label direction delay} {in_setup -to max in_hold -to min out_setup -from max out_hold -from min} {
    set paths [find_timing_paths $direction $macros -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { utl::error FLW 62 "no $label path at a macro" }
    lappend macro_figures [format "%s %.1f" $label [get_property [lindex $paths 0] slack]]
  }
}

# With scan_en free only hold means something, since scan_en is timed at the functional clocks.
if {[info exists ::env(PNC_FREE_SCAN)]} {
  puts [format "pnc: extracted %s %s hold WNS %.1f ps (%d endpoints below 0)" $mode $corner $hold $hold_count]
} else {
  puts [format "pnc: extracted %s %s setup WNS %.1f ps (%d endpoints below 0), hold WNS %.1f ps (%d endpoints below 0)" \
    $mode $corner $setup $setup_count $hold $hold_count]
  if {$macro_figures ne {}} {
    puts [format "pnc: extracted %s %s macro paths (typical model, derated): %s ps" $mode $corner [join $macro_figures ", "]]
  }
}
