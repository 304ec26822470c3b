# pnc scan flop swap

source [file dirname [info script]]/common.tcl
open_stage $out_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every plain flop for its scan twin
# The kit's scan_replace crashes on this design, so the swap is done in odb. The scan enable goes
# to scan_en now, and the scan inputs are left for the chain stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_master [dict create {*}$scan_swap]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![dict exists $scan_master [$old_master getName]]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_master [$old_master getName]]] $name]
  dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "pnc: $swapped flops swapped to scan flops"

# Report what stays unscanned
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    puts "pnc: not scanned [$inst getName] ([$master getName])"
  }
}

save_stage 3_scan
