# rake_slice power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps
# The pitches come from the static drop of the routed block fed at the SoC's bumps (40 um
# a rail). With M5, M8 and M9 at 10.8 um it dropped 3.4% on VDD and 5.3% on VSS, worst
# east of x = 200 um. VSS lost most of it spreading through the M8 and M9 mesh between
# its bumps, and VDD in the rails at the row ends beside the tree memories. M5, M8 and
# M9 at 5.4 um bring both rails to 2.1%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0

# M7 straps between the reserved tracks
# Every third M7 track is kept free for the top level (tracks 3, 6, 9 and so on from the
# die's west edge, at 0.144 + n x 0.192 um). A strap is a single wire centred between two
# reserved tracks, VDD in one gap and VSS in the next, which leaves 0.064 um to each
# obstruction. pdngen drops whole straps that come within 0.032 um of one. The pitch is a
# multiple of the 0.192 um group, and the offset is to the first strap's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_gap 0.240
set first_vdd [expr {$first_gap + ceil(($core_x0 + 2.0 - $first_gap) / 0.192) * 0.192}]
# The straps run to the die's edges: trimmed to the outermost M8 straps, some ended 4 nm past
# their last via, and the deck wants 11 nm of M7 beyond a V7 (V7.M7.EN.1, run 06).
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.160 -pitch 2.688 -starts_with POWER \
  -offset [expr {$first_vdd - $core_x0}] -extend_to_boundary

# Mesh on M8 and M9
# Each M8 pair straddles an M6 pair (VSS below, VDD above, 0.16 um clear of it), so the
# thin M7 straps between them stay short. The 5.4 um pitch leaves 1.0 and 1.2 um between
# the 1.6 um straps, and the deck wants 1.0.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 0.892
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0

# Connections
# The cut pitches keep V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro straps
# The macros' supply pins are M4 stripes across their whole width, so M5 straps over each
# macro pick them up and reach the core grid's M6.
define_pdn_grid -name macros -macro -cells {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
