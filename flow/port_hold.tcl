# pnc hold at the input ports: the input buffer sized as the delay, and one hold cell at most
#
# At the fast corner an input port's hold need is the gap between the reference register's early
# and the port register's late clock arrival (the SDC's 5% derates on about 220 ps of tree), the
# hold uncertainty, the register's hold time and the flow's margin, less the port's own path: about
# 40 ps, more than the kit's largest delay cell gives (HB4xp67, 28 to 34 ps at the loads here).
# repair_timing -hold only adds cells, always of one size, and left two HB4xp67 and the BUFx2
# input buffer on most input ports with 20 to 30 ps more than the margin. Here the input buffer,
# which every input port has, is resized along a ladder of delay cells first, and only a port
# that the largest one does not cover gets one hold cell, sized along the same ladder.

set port_delay_ladder {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
  HB4xp67_ASAP7_75t_L}

# The buffers between an input port and its one load: {cells endpoint-iterm}, or {} where the port
# fans out, or where its way ends elsewhere than at a register's data or scan input
proc port_chain {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return {} }
  set cells {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return {} }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      # only a register's data or scan input ends a port's way as a hold check
      if {[[$load getMTerm] getName] ni {D SI} || ![[$inst getMaster] isSequential]} { return {} }
      return [list $cells $load]
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return {} }
  }
}

proc is_port_input_buffer {inst} { regexp {^input\d+$} [$inst getName] }
proc is_hold_cell {inst} { regexp {(^|/)hold\d+$} [$inst getName] }

# Slacks at a port register's input, in ps: hold at one corner, or setup at the slow corner
# The input's only paths come from the port through the chain. Each query names its corner, since
# a pin's own slack property reads one corner only.
proc port_slack {pin side corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
  if {$path eq ""} { utl::error FLW 101 "no $side path to [get_full_name $pin] at the $corner corner" }
  return [get_property $path slack]
}
proc port_hold_met {pin margin} {
  expr {[port_slack $pin min fast] >= $margin && [port_slack $pin min slow] >= $margin}
}

# Step a cell up the ladder until the port's hold slack reaches the margin at both corners; 1 if it
# did. Hold binds at the fast corner, so each step reads that one, and a step that meets it there
# is read at the slow corner and for setup. A step that breaks setup is taken back.
proc climb_ladder {inst pin margin setup_margin} {
  global port_delay_ladder
  set start [lsearch -exact $port_delay_ladder [[$inst getMaster] getName]]
  if {$start < 0} { return 0 }
  foreach size [lrange $port_delay_ladder [expr {$start + 1}] end] {
    set previous [[$inst getMaster] getName]
    replace_cell [$inst getName] $size
    if {[port_slack $pin min fast] < $margin} continue
    if {[port_slack $pin max slow] < $setup_margin} {
      replace_cell [$inst getName] $previous
      return 0
    }
    if {[port_slack $pin min slow] >= $margin} { return 1 }
  }
  return 0
}

# Size the delay on every input port whose hold slack is below the margin
# The input buffer climbs the ladder first. A port that its largest size leaves short gets one hold
# cell ahead of its register, which climbs the ladder once the new nets have parasitics. With
# add_cell 0 (routed rounds) only the cells already there are resized, the input buffer first,
# and repair_timing -hold is left the rest. The result counts the ports by what they took.
proc size_port_hold {margin setup_margin {add_cell 1}} {
  set block [ord::get_db_block]
  set counts [dict create met 0 "input buffer" 0 "hold cell" 0 short 0 skipped 0]
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set port [$bterm getName]
    if {$port in {clk aclk rst_n aresetn scan_en test_mode}} continue
    set chain [port_chain $bterm]
    if {$chain eq ""} { dict incr counts skipped; continue }
    lassign $chain cells endpoint
    set pin [get_pins "[string map {\\ {}} [[$endpoint getInst] getName]]/[[$endpoint getMTerm] getName]"]
    if {[port_hold_met $pin $margin]} { dict incr counts met; continue }

    set holds [lmap inst $cells { expr {[is_hold_cell $inst] ? $inst : [continue]} }]
    set buffers [lmap inst $cells { expr {[is_port_input_buffer $inst] ? $inst : [continue]} }]
    set done 0
    foreach inst [concat $buffers $holds] {
      if {[climb_ladder $inst $pin $margin $setup_margin]} { set done 1; break }
    }
    if {$done} {
      dict incr counts [expr {[llength $holds] ? "hold cell" : "input buffer"}]
      continue
    }
    if {!$add_cell || [llength $holds]} { dict incr counts short; continue }

    # One hold cell ahead of the port register, from the smallest delay cell
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] -buffer_name hold
    set driver ""
    foreach iterm [[$endpoint getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_hold_cell $driver]} {
      utl::error FLW 100 "the hold cell inserted before [[$endpoint getInst] getName] was not found by its name"
    }
    lappend added $driver $pin
  }

  # Size the new hold cells on estimated wires
  if {[llength $added]} { estimate_parasitics -placement }
  foreach {inst pin} $added {
    if {[port_hold_met $pin $margin] || [climb_ladder $inst $pin $margin $setup_margin]} {
      dict incr counts "hold cell"
    } else {
      dict incr counts short
    }
  }
  return $counts
}
