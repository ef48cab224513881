# After global placement

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] check_placed.tcl]
