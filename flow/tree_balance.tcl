# pnc clock tree balance

source [file dirname [info script]]/port_skew.tcl

# Each macro's clock gate and the macro, as a flat list {gate macro ...}
proc macro_gates {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} { utl::error FLW 70 "[$inst getName]/clk is not connected" }
    set gate {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq {}} { utl::error FLW 71 "[$inst getName]/clk is not driven by a clock gate" }
    lappend pairs $gate $inst
  }
  return $pairs
}

# Spare flops, which the spare-cell stage hangs on the clock port
proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} { lappend flops $inst }
  }
  return $flops
}

# The clock port that a clock net reaches through buffers alone, or {} behind a gate
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {}} {
      set port [lindex [$net getBTerms] 0]
      return [expr {$port eq {} ? {} : [$port getName]}]
    }
    if {![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} { return {} }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Leaf buffers of the ungated clk register tree: tree buffers that drive a register clock pin
proc register_leaves {tree_buffer} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tree_buffer} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [ungated $net] ne "clk"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] \
          && ![string match ICG* [$master getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_inst {x y insts} {
  set nearest {}
  set best 1e18
  foreach inst $insts {
    lassign [inst_centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best} { set best $distance; set nearest $inst }
  }
  return [list $nearest $best]
}

# Hang each spare flop on the output of its nearest register leaf
# Left on the clock port, the spare flops in the spare columns and pin channels formed clusters of
# their own with long wires, and arrived up to 90 ps after the mean.
proc hang_spare_flops {flops leaves} {
  global dbu
  set farthest 0.0
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    lassign [nearest_inst $x $y $leaves] leaf distance
    [$flop findITerm CLK] connect [[$leaf findITerm Y] getNet]
    set farthest [expr {max($farthest, $distance / double($dbu))}]
  }
  puts [format "pnc: %d spare flops hung on their nearest register leaf, farthest %.1f um" [llength $flops] $farthest]
}

# Move each late clock gate up one tree level
# A gate whose registers arrive on average more than band after the ungated mean takes its clock
# from the net above its tree buffer. Gates that drive a macro are placed by place_macro_gates.
proc hoist_late_gates {band} {
  set block [ord::get_db_block]
  set names [lmap {gate macro} [macro_gates] { $gate getName }]
  set hoisted 0
  dict for {gate gap} [gate_gaps] {
    if {$gap >= -$band} continue
    if {$gate in $names} continue
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set driver [tree_driver [$clock_pin getNet]]
    if {$driver eq {}} continue
    set above [[$driver findITerm A] getNet]
    set below [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $above
    # a delay buffer left without a load goes
    if {[llength [$below getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $below
    }
    incr hoisted
  }
  puts [format "pnc: %d late clock gates moved up one tree level (band %.0f ps)" $hoisted $band]
  return $hoisted
}

# Place each macro clock gate at its macro's clock pin and hook it on the tree
# The gate is the kit's strongest, since it drives the macro's 25 fF clock pin. The registers that
# write a buffer macro are the lane's gather slots, behind gates of their own, so the macro's gate
# takes its clock from the clock input of the nearest gate of the same unit (the smoother's for the
# history macro). The macro then leads those registers by their gate and subtree, at every corner,
# and the macro's 50 ps of hold on every input is met without delay cells. Each gate is timed, and
# goes one level up the tree while the hold slack on its macro's inputs at the fast corner is below
# the target and the setup slack into and out of the macro at the slow corner stays above the floor.
proc place_macro_gates {pairs hold_target setup_floor {max_level 4}} {
  global dbu
  set block [ord::get_db_block]
  set chains {}
  foreach {gate macro} $pairs {
    replace_cell [$gate getName] [lindex [get_lib_cells */ICGx8DC_ASAP7_75t_L] 0]
    set pin_box [[$macro findITerm clk] getBBox]
    set macro_box [$macro getBBox]
    set width [[$gate getMaster] getWidth]
    set gap [expr {round(0.5 * $dbu)}]
    if {[$pin_box xCenter] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xCenter]} {
      set x [expr {[$macro_box xMin] - $gap - $width}]
    } else {
      set x [expr {[$macro_box xMax] + $gap}]
    }
    $gate setLocation $x [$pin_box yCenter]
    $gate setPlacementStatus PLACED
    # the unit's own clock gates, those that clock the registers that write the macro
    set unit [lindex [split [$macro getName] /] 0]
    set unit_gates {}
    foreach inst [find_insts "^${unit}/.*u_icg\$"] {
      if {$inst in [dict keys $pairs]} continue
      lappend unit_gates $inst
    }
    lassign [nearest_inst [$pin_box xCenter] [$pin_box yCenter] $unit_gates] sibling distance
    # nets from the nearest unit gate's clock input upwards
    set chain {}
    set net [[$sibling findITerm CLK] getNet]
    while {$net ne {} && [llength $chain] < $max_level} {
      lappend chain $net
      set buffer [tree_driver $net]
      set net [expr {$buffer eq {} ? {} : [[$buffer findITerm A] getNet]}]
    }
    dict set chains [$gate getName] $chain
    [$gate findITerm CLK] connect [lindex $chain 0]
  }
  set levels [dict map {name chain} $chains { expr 0 }]
  set settled {}
  while {1} {
    estimate_parasitics -placement
    set moved 0
    foreach {gate macro} $pairs {
      set name [$gate getName]
      if {$name in $settled} continue
      lassign [macro_slacks $gate $macro] hold setup
      set level [dict get $levels $name]
      set chain [dict get $chains $name]
      # A gate that meets its target is read again on each pass, since a later gate's move onto a
      # shared net slows that net and can take the first gate's macro below the target again.
      if {$level + 1 >= [llength $chain]} {
        lappend settled $name
        continue
      }
      if {$hold >= $hold_target} continue
      # one level higher must keep the setup floor, which the next pass checks
      if {$setup < $setup_floor} { lappend settled $name; continue }
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [lindex $chain [expr {$level + 1}]]
      dict set levels $name [expr {$level + 1}]
      incr moved
    }
    if {!$moved} break
  }
  foreach {gate macro} $pairs {
    lassign [macro_slacks $gate $macro] hold setup
    puts [format "pnc: %s clock gate on %s (%d levels above the unit gate's clock net), macro input hold at FF %.1f ps, setup at SS %.1f ps" \
      [$macro getName] [[[$gate findITerm CLK] getNet] getName] [dict get $levels [$gate getName]] $hold $setup]
  }
}

# Worst hold slack at the fast corner into the macro's inputs, and worst setup slack at the slow
# corner into the macro, out of it and into its gate's enable, in ps
proc macro_slacks {gate macro} {
  set name [$macro getName]
  set inputs [get_pins -quiet [list $name/wd_in* $name/addr_in* $name/we_in $name/ce_in]]
  # a search frees the paths of the one before, so each slack is read at once
  set hold [worst_path_slack -to $inputs -path_delay min -scenes fast]
  set setup [expr {min([worst_path_slack -to $inputs -path_delay max -scenes slow], \
    [worst_path_slack -through [get_pins $name/rd_out*] -path_delay max -scenes slow], \
    [worst_path_slack -to [get_pins [$gate getName]/ENA] -path_delay max -scenes slow])}]
  return [list $hold $setup]
}

proc worst_path_slack {args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Slow-corner clock arrival of each macro clock pin, less the register mean
proc report_macro_clocks {name} {
  lassign [::clock_arrival::measure clk] clock pins means
  foreach corner {slow fast} {
    set offsets {}
    foreach {gate macro} [macro_gates] {
      set vertex [lindex [[get_pins [$macro getName]/clk] vertices] 0]
      set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]
      lappend offsets [sta::time_sta_ui [expr {$arrival - [dict get $means $corner]}]]
    }
    puts [format "pnc: %s %s macro clock pins %.1f to %.1f ps from the register mean %.1f ps" $name $corner \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [sta::time_sta_ui [dict get $means $corner]]]
  }
}

# Register latency of clk at both corners: min, mean, max and skew, with the latest pins
proc report_tree {name} {
  lassign [::clock_arrival::measure clk] clock pins means
  foreach corner {slow fast} {
    set entries {}
    dict for {pin corners} $pins { lappend entries [list [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners $corner]]] }
    set sorted [lsort -real -index 1 $entries]
    set low [lindex $sorted 0 1]
    set high [lindex $sorted end 1]
    puts [format "pnc: %s clk %s registers %d, latency min %.1f mean %.1f max %.1f ps, skew %.1f ps" $name $corner \
      [llength $sorted] $low [sta::time_sta_ui [dict get $means $corner]] $high [expr {$high - $low}]]
    if {$corner eq "slow"} {
      foreach entry [lrange $sorted end-4 end] { puts [format "pnc: %s   late %s %.1f ps" $name {*}$entry] }
      foreach entry [lrange $sorted 0 2] { puts [format "pnc: %s   early %s %.1f ps" $name {*}$entry] }
    }
  }
}

# Balance the register tree subtree by subtree
# From the clk port down, a buffer whose registers arrive on average more than threshold after
# the mean is upsized one step, and one whose registers arrive on average more than half a delay
# step before it gets a delay buffer ahead of it, as long as neither pushes any of its registers
# beyond the band; otherwise its children are looked at. One change high in the tree serves a
# whole region, where changes at the leaves loaded the nets above them and made new late leaves.
# Registers behind clock gates are left out at the tree stage, where the gate rounds balance them
# to the mean, and counted in the routed rounds, where a gate tree's wires made it late.
set ::subtree_through_gates 0
set ::buffer_sizes {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc subtree_offsets {net offsets memo_name} {
  upvar #0 $memo_name memo
  set name [$net getName]
  if {[info exists memo($name)]} { return $memo($name) }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKBUF)} $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} { lappend found {*}[subtree_offsets $below $offsets $memo_name] }
    } elseif {$::subtree_through_gates && [string match ICG* $master]} {
      set below [[$inst findITerm GCLK] getNet]
      if {$below ne "NULL"} { lappend found {*}[subtree_offsets $below $offsets $memo_name] }
    } elseif {[dict exists $offsets [$inst getName]]} {
      lappend found [dict get $offsets [$inst getName]]
    }
  }
  set memo($name) $found
  return $found
}

proc balance_net {net offsets threshold band step delay_cell counts_name} {
  upvar #0 $counts_name counts
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|CKBUF)} $master]} continue
    set below [[$inst findITerm Y] getNet]
    if {$below eq "NULL"} continue
    set values [subtree_offsets $below $offsets ::subtree_memo]
    if {![llength $values]} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set size [lsearch $::buffer_sizes $master]
    if {$mean > $threshold && $low > -$band + $threshold && $size >= 0 && $size < [llength $::buffer_sizes] - 1} {
      lappend ::balance_upsize $inst [lindex $::buffer_sizes [expr {$size + 1}]]
      incr counts(upsized)
    } elseif {$mean < -$step / 2.0 && $high + $step < $band} {
      lappend ::balance_delay [$inst getName]
      incr counts(delayed)
    } else {
      balance_net $below $offsets $threshold $band $step $delay_cell $counts_name
    }
  }
}

proc balance_subtrees {threshold band step delay_cell rounds {legalize 1}} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [::clock_arrival::measure clk] clock pins means
    set mean [dict get $means slow]
    set offsets {}
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      dict set offsets [$inst getName] [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
    }
    set values [dict values $offsets]
    array unset ::subtree_memo
    array set ::balance_counts {upsized 0 delayed 0}
    set ::balance_upsize {}
    set ::balance_delay {}
    balance_net [[$block findBTerm clk] getNet] $offsets $threshold $band $step $delay_cell ::balance_counts
    # delay buffers first, then the upsizing in the database, so that the resizer's parasitics
    # stay consistent until they are estimated again
    foreach name $::balance_delay {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/A] -buffer_name tree_delay
    }
    foreach {inst master} $::balance_upsize { $inst swapMaster [[ord::get_db] findMaster $master] }
    puts [format "pnc: subtree balance round %d: offsets %.1f to %.1f ps of the mean %.1f ps, %d buffers upsized, %d delay buffers" \
      $round [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [sta::time_sta_ui $mean] \
      $::balance_counts(upsized) $::balance_counts(delayed)]
    if {!$::balance_counts(upsized) && !$::balance_counts(delayed) || !$legalize} break
    detailed_placement -max_displacement {500 200}
    estimate_parasitics -placement
  }
}

# Mean slow-corner arrival gap of each clock gate's registers to the ungated registers, in ps
proc gate_gaps {} {
  set gates {}
  foreach inst [find_insts {u_icg$}] {
    lappend gates [$inst getName] [get_full_name [get_nets -of_objects [get_pins [$inst getName]/GCLK]]]
  }
  set gated {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set net [get_full_name [get_nets -of_objects $pin]]
      set tree ungated
      foreach {gate gate_net} $gates {
        if {[string first $gate_net $net] >= 0} { set tree $gate; break }
      }
      dict lappend gated $tree [dict get $corners slow]
    }
  }
  set reference [expr {[tcl::mathop::+ {*}[dict get $gated ungated]] / [llength [dict get $gated ungated]]}]
  set gaps {}
  dict for {gate times} $gated {
    if {$gate eq "ungated"} continue
    dict set gaps $gate [sta::time_sta_ui [expr {$reference - [tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return $gaps
}

# Delay early clock gates and move late ones up a tree level, in measured rounds
proc balance_gates {step rounds} {
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted [hoist_late_gates [expr {$step / 2}]]
    estimate_parasitics -placement
    set worst 0.0
    dict for {gate gap} [gate_gaps] {
      set worst [expr {max($worst, abs($gap))}]
      for {set i 0} {$i < int(round($gap / $step))} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $gate/CLK] -buffer_name gate_delay
        incr inserted
      }
    }
    puts [format "pnc: gate balance round %d, worst gap %.1f ps, %d gates moved or delay buffers added" $round $worst $inserted]
    incr added $inserted
    if {!$inserted} break
    detailed_placement -max_displacement {500 200}
    estimate_parasitics -placement
  }
  set gaps [gate_gaps]
  puts [format "pnc: %d delay buffers ahead of %d clock gates, gaps now %.1f to %.1f ps" $added [dict size $gaps] \
    [tcl::mathfunc::min {*}[dict values $gaps]] [tcl::mathfunc::max {*}[dict values $gaps]]]

}
