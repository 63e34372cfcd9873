# expect: pin_sides
# stage: placed
# A request header bit moved from the south edge to the north edge.
set die [[ord::get_db_block] getDieArea]
set north [expr {double([$die yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set pin [[ord::get_db_block] findBTerm {req_hdr[0]}]
set x [expr {double([[$pin getBBox] xCenter]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_pin -pin_name {req_hdr[0]} -layer M5 -location [list $x $north] -force_to_die_boundary
