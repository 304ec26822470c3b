# pnc hold buffer report

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_corners $::env(PNC_DB)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Count the standard cells
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
}

# Follow each chain of hold buffers to the pins it feeds
# A chain starts at a hold buffer whose input is not driven by another hold buffer.
proc is_hold {inst} {
  return [regexp {(^|/)hold\d+$} [$inst getName]]
}
set chains 0
set buffers 0
set sinks {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr buffers
  set input [[$inst findITerm A] getNet]
  set fed_by_hold 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set fed_by_hold 1 }
  }
  if {$fed_by_hold} continue
  incr chains
  set first "[string map {\\ {}} [$inst getName]]/Y"
  if {[llength [$input getBTerms]]} { set first port }
  set length 0
  set pending [list $inst]
  set chain_sinks {}
  while {[llength $pending]} {
    set pending [lassign $pending buffer]
    incr length
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend chain_sinks "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength [$net getBTerms]]} { lappend chain_sinks "port:[[lindex [$net getBTerms] 0] getName]" }
  }
  lappend sinks [list $length $chain_sinks $first]
}

# Sort the chains by the kind of endpoint they pad
# Scan inputs and ports are known from the pins at the chain's ends. For any other chain, the
# shortest path through its first buffer tells a port, a crossing and plain function data apart.
# scan_en is freed as in hold repair, so that the paths that only shift mode times are found too.
free_scan_enable
set kinds [dict create "scan input" 0 "function data" 0 "crossing" 0 "port" 0 "macro input" 0]
set untimed 0
set port_lengths [dict create]
foreach item $sinks {
  lassign $item length chain_sinks first
  set sink [lindex $chain_sinks 0]
  if {[string match port:* $sink] || $first eq "port"} {
    dict incr kinds port $length
    dict incr port_lengths $length
    continue
  }
  if {[string match */SI $sink]} {
    dict incr kinds "scan input" $length
    continue
  }
  set path [lindex [find_timing_paths -through [get_pins $first] -path_delay min] 0]
  if {$path eq ""} {
    if {!$untimed} { puts "pnc: no timed path through $first" }
    incr untimed $length
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $end]] getMaster] isBlock]} {
    set kind "macro input"
  } elseif {[get_property $start is_port] && ![string match scan_in* [get_full_name $start]]} {
    set kind port
  } elseif {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    set kind crossing
  } elseif {[string match */SI [get_full_name $end]]} {
    set kind "scan input"
  } else {
    set kind "function data"
  }
  dict incr kinds $kind $length
  if {$kind eq "port"} { dict incr port_lengths $length }
}

# Report
puts [format "pnc: %d hold buffers in %d chains, %.1f%% of %d standard cells" $buffers $chains \
  [expr {100.0 * $buffers / $cells}] $cells]
dict for {kind count} $kinds {
  puts [format "pnc: hold buffers before %s: %d" $kind $count]
}
if {$untimed} {
  utl::error FLW 50 "$untimed hold buffers feed endpoints with no timed path"
}
# Port chains by their length, since each port register should need one sized cell at the most
puts "pnc: port hold chains by cells: [join [lmap length [lsort -integer [dict keys $port_lengths]] { format "%d with %d" [dict get $port_lengths $length] $length }] {, }]"

# Input ports by the delay cells between the port and its register
# A chain above counts a run of hold cells, and the port's input buffer splits such a run in two,
# so each input port's way is followed here: its hold cells, and its input buffer where that is
# sized as a delay cell (flow/port_hold.tcl).
source $flow_dir/port_hold.tcl
set by_count [dict create]
set by_holds [dict create]
set sized_buffers 0
set fanning 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk aclk rst_n aresetn scan_en test_mode}} continue
  set chain [port_chain $bterm]
  if {$chain eq ""} { incr fanning; continue }
  set holds 0
  set count 0
  foreach inst [lindex $chain 0] {
    if {[is_hold_cell $inst]} { incr holds; incr count }
    if {[is_port_input_buffer $inst] && [string match HB* [[$inst getMaster] getName]]} {
      incr count
      incr sized_buffers
    }
  }
  dict incr by_holds $holds
  dict incr by_count $count
}
proc histogram {counts} {
  join [lmap count [lsort -integer [dict keys $counts]] { format "%d with %d" [dict get $counts $count] $count }] {, }
}
puts "pnc: input ports by hold cells before their register: [histogram $by_holds]; $fanning ports fan out or end elsewhere than at a register and are not counted"
puts "pnc: input ports by delay cells, hold cells and an input buffer sized as one: [histogram $by_count]"
puts "pnc: input buffers sized as delay cells: $sized_buffers"
