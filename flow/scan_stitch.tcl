# pnc scan chain stitching

source [file dirname [info script]]/common.tcl
if {[info exists ::env(PNC_THREADS)]} { set_thread_count $::env(PNC_THREADS) }
open_stage $out_dir/4_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net back to its port
# Buffers and inverters pass their single input, and a clock gate its CLK pin.
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} { return [dict get $clock_roots $name] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set clock_roots $name [$bterm getName]
      return [$bterm getName]
    }
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq {}} { utl::error FLW 30 "clock net $name has no driver" }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    set root [clock_root [[$driver findITerm CLK] getNet]]
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set root [clock_root [[$driver findITerm A] getNet]]
  } else {
    utl::error FLW 31 "clock net $name is driven by [$driver getName] ($master)"
  }
  dict set clock_roots $name $root
  return $root
}

# Sort the scan flops by clock domain
set scan_enable [[$block findBTerm scan_en] getNet]
set domain_flops [dict create clk {} aclk {}]
set left_out 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $synchronizer_cells} {
    incr left_out
    continue
  }
  if {![string match SDFH* $master]} continue
  if {[[$inst findITerm SE] getNet] ne $scan_enable} { utl::error FLW 32 "[$inst getName] has SE off scan_en" }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $root]} { utl::error FLW 33 "[$inst getName] is clocked from $root" }
  dict lappend domain_flops $root $inst
}
set spare_flops [llength [lsearch -all -glob [lmap inst [dict get $domain_flops clk] {$inst getName}] spare_*]]
puts "pnc: [llength [dict get $domain_flops clk]] scan flops on clk ($spare_flops spares), [llength [dict get $domain_flops aclk]] on aclk"
puts "pnc: $left_out synchronizer flops left out of the chains"

# Order each domain along a Hilbert curve
# The curve runs through squares of the die's height from west to east. Row serpentines jump
# across the macro row at every row, while the curve keeps each chain in a compact region.
proc hilbert_index {side x y} {
  set index 0
  for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set step [expr {round($row_height * $dbu)}]
set side 1
while {$side * $step < [[$block getDieArea] yMax]} { set side [expr {$side * 2}] }
proc curve_order {insts} {
  global side step
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $step}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $step}]
    lappend keyed [list [expr {$x / $side}] [hilbert_index $side [expr {$x % $side}] $y] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cut the clk order into balanced chains
# Every scan port but the last serves clk, and the last serves aclk.
set scan_ports [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]
set clk_chains [expr {[llength $scan_ports] - 1}]
set clk_order [curve_order [dict get $domain_flops clk]]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * [llength $clk_order] / $clk_chains}]
  set last [expr {($chain + 1) * [llength $clk_order] / $clk_chains - 1}]
  lappend chains [list clk [lrange $clk_order $first $last]]
}
lappend chains [list aclk [curve_order [dict get $domain_flops aclk]]]

proc pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the clock domain of a flop's data cone
# The cone is walked back through logic to flops, ports and macros.
proc data_domains {inst} {
  set domains {}
  set seen {}
  set pending [list [[$inst findITerm D] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        set clock [[$driver findITerm CLK] getNet]
        if {$clock ne "NULL"} { dict set domains [clock_root $clock] 1 }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  return [dict keys $domains]
}

# Stitch each chain
# A chain never ends on the first stage of a crossing, because that stage may feed only the
# next one and scan_out would load it.
set tie_nets {}
set report_lines {}
set chain 0
set total_wire 0
foreach item $chains {
  lassign $item domain flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set in_point [pin_point $scan_in]
  set out_point [pin_point $scan_out]

  # Face the chain's ends to its ports
  set forward [expr {[distance $in_point [inst_point [lindex $flops 0]]] + [distance [inst_point [lindex $flops end]] $out_point]}]
  set backward [expr {[distance $in_point [inst_point [lindex $flops end]]] + [distance [inst_point [lindex $flops 0]] $out_point]}]
  if {$backward < $forward} { set flops [lreverse $flops] }

  # Move a crossing's first stage off the chain end
  set end [expr {[llength $flops] - 1}]
  while {$end >= 0 && [llength [lsearch -all -inline -not -exact [data_domains [lindex $flops $end]] $domain]]} {
    incr end -1
  }
  if {$end < 0} { utl::error FLW 34 "chain $chain has no flop that may end it" }
  if {$end < [llength $flops] - 1} {
    puts "pnc: chain $chain ends on [[lindex $flops $end] getName], not on [expr {[llength $flops] - 1 - $end}] flops with data from another clock"
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
  }

  # Connect scan_in, each QN to the next SI, and the last QN to scan_out
  # A QN without a load, such as a spare flop's, gets a net of its own.
  [[lindex $flops 0] findITerm SI] connect [$scan_in getNet]
  set wire [distance $in_point [inst_point [lindex $flops 0]]]
  set position 0
  foreach inst $flops {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "scan_${chain}_$position"] }
    if {$position} {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
      incr wire [distance [inst_point $previous] [inst_point $inst]]
    }
    set previous $inst
    incr position
  }

  # Take scan_out's port buffer off the RTL's tie
  set port_buffer {}
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq {} || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    utl::error FLW 35 "scan_out\[$chain\] is not driven by a port buffer"
  }
  set output [$previous findITerm QN]
  set buffer_input [$port_buffer findITerm A]
  dict set tie_nets [[$buffer_input getNet] getName] [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect [$output getNet]
  incr wire [distance [inst_point $previous] $out_point]
  set total_wire [expr {$total_wire + $wire}]

  set length [llength $flops]
  puts [format "pnc: chain %d on %s, %d flops, %s to %s, %.0f um of scan wire" $chain $domain $length \
    [[lindex $flops 0] getName] [$previous getName] [expr {$wire / double($dbu)}]]
  lappend report_lines "chain $chain clock $domain length $length in scan_in\[$chain\] out scan_out\[$chain\]"
  set position 0
  foreach inst $flops {
    lappend report_lines "$chain $position [$inst getName]"
    incr position
  }
  incr chain
}
puts [format "pnc: %.0f um of scan wire in all, by Manhattan distance" [expr {$total_wire / double($dbu)}]]

# Remove tie cells left without loads
dict for {name net} $tie_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} continue
  foreach driver $drivers {
    if {![string match TIE* [[$driver getMaster] getName]]} { utl::error FLW 36 "$name is driven by [$driver getName]" }
    puts "pnc: removed [$driver getName] ([[$driver getMaster] getName]), which tied scan_out low"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# Record the chains
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# Generated by flow/scan_stitch.tcl: chain, position from scan_in, scan flop"
puts $chain_file [join $report_lines \n]
close $chain_file
puts "pnc: wrote $out_dir/scan_chains.txt"

report_stage_timing 4_stitch
save_stage 4_stitch

# Write the netlist for simulation
set physical_cells {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[get_lib_cells -quiet */$master] eq {}} { lappend physical_cells $master }
}
write_verilog -remove_cells $physical_cells $out_dir/4_stitch.v
puts "pnc: wrote $out_dir/4_stitch.v without [join $physical_cells {, }]"
