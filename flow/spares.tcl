# pnc spare-cell groups

source [file dirname [info script]]/common.tcl
open_stage $out_dir/3_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the floorplan back
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set buffer_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [find_insts $buffer_macro_pattern]]
set row_y0 [[[lindex $buffer_macros 0] getBBox] yMin]
set row_y1 [[[lindex $buffer_macros 0] getBBox] yMax]
set history [lindex [find_insts $history_macro_pattern] 0]

# Collect free row space
# Rows are keyed by their y, and taps, endcaps and macros are the obstacles.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round($row_height * $dbu)}]} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Place one cell on the free site nearest a target
proc place_near {inst target_x target_y} {
  global rows taken dbu row_height site_width
  set width [[$inst getMaster] getWidth]
  set site [expr {round($site_width * $dbu)}]
  set best {}
  dict for {y segments} $rows {
    if {abs($y - $target_y) > 6 * $row_height * $dbu} continue
    set blocked [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach segment $segments {
      lassign $segment x0 x1 orient
      set gap_start $x0
      foreach span [concat $blocked [list [list $x1 $x1]]] {
        lassign $span span_x0 span_x1
        set gap_end [expr {min($span_x0, $x1)}]
        if {$gap_end - $gap_start >= $width} {
          set x [expr {max($gap_start, min($gap_end - $width, $target_x - $width / 2))}]
          set x [expr {$x0 + (($x - $x0) / $site) * $site}]
          if {$x < $gap_start} { incr x $site }
          if {$x + $width <= $gap_end} {
            set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
            if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
          }
        }
        set gap_start [expr {max($gap_start, $span_x1)}]
      }
    }
  }
  if {$best eq {}} { utl::error FLW 20 "no room for [$inst getName] near $target_x $target_y" }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
}

# Build one group around a target point in um
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set group_count 0
set held {}
proc add_group {target_x target_y} {
  global block db dbu spare_cells clock_net scan_enable group_count
  set group [format "spare_%02d" $group_count]
  incr group_count
  set tie_high [odb::dbNet_create $block ${group}_one]
  set tie_low [odb::dbNet_create $block ${group}_zero]
  set index 0
  foreach cell $spare_cells {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master ${group}_$index]
    incr index
    place_near $inst [expr {round($target_x * $dbu)}] [expr {round($target_y * $dbu)}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[string match TIEHI* $cell] && $pin eq "H"} { $iterm connect $tie_high; continue }
      if {[string match TIELO* $cell] && $pin eq "L"} { $iterm connect $tie_low; continue }
      if {[$mterm getIoType] ne "INPUT"} continue
      switch -- $pin {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI {}
        default { $iterm connect $tie_low }
      }
    }

    if {![$master isSequential]} { lappend ::held $inst }
  }
  lappend ::held $tie_high $tie_low
}

# Spare columns: four groups each, at the row ends and at thirds
set macro_width [expr {[[[lindex $buffer_macros 0] getMaster] getWidth]}]
set macro_height [expr {$row_y1 - $row_y0}]
set column_x [list [expr {($core_x0 + [[[lindex $buffer_macros 0] getBBox] xMin]) / 2}]]
foreach pair {1 3 5} {
  lappend column_x [expr {([[[lindex $buffer_macros $pair] getBBox] xMax] + [[[lindex $buffer_macros [expr {$pair + 1}]] getBBox] xMin]) / 2}]
}
lappend column_x [expr {([[[lindex $buffer_macros 7] getBBox] xMax] + $core_x1) / 2}]
foreach x $column_x {
  foreach fraction {0.0 0.333 0.667 1.0} {
    add_group [expr {$x / double($dbu)}] [expr {($row_y0 + $fraction * $macro_height) / double($dbu)}]
  }
}

# Pin channels: three groups against each macro, between the column groups
foreach pair {0 2 4 6} {
  set west_edge [[[lindex $buffer_macros $pair] getBBox] xMax]
  set east_edge [[[lindex $buffer_macros [expr {$pair + 1}]] getBBox] xMin]
  foreach fraction {0.167 0.5 0.833} {
    set y [expr {($row_y0 + $fraction * $macro_height) / double($dbu)}]
    add_group [expr {$west_edge / double($dbu) + 1.0}] $y
    add_group [expr {$east_edge / double($dbu) - 1.0}] $y
  }
}

# Move a band target off the history macro
# The target goes to the macro side nearest the core edge, so the band corner stays covered.
proc clear_of_history {x y} {
  global history dbu core_x0 core_y0 core_x1 core_y1
  set box [$history getBBox]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
    set gaps [list \
      [list [expr {[$box xMin] - $core_x0}] [expr {($core_x0 + [$box xMin]) / 2}] $y] \
      [list [expr {$core_x1 - [$box xMax]}] [expr {($core_x1 + [$box xMax]) / 2}] $y] \
      [list [expr {[$box yMin] - $core_y0}] $x [expr {($core_y0 + [$box yMin]) / 2}]] \
      [list [expr {$core_y1 - [$box yMax]}] $x [expr {($core_y1 + [$box yMax]) / 2}]]]
    lassign [lindex [lsort -integer -index 0 $gaps] 0] gap x y
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Bands: three rows of ten groups each
# A third row keeps the spare area above 2% of the final cell area, which the tree and hold
# repair raise by a fifth or more after this stage.
set core_width [expr {($core_x1 - $core_x0) / double($dbu)}]
foreach {band_y0 band_y1} [list $core_y0 $row_y0 $row_y1 $core_y1] {
  foreach fraction {0.167 0.5 0.833} {
    set y [expr {($band_y0 + $fraction * ($band_y1 - $band_y0)) / double($dbu)}]
    for {set k 0} {$k < 10} {incr k} {
      add_group {*}[clear_of_history [expr {$core_x0 / double($dbu) + ($k + 0.5) * $core_width / 10}] $y]
    }
  }
}

# Extra groups for the smoother, west of the history macro
# Change 1 needs about 25 gates there, so two more groups stand beside the band grid.
set history_box [$history getBBox]
set smoother_x [expr {[$history_box xMin] / double($dbu) - 8.0}]
set smoother_y [expr {([$history_box yMin] + [$history_box yMax]) / 2.0 / $dbu}]
add_group $smoother_x [expr {$smoother_y - 6.0}]
add_group $smoother_x [expr {$smoother_y + 6.0}]

# Hold the gates and tie nets, after their supplies are connected
# The flops stay free, because a dont_touch flop stops the clock tree builder.
global_connect
foreach object $held { $object setDoNotTouch 1 }

# Report the spare area
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
puts [format "pnc: %d spare groups, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $group_count $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]

save_stage 3_spares
