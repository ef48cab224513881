Run 47: the eight-lane derivative's first full pass under the sign-off command
==============================================================================

``make signoff_l8 NUM_CORES=8 SIGNOFF_FLAGS="-j 8"`` ran at e0e278f, the commit of the RTL
freeze, in the working checkout with an empty build folder. It built the layout again from the
sources (synthesis, floorplan, scan, tree, routing, GDS, the repair rounds and the own checks),
ran the structure check on the sources and the netlist, then ``signoff run
signoff/rake_slice_l8.toml`` in both modes, then the own checks of the sources and cases. It
took 2 h 20 min, of which the sign-off command took 1 h 51 min, while a CI run and run 48
shared the machine. The routing check ended 94 min and the DRC draw 111 min after the command
started. The
routed DEF equals run 46's byte for byte (SHA-256 421dffb5d0cc).

The command ended::

   SIGNOFF FAIL rake_slice_l8 (not signed off): 28 passed; failed: record; not applicable:
   frozen, antenna, rebuilt, levels, faults

The one failing class is the record: ``runs/signoff.csv has no row for rake_slice_l8: run once
with --record, and commit it``. A new configuration has no recorded figures until a
``--record`` run, which is left to the derivative's closure, as for the two-lane derivative's
first pass (run 30). Every other check passed in both modes:

========================================  =============================================
figure                                    run 47
========================================  =============================================
setup at SS, 943 ps, worst of both modes  +33.2 ps
hold, worst of both modes                 +9.8 ps at FF, +29.5 ps at SS
clock latency, skew, port skew            299.0 ps at SS, 31.8 ps, 20.0 ps
power on the workload, TT                 244.28 mW: cells 77.08 mW, memories' estimate
                                          167.20 mW
static IR drop                            1.45% VDD, 1.59% VSS (limit 3%)
bench, ``FIGURE block_cycles``            16 of 16 items, 260 over 256 passes
coverage, lines and branches              99.1%, 98.6%
mutants, all and control                  28 of 30 (93.3%), 20 of 20
cells after synthesis, limit 182,000      106,976 (the command allows 1.5 times the limit)
die, core, utilization                    103,493 um2, 101,013 um2, 55.8% routed
DRC                                       0 on 213 of the die's 1,064 windows; 155,202
                                          markers in the 15 rules that stock blocks break
LVS, routing, equivalence, gate sims      pass
========================================  =============================================

The two surviving mutants are 8 (bit 7 of lane 7's read address at ``rake_lane_fetch.sv:94``)
and 24 (the combine buffer's write enable stuck at 1), as in the bench runs beside the layout;
the verification guide gives what is known of each.

The own checks of the make target all passed: cell list (0 off the list), SLVT 5.1%, hold
buffers 3.7% of the cell area, floorplan and pins (227 pins, 0 differ from the table), spare
cells, eight scan chains of 5,050 and 5,051 flops shifting plain and with either clock 3 ns
late, the bypassed lockup latch caught, four-state reset on the netlist and on the sources,
every mutation of those checks caught, the structure check (eight lanes, 27 memories), the
cases against the generator, the four bench runs beyond the twelve, and the latency check
(worst 44 cycles, node set 7, against 290).

Not run: a ``--record`` run, the hand-off views, the library check with the derivative's views,
and a second mutant draw. The flow's own global route overflow of 134 tracks (run 46) is not
judged by the command and stays open.
