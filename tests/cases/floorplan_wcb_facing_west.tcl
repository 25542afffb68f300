# Lower write-combine macro turned to R0 in place, its pins facing the die edge
set inst [[ord::get_db_block] findInst u_wcb.u_data_hi.u_ram]
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
