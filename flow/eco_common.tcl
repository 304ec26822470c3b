# pnc ECO rounds

source [file dirname [info script]]/corners.tcl
if {[info exists ::env(PNC_THREADS)]} { set_thread_count $::env(PNC_THREADS) }
set ::clock_tree_built 1
set ::eco_clock [clock seconds]

# Print the run time of the step just done
proc step_done {name step} {
  set now [clock seconds]
  puts [format "pnc: %s %s done in %d s" $name $step [expr {$now - $::eco_clock}]]
  set ::eco_clock $now
}

# Rename nets that share an instance's name
# OpenSTA reads a SPEF node such as aclk_delay7628:12 as a pin of the instance of that name, so
# such a net would be left partly unannotated when its SPEF is read back.
proc rename_shared_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  return $renamed
}

# Extract the routed wires and read them back at each corner
# Extraction rewrites every wire that it reads and drops the router's patches, so the database is
# saved before, and a session that edits a database reads its parasitics from a file instead.
proc extract_routed {spef_file} {
  global platform_dir
  file delete $spef_file
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  if {![file exists $spef_file]} {
    utl::error FLW 50 "no detailed routes to extract"
  }
  foreach corner {slow fast} { read_spef -corner $corner $spef_file }
  puts "pnc: wrote $spef_file"
}

# Write the parasitics of a routed database in a session that does not save it
proc extract_input {db_file spef_file} {
  open_corners $db_file
  set_propagated_clock [all_clocks]
  puts "pnc: renamed [rename_shared_nets] nets that shared an instance's name"
  extract_routed $spef_file
}

# Report timing at each corner, hold with scan_en free as well
proc report_round {name} {
  report_corners $name
  free_scan_enable
  foreach corner {slow fast} {
    puts [format "pnc: %s %s hold WNS with scan_en free %.1f ps" $name $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  read_sdc $::env(PNC_SDC)
  set_propagated_clock [all_clocks]
}

# Master, origin and orientation of a cell
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}

# Record every cell and signal net, to find later what the edits changed
proc record_layout {} {
  set ::eco_cells [dict create]
  set ::eco_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_cells [$inst getName] [cell_state $inst]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_nets [$net getName] [net_pins $net]
  }
}

# Cells added, removed, resized and moved since the record, and the signal nets that they touch
# or whose pins changed
proc layout_changes {} {
  set block [ord::get_db_block]
  set changes [dict create added {} removed {} resized {} moved {} nets {}]
  set touched [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::eco_cells $name]} {
      dict lappend changes added $name
    } else {
      set before [dict get $::eco_cells $name]
      set after [cell_state $inst]
      if {$before eq $after} continue
      if {[lindex $before 0] ne [lindex $after 0]} {
        dict lappend changes resized $name
      } else {
        dict lappend changes moved $name
      }
    }
    dict set touched $name 1
  }
  dict for {name state} $::eco_cells {
    if {![dict exists $present $name]} { dict lappend changes removed $name }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $touched [[$iterm getInst] getName]]} { set changed 1; break }
      }
    }
    if {$changed} { dict lappend changes nets $net }
  }
  return $changes
}

proc report_changes {name changes} {
  puts [format "pnc: %s %d cells added, %d removed, %d resized, %d moved, %d nets to reroute" $name \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [llength [dict get $changes nets]]]
}

# Open a routed database with its extracted wires, without fill
proc open_routed {name db_file spef_file} {
  global min_routing_layer max_routing_layer
  if {![file exists $spef_file]} {
    utl::error FLW 51 "$spef_file is missing: extract [file tail $db_file] first"
  }
  open_corners $db_file
  set_propagated_clock [all_clocks]
  if {![grt::have_detailed_route [ord::get_db_block]]} {
    utl::error FLW 52 "[file tail $db_file] holds no detailed route"
  }

  # Rename as the extraction session did, so that every SPEF net is found
  set renamed [rename_shared_nets]
  foreach corner {slow fast} { read_spef -corner $corner $spef_file }
  puts "pnc: $name read [file tail $spef_file] at both corners, $renamed nets renamed"
  step_done $name read

  remove_fillers
  step_done $name remove_fillers

  # Route with the settings of global routing
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  record_layout
}

# Start the incremental global route
# Nets changed before this point are invisible to the router, so one pin of each is reconnected
# under its watch, which marks the net for rerouting. Nets that the edits change take placement
# estimates, and every other net keeps its extracted wires.
proc begin_edits {name} {
  global_route -start_incremental
  est::set_parasitics_src placement
  set nets [dict get [layout_changes] nets]
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  puts "pnc: $name incremental route started, [llength $nets] nets changed before it"
  step_done $name start_incremental
}

# Repair timing as on an unrouted design
# repair_timing switches a routed design to parasitics from the global route, whose routes restored
# from guides miss pins of some nets (RSZ-0074), so the routed check answers no while it runs.
proc repair_timing_estimated {args} {
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed {args} { return 0 }
  catch {repair_timing {*}$args} result options
  rename ::design_is_routed {}
  rename ::eco_design_is_routed ::design_is_routed
  return -options $options $result
}

# Legalize new and resized cells, and only those
proc place_changed {name} {
  set changes [layout_changes]
  set free [dict create]
  foreach cell [concat [dict get $changes added] [dict get $changes resized]] { dict set free $cell 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {500 200}
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  step_done $name detailed_placement
}

# Unroute the changed nets and route them globally
proc end_edits {name} {
  global out_dir
  set changes [layout_changes]
  report_changes $name $changes
  destroy_wires [dict get $changes nets]
  global_connect
  global_route -end_incremental -congestion_report_file $out_dir/reports/$name.congestion.rpt
  step_done $name end_incremental
  return $changes
}

# Fail on any cell added, removed, resized or moved, for a metal-only revision
proc check_metal_only {name} {
  set changes [layout_changes]
  foreach kind {added removed resized moved} {
    if {[llength [dict get $changes $kind]]} {
      utl::error FLW 56 "$name is metal-only, but cells were $kind: [lrange [dict get $changes $kind] 0 9]"
    }
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# Nets of the pins that the detailed router found without access in a log
proc pins_without_access {log} {
  set block [ord::get_db_block]
  set file [open $log]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} {
      utl::error FLW 53 "DRT-1231 names $pin, which is no instance pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  return [dict values $nets]
}

# Route the unrouted nets in detail
# On a routed block the router can stop with DRT-1231 on pins of nets that were not changed, whose
# wires then block the new access points. Those nets lose their wires, and the router runs again.
proc route_detailed {name} {
  global out_dir
  file mkdir $out_dir/logs $out_dir/reports
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set log $out_dir/logs/$name.droute_$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $out_dir/reports/$name.drc.rpt \
                                   -or_seed 1 -droute_end_iter 64 -verbose 1]} message]} {
      set violations [detailed_route_num_drvs]
      puts "pnc: $name $violations router violations"
      step_done $name detailed_route
      return $violations
    }
    set nets [pins_without_access $log]
    if {![llength $nets]} {
      utl::error FLW 54 "detailed routing stopped: $message"
    }
    destroy_wires $nets
    puts "pnc: $name detailed route $attempt stopped on pins without access, [llength $nets] more nets unrouted: [lmap net [lrange $nets 0 9] {$net getName}]"
    step_done $name "detailed_route $attempt"
  }
  utl::error FLW 55 "detailed routing stopped three times on pins without access"
}

# Fill every row
# Plain fillers of both flavours, as in the routing stage.
proc fill_rows {name} {
  global fill_cells
  set flavour_fill $fill_cells
  foreach cell $fill_cells { lappend flavour_fill [string map {_75t_L _75t_SL} $cell] }
  filler_placement $flavour_fill
  check_placement -verbose
  global_connect
  step_done $name fill
}

# Save the round, then judge it on its extracted wires
proc finish_round {name} {
  global out_dir
  puts "pnc: $name renamed [rename_shared_nets] nets that shared an instance's name"
  save_stage $name
  extract_routed $out_dir/$name.spef
  step_done $name extract
  report_round $name
  step_done $name report
}
