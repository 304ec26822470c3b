# pnc metal-only revision 1

source [file dirname [info script]]/eco_common.tcl
if {![info exists revision]} {
  set revision pnc_eco1
  set revision_changes {1}
}
set base_db $::env(PNC_BASE)/6_final.odb
set base_spef $out_dir/base.spef
set revision_start [clock seconds]

# Extract the base in a session of its own
if {[info exists ::env(PNC_ECO_STEP)] && $::env(PNC_ECO_STEP) eq "extract"} {
  extract_input $base_db $base_spef
  exit
}

# Instances and nets by their netlist names
proc plain {name} { string map {\\ {}} $name }

proc named_inst {pattern} {
  set found [lsearch -all -inline -regexp $::inst_names $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 70 "[llength $found] instances match $pattern, one expected"
  }
  return [dict get $::insts [lindex $found 0]]
}

proc named_insts {pattern} {
  lmap name [lsearch -all -inline -regexp $::inst_names $pattern] { dict get $::insts $name }
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} { utl::error FLW 71 "no net $name" }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 72 "[plain [$inst getName]]/$pin is unconnected" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc combinational {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock] && ![string match TIE* [$master getName]]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Liberty function of an output pin, evaluated with 0, 1 or X on its inputs
proc pin_function {inst pin} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::functions $master/$pin]} {
    set cell [lindex [get_lib_cells */$master] 0]
    dict set ::functions $master/$pin [[$cell find_liberty_port $pin] function]
  }
  dict get $::functions $master/$pin
}

proc evaluate {function values} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]} $function]
  set unknown [lsort -unique [lmap token $tokens {
    if {[regexp {^[A-Za-z_]} $token] && [dict get $values $token] eq "X"} { set token } else continue
  }]]
  set results {}
  for {set combo 0} {$combo < (1 << [llength $unknown])} {incr combo} {
    set expression ""
    foreach token $tokens {
      if {[regexp {^[A-Za-z_]} $token]} {
        set index [lsearch -exact $unknown $token]
        append expression [expr {$index < 0 ? [dict get $values $token] : ($combo >> $index) & 1}]
      } else {
        append expression [string map {* " && " + " || " ^ " ^ "} $token]
      }
    }
    dict set results [expr $expression] 1
    if {[dict size $results] > 1} { return X }
  }
  return [lindex [dict keys $results] 0]
}

# Spare groups, their free cells and their centres
proc read_spares {} {
  set ::spare_free [dict create]
  set ::spare_centre [dict create]
  set boxes [dict create]
  dict for {name inst} $::insts {
    if {![regexp {^(spare_\d+)_\d+$} $name -> group]} continue
    dict lappend boxes $group [centre $inst]
    if {[spare_is_free $inst $group]} {
      dict lappend ::spare_free $group/[[$inst getMaster] getName] $inst
    }
  }
  dict for {group points} $boxes {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    dict set ::spare_centre $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  puts "pnc: [dict size $::spare_centre] spare groups, [llength [concat {*}[dict values $::spare_free]]] free cells"
}

# A spare cell is free while its inputs sit on the group's tie nets and its output drives nothing
# The flop's clock, scan enable and scan input count as tied, and so does a scan output that
# carries the chain.
proc spare_is_free {inst group} {
  if {[string match TIE* [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$pin in {CLK SE SI}} continue
      if {$net eq "NULL" || [$net getName] ne "${group}_zero"} { return 0 }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![[$inst getMaster] isSequential]} {
      if {[llength [loads $net]]} { return 0 }
    }
  }
  return 1
}

# Ways to build each function from the kit's spare cells, pins given as inputs a to d, 0 or 1
set gate_forms {
  AND2  {{AND2x2 {A a B b}} {AO22x1 {A1 a A2 b B1 0 B2 0}}}
  OR2   {{OR2x2 {A a B b}} {AO22x1 {A1 a A2 1 B1 b B2 1}}}
  NAND2 {{NAND2x1 {A a B b}} {AOI22x1 {A1 a A2 b B1 0 B2 0}}}
  NOR2  {{NOR2x1 {A a B b}} {AOI22x1 {A1 a A2 1 B1 b B2 1}}}
  XOR2  {{XOR2x1 {A a B b}}}
  INV   {{INVx1 {A a}} {NAND2x1 {A a B 1}} {NOR2x1 {A a B 0}} {XOR2x1 {A a B 1}}}
  BUF   {{BUFx2 {A a}}}
  AO21  {{AO22x1 {A1 a A2 b B1 c B2 1}}}
  AOI21 {{AOI22x1 {A1 a A2 b B1 c B2 1}}}
  AO22  {{AO22x1 {A1 a A2 b B1 c B2 d}}}
  AOI22 {{AOI22x1 {A1 a A2 b B1 c B2 d}}}
}
# Two-cell forms where no single cell is within reach
set gate_pairs {
  AND2 {NAND2 INV}
  OR2  {NOR2 INV}
  NAND2 {AND2 INV}
  NOR2 {OR2 INV}
}

# The nearest free spare for each form, as {distance group form cell}
proc nearest_spare {function target} {
  global gate_forms
  lassign $target x y
  set best {}
  set index 0
  foreach form [dict get $gate_forms $function] {
    set master [lindex $form 0]_ASAP7_75t_L
    dict for {group point} $::spare_centre {
      if {![dict exists $::spare_free $group/$master] || ![llength [dict get $::spare_free $group/$master]]} continue
      set distance [expr {(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / double($::dbu)}]
      # Prefer the first form unless another lies much nearer.
      set cost [expr {$distance + 5.0 * $index}]
      if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $distance $group $form] }
    }
    incr index
  }
  return $best
}

# Point a gate is placed near: the cells that it will drive, or else the drivers of its inputs
# Input drivers of reset or enable trees can lie far off, so the loads decide where they are known.
proc gate_target {inputs near} {
  set points [lmap inst $near { centre $inst }]
  if {![llength $points]} {
    foreach net $inputs {
      set iterm [driver $net]
      if {$iterm eq "" && [llength [$net getITerms]]} { set iterm [lindex [$net getITerms] 0] }
      if {$iterm ne ""} { lappend points [centre [$iterm getInst]] }
    }
  }
  list [expr {[tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 0 }]] / max(1, [llength $points])}] \
    [expr {[tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 1 }]] / max(1, [llength $points])}]
}

# Whether a function has a single spare cell within reach
proc gate_in_reach {function inputs near} {
  set best [nearest_spare $function [gate_target $inputs $near]]
  expr {[llength $best] && [lindex $best 1] <= $::spare_reach}
}

# Build a function of nets on a spare cell near them and return its output net
# A function with no single spare within reach is built from two, an inverter last.
proc make_gate {function inputs name {near {}}} {
  global gate_pairs spare_reach
  set target [gate_target $inputs $near]
  set best [nearest_spare $function $target]
  if {([llength $best] == 0 || [lindex $best 1] > $spare_reach) && [dict exists $gate_pairs $function]} {
    lassign [dict get $gate_pairs $function] first second
    set pair_first [nearest_spare $first $target]
    set pair_second [nearest_spare $second $target]
    if {[llength $pair_first] && [llength $pair_second] && [lindex $pair_first 1] <= $spare_reach
        && [lindex $pair_second 1] <= $spare_reach} {
      set middle [make_gate $first $inputs ${name}_n $near]
      return [make_gate $second [list $middle] $name $near]
    }
  }
  if {![llength $best]} { utl::error FLW 73 "no spare cell left for $function ($name)" }
  lassign $best cost distance group form
  lassign $form cell pins
  set master ${cell}_ASAP7_75t_L
  set inst [lindex [dict get $::spare_free $group/$master] 0]
  dict set ::spare_free $group/$master [lrange [dict get $::spare_free $group/$master] 1 end]

  # Rewire the cell, its tie nets released while they change
  set block [ord::get_db_block]
  set zero [$block findNet ${group}_zero]
  set one [$block findNet ${group}_one]
  set output [odb::dbNet_create $block [unique_net $name]]
  $inst setDoNotTouch 0
  foreach tie [list $zero $one] { $tie setDoNotTouch 0 }
  foreach {pin value} $pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    switch -- $value {
      0 { $iterm connect $zero }
      1 { $iterm connect $one }
      default { $iterm connect [lindex $inputs [lsearch {a b c d} $value]] }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  foreach object [list $inst $zero $one] { $object setDoNotTouch 1 }
  lappend ::spares_used [list [$inst getName] $master $function [$output getName] [format %.1f $distance]]
  if {$distance > $spare_reach} {
    utl::warn FLW 74 "[$inst getName] for $name lies [format %.1f $distance] um from its nets"
  }
  return $output
}

proc unique_net {name} {
  set block [ord::get_db_block]
  set candidate $name
  set count 1
  while {[$block findNet $candidate] ne "NULL"} { set candidate ${name}_[incr count] }
  return $candidate
}

# The output of an inverter that a net already drives, or nothing
proc inverted {net} {
  foreach load [loads $net] {
    set inst [$load getInst]
    if {[string match INV* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      return [pin_net $inst Y]
    }
  }
  return ""
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Fan-in cone of nets through combinational cells, as a dict of instance names
proc fanin_cone {nets {within {}}} {
  set cone [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set iterm [driver $net]
    if {$iterm eq "" || ![combinational [$iterm getInst]]} continue
    set inst [$iterm getInst]
    if {$within ne {} && ![dict exists $within [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
    }
  }
  return $cone
}

# Change 1, forward filter: update_enable takes present & measured_quality in STEP_INNOVATION
# The enable term running & (step == 3) is rebuilt from the registers, so that
# D' = D & ~(running & step == 3 & ~measured_quality) holds whatever synthesis made of D.
proc change_1_smoother {} {
  set running [pin_net [named_inst {^u_smoother/running\$}] QN]
  foreach bit {0 1 2 3} { set step$bit [pin_net [named_inst "^u_smoother/step\\\[$bit\\\]\\\$"] QN] }
  set quality [pin_net [named_inst {^u_smoother/measured_quality\$}] QN]
  set enable_reg [named_inst {^u_smoother/update_enable\$}]
  set d_pin [$enable_reg findITerm D]
  set d_old [$d_pin getNet]
  set near [list $enable_reg]

  set running_step0 [make_gate NOR2 [list $running $step0] eco1_innovation_a $near]
  set low_steps [make_gate AND2 [list $step2 $step3] eco1_innovation_b $near]
  set low_quality_n [make_gate NAND2 [list $low_steps $quality] eco1_innovation_c $near]
  set skip_part [make_gate NOR2 [list $step1 $low_quality_n] eco1_innovation_d $near]
  set keep [make_gate NAND2 [list $running_step0 $skip_part] eco1_update_keep $near]
  set d_new [make_gate AND2 [list $d_old $keep] eco1_update_enable_next $near]
  move_loads [list $d_pin] $d_new
  puts "pnc: change 1 gates update_enable with measured_quality"
}

# Change 1, interpolator: the accumulator advances only while both slope quality bits are 1
# The phase registers' logic is shared by synthesis among many nets, so rd_valid is replaced by
# rd_valid & ~hold_phase in that logic alone. In the base, advance = rd_valid & ~load, and any hold
# term H with rd_valid & ~H = rd_valid & (load | slope_quality == 3) serves; with the net ~load
# that synthesis ANDs with rd_valid into advance, H = ~load & quality_low, which leaves rd_valid
# out of the control terms. With rd_valid low the logic keeps the phase, and H implies ~load, so
# loads are as before.
# Every net that enters the logic only the phase registers use is gated by its value at
# rd_valid = 0: AND with ~H for 0, OR with H for 1, and a rebuilt driver with gated inputs
# otherwise. Where ~load is 1 at rd_valid = 0, it keeps its value under the change, and so does
# every net that depends on rd_valid only through it: those keep their drivers.
# The gates take a share of the loads each, up to gated_fanout, so that each stays fast.
proc change_1_lane {lane} {
  set registers [named_insts "^u_interp$lane/phase\\\[\\d+\\\]\\\$"]
  if {[llength $registers] != 24} { utl::error FLW 75 "lane $lane has [llength $registers] phase registers" }
  set valid [named_net "rd_valid\[$lane\]"]
  set advance [named_net u_interp$lane/advance]
  set d_pins [lmap register $registers { $register findITerm D }]
  set targets [dict create]
  foreach register $registers { dict set targets [$register getName] 1 }

  # Keep only the cells whose every load lies on the way to a phase register
  set exclusive [fanin_cone [lmap pin $d_pins { $pin getNet }]]
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $exclusive {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [loads [$iterm getNet]] {
          set owner [[$load getInst] getName]
          if {[dict exists $exclusive $owner]} continue
          if {[dict exists $targets $owner] && [[$load getMTerm] getName] eq "D"} continue
          dict unset exclusive $name
          set changed 1
          break
        }
      }
    }
  }

  # Values at rd_valid = 0, and the control terms
  set ::lane_valid $valid
  set ::lane_cut [dict create]
  set ::lane_depends [dict create]
  set ::lane_values [dict create [$valid getName] 0]
  set ::lane_gated [dict create]
  set ::lane_control [dict create advance $advance lane $lane]
  set term [lane_control term]

  # The cells that compute the control term keep their original inputs
  foreach name [dict keys [fanin_cone [list $term] $exclusive]] { dict unset exclusive $name }
  if {$term ne $advance && [value_at_rest $term] eq "1"} {
    set ::lane_cut [dict create [$term getName] 1]
    set ::lane_depends [dict create]
    set ::lane_values [dict create [$valid getName] 0 [$term getName] 1]
  }

  # Nets entering that logic, and the loads they have in it
  set entering [dict create]
  set inside [concat {*}[lmap inst [dict values $exclusive] { $inst getITerms }]]
  foreach iterm [concat $inside $d_pins] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set source [driver $net]
    if {$source ne "" && [dict exists $exclusive [[$source getInst] getName]]} continue
    dict lappend entering [$net getName] $iterm
  }
  # Entering nets equal to ~load or load, found by simulation on random words and left to the
  # equivalence proof, keep their drivers as well; so do nets that depend on rd_valid only
  # through them.
  if {[dict size $::lane_cut]} {
    set ::sim_words [dict create]
    set reference [simulate $term]
    set equal {}
    foreach name [dict keys $entering] {
      set net [named_net [plain $name]]
      if {![depends_on_valid $net]} continue
      set word [simulate $net]
      if {$word == $reference || $word == ($reference ^ $::sim_mask)} {
        dict set ::lane_cut [$net getName] 1
        dict set ::lane_values [$net getName] [expr {$word == $reference ? 1 : 0}]
        lappend equal [plain $name]
      }
    }
    set ::lane_depends [dict create]
    if {[llength $equal]} { puts "pnc: change 1 lane $lane keeps [join $equal {, }], equal to the term or its inverse" }
  }
  set count 0
  foreach name [lsort [dict keys $entering]] {
    set net [named_net [plain $name]]
    if {![depends_on_valid $net]} continue
    set iterms [dict get $entering $name]
    foreach share [load_shares $iterms $::gated_fanout] {
      set cells [lmap iterm $share { $iterm getInst }]
      set ::lane_gated [dict create]
      set result [gated $net $cells]

      # Give a gate that takes over many loads a buffer, as repair gave the net it replaces
      if {[llength $share] > $::buffered_fanout && [gate_in_reach BUF [list $result] $cells]} {
        set result [make_gate BUF [list $result] [$result getName]_buffer $cells]
      }
      move_loads $share $result
      incr count
    }
  }
  puts "pnc: change 1 lane $lane holds the phase with [plain [$term getName]] through $count gates into\
    [dict size $exclusive] cells"
}

# Loads split into shares of up to size pins, each of nearby cells, in order along x and then y
proc load_shares {iterms size} {
  set count [expr {([llength $iterms] + $size - 1) / $size}]
  if {$count <= 1} { return [list $iterms] }
  set sorted [lsort -command compare_place $iterms]
  set shares {}
  set each [expr {int(ceil([llength $sorted] / double($count)))}]
  for {set i 0} {$i < [llength $sorted]} {incr i $each} {
    lappend shares [lrange $sorted $i [expr {$i + $each - 1}]]
  }
  return $shares
}

proc compare_place {a b} {
  lassign [centre [$a getInst]] ax ay
  lassign [centre [$b getInst]] bx by
  if {$ax != $bx} { return [expr {$ax < $bx ? -1 : 1}] }
  expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}
}

# Values of a net on 256 random input vectors, one bit each, from the registers, ports and ties
# through combinational cells
set sim_mask [expr {(1 << 256) - 1}]
expr {srand(7)}
proc simulate {net} {
  set name [$net getName]
  if {[dict exists $::sim_words $name]} { return [dict get $::sim_words $name] }
  set iterm [driver $net]
  if {$iterm eq "" || ![combinational [$iterm getInst]]} {
    set word 0
    for {set i 0} {$i < 8} {incr i} { set word [expr {($word << 32) | int(rand() * 4294967296.0)}] }
    dict set ::sim_words $name $word
    return $word
  }
  set inst [$iterm getInst]
  set function [pin_function $inst [[$iterm getMTerm] getName]]
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]} $function] {
    if {[regexp {^[A-Za-z_]} $token]} {
      set input [$inst findITerm $token]
      set input_net [$input getNet]
      append expression [expr {$input_net eq "NULL" ? 0 : [simulate $input_net]}]
    } else {
      append expression [string map {! "~" * " & " + " | " ^ " ^ "} $token]
    }
  }
  set word [expr "($expression) & $::sim_mask"]
  dict set ::sim_words $name $word
  return $word
}

# Whether a net is rd_valid or a copy of it through buffers and inverters
proc valid_copy {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $::lane_valid} { return 1 }
    set iterm [driver $net]
    if {$iterm eq "" || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return 0
}

# Whether a net depends on the lane's rd_valid through combinational cells, other than through
# the ~load cut
proc depends_on_valid {net} {
  set name [$net getName]
  if {[dict exists $::lane_depends $name]} { return [dict get $::lane_depends $name] }
  dict set ::lane_depends $name 0
  if {[dict exists $::lane_cut $name]} { return 0 }
  set result [expr {$net eq $::lane_valid}]
  set iterm [driver $net]
  if {!$result && $iterm ne "" && [combinational [$iterm getInst]]} {
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [depends_on_valid [$input getNet]]} {
        set result 1
        break
      }
    }
  }
  dict set ::lane_depends $name $result
  return $result
}

# Value of a net with rd_valid at 0 and every other source unknown
proc value_at_rest {net} {
  set name [$net getName]
  if {[dict exists $::lane_values $name]} { return [dict get $::lane_values $name] }
  if {![depends_on_valid $net]} { dict set ::lane_values $name X; return X }
  set iterm [driver $net]
  set inst [$iterm getInst]
  set values [dict create]
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} continue
    set pin [[$input getMTerm] getName]
    dict set values $pin [expr {[$input getNet] eq "NULL" ? "X" : [value_at_rest [$input getNet]]}]
  }
  set value [evaluate [pin_function $inst [[$iterm getMTerm] getName]] $values]
  dict set ::lane_values $name $value
  return $value
}

# The control terms of a lane, built once: the term ANDed with quality_low into H, H and ~H
proc lane_control {which} {
  if {[dict exists $::lane_control $which]} { return [dict get $::lane_control $which] }
  set lane [dict get $::lane_control lane]
  set advance [dict get $::lane_control advance]
  set near [list [[driver $advance] getInst]]
  if {$which eq "term"} {
    set net [not_load $advance]
    if {$net eq ""} { set net [built_not_load $advance $near $lane] }
    if {$net eq ""} { set net $advance }
  } elseif {$which eq "quality_low"} {
    set bits [lmap bit {0 1} { pin_net [named_inst "^u_interp$lane/slope_quality\\\[$bit\\\]\\\$"] QN }]
    set net [make_gate OR2 $bits eco1_lane${lane}_quality_low $near]
  } elseif {$which eq "keep"} {
    set net [make_gate NAND2 [list [lane_control term] [lane_control quality_low]] eco1_lane${lane}_keep $near]
  } else {
    set net [make_gate AND2 [list [lane_control term] [lane_control quality_low]] eco1_lane${lane}_hold $near]
  }
  dict set ::lane_control $which $net
  return $net
}

# The net ~load that advance is the AND of with a copy of rd_valid, or nothing
proc not_load {advance} {
  set iterm [driver $advance]
  while {$iterm ne "" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set iterm [driver [[[$iterm getInst] findITerm A] getNet]]
  }
  if {$iterm eq ""} { return "" }
  set inst [$iterm getInst]
  set inputs [lmap input [$inst getITerms] { if {[$input isInputSignal]} { set input } else continue }]
  if {[llength $inputs] != 2} { return "" }
  set function [pin_function $inst [[$iterm getMTerm] getName]]
  foreach pair [list $inputs [lreverse $inputs]] {
    lassign $pair valid_pin other_pin
    if {![valid_copy [$valid_pin getNet]] || [value_at_rest [$valid_pin getNet]] ne "0"} continue
    set a [[$valid_pin getMTerm] getName]
    set b [[$other_pin getMTerm] getName]
    set is_and 1
    foreach {va vb out} {0 0 0 0 1 0 1 0 0 1 1 1} {
      if {[evaluate $function [dict create $a $va $b $vb]] ne $out} { set is_and 0 }
    }
    if {$is_and} { return [$other_pin getNet] }
  }
  return ""
}

# Where advance = ~(a & b | ~rd_valid), as an inverter of an AO21 with a copy of ~rd_valid, the
# term ~load = NAND2(a, b) is built on a spare cell beside advance's driver
proc built_not_load {advance near lane} {
  set iterm [driver $advance]
  if {$iterm eq "" || ![string match INV* [[[$iterm getInst] getMaster] getName]]} { return "" }
  set iterm [driver [[[$iterm getInst] findITerm A] getNet]]
  if {$iterm eq "" || ![string match AO21* [[[$iterm getInst] getMaster] getName]]} { return "" }
  set inst [$iterm getInst]
  foreach combo {0 1 2 3 4 5 6 7} {
    set values [dict create A1 [expr {$combo & 1}] A2 [expr {($combo >> 1) & 1}] B [expr {$combo >> 2}]]
    set expected [expr {(($combo & 1) && (($combo >> 1) & 1)) || ($combo >> 2)}]
    if {[evaluate [pin_function $inst Y] $values] != $expected} { return "" }
  }
  set b [[$inst findITerm B] getNet]
  if {![valid_copy $b] || [value_at_rest $b] ne "1"} { return "" }
  make_gate NAND2 [list [[$inst findITerm A1] getNet] [[$inst findITerm A2] getNet]] eco1_lane${lane}_not_load $near
}

# A net as it would be with rd_valid replaced by rd_valid & ~H
proc gated {net {near {}}} {
  set name [$net getName]
  if {[dict exists $::lane_gated $name]} { return [dict get $::lane_gated $name] }
  if {![depends_on_valid $net]} { return $net }
  set lane [dict get $::lane_control lane]
  set value [value_at_rest $net]
  set iterm [driver $net]
  set inst [expr {$iterm eq "" ? "" : [$iterm getInst]}]
  set kind ""
  if {$inst ne ""} { regexp {^(.+?)xp?[0-9]} [[$inst getMaster] getName] -> kind }
  set label eco1_lane${lane}_[string map {/ _ [ _ ] _} [plain $name]]
  if {$near eq {} && $inst ne ""} { set near [list $inst] }

  # A buffered net is gated at the buffer's input
  if {$kind eq "BUF" || [string match HB* $kind]} {
    set result [gated [[$inst findITerm A] getNet] $near]
    dict set ::lane_gated $name $result
    return $result
  }

  # H = term & quality_low is folded into an AO21 or AOI21, which takes the late term through one
  # gate: n | H = AO21(term, quality_low, n) for 1, and n & ~H = AOI21(term, quality_low, ~n) for 0,
  # where ~n is at hand as an inverter's input or output. Otherwise a shared H or ~H serves.
  set input [expr {$kind eq "INV" ? [[$inst findITerm A] getNet] : [inverted $net]}]
  set folded [list [lane_control term] [lane_control quality_low]]
  if {$value eq "1" && [gate_in_reach AO21 [concat $folded [list $net]] $near]} {
    set result [make_gate AO21 [concat $folded [list $net]] $label $near]
  } elseif {$value eq "0" && $input ne "" && [gate_in_reach AOI21 [concat $folded [list $input]] $near]} {
    set result [make_gate AOI21 [concat $folded [list $input]] $label $near]
  } elseif {$kind eq "INV" && $value eq "0"} {
    set result [make_gate NOR2 [list $input [lane_control hold]] $label $near]
  } elseif {$value eq "0"} {
    set result [make_gate AND2 [list $net [lane_control keep]] $label $near]
  } elseif {$value eq "1"} {
    set result [make_gate OR2 [list $net [lane_control hold]] $label $near]
  } else {
    set pins [dict create AND2 {A B} OR2 {A B} NAND2 {A B} NOR2 {A B} XOR2 {A B} INV {A} BUF {A} \
      AO21 {A1 A2 B} AOI21 {A1 A2 B} AO22 {A1 A2 B1 B2} AOI22 {A1 A2 B1 B2}]
    if {![dict exists $pins $kind]} {
      utl::error FLW 76 "[plain $name] needs its driver [plain [$inst getName]] rebuilt, and no spare makes a $kind"
    }
    set inputs [lmap pin [dict get $pins $kind] { gated [[$inst findITerm $pin] getNet] [list $inst] }]
    set result [make_gate $kind $inputs $label $near]
  }
  dict set ::lane_gated $name $result
  return $result
}

# Index the design, then open the round
# A trial run (PNC_ECO_STEP=trial) maps the changes on a placed database with placement parasitics
# and reports the timing that they leave, to judge a mapping before the base is routed.
set trial [expr {[info exists ::env(PNC_ECO_STEP)] && $::env(PNC_ECO_STEP) eq "trial"}]
if {$trial} {
  open_corners $::env(PNC_TRIAL_DB)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  record_layout
} else {
  open_routed $revision $base_db $base_spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set insts [dict create]
foreach inst [$block getInsts] { dict set insts [plain [$inst getName]] $inst }
set inst_names [dict keys $insts]
set functions [dict create]
set spares_used {}
set gated_fanout 64
set buffered_fanout 12
read_spares
if {!$trial} { begin_edits $revision }

# Make the changes
foreach change $revision_changes {
  if {$change == 1} {
    change_1_smoother
    foreach lane {0 1 2 3} { change_1_lane $lane }
  } else {
    change_$change
  }
}
check_metal_only $revision
step_done $revision edits

# Report the spares and write the rewired netlist for a check before routing
foreach used $spares_used {
  lassign $used name master function net distance
  puts [format "pnc: %s uses %s (%s) as %s driving %s, %s um from its nets" $revision $name $master $function $net $distance]
}
puts "pnc: $revision uses [llength $spares_used] spare cells"
set physical_cells {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[get_lib_cells -quiet */$master] eq {}} { lappend physical_cells $master }
}
write_verilog -remove_cells $physical_cells $out_dir/6_rewired.v
puts "pnc: wrote $out_dir/6_rewired.v"
if {$trial} {
  save_stage 6_final
  estimate_parasitics -placement
  report_checks -corner slow -path_delay max -group_path_count 8 -endpoint_path_count 1 -digits 1 -fields {fanout cap}
  report_corners $revision
  exit
}
if {[info exists ::env(PNC_ECO_STEP)] && $::env(PNC_ECO_STEP) eq "netlist"} { exit }

# Route the changed nets
set changes [end_edits $revision]
puts "pnc: $revision nets rerouted: [lsort [lmap net [dict get $changes nets] { plain [$net getName] }]]"
set violations [route_detailed $revision]
fill_rows $revision

# Save the revision before extraction, which drops the router's patches
puts "pnc: $revision renamed [rename_shared_nets] nets that shared an instance's name"
save_stage 6_final
write_def $out_dir/6_final.def
set physical_cells {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[get_lib_cells -quiet */$master] eq {}} { lappend physical_cells $master }
}
write_verilog -remove_cells $physical_cells $out_dir/6_final.v
puts "pnc: wrote $out_dir/6_final.def and $out_dir/6_final.v"
extract_routed $out_dir/6_final.spef
report_round $revision
puts [format "pnc: %s %d spare cells, %d nets rerouted, %d router violations, %d s" $revision [llength $spares_used] \
  [llength [dict get $changes nets]] $violations [expr {[clock seconds] - $revision_start}]]
