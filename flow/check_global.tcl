# pnc CI checks after global placement

source [file dirname [info script]]/common.tcl
read_views
read_db $::env(PNC_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "pnc: FAIL $message"
  incr failures
}

# Check the mode's constraints
# A pattern that matches nothing only warns in OpenSTA, so the warnings are counted from a log of their own.
set sdc $::env(PNC_SDC)
set log $out_dir/logs/ci_[file rootname [file tail $sdc]].log
sta::redirect_file_begin $log
read_sdc $sdc
sta::redirect_file_end
set file [open $log]
set text [read $file]
close $file
foreach line [split $text "\n"] {
  if {[regexp {STA-\d+} $line] && [regexp {not found|matches nothing|no (ports|pins|cells|nets|clocks) match} $line]} {
    fail "$sdc: $line"
  }
}

source $platform_dir/setRC.tcl

# Free scan_en in shift mode
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every gated
# register unclocked. With scan_en free the gates pass the clock and the registers are checked,
# and scan_en gets the tester's 4 ns like the other test inputs.
if {[string match *shift* [file tail $sdc]]} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 4000 [get_ports scan_en]
  puts "pnc: scan_en left free for the shift check"
}

set report $out_dir/reports/check_setup_[file rootname [file tail $sdc]].rpt
file mkdir [file dirname $report]
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end

# Count scan inputs apart
# SI pins stay unconnected until the chains are stitched, and are not constraint faults.
set file [open $report]
set lines [split [string trim [read $file]] "\n"]
close $file
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    dict set open_scan_inputs [string map {\\ {}} [$inst getName]]/SI 1
  }
}
set unstitched 0
set bounded 0
set findings {}
foreach line $lines {
  set pin_name [string trim $line]
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} continue
  if {[dict exists $open_scan_inputs $pin_name]} {
    incr unstitched
    continue
  }
  if {$pin_name eq ""} continue

  # Take an endpoint that OpenSTA lists but that a set_max_delay from a port bounds
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 1} {
    set path_ends [find_timing_paths -to $pin -path_delay max]
    if {[llength $path_ends] && [[lindex $path_ends 0] is_path_delay] && ![[lindex $path_ends 0] is_unconstrained]} {
      incr bounded
      continue
    }
  }
  lappend findings $line
}
puts "pnc: $unstitched unconnected scan inputs wait for the chain stitching"
puts "pnc: $bounded endpoints are bounded by set_max_delay alone"
if {[llength $findings]} {
  fail "$sdc: check_setup reports [llength $findings] lines, see $report"
  puts [join [lrange $findings 0 20] "\n"]
} else {
  puts "pnc: $sdc: check_setup clean"
}

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "[$inst getName] is off the manufacturing grid" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "pnc: [llength $macros] macros checked"

# Check every supply pin and the grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} { puts "pnc: [$inst getName]/[[$iterm getMTerm] getName] has no $type net" }
      incr unconnected
    }
  }
}
if {$unconnected} { fail "$unconnected supply pins are unconnected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "$net grid: $message" }
}

if {$failures} {
  puts "pnc: flow-ci FAILED with $failures findings"
  exit 1
}
puts "pnc: flow-ci passed"
