# pnc detailed placement

source [file dirname [info script]]/common.tcl
open_stage $out_dir/4_repair.odb

# Legalize and improve
# Repeaters that repair puts on long nets across the macro row can land mid-macro, up to 42 um
# (156 rows) from the nearest row, so the vertical reach is raised to 200 rows.
detailed_placement -max_displacement {500 200}
improve_placement
optimize_mirroring

# Repair setup again on legal positions
# Legalization moves some drivers away from their loads, so the worst paths are repaired once more.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement -max_displacement {500 200}
check_placement -verbose

# Connect the supplies of new buffers
global_connect

# Report placed timing and the flavour mix
report_stage_timing 4_place
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|SL)$} $name -> flavour] || [string match TAPCELL* $name]} continue
  incr cells
  if {$flavour eq "SL"} { incr slvt }
}
puts [format "pnc: %d standard cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

save_stage 4_place
