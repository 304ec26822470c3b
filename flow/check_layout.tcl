# pnc floorplan and scan target check

source [file dirname [info script]]/common.tcl
read_views
read_db $::env(PNC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(PNC_DAMAGE)]} {
  puts "pnc: applying $::env(PNC_DAMAGE)"
  source $::env(PNC_DAMAGE)
}
set failures 0

proc fail {message} {
  global failures
  puts "pnc: FAIL $message"
  incr failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Fill cells are left out of every area and keep-out figure
proc is_fill {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Outline
# The outline is fixed since RTL freeze, so the die and core must match it exactly.
set die [$block getDieArea]
set core [$block getCoreArea]
set measured_width [um [$die dx]]
set measured_height [um [$die dy]]
puts [format "pnc: die %.2f x %.2f um, core %.2f x %.2f um" $measured_width $measured_height [um [$core dx]] [um [$core dy]]]
if {abs($measured_width / $measured_height - $aspect_ratio) > 0.01} {
  fail [format "outline is %.3f:1, not %.1f:1 with the long side east-west" [expr {$measured_width / $measured_height}] $aspect_ratio]
}
set core_expected [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set die_measured [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_measured [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach what {die core} expected [list [list 0 0 $die_width $die_height] $core_expected] \
    measured [list $die_measured $core_measured] {
  foreach a $expected b $measured {
    if {abs($a - $b) > 0.0005} {
      fail [format "%s is %s um, not the frozen %s um" $what [join [lmap v $measured {format %.3f $v}] " "] \
        [join [lmap v $expected {format %.3f $v}] " "]]
      break
    }
  }
}

# Utilization
# The outline was sized for the target from the first synthesized netlist. Taps, port buffers,
# spares and repair then add to it, so the placed figure may stand up to 10 points higher.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_fill $master]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "pnc: utilization %.1f%% (cells %.1f um2, macros %.1f um2)" $placed_utilization $cell_area $macro_area]
if {$placed_utilization < 100 * $utilization - 1 || $placed_utilization > 100 * $utilization + 10} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" $placed_utilization [expr {100 * $utilization - 1}] [expr {100 * $utilization + 10}]]
}

# Macro row
# Lanes run west to east, each pair faces its pin channel, and the history macro faces west.
set buffer_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [find_insts $buffer_macro_pattern]]
if {[llength $buffer_macros] != 8} { fail "found [llength $buffer_macros] buffer macros, not 8" }
set position 0
foreach inst $buffer_macros {
  regexp $buffer_macro_pattern [$inst getName] -> lane half
  set expected_lane [expr {$position / 2}]
  set expected_half [expr {$position % 2 ? "hi" : "lo"}]
  set expected_orient [expr {$position % 2 ? "R0" : "MY"}]
  if {$lane != $expected_lane || $half ne $expected_half} {
    fail "[$inst getName] stands at row position $position"
  }
  if {[$inst getOrient] ne $expected_orient} {
    fail "[$inst getName] is [$inst getOrient], not $expected_orient"
  }
  if {[[$inst getBBox] yMin] != [[[lindex $buffer_macros 0] getBBox] yMin]} {
    fail "[$inst getName] is out of the row"
  }
  incr position
}
foreach pair {0 2 4 6} {
  set channel [um [expr {[[[lindex $buffer_macros [expr {$pair + 1}]] getBBox] xMin] - [[[lindex $buffer_macros $pair] getBBox] xMax]}]]
  if {$channel < $channel_min - 0.06 || $channel > $channel_max + 0.06} {
    fail [format "pin channel %d is %.2f um wide" [expr {$pair / 2}] $channel]
  }
}
set history [lindex [find_insts $history_macro_pattern] 0]
set history_box [$history getBBox]
if {[$history getOrient] ne "R0"} { fail "history macro is [$history getOrient], not R0" }
if {[$history_box yMin] < [[[lindex $buffer_macros 0] getBBox] yMax] || [$history_box xMax] < [$core xMax] - 10 * $dbu} {
  fail "history macro is not at the east end of the north band"
}

# Keep-outs
# Only spares and taps may stand in the spare columns, and no cell within the halo above and below the row.
set row_box [[lindex $buffer_macros 0] getBBox]
set keepouts {}
foreach column [[$block findRegion spare_columns] getBoundaries] {
  lappend keepouts [list [$column xMin] [$column yMin] [$column xMax] [$column yMax] "a spare column"]
}
foreach inst [concat $buffer_macros [list $history]] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo_y * $dbu)}]
  lappend keepouts [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [expr {[$box yMax] + $halo}] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 label
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 5} { fail "[$inst getName] stands in the keep-out of $label" }
      incr intruders
    }
  }
}
if {$intruders} { puts "pnc: $intruders cells in keep-outs" }

# Pin sides
set west {rst_n aresetn s_axis_* s_axil_* test_mode scan_en scan_in* scan_out*}
set east {m_axis_* ptrs_*}
set host_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "$name has no pin"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  set distances [dict create west $x east [expr {[$die xMax] - $x}] south $y north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set expected ""
  foreach pattern $west { if {[string match $pattern $name]} { set expected west } }
  foreach pattern $east { if {[string match $pattern $name]} { set expected east } }
  if {[string match host_in* $name]} { set expected north }
  if {[string match host_out* $name]} { set expected south }
  if {$name in {clk aclk}} { set expected north }
  if {$edge ne $expected} { fail "$name is on the $edge edge, not the $expected edge" }
  if {[regexp {^M(\d)$} $layer -> level] && $level > [string range $max_routing_layer 1 end]} {
    fail "$name is on $layer, above $max_routing_layer"
  }
  if {[regexp {^host_(in|out)\[(\d+)\]$} $name -> direction bit]} { dict set host_x $bit $direction $x }
}
set middle_x0 [expr {[$die xMax] * 0.2}]
set middle_x1 [expr {[$die xMax] * 0.8}]
dict for {bit sides} $host_x {
  if {[dict get $sides in] != [dict get $sides out]} { fail "host_in\[$bit\] and host_out\[$bit\] differ in x" }
  if {[dict get $sides in] < $middle_x0 || [dict get $sides in] > $middle_x1} { fail "host bit $bit is not over the middle" }
}

# Flop types
# Every flop is a scan flop except the synchronizers' asynchronous-clear flops.
set scan_flops 0
set synchronizer_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master getName] in $synchronizer_cells && [regexp {reset_sync[./]stage[12]} [$inst getName]]} {
    incr synchronizer_flops
  } else {
    fail "[$inst getName] is a [$master getName], not a scan flop"
  }
}
puts "pnc: $scan_flops scan flops, $synchronizer_flops synchronizer flops"
if {$synchronizer_flops != 4} { fail "found $synchronizer_flops synchronizer flops, not 4" }

# Routing layers
# Signals stay on M7 and below, and M7 carries supply shapes only as the grid's straps of the
# planned width and as via-stack pads.
if {$max_routing_layer ne "M7" || $min_routing_layer ne "M2"} {
  fail "routing layers are $min_routing_layer to $max_routing_layer, not M2 to M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] ne "M7" || max([$box getDX], [$box getDY]) <= 2 * $dbu} continue
        if {[$box getDX] != round($m7_strap_width * $dbu) || [$box getDY] <= [$box getDX]} {
          fail [format "%s has an M7 shape of %.3f x %.3f um, not a vertical strap of %.3f um" [$net getName] \
            [um [$box getDX]] [um [$box getDY]] $m7_strap_width]
          break
        }
      }
    }
  }
}

# Spare groups
# Every core point, macro interiors included, lies within reach of a spare cell, and the smoother
# and the status registers have enough spare gates near their cells' centre.
set groups {}
set spare_area 0.0
set gate_points {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_\d+$} [$inst getName] -> group]} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![$master isSequential] && ![string match TIE* [$master getName]]} {
    lappend gate_points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set spare_pct [expr {100 * $spare_area / ($cell_area - $spare_area)}]
puts [format "pnc: %d spare groups, %.1f um2, %.2f%% of standard-cell area" [dict size $groups] $spare_area $spare_pct]
if {$spare_pct < $spare_area_min_pct} { fail [format "spare area is %.2f%%, under %.1f%%" $spare_pct $spare_area_min_pct] }

set boxes {}
dict for {group box} $groups { lappend boxes [lmap value $box {um $value}] }
set worst 0.0
set worst_point {}
for {set x [um [$core xMin]]} {$x <= [um [$core xMax]]} {set x [expr {$x + 1.0}]} {
  for {set y [um [$core yMin]]} {$y <= [um [$core yMax]]} {set y [expr {$y + 1.0}]} {
    set nearest 1e9
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
      set nearest [expr {min($nearest, $dx * $dx + $dy * $dy)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}
set worst [expr {sqrt($worst)}]
puts [format "pnc: farthest core point from a spare group is %.1f um, at (%.1f, %.1f)" $worst {*}$worst_point]
if {$worst > $spare_reach} { fail [format "core point (%.1f, %.1f) is %.1f um from the nearest spare group" {*}$worst_point $worst] }

foreach {label pattern needed} [list smoother $smoother_pattern $smoother_spare_gates status $status_pattern $status_spare_gates] {
  set members [find_insts $pattern]
  if {![llength $members]} { fail "no cells match $pattern"; continue }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre_x [um [expr {$sum_x / [llength $members]}]]
  set centre_y [um [expr {$sum_y / [llength $members]}]]
  set near 0
  foreach point $gate_points {
    lassign $point x y
    if {hypot($x - $centre_x, $y - $centre_y) <= $spare_reach} { incr near }
  }
  puts [format "pnc: %d spare gates within %.0f um of the %s centre (%.1f, %.1f)" $near $spare_reach $label $centre_x $centre_y]
  if {$near < $needed} { fail "only $near spare gates near the $label, $needed needed" }
}

# Scan chains are stitched by a later stage, so their order and length are not judged here.
if {$failures} {
  puts "pnc: layout check FAILED with $failures findings"
  exit 1
}
puts "pnc: layout check passed"
