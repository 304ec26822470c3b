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

# Change 2, late-phase flag in STATUS bit 4
# The flag is a free spare flop on a clk leaf near the register read, already in its scan chain,
# so only its D and its output are wired: late_phase <= ~core_reset & (late_phase & ~clear | hold != 0),
# and the read of STATUS ORs the flag into response_data[4].
proc change_2 {} {
  global spare_free
  set response [named_inst {^u_regs/response_data\[4\]\$}]
  set clear [named_net u_regs/status_clear_reserved]
  set target [centre $response]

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
  puts [format "pnc: change 2 flag is %s on %s, %.1f um from response_data\[4\]" [$flop getName] \
    [[[$flop findITerm CLK] getNet] getName] $distance]

  # Set by any lane's hold, cleared by a write of one, reset by core_reset
  set near [list $flop]
  set holds [lmap lane {0 1 2 3} { named_net "hold\[$lane\]" }]
  set holds_01 [make_gate NOR2 [lrange $holds 0 1] eco2_hold_01_n $near]
  set holds_23 [make_gate NOR2 [lrange $holds 2 3] eco2_hold_23_n $near]
  set any_hold [make_gate NAND2 [list $holds_01 $holds_23] eco2_any_hold $near]
  set kept [make_gate NOR2 [list $flag_n $clear] eco2_flag_kept $near]
  set next_n [make_gate NOR2 [list $kept $any_hold] eco2_flag_next_n $near]
  set next [make_gate NOR2 [list $next_n [named_net core_reset]] eco2_late_phase_next $near]
  set d_pin [$flop findITerm D]
  set zero [$d_pin getNet]
  $zero setDoNotTouch 0
  move_loads [list $d_pin] $next
  $zero setDoNotTouch 1
  lappend ::spares_used [list [$flop getName] [[$flop getMaster] getName] FLOP $next [format %.1f $distance]]

  # Read: a pending read of register 3 ORs the flag into bit 4
  # The decode follows the register read: pending = (request_toggle != response_toggle) & ~axi_reset,
  # then no write, address bits 9 to 2 low and bits 1 and 0 high.
  set near [list $response]
  set address [lmap bit {0 1 2 3 4 5 6 7 8 9} { named_net "request_address\[$bit\]" }]
  set pending [make_gate XOR2 [list [named_net request_toggle] [named_net response_toggle]] eco2_read_toggle $near]
  set read [make_gate NOR2 [list [named_net request_write] [named_net axi_reset]] eco2_read_plain $near]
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
  set d_new [make_gate AO21 [list $request $flag_read [$d_pin getNet]] eco2_response_data_4_next $near]
  move_loads [list $d_pin] $d_new
  puts "pnc: change 2 sets the flag from hold\[3:0\] and reads it as STATUS bit 4"
}

source [file dirname [info script]]/eco1.tcl
