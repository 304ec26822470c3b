# pnc floorplan, macro and pin placement

source [file dirname [info script]]/common.tcl

# Read the synthesized netlist
read_views
read_verilog $::env(PNC_NETLIST)
link_design pnc
read_timing
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Return every cell to LVT
# Synthesis picks SLVT freely, but the plan keeps SLVT for timing repair alone.
set slvt_swaps 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} lvt_name]} {
    $inst swapMaster [$db findMaster $lvt_name]
    incr slvt_swaps
  }
}
puts "pnc: $slvt_swaps SLVT cells returned to LVT"

# Measure cell area with scan flops
set scan_area [dict create {*}$scan_swap]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_area $name]} { set master [$db findMaster [dict get $scan_area $name]] }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Measure utilization in the fixed outline
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "pnc: cells %.1f um2 with scan, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Check that the macro row fits
set buffer_macros [find_insts $buffer_macro_pattern]
set macro_width [expr {[[[lindex $buffer_macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $buffer_macros 0] getMaster] getHeight] / double($dbu)}]
set row_fixed [expr {8 * $macro_width + 3 * $column_width}]
set row_least [expr {$row_fixed + 4 * $channel_min + 2 * $column_width}]
if {$core_width < $row_least} {
  utl::error FLW 1 [format "core width %.2f um is short of the macro row's %.2f um" $core_width $row_least]
}
set channel [expr {min($channel_max, ($core_width - $row_fixed - 2 * $column_width) / 4)}]
set row_end [expr {($core_width - $row_fixed - 4 * $channel) / 2}]
puts [format "pnc: pin channels %.2f um, end columns %.2f um" $channel $row_end]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Snap a coordinate in um down to a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place the buffer macros
# Each lane's pair faces its pin channel: the low half is mirrored on the west, the high half is R0 on the east.
if {[llength $buffer_macros] != 8} {
  utl::error FLW 2 "expected 8 buffer macros, found [llength $buffer_macros]"
}
set row_y [snap [expr {$margin_y + ($core_height - $macro_height) / 2}] $row_height]
foreach inst $buffer_macros {
  regexp $buffer_macro_pattern [$inst getName] -> lane half
  set pair_x [expr {$margin_x + $row_end + $lane * (2 * $macro_width + $channel + $column_width)}]
  if {$half eq "lo"} {
    set x [snap $pair_x $site_width]
    set orient MY
  } else {
    set x [snap [expr {$pair_x + $macro_width + $channel}] $site_width]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Place the history macro
# It stands at the east end of the north band with its pins facing west, towards the smoother.
set history_macros [find_insts $history_macro_pattern]
if {[llength $history_macros] != 1} {
  utl::error FLW 3 "expected one history macro, found [llength $history_macros]"
}
set history [lindex $history_macros 0]
set history_width [expr {[[$history getMaster] getWidth] / double($dbu)}]
set history_height [expr {[[$history getMaster] getHeight] / double($dbu)}]
set band_bottom [expr {$row_y + $macro_height}]
set band_top [expr {$margin_y + $core_height}]
set history_x [snap [expr {$margin_x + $core_width - $history_inset - $history_width}] $site_width]
set history_y [snap [expr {($band_bottom + $band_top - $history_height) / 2}] $row_height]
place_macro -macro_name [$history getName] -location [list $history_x $history_y] -orientation R0
$history setPlacementStatus FIRM

# Keep cells off the spare columns
# The columns between pairs and at the row ends hold only spare groups and taps.
set row_top [expr {$row_y + $macro_height}]
for {set seam 0} {$seam <= 4} {incr seam} {
  if {$seam == 0} {
    set x0 $margin_x
    set x1 [expr {$margin_x + $row_end}]
  } elseif {$seam == 4} {
    set x1 [expr {$margin_x + $core_width}]
    set x0 [expr {$x1 - $row_end}]
  } else {
    set x0 [expr {$margin_x + $row_end + $seam * (2 * $macro_width + $channel) + ($seam - 1) * $column_width}]
    set x1 [expr {$x0 + $column_width}]
  }
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($row_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($row_top * $dbu)}]
}

# Place the host bus pins
# host_in and host_out bits share x positions over the middle of the die, in bit order from west to east.
set host_width [llength [get_ports {host_in[*]}]]
set pitch [expr {ceil($die_width * $host_pin_span / $host_width / 0.048) * 0.048}]
set first_x [expr {0.012 + [snap [expr {($die_width - $pitch * ($host_width - 1)) / 2}] 0.048]}]
for {set bit 0} {$bit < $host_width} {incr bit} {
  set x [expr {$first_x + $bit * $pitch}]
  place_pin -pin_name "host_in\[$bit\]" -layer $pin_layer_vertical -location [list $x [expr {$die_height - 0.15}]] \
    -pin_size {0.024 0.3}
  place_pin -pin_name "host_out\[$bit\]" -layer $pin_layer_vertical -location [list $x 0.15] \
    -pin_size {0.024 0.3}
}

# Place the clock pins
# clk and aclk enter side by side in the two host pin gaps nearest the middle of the north edge,
# right above the clock root, so that both trees start from one point.
set middle_gap [expr {int(floor(($die_width / 2 - $first_x) / $pitch))}]
foreach clock {clk aclk} gap [list $middle_gap [expr {$middle_gap + 1}]] {
  set x [expr {$first_x + $gap * $pitch + [snap [expr {$pitch / 2}] 0.048]}]
  place_pin -pin_name $clock -layer $pin_layer_vertical -location [list $x [expr {$die_height - 0.15}]] \
    -pin_size {0.024 0.3}
  puts [format "pnc: %s pin at x %.3f um on the north edge" $clock $x]
}

# Place the other pins where release 1.0 has them
# The chip top takes each release without change only if every pin keeps its position and layer,
# and the pin placer moved 181 of them on the gated netlist, so the pins come from release 1.0's
# LEF view (flow/pin_file.py).
source $flow_dir/pins.tcl

save_stage 2_floorplan
