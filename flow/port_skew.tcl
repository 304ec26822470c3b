# pnc port register clock balance

# Bring the port registers' clock arrivals within a band around the mean register arrival
# A late port register's clock pin moves from its leaf net to the net that drives the leaf buffer,
# which skips one buffer stage. An early one gets a delay buffer ahead of its clock pin. Each is
# measured at the slow corner on the parasitics in use, and the nets whose pins changed are returned.
proc balance_port_registers {band} {
  set changed {}
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set registers {}
  foreach register [port_registers] { dict set registers $register 1 }
  set late 0
  set early 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set instance [get_cells -of_objects $pin]
    if {![dict exists $registers [get_full_name $instance]]} continue
    set offset [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
    if {abs($offset) <= $band} continue
    set inst [sta::sta_to_db_inst $instance]
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {$offset > 0} {
      set driver {}
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq {} || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} continue
      set parent [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $parent
      lappend changed $leaf $parent
      incr late
    } else {
      set net [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [get_pins [get_full_name $pin]]] \
        -buffer_name port_clock_delay]
      lappend changed $leaf
      incr early
    }
  }
  puts [format "pnc: port registers beyond %.0f ps of the clk mean %.1f ps: %d moved up one tree level, %d delayed" \
    $band [sta::time_sta_ui $mean] $late $early]
  return [lsort -unique $changed]
}

# Give register clock pins on branch nets a leaf buffer of their own
# A branch net of the tree drives buffers, so a register that hangs on it sees the branch's slew.
# The registers of each such net get one buffer, placed among them.
proc buffer_branch_registers {cell} {
  set block [ord::get_db_block]
  set inserted 0
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|CKBUF)} [$master getName]]} { incr buffers }
      if {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[[$iterm getInst] getName]/CLK"
      }
    }
    if {!$buffers || ![llength $registers]} continue
    insert_buffer -buffer_cell $cell -load_pins [get_pins $registers] -buffer_name port_clock_leaf
    lappend changed $net
    incr inserted
  }
  puts "pnc: $inserted leaf buffers put between branch nets and the registers on them"
  return $changed
}
