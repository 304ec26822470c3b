# pnc wire model calibration

# Compares the placement estimate of every net's wire with the extracted SPEF of a routed run and
# prints the clock and signal wire resistance and capacitance per micron that make the two agree
# in total. The figures go into flow/settings.tcl with the run that gave them.
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
open_corners $::env(PNC_DB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Sort nets into clock and signal
# A clock net is one that CTS or the clock gates drive, found by the timer's clock network.
set clock_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne {}} { dict set clock_nets [get_full_name $net] 1 }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} continue
  if {[[$output getNet] getSigType] eq "CLOCK"} { dict set clock_nets [[$output getNet] getName] 1 }
}
foreach bterm {clk aclk} { dict set clock_nets [[[$block findBTerm $bterm] getNet] getName] 1 }

# Sum the estimated wire capacitance
proc wire_sums {} {
  global clock_nets
  set sums [dict create clock 0.0 signal 0.0]
  set counts [dict create clock 0 signal 0]
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {$name in {VDD VSS}} continue
    set class [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
    dict set sums $class [expr {[dict get $sums $class] + [$net wire_capacitance [sta::cmd_scene] max]}]
    dict incr counts $class
  }
  return [list $sums $counts]
}
set wire_model [dict create clock [list 5.13971E-02 1.44549E-01] signal [list 3.23151E-02 1.73323E-01]]
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
dict set wire_model clock [list 1.93005E-02 1.71593E-01]
estimate_parasitics -placement
lassign [wire_sums] estimated counts
puts "pnc: [dict get $counts clock] clock nets, [dict get $counts signal] signal nets"

# Read the extracted wires
read_spef -corner slow $::env(PNC_SPEF)
lassign [wire_sums] extracted counts

# Sum the extracted resistance
# The timer gives no net resistance, so the SPEF's RES sections are added up per net class.
set spef [open $::env(PNC_SPEF)]
set names {}
set resistance [dict create clock 0.0 signal 0.0]
set r_scale 1.0
set section ""
while {[gets $spef line] >= 0} {
  if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set r_scale [expr {$value * [dict get {OHM 1e-3 KOHM 1.0} $unit]}]
  } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name] && $section eq ""} {
    dict set names "*$index" [string map {\\ {}} $name]
  } elseif {[regexp {^\*NAME_MAP} $line]} {
    set section ""
  } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> token]} {
    set net [expr {[dict exists $names $token] ? [dict get $names $token] : [string map {\\ {}} $token]}]
    set class [expr {[dict exists $clock_nets $net] ? "clock" : "signal"}]
    set section net
  } elseif {[regexp {^\*RES} $line]} {
    set section res
  } elseif {[regexp {^\*(CONN|CAP|END)} $line]} {
    set section [expr {$line eq "*END" ? "" : "net"}]
  } elseif {$section eq "res" && [regexp {^\d+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
    dict set resistance $class [expr {[dict get $resistance $class] + $value * $r_scale}]
  }
}
close $spef

# Print the calibrated model
foreach class {clock signal} {
  lassign [dict get $wire_model $class] r_um c_um
  set c_est [dict get $estimated $class]
  set c_ext [dict get $extracted $class]
  set length [expr {$c_est / ($c_um * 1e-15)}]
  set r_ext [dict get $resistance $class]
  puts [format "pnc: %s wires: estimated %.1f pF over %.0f um, extracted %.1f pF and %.1f kohm" \
    $class [expr {$c_est * 1e12}] $length [expr {$c_ext * 1e12}] $r_ext]
  puts [format "pnc: %s wire model -resistance %.5e -capacitance %.5e (was %.5e and %.5e)" \
    $class [expr {$r_ext / $length}] [expr {$c_ext / $length / 1e-15}] $r_um $c_um]
}

# Compare a wire model with extraction
# PNC_WIRE_MODEL gives clock and signal resistance and capacitance per um; the mean arrivals and
# worst slacks are reported under that model and then under the SPEF.
if {[info exists ::env(PNC_WIRE_MODEL)]} {
  lassign $::env(PNC_WIRE_MODEL) clock_r clock_c signal_r signal_c
  set ::clock_tree_built 1
  read_sdc $::env(PNC_SDC)
  set_propagated_clock [all_clocks]
  foreach source {model extracted} {
    if {$source eq "model"} {
      set_wire_rc -clock -resistance $clock_r -capacitance $clock_c
      set_wire_rc -signal -resistance $signal_r -capacitance $signal_c
      estimate_parasitics -placement
    } else {
      foreach corner {slow fast} { read_spef -corner $corner $::env(PNC_SPEF) }
    }
    foreach clock {clk aclk} {
      lassign [::clock_arrival::measure $clock] name pins means
      puts [format "pnc: %s %s mean arrival %.1f ps slow, %.1f ps fast" $source $clock \
        [sta::time_sta_ui [dict get $means slow]] [sta::time_sta_ui [dict get $means fast]]]
    }
    foreach corner {slow fast} {
      puts [format "pnc: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $source $corner \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
  }
}
