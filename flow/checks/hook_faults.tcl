# Faults that the layout hooks must catch

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set hooks [file join [file dirname [info script]] .. hooks]
set missed 0

# Overlap two macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set moved [lindex $macros 1]
lassign [$moved getLocation] x y
lassign [[lindex $macros 0] getLocation] target_x target_y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$target_x + 1000}] [expr {$target_y + 1000}]
$moved setPlacementStatus FIRM
if {[catch {source [file join $hooks check_macros.tcl]} message]} {
  puts "faults: overlapping macros caught: $message"
} else {
  puts "faults: overlapping macros were not caught"
  incr missed
}
$moved setPlacementStatus PLACED
$moved setLocation $x $y
$moved setPlacementStatus FIRM

# Add a cell whose supply pins no connection rule reaches
clear_global_connect
odb::dbInst_create $block [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] fault_tap
if {[catch {source [file join $hooks check_supplies.tcl]} message]} {
  puts "faults: unconnected supply pin caught: $message"
} else {
  puts "faults: unconnected supply pin was not caught"
  incr missed
}

if {$missed} {
  error "faults: $missed faults were not caught"
}
