# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each plain rising-edge flop for the scan flop of the same drive and flavor
# The platform's scan flops have other pins than the plain ones, so swapMaster refuses
# them. Each flop is made anew under its own name with its nets moved over. SDFH keeps
# the QN-only output of DFFHQN, so the data polarity is unchanged. The reset
# synchronizers are DFFASRHQN, which has no scan twin, and stay off the chains.
set swapped 0
set skipped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $master]} {
      dict incr skipped $master
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops"
dict for {master count} $skipped {
  puts "scan: $count $master left as they are"
}
