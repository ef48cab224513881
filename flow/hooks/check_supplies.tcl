# Supply connection check

# Connect supplies of every cell added so far
global_connect

# Check that every supply pin is on a net of its kind
set block [ord::get_db_block]
set faults 0
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$faults < 20} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr faults
    }
  }
}
puts "check: $pins supply pins, $faults unconnected"
if {$faults} {
  error "check: $faults supply pins are not connected"
}

# Check that each supply net's grid is whole
foreach net {VDD VSS} {
  check_power_grid -net $net
}
