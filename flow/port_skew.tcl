# pnc port register clock balance

# Bring the port registers' clock arrivals within a band around the mean register arrival
# The late port registers of one leaf net get a buffer of their own, placed among them and driven
# from the net above the branch buffer that feeds their leaf buffer, so that every register clock
# pin stays on a short net that a buffer drives. (Moving a register's clock pin up onto the branch
# net skipped the same stage, but the branch net is built to drive buffers, and its far end gave
# those pins 160 ps of slew at the typical corner.) Skipping the branch buffer and its wire gains
# more than the lateness, so delay stages go ahead of the new buffer until the group's arrivals lie
# within half the band of the mean. An early port register gets a delay buffer ahead of its clock
# pin. Arrivals are measured at the slow corner, on extracted wires where nothing changed and on
# placement estimates where it did, so this runs after the incremental route has started.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} { return $driver }
      return {}
    }
  }
  return {}
}

# Slow-corner clock arrivals of register clock pins, less the mean, in ps
proc pin_offsets {pins mean} {
  sta::worst_slack_cmd max
  lmap name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    sta::time_sta_ui [expr {[dict get [::clock_arrival::at_vertex $vertex $edge] clk slow] - $mean}]
  }
}

proc balance_port_registers {band {cell BUFx12f_ASAP7_75t_L} {delay_cell BUFx2_ASAP7_75t_L} {max_stages 6}} {
  set changed {}
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set registers {}
  foreach register [port_registers] { dict set registers $register 1 }
  set groups [dict create]
  set early 0
  set unreachable 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set instance [get_cells -of_objects $pin]
    if {![dict exists $registers [get_full_name $instance]]} continue
    set offset [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
    if {abs($offset) <= $band} continue
    set inst [sta::sta_to_db_inst $instance]
    set leaf [[$inst findITerm CLK] getNet]
    if {$offset > 0} {
      dict lappend groups [$leaf getName] [get_full_name $pin]
    } else {
      insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins [get_full_name $pin]]] \
        -buffer_name port_clock_delay
      lappend changed $leaf
      incr early
    }
  }
  set block [ord::get_db_block]
  set late 0
  set buffers 0
  dict for {leaf_name group} $groups {
    set leaf [$block findNet $leaf_name]
    set leaf_driver [tree_driver $leaf]
    set branch_driver [expr {$leaf_driver eq {} ? {} : [tree_driver [[$leaf_driver findITerm A] getNet]]}]
    if {$branch_driver eq {}} {
      incr unreachable [llength $group]
      continue
    }
    set before [pin_offsets $group $mean]
    set above [[$branch_driver findITerm A] getNet]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $group] -buffer_name port_clock_skip
    set clock_pin [[sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $group 0]]]] findITerm CLK]
    set buffer [tree_driver [$clock_pin getNet]]
    if {$buffer eq {} || ![string match port_clock_skip* [$buffer getName]]} {
      utl::error FLW 62 "no buffer was put ahead of [lindex $group 0]"
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $above
    set x 0
    set y 0
    foreach name $group {
      set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Delay stages between the net above and the new buffer, placed beside it
    set offsets [pin_offsets $group $mean]
    set stages 0
    while {[tcl::mathfunc::max {*}$offsets] < -$band / 2.0 && $stages < $max_stages} {
      set stage_pin [get_pins [$buffer getName]/A]
      insert_buffer -buffer_cell $delay_cell -load_pins [list $stage_pin] -buffer_name port_clock_stage
      set stage [tree_driver [[$buffer findITerm A] getNet]]
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      set buffer $stage
      set offsets [pin_offsets $group $mean]
      incr stages
    }
    puts [format "pnc: %s: %d late port registers from %.1f..%.1f ps to %.1f..%.1f ps of the mean, %d delay stages" \
      [lindex $group 0] [llength $group] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $stages]
    lappend changed $leaf $above
    incr late [llength $group]
    incr buffers
  }
  puts [format "pnc: port registers beyond %.0f ps of the clk mean %.1f ps: %d late ones on %d buffers driven from above their branch buffer, %d delayed, %d late ones with no buffer branch above them" \
    $band [sta::time_sta_ui $mean] $late $buffers $early $unreachable]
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
