# pnc power grid on its own

source [file dirname [info script]]/common.tcl
open_stage $out_dir/3_pdn.odb

# Keep only the macros and taps
# The logic is not placed at this stage, so it is left out of the grid's own database.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "pnc: $removed unplaced cells left out"

# Fill every row
# The deck is run as on a finished block, so the rows hold fillers and the taps stay. Placement
# legality is judged by the main flow, not here.
filler_placement $fill_cells
global_connect

# Write the database and the DEF for streaming
file mkdir $out_dir/grid
write_db $out_dir/grid/6_final.odb
write_def $out_dir/grid/6_final.def
puts "pnc: wrote $out_dir/grid/6_final.odb and 6_final.def"
