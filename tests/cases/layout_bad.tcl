# Damaged floorplan for the layout check

# Turn one west macro so its pins face the core edge
set macro [[ord::get_db_block] findInst u_lane1/u_sram_lo/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# Move a sample output pin onto the west edge
set pin [lindex [[[ord::get_db_block] findBTerm {m_axis_tvalid}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 100000 24 100024

# Shrink the die by one site
set die [[ord::get_db_block] getDieArea]
[ord::get_db_block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - 54}] [$die yMax]]

# Widen one M7 supply strap to a 1 um plane
set vdd [[ord::get_db_block] findNet VDD]
set plane [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $plane [[[ord::get_db] getTech] findLayer M7] 100000 50000 101000 80000 STRIPE
