# Checks after global placement

set block [ord::get_db_block]

# Check that every cell has a place
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
puts "check: $unplaced unplaced instances"
if {$unplaced} {
  error "check: $unplaced instances are not placed"
}

# Repeat the macro and constraint checks
source [file join [file dirname [info script]] check_macros.tcl]
source [file join [file dirname [info script]] check_constraints.tcl]
