# pnc timing ECO

source [file dirname [info script]]/eco_common.tcl
# Rounds
# The first round starts from the routed database, and a later round from the one before it with
# its SPEF, so that its repair reads the wires that the previous round routed.
set round [expr {[info exists ::env(PNC_ECO_ROUND)] ? $::env(PNC_ECO_ROUND) : "7_eco"}]
if {$round eq "7_eco"} {
  set input_db $out_dir/6_route.odb
  set input_spef $out_dir/6_route_rc.spef
} else {
  set input_db $out_dir/$::env(PNC_ECO_INPUT).odb
  set input_spef $out_dir/$::env(PNC_ECO_INPUT).spef
}

# Extract the input in a session of its own
if {[info exists ::env(PNC_ECO_STEP)] && $::env(PNC_ECO_STEP) eq "extract"} {
  extract_input $input_db $input_spef
  exit
}

open_routed $round $input_db $input_spef
report_round ${round}_before
step_done $round report

# Trim the aclk delay chain to the clk mean at the slow corner
# The chain was sized on estimated wires, which put the clk registers later than extraction does.
# Whole buffers go first and one buffer is then resized for the remainder. This happens before the
# incremental route starts, because the router's merge of a removed buffer's two nets fails on
# routes restored from guides (GRT-0703).
proc delay_chain {} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm aclk] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match aclk_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}
lassign [::clock_arrival::measure clk] name pins clk_means
proc aclk_lateness {} {
  global clk_means
  lassign [::clock_arrival::measure aclk] name pins aclk_means
  return [sta::time_sta_ui [expr {[dict get $aclk_means slow] - [dict get $clk_means slow]}]]
}
set chain [delay_chain]
set chain_before [llength $chain]
set lateness_before [aclk_lateness]
if {$chain_before < 3} {
  utl::error FLW 60 "the aclk delay chain has $chain_before buffers"
}

# Trim only when aclk is late by more than half a buffer
# A buffer of the chain gives about 24 ps at the slow corner (tree stage), so a smaller lateness is
# left alone, and an early aclk is left to the port budgets, which count from each clock's mean.
set nominal_step 24.0
if {$lateness_before > $nominal_step / 2} {

  # Measure one buffer's delay by removing it
  remove_buffers [[lindex $chain 1] getName]
  set lateness [aclk_lateness]
  set step [expr {$lateness_before - $lateness}]
  if {$step <= 0.0} {
    utl::error FLW 61 "removing an aclk delay buffer made aclk no earlier ($lateness_before to $lateness ps)"
  }

  # Remove the whole buffers that fit in the gap, keeping the first and the last
  # remove_buffers is given an explicit list, because without one it strips every buffer.
  set chain [delay_chain]
  set count [expr {min(int(floor($lateness / $step)), [llength $chain] - 2)}]
  if {$count > 0} {
    remove_buffers {*}[lmap inst [lrange $chain 1 $count] { $inst getName }]
    set lateness [aclk_lateness]
  }

  # Resize the last buffer, which drives the tree, for the remainder
  # Every other size is faster there than BUFx4, so only the buffers that fit whole are removed.
  set last [lindex [delay_chain] end]
  set original [[$last getMaster] getName]
  set best $original
  set best_lateness $lateness
  set sizes [lsort -unique [lmap cell [get_lib_cells */BUFx*] { get_name $cell }]]
  foreach pattern $dont_use_cells { set sizes [lsearch -all -inline -not -glob $sizes $pattern] }
  foreach size $sizes {
    if {$size eq $original} continue
    replace_cell [$last getName] $size
    set trial [aclk_lateness]
    if {abs($trial) < abs($best_lateness)} {
      set best $size
      set best_lateness $trial
    }
  }
  replace_cell [$last getName] $best
  set lateness [aclk_lateness]
  puts [format "pnc: $round aclk delay chain cut from %d to %d buffers of %.1f ps, %s resized from %s to %s, aclk %.1f ps behind clk at the slow corner (%.1f before)" \
    $chain_before [llength [delay_chain]] $step [$last getName] $original $best $lateness $lateness_before]
} else {
  puts [format "pnc: $round aclk delay chain of %d buffers kept, aclk %.1f ps behind clk at the slow corner" \
    $chain_before $lateness_before]
}
step_done $round aclk_chain

begin_edits $round

# Balance the clk tree on the extracted wires
# The gate trees are sparse and their long wires came out later than estimated, so subtrees are
# balanced again here with the gated registers counted. A later round only delays what is early
# (below): a larger buffer or gate loads the net above it, which several gates share, and on the
# first round's wires the upsizing of a second subtree and gate balance made the latest
# registers later (392.8 to 408.6 ps), while the excess over the mean was one early gate's.
source $flow_dir/tree_balance.tcl
if {$round eq "7_eco"} {
  set ::subtree_through_gates 1
  balance_subtrees 9.0 18.0 28.0 BUFx4_ASAP7_75t_L 1 0
}
step_done $round tree_balance

# Balance the gate trees and the register leaves
# The subtree balance changes only buffers above the gates, and on the routed wires whole gate
# trees still came out 25 to 35 ps early or late, and a few register leaves 20 to 30 ps early or
# late. Offsets are measured once, before any change, and every change keeps the tree's nets: an
# early gate or leaf (over 20 ps in the first round, 18 in the second) gets a BUFx2 ahead of it
# (about 30 ps on these wires), and in the first round a late gate is upsized, since its ICGx1 drives a whole subtree (ICGx2 takes about 13 ps off and ICGx8DC about
# 24 ps): one step, or two from ICGx1 when it is more than 19 ps late, and never down. Above a late leaf, the tree builder's dummy loads on the driving net are made the
# smallest; a larger leaf buffer would load that net more and come out later still.
set gaps [gate_gaps]
lassign [::clock_arrival::measure clk] clock pins means
set mean [dict get $means slow]
set leaf_times [dict create]
dict for {pin corners} $pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set leaf [tree_driver $net]
  if {$leaf eq {} || [ungated $net] ne "clk"} continue
  dict lappend leaf_times [$leaf getName] [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
}
set macro_gate_names [lmap {gate macro} [macro_gates] { $gate getName }]
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set early [expr {$round eq "7_eco" ? 20.0 : 18.0}]
set delays 0
set upsized 0
set lightened 0
dict for {gate gap} $gaps {
  if {$gate in $macro_gate_names} continue
  if {$gap > $early} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $gate/CLK] -buffer_name gate_delay
    incr delays
  } elseif {$gap < -9.0 && $round eq "7_eco"} {
    set inst [[ord::get_db_block] findInst $gate]
    set step [lsearch $gate_sizes [[$inst getMaster] getName]]
    if {$step >= 0 && $step < [llength $gate_sizes] - 1} {
      set step [expr {min($step + ($gap < -19.0 ? 2 : 1), [llength $gate_sizes] - 1)}]
      $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes $step]]
      incr upsized
    }
  }
}
dict for {name times} $leaf_times {
  set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set leaf [[ord::get_db_block] findInst $name]
  if {$offset < -$early} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/A] -buffer_name tree_delay
    incr delays
  } elseif {$offset > 15.0} {
    foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
      set load [$iterm getInst]
      if {![string match clkload* [$load getName]] || [[$load getMaster] getName] eq "INVx1_ASAP7_75t_SL"} continue
      $load swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_SL]
      incr lightened
    }
  }
}
puts "pnc: $round gate and leaf balance: $delays delay buffers, $upsized late gates upsized, $lightened dummy loads above late leaves made the smallest"
step_done $round gate_balance

# Balance the port registers' clocks
# Sign-off holds the registers on port paths within 5% of the period (47 ps) of the mean arrival,
# and the tree left a few corner clusters up to 52 ps late on the extracted wires. The changed
# nets take placement estimates, so this follows the start of the incremental route.
source $flow_dir/port_skew.tcl
if {$round ne "7_eco"} { buffer_branch_registers BUFx12f_ASAP7_75t_L }
balance_port_registers [expr {[info exists ::env(PNC_PORT_BAND)] ? $::env(PNC_PORT_BAND) : 35.0}]
step_done $round port_skew

# Repair slew, capacitance and fanout
repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
step_done $round repair_design

# Repair setup
# Buffer removal is left out, since it merges routed nets as above.
# The paths from aclk into clk get 65 ps more for this repair only. They start at the request
# registers of u_axil, whose nets the revisions' register read decode loads, and they set the
# base's setup margin, so the revisions keep at least that margin.
set eco_setup_margin 10
set eco_crossing_margin 65
set_clock_uncertainty -setup [expr {28 + $eco_crossing_margin}] -from [get_clocks aclk] -to [get_clocks clk]
repair_timing_estimated -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
unset_clock_uncertainty -setup -from [get_clocks aclk] -to [get_clocks clk]
step_done $round repair_setup

# Repair hold at both corners, shift paths included
# Freeing scan_en times the scan inputs too. A second pass under the functional constraints then
# mends the few port inputs that the first leaves short.
set eco_hold_margin 10
free_scan_enable
source $flow_dir/port_hold.tcl
puts "pnc: $round input ports by hold sizing: [size_port_hold $eco_hold_margin $eco_setup_margin 0]"
foreach mode {shift functional} {
  if {[catch {repair_timing_estimated -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 -verbose} message]} {
    puts "pnc: $round $mode hold repair stopped: $message"
  }
  read_sdc $::env(PNC_SDC)
  set_propagated_clock [all_clocks]
}
step_done $round repair_hold
report_round ${round}_repaired

# Legalize, then route the changed nets
place_changed $round
end_edits $round
write_db $out_dir/${round}_groute.odb
route_detailed $round
fill_rows $round
finish_round $round
