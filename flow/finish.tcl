# pnc final database, DEF and netlist

source [file dirname [info script]]/common.tcl
open_stage $out_dir/7_clean.odb

# Connect every supply pin, fill included
global_connect

# Rename nets that share an instance's name
# insert_buffer numbers a new buffer and its net alike, and a Verilog reader refuses a cell and a
# wire of the same name.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "pnc: renamed $renamed nets that shared an instance's name"

# Write the database, the DEF for streaming, and the netlist
save_stage 6_final
write_def $out_dir/6_final.def
set physical_cells {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[get_lib_cells -quiet */$master] eq {}} { lappend physical_cells $master }
}
write_verilog -remove_cells $physical_cells $out_dir/6_final.v
puts "pnc: wrote $out_dir/6_final.def and $out_dir/6_final.v without [join $physical_cells {, }]"
