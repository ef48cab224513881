# Clock tree setup

# Estimate clock wires as M5
# The platform's clock value (51 ohm/um) is that of the thin layers, while the tree's
# trunks run on M4 and M5 (19 ohm/um on M5).
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock nets
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# the registers around them, which costs hold buffers at every SRAM input. The pins are
# hung on the register tree's leaves once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the clock nets"

# Free the spare flops for the tree builder
# The builder moves each sink's clock pin onto a leaf net, which a kept instance refuses.
# The flops are kept again once the tree stands.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 0
  incr spare_flops
}
puts "cts: $spare_flops spare flops join the register tree"
