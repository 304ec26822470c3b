# pnc global placement

source [file dirname [info script]]/common.tcl
open_stage $out_dir/3_spares.odb

# Buffer the ports
buffer_ports

# Place once without the pins, then again with the pins, driven by timing
# The pins stay where the floorplan put them from release 1.0's pin file.
global_placement -skip_io -density $place_density
global_placement -density $place_density -timing_driven

# Move the AXI4-Lite response data registers beside u_axil
# They are clk registers that only the aclk side reads, and the placer pulls them to the rest of
# u_regs, about 290 um from u_axil, where the crossing wire missed setup and slew. Their read
# select keeps a full clk cycle to reach them.
set anchors [find_insts {^u_axil/request_}]
set anchor_x [expr {[tcl::mathop::+ {*}[lmap inst $anchors {lindex [$inst getLocation] 0}]] / [llength $anchors]}]
set anchor_y [expr {[tcl::mathop::+ {*}[lmap inst $anchors {lindex [$inst getLocation] 1}]] / [llength $anchors]}]
# The gate that drives each register's D pin goes along when it drives nothing else, so that the
# hold loop of an enabled register stays local.
set responses [find_insts {^u_regs/response_data}]
set moved 0
foreach inst $responses {
  $inst setLocation $anchor_x $anchor_y
  incr moved
  set net [[$inst findITerm D] getNet]
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$driver ne {} && $loads == 1 && ![[$driver getMaster] isSequential]} {
    $driver setLocation $anchor_x $anchor_y
    incr moved
  }
}
puts [format "pnc: %d response registers and their D-pin gates (%d cells) moved beside u_axil at %.1f %.1f um" \
  [llength $responses] $moved [expr {$anchor_x / 1000.0}] [expr {$anchor_y / 1000.0}]]

# Fence the spare columns for legalization
fence_columns

# Connect the supplies of new buffers
global_connect

report_stage_timing 4_global
save_stage 4_global
