# pnc routing clean-up on the last ECO round's layout
# The detailed router can end a round with a few shorts or spacing faults between the nets that it
# rerouted and wires that it kept, which later iterations do not take up. Each net that the round's
# router report names loses its wires, and the router runs again on those nets alone with the
# nets around them kept. Nothing is placed or resized.

source [file dirname [info script]]/eco_common.tcl
set name 7_clean
set input 7_eco2
open_routed $name $out_dir/$input.odb $out_dir/$input.spef

# Nets named by the round's router report
set report $out_dir/reports/$input.drc.rpt
if {![file exists $report]} { utl::error FLW 90 "$report is missing" }
set file [open $report]
set text [read $file]
close $file
set block [ord::get_db_block]
set nets [dict create]
foreach {match name_text} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name_text]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name_text]] }
  if {$net eq "NULL"} { utl::error FLW 91 "the router report names $name_text, which is no net" }
  if {[$net getSigType] in {POWER GROUND}} { utl::error FLW 92 "the router report names the supply net $name_text" }
  dict set nets [$net getName] $net
}
set violations_before [regexp -all {violation type:} $text]
puts "pnc: $name $violations_before router violations in $input on [dict size $nets] nets: [dict keys $nets]"

if {[dict size $nets]} {
  # Reroute those nets: the incremental global route sees each through one pin reconnected
  global_route -start_incremental
  est::set_parasitics_src placement
  foreach net [dict values $nets] {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  destroy_wires [dict values $nets]
  global_connect
  global_route -end_incremental -congestion_report_file $out_dir/reports/$name.congestion.rpt
  step_done $name end_incremental
  route_detailed $name
}
fill_rows $name
finish_round $name
