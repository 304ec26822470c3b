# pnc metal-only revision 2

set revision pnc_eco2
set revision_changes {1 2}

# Whether a flop's clock comes from the clk port through buffers and inverters alone
proc on_clk_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set iterm [driver $net]
    if {$iterm eq ""} { return 0 }
    set source [$iterm getInst]
    if {![combinational $source] || ![regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# The copy of a net through its buffer tree whose driver lies nearest a point, so that a new load
# taps a leaf nearby instead of loading the root; with by_wire set, the copy whose new route is
# shortest: a tapped net loses its wires and is routed anew, so its cost is its own half-perimeter
# plus the way from its pins' box to the point. The register read's request nets are long trunks
# near the read register, and a trunk routed anew came out slower (in run recover_second, the
# 140 um trunk of request_address[0] gained 40 ps of wire delay and took pnc_eco2 to -5.6 ps), so
# the short net between the request register's logic and its first trunk buffer is taken instead.
proc nearest_copy {net point {by_wire 0}} {
  set nearest [list 1e30 $net]
  set best [list 1e30 ""]
  set nets [list $net]
  set seen [dict create]
  lassign $point px py
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set source [driver $net]
    if {$source ne ""} {
      lassign [centre [$source getInst]] x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($::dbu)}]
      if {$distance < [lindex $nearest 0]} { set nearest [list $distance $net] }
      if {$by_wire} {
        set box [$net getTermBBox]
        set way [expr {(max(0, [$box xMin] - $px, $px - [$box xMax]) + max(0, [$box yMin] - $py, $py - [$box yMax])) / double($::dbu)}]
        set cost [expr {$way + ([$box dx] + [$box dy]) / double($::dbu)}]
        if {$cost < [lindex $best 0]} { set best [list $cost $net] }
      }
    }
    foreach load [loads $net] {
      set inst [$load getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend nets [pin_net $inst Y]
      }
    }
  }
  if {[lindex $best 1] ne ""} {
    puts [format "pnc: change 2 taps %s for %.1f um of new route" [plain [[lindex $best 1] getName]] [lindex $best 0]]
    return [lindex $best 1]
  }
  return [lindex $nearest 1]
}

# The free spare cell of a master nearest a point, which a gate is then placed on
set repeat_step 80.0
proc spare_near {point master} {
  set best {}
  dict for {key cells} $::spare_free {
    if {![string match */${master}_ASAP7_75t_L $key]} continue
    foreach inst $cells {
      lassign [centre $inst] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
  }
  if {$best eq {}} { utl::error FLW 81 "no free spare $master left" }
  return [lindex $best 1]
}

# A net whose driver lies more than twice the spare reach from a point gets a spare buffer beside
# its driver and a repeater each repeat_step along the way, so that the slew stays within its limit
proc drive_way {net point name} {
  set source [[driver $net] getInst]
  lassign [centre $source] x y
  lassign $point px py
  set way [expr {(abs($x - $px) + abs($y - $py)) / double($::dbu)}]
  if {$way <= 2 * $::spare_reach} { return $net }
  set net [make_gate BUF [list $net] ${name}_buffer [list $source]]
  set stages [expr {int(ceil($way / $::repeat_step)) - 1}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {$stage / double($stages + 1)}]
    set spot [list [expr {$x + ($px - $x) * $share}] [expr {$y + ($py - $y) * $share}]]
    set net [make_gate BUF [list $net] ${name}_repeater_$stage [list [spare_near $spot BUFx2]]]
  }
  puts [format "pnc: change 2 drives %s over %.1f um through %d spare buffers" $name $way [expr {$stages + 1}]]
  return $net
}

# Change 2, late-phase flag in STATUS bit 4
# The flag is a free spare flop on a clk leaf, already in its scan chain, so only its D and its
# output are wired: late_phase <= ~core_reset_copy & (late_phase & ~clear | hold != 0), and the read of
# STATUS ORs the flag into response_data[4].
# The hold nets and the clear decode have no load in the base and arrive late, while the flag's
# own output has most of a cycle to reach the register read. So the flop is taken nearest to the
# drivers of the four hold nets and of the clear decode, and the flag travels to the read.
proc change_2 {} {
  global spare_free
  set response [named_inst {^u_regs/response_data\[4\]\$}]
  set clear [named_net u_regs/status_clear_reserved]
  set sources [list [[driver $clear] getInst] [[driver $clear] getInst]]
  foreach lane {0 1 2 3} { lappend sources [[driver [named_net "hold\[$lane\]"]] getInst] }
  set target [gate_target {} $sources]

  # Pick the nearest free spare flop on a clk leaf
  set best {}
  dict for {key cells} $spare_free {
    if {![string match */SDFHx1_ASAP7_75t_L $key]} continue
    foreach flop $cells {
      if {![on_clk_leaf $flop]} continue
      lassign [centre $flop] x y
      set distance [expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / double($::dbu)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $flop $key] }
    }
  }
  if {$best eq {}} { utl::error FLW 80 "no free spare flop on a clk leaf" }
  lassign $best distance flop key
  dict set spare_free $key [lsearch -all -inline -not -exact [dict get $spare_free $key] $flop]
  set flag_n [pin_net $flop QN]
  lassign [centre $flop] x y
  lassign [centre $response] rx ry
  set way [expr {(abs($x - $rx) + abs($y - $ry)) / double($::dbu)}]
  puts [format "pnc: change 2 flag is %s on %s, %.1f um from the hold and clear drivers and %.1f um from response_data\[4\]" \
    [$flop getName] [[[$flop findITerm CLK] getNet] getName] $distance $way]

  # Set by any lane's hold, cleared by a write of one, reset by core_reset_copy, the registered copy
  # of the core's reset that resets the register block
  # The clear decode arrives last, so it passes one gate on its way to D:
  # D = ~(set_n & (keep_n | clear)), where set_n = ~(any hold & ~core_reset_copy) and
  # keep_n = ~(flag & ~core_reset_copy), built from the early nets.
  set near [list $flop]
  set reset [nearest_copy [named_net core_reset_copy] [centre $flop]]
  puts "pnc: change 2 takes core_reset_copy from [plain [$reset getName]]"
  # The hold nets come from the four lanes' interpolators and have no load in the base, so one
  # whose driver lies more than twice the spare reach from the flop gets a spare buffer beside
  # its driver to drive the way.
  set holds {}
  foreach lane {0 1 2 3} {
    set hold [named_net "hold\[$lane\]"]
    set source [[driver $hold] getInst]
    lassign [centre $source] hold_x hold_y
    set hold_way [expr {(abs($hold_x - $x) + abs($hold_y - $y)) / double($::dbu)}]
    if {$hold_way > 2 * $::spare_reach} {
      set hold [make_gate BUF [list $hold] eco2_hold_${lane}_buffer [list $source]]
    }
    lappend holds $hold
  }
  set holds_01 [make_gate NOR2 [lrange $holds 0 1] eco2_hold_01_n $near]
  set holds_23 [make_gate NOR2 [lrange $holds 2 3] eco2_hold_23_n $near]
  set set_n [make_gate AO21 [list $holds_01 $holds_23 $reset] eco2_flag_set_n $near]
  set keep_n [make_gate OR2 [list $flag_n $reset] eco2_flag_keep_n $near]
  set next [make_gate AOI22 [list $set_n $keep_n $set_n $clear] eco2_late_phase_next $near]
  set d_pin [$flop findITerm D]
  set zero [$d_pin getNet]
  $zero setDoNotTouch 0
  move_loads [list $d_pin] $next
  $zero setDoNotTouch 1
  lappend ::spares_used [list [$flop getName] [[$flop getMaster] getName] FLOP [$next getName] [format %.1f $distance]]

  # Read: a pending read of register 3 ORs the flag into bit 4
  # The decode follows the register read: pending = (request_toggle != response_toggle) & ~axi_reset_copy,
  # then no write, address bits 9 to 2 low and bits 1 and 0 high.
  # A long way to the read takes a buffer beside the flop and repeaters along the way, one each
  # repeat_step, so that the slew stays within its limit
  if {$way > 2 * $::spare_reach} {
    set flag_n [make_gate BUF [list $flag_n] eco2_flag_n_buffer [list $flop]]
    set stages [expr {int(ceil($way / $::repeat_step)) - 1}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set share [expr {$stage / double($stages + 1)}]
      set point [list [expr {$x + ($rx - $x) * $share}] [expr {$y + ($ry - $y) * $share}]]
      set flag_n [make_gate BUF [list $flag_n] eco2_flag_n_repeater_$stage [list [spare_near $point BUFx2]]]
    }
  }
  set near [list $response]
  # The request nets are tapped at the copies of their buffer trees with the shortest new route
  set point [centre $response]
  set address [lmap bit {0 1 2 3 4 5 6 7 8 9} { nearest_copy [named_net "request_address\[$bit\]"] $point 1 }]
  # The two toggles are compared beside their own drivers, and the difference travels to the read
  # register through a spare buffer and repeaters: tapping each toggle from the read register gave
  # each some 200 um of new route, and the base's weak toggle inverter then broke its slew limit
  # and the register block's own read path its setup.
  set toggle_nets [lmap name {request_toggle response_toggle} { named_net $name }]
  set toggle_point [centre [[driver [lindex $toggle_nets 0]] getInst]]
  set toggles [lmap net $toggle_nets { nearest_copy $net $toggle_point 1 }]
  set pending [make_gate XOR2 $toggles eco2_read_toggle [lmap net $toggles { [driver $net] getInst }]]
  set pending [drive_way $pending $point eco2_read_toggle]
  set read [make_gate NOR2 [lmap name {request_write axi_reset_copy} { nearest_copy [named_net $name] $point 1 }] eco2_read_plain $near]
  set high_98 [make_gate NOR2 [lrange $address 8 9] eco2_read_a98 $near]
  set high_76 [make_gate NOR2 [lrange $address 6 7] eco2_read_a76 $near]
  set high_54 [make_gate NOR2 [lrange $address 4 5] eco2_read_a54 $near]
  set low_32 [make_gate NOR2 [lrange $address 2 3] eco2_read_a32 $near]
  set low_10_n [make_gate NAND2 [lrange $address 0 1] eco2_read_a10_n $near]
  set flag_read_n [make_gate OR2 [list $low_10_n $flag_n] eco2_read_flag_n $near]
  set request_n [make_gate NAND2 [list $pending $read] eco2_read_request_n $near]
  set high_n [make_gate NAND2 [list $high_98 $high_76] eco2_read_high_n $near]
  set request [make_gate NOR2 [list $request_n $high_n] eco2_read_request $near]
  set middle_n [make_gate NAND2 [list $high_54 $low_32] eco2_read_middle_n $near]
  set flag_read [make_gate NOR2 [list $middle_n $flag_read_n] eco2_read_flag $near]
  set d_pin [$response findITerm D]
  # The register read's own bit 4 arrives last, so it passes a single OR2 on its way to D.
  set flag_request [make_gate AND2 [list $request $flag_read] eco2_read_flag_request $near]
  set d_new [make_gate OR2 [list [$d_pin getNet] $flag_request] eco2_response_data_4_next $near]
  move_loads [list $d_pin] $d_new
  puts "pnc: change 2 sets the flag from hold\[3:0\] and reads it as STATUS bit 4"
}

source [file dirname [info script]]/eco1.tcl
