Run 51: the two-lane derivative of the mended RTL under the release bars
========================================================================

``make l2_layout NUM_CORES=4`` built the derivative from the mended sources at commit a25979d,
with an empty build folder on a new machine, in its released outline, floorplan, pin table,
settings and via prefix. Its flow's own timing of the final layout was +44.3 ps setup at SS and
+6.3 ps hold at FF, the same figures as the build from which ``runs/signoff.csv`` was recorded
at ``NUM_CORES=8`` (commit 0b9c5c0). The global route had no overflow and the detailed route
no violation.

``make signoff_l2 SIGNOFF_FLAGS="--release -j 8" NUM_CORES=8`` then ran the sign-off command
on that layout under the release bars, and the own checks of the layout, sources and cases. It
took 16 min 40 s. The routed DEF has the SHA-256 b1ba2813396d…, and every recorded figure
equals the record (16 of 16)::

   SIGNOFF PASS rake_slice_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================  ==============================  ==============================
figure                            run 51                          release 1.7 (release run 43)
================================  ==============================  ==============================
setup at SS, worst of both modes  +49.7 ps, in the update unit    +38.4 ps
                                  (``s2_square_low`` to
                                  ``s3_early``)
hold at FF                        +6.8 ps, ``smp_tuser[0]`` into  +10.6 ps, ``smp_tdata`` into
                                  the sample FIFO                 the sample FIFO
power on the workload, TT         68.59 mW: cells 21.44 mW,       68.82 mW: cells 21.67 mW,
                                  SRAMs' estimate 47.15 mW        SRAMs' estimate 47.15 mW
static IR drop, worse rail        1.46%                           1.45%
clock latency, skew at SS         223.2 ps, 14.7 ps               not compared
coverage, lines and branches      99.6%, 99.1%                    99.6%, 99.1%
mutants, all and control          29 of 30, 20 of 20              29 of 30, 20 of 20
                                  (survivor 21)                   (survivor 21)
bench, ``FIGURE block_cycles``    16 of 16 items, 260             260
cells after synthesis             36,878 (13,339 registers)       36,727
cell area, utilization            8,120 um2, 56.3%                8,062 um2, 56.1%
wire length                       258,024 um                      not compared
SLVT, hold buffers                2.2%, 4.5% (4,150)              2.8%, 4.4% (4,017)
DRC                               0 on 68 of 336 windows;         0
                                  45,129 markers in 13 stock
                                  rules
================================  ==============================  ==============================

The own checks all passed: the cell list, SLVT and hold buffers above, the floorplan and its
227 pins against the derivative's pin table, the spare cell rules (1,425 spare instances),
eight scan chains of 1,666 and 1,667 flops shifting plain and with either clock 3 ns late, the
bypassed lockup latch caught, four-state reset on the sources and the netlist, every mutation
of those checks caught, the latency check (worst 46 cycles, node set 9, against 290), the
structure check of the sources and netlist (two lanes, eight memories), the cases against the
generator and the eight bench runs beyond the twelve.

Hold at FF is 3.8 ps lower than release 1.7's, still at an ``smp_`` input into the sample
FIFO.

``make l2_handoff NUM_CORES=4`` then rebuilt the layout, since a picture step at another
thread count had renewed the floorplan and placement stamps, and the routed DEF came out equal
to the signed-off one (b1ba2813396d…). It wrote the 16 views into ``build/handoff/l2/`` and
compared 3,556 port checks with flat timing, the largest difference through the views -4.46 ps
at ``pkt_tvalid`` (FF hold). ``make library_check`` read these views with the four-lane
block's of run 50 and passed: 67 files, 4 of 4 link sessions, 284 GDS structures merged under
one top with none renamed. ``make library_check_faults`` caught every planted fault.

Not run: a second mutant draw and other DRC draws.
