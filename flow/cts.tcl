# pnc clock trees

source [file dirname [info script]]/corners.tcl
open_corners $out_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer BUFx12_ASAP7_75t_L

# Drive the feed with another cell
# The tree builder skips a net whose driver is one of its own buffers.
set feed_buffer BUFx16f_ASAP7_75t_L

# Detach the macro clock gates and the spare flops
# Each macro's clock passes a gate of its own inside the SRAM wrapper. The tree builder would give
# the gates a shallow tree of their own, clocked well before the registers, and the spare flops
# in the spare columns and pin channels clusters of their own, so both are hung on the register
# tree once it is built.
source $flow_dir/tree_balance.tcl
set macro_gate_pairs [macro_gates]
foreach {gate macro} $macro_gate_pairs { [$gate findITerm CLK] disconnect }
set spare_flop_list [spare_flops]
foreach flop $spare_flop_list { [$flop findITerm CLK] disconnect }
puts "pnc: [expr {[llength $macro_gate_pairs] / 2}] macro clock gates and [llength $spare_flop_list] spare flops detached"

# Place the clk root in the north band below the clk pin
# Both clock pins sit on the north edge above the middle of the macro row, so the root buffer
# stands straight under them, clear of the row.
set row_box [[lindex [find_insts $buffer_macro_pattern] 0] getBBox]
set row_top [expr {[$row_box yMax] / double($dbu)}]
set root_y [expr {$row_top + $macro_halo_y + 1.0}]
set clk_x [expr {[[[$block findBTerm clk] getBBox] xCenter] / double($dbu)}]
insert_buffer -net clk -buffer_cell $feed_buffer -location [list $clk_x $root_y] \
  -buffer_name clk_root -net_name clk_trunk

# insert_buffer appends a number to the names it is given, so the root is found by pattern.
set root [lindex [find_insts {^clk_root}] 0]
set trunk [[[$root findITerm Y] getNet] getName]

# Build the trees
# The clock wire model is fitted to the extracted tree of the first routed run (settings).
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# Move tree buffers off the macros and spare columns
# The builder's branch points can land on a macro or in a fenced spare column, and legalization
# would take each to the nearest free row, which may lie in the other band. Each goes instead to
# whichever of the two band edges above and below it, or the free rows beside it, lies nearest
# to the centre of its loads.
set obstacles [lmap inst [find_insts {u_macro$}] {$inst getBBox}]
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] { lappend obstacles $boundary }
}
set halo [expr {round($macro_halo_y * $dbu)}]
proc blocked {x0 y0 x1 y1} {
  global obstacles halo
  foreach box $obstacles {
    if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] - $halo && $y0 < [$box yMax] + $halo} {
      return $box
    }
  }
  return {}
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tree_buffer} continue
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  set obstacle [blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$obstacle eq {}} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set loads_x 0
  set loads_y 0
  set loads 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load_box [[$iterm getInst] getBBox]
    incr loads_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    incr loads_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
    incr loads
  }
  if {!$loads} continue
  set centre_x [expr {$loads_x / $loads}]
  set centre_y [expr {$loads_y / $loads}]

  # Candidates: above and below the obstacle, and the first free x on each side
  set candidates [list \
    [list [$box xMin] [expr {[$obstacle yMax] + $halo}]] \
    [list [$box xMin] [expr {[$obstacle yMin] - $halo - $height}]]]
  foreach direction {-1 1} {
    set x [$box xMin]
    set wall $obstacle
    while {$wall ne {}} {
      set x [expr {$direction < 0 ? [$wall xMin] - $width : [$wall xMax]}]
      set wall [blocked $x [$box yMin] [expr {$x + $width}] [$box yMax]]
    }
    lappend candidates [list $x [$box yMin]]
  }
  set best {}
  set core [$block getCoreArea]
  foreach candidate $candidates {
    lassign $candidate x y
    if {$x < [$core xMin] || $x + $width > [$core xMax]} continue
    set cost [expr {abs($x + $width / 2 - $centre_x) + abs($y + $height / 2 - $centre_y)}]
    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $x $y] }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
puts "pnc: $moved tree buffers moved off the macros and spare columns"
estimate_parasitics -placement

# Hang each spare flop on its nearest register leaf
set leaves [register_leaves $tree_buffer]
hang_spare_flops $spare_flop_list $leaves

# Legalize the tree
detailed_placement -max_displacement {500 200}
estimate_parasitics -placement

# Balance the register tree
# Subtrees whose registers arrive late are sped up and early ones delayed, from the top down, in
# measured rounds. A BUFx4 delay buffer ahead of a tree buffer or gate adds about 28 ps at SS.
set gate_step 28.0
report_tree 5_cts_built
balance_subtrees [expr {$leaf_band / 2}] $leaf_band $gate_step BUFx4_ASAP7_75t_L 3

# Delay each clock gate to the ungated tree
# The builder hangs the clock gates on a shallow tree of their own, so gated registers arrive
# up to 100 ps before the others and their scan inputs miss hold. Buffers ahead of each gate's
# clock pin make up the measured gap at the slow corner. Each round measures again, since a
# buffer's delay depends on where it lands.
balance_gates $gate_step 3

report_tree 5_cts_leaves

# Macro clock gates at their macros, on the tree level that gives the macro inputs their hold
place_macro_gates $macro_gate_pairs $macro_hold_target $setup_margin
detailed_placement -max_displacement {500 200}
estimate_parasitics -placement
report_macro_clocks 5_cts_tree

# Balance aclk to clk with a delay chain at the aclk root
# Each latency measure times the whole design, so the chain is sized from one trial buffer.
proc insert_delay {count} {
  global block dbu
  set x [expr {[[[$block findBTerm aclk] getBBox] xCenter] / double($dbu)}]
  set y [expr {[[[$block findBTerm aclk] getBBox] yMin] / double($dbu) - 3.0}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -net aclk -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
      -buffer_name aclk_delay -net_name aclk_delay_net
  }
  estimate_parasitics -placement
}
proc clock_gap {} {
  global clk_means
  lassign [::clock_arrival::measure aclk] name pins aclk_means
  return [sta::time_sta_ui [expr {[dict get $clk_means slow] - [dict get $aclk_means slow]}]]
}
lassign [::clock_arrival::measure clk] name pins clk_means
set gap_before [clock_gap]
insert_delay 1
set gap [clock_gap]
set step [expr {max(5.0, $gap_before - $gap)}]
set count [expr {int(round($gap / $step))}]
if {$count > 0} {
  insert_delay $count
  set gap [clock_gap]
}
puts [format "pnc: aclk delayed by %d buffers of %.1f ps, %.1f ps behind clk at the slow corner (%.1f before)" \
  [expr {$count + 1}] $step $gap $gap_before]

# Legalize the delay chain
detailed_placement -max_displacement {500 200}
estimate_parasitics -placement
report_corners 5_cts_tree

# Reorder the scan chains on the tree
# Stitching by location ran before the tree, so neighbours in a chain hung on different branches.
source $flow_dir/scan_order.tcl
buffer_scan_ports
file copy -force $out_dir/scan_chains.txt $out_dir/5_scan_chains.txt
reorder_scan_chains $out_dir/5_scan_chains.txt
detailed_placement -max_displacement {500 200}
estimate_parasitics -placement

# Rebase the port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Repair hold at both corners, shift paths included
# Freeing scan_en times the scan inputs too, so one pass covers both modes. The pass is capped
# and may stop short, so that the stage still reports what is left. The kit's hold buffers
# (HB1xp67 to HB4xp67) fall under the bar on weak cells, so they are freed for this pass only.
free_scan_enable
set hold_cells [get_lib_cells $hold_buffer_cells]
unset_dont_use $hold_cells
source $flow_dir/port_hold.tcl
puts "pnc: 5_cts input ports by hold sizing: [size_port_hold $hold_margin $setup_margin]"
estimate_parasitics -placement
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25 -verbose} message]} {
  puts "pnc: hold repair stopped: $message"
}
set_dont_use $hold_cells
read_sdc $::env(PNC_SDC)
estimate_parasitics -placement

# Legalize and connect the new cells
detailed_placement -max_displacement {500 200}
check_placement -verbose
global_connect
estimate_parasitics -placement

report_corners 5_cts
# Report hold on the shift paths
free_scan_enable
foreach corner {slow fast} {
  puts [format "pnc: 5_cts %s hold WNS with scan_en free %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

save_stage 5_cts
