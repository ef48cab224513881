Run 54: the eight-lane derivative with the sample stream to the east pair
=========================================================================

The flow's own global route of runs 46 and 52 overflowed by 134 and 139 tracks, all on
horizontal edges of the band where the east pair's two 256-bit sample words and their address
crossed the die from the ingress. Commit c13e947 replaces the register stage on those words by
the narrower stream that the floorplan allowed (implementation plan, Release 1.8, The east
pair's sample stream): the ingress passes on each word's beats, their slot and the word's
address, 45 wires, and a second word register beside the east pair assembles the words and
writes them in the same cycles as before.

Sources and bench
-----------------

All 21 bench runs of the derivative passed on the new sources. A copy whose east word took
antenna 0's top sample in antenna 1's place failed workload and full_load (``sym_ data
mismatch``), so the east pair's words reach the outputs. Commit ab98997 then started
full_load's block 5 one ``smp_clk`` edge late, so that its second round starts pass 0 on the
other parity of the core cycle, and the run catches mutant 8 (verification guide, Survivors 8
and 24).

Layout
------

``make l8_layout NUM_CORES=4`` built the layout in 14 min 46 s, in the frozen outline,
floorplan, pin table and settings. A fresh clone built it again at eight threads in 10 min 27
s, and the routed DEF came out the same, SHA-256 ca20d0370ac9….

========================================  ==========================  ==========================
figure (the flow's own reports)           run 54                      run 52
========================================  ==========================  ==========================
cells after synthesis, registers          108,269, 40,970             107,431, 40,445
placed WNS at SS                          -7.7 ps                     not read (run 46: -248 ps)
global route overflow                     1 track on 1 edge           139 tracks on 134 edges
detailed route violations                 0                           0
routed setup at SS / hold at FF           +14.7 / +10.2 ps            +12.4 / +7.3 ps
cell area, utilization                    24,352 um2, 55.8%           24,320 um2, 55.8%
SLVT share, hold buffers                  6.5%, 10,528 (3.6%)         3.6%, 11,808 (4.1%)
========================================  ==========================  ==========================

The one edge over capacity is vertical, at x = 37.6 um and y = 220 um, in front of the pins of
the west pair's north antenna-0 buffer, and detailed routing clears it. The band itself is no
longer the hot spot of the congestion picture (``runs/rake_slice_l8_congestion.png``). With the 480
new flops and 16 clock gates the cell area rose by 32 um2, and the wire length fell by 12.7%.

Sign-off
--------

At commit ab98997, ``make signoff_l8 SIGNOFF_FLAGS="--record -j 4" NUM_CORES=4`` ran the
layout's repair rounds again (they start from the router's database each time and gave the
same DEF), the sign-off command with ``--record``, and the own checks of the sources and cases.
It took 101 min 47 s at four threads, beside run 53. The command ended::

   SIGNOFF PASS rake_slice_l8: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The record check is not applicable in a run that writes the record; it wrote the
derivative's 14 figures into ``runs/signoff.csv`` (commit 2b39aaf).

========================================  ==========================  ==========================
figure                                    run 54                      run 52
========================================  ==========================  ==========================
setup at SS, worst of both modes          +14.4 ps, ``scan_in[0]``    +12.2 ps, ``scan_in[0]``
                                          into the sample FIFO        into the sample FIFO
hold at FF                                +10.2 ps, lane 2's tree     +6.6 ps, ``smp_tdata[7]``
                                          position into lane 1's
                                          ``sel_i[7]``
clock latency, skew, port skew (SS)       327.0 ps, 25.9 ps, 14.3 ps  357.4 ps, 36.7 ps, 17.5 ps
power on the workload, TT                 243.90 mW: cells 76.70      244.15 mW: cells 76.94
                                          mW, SRAMs' estimate 167.20  mW, SRAMs' estimate 167.21
                                          mW                          mW
static IR drop                            1.59%                       1.59%
bench, ``FIGURE block_cycles``            260 over 256 passes         260 over 256 passes
coverage, lines and branches              99.1%, 98.6%                99.1%, 98.6%
mutants, all and control                  29 of 30, 20 of 20          28 of 30, 20 of 20
                                          (survivor 24)               (survivors 8 and 24)
cells after synthesis (the command's)     108,242                     107,431
wire length                               1,016,314 um                1,163,617 um
DRC                                       0 on 213 of 1,064 windows;  0 on 213 of 1,064 windows
                                          152,173 markers in 15
                                          stock rules
========================================  ==========================  ==========================

The own checks all passed: the cell list, SLVT 6.5%, hold buffers 3.6%, the floorplan and its
227 pins, spare cells (169 clusters, 3,211 instances), eight scan chains of 5,120 and 5,121
flops shifting plain and with either clock 3 ns late, the bypassed lockup latch and a wrong
length caught, four-state reset on the netlist and the sources, the structure check (eight
lanes, 27 memories), the cases against the generator, the nine bench runs beyond the twelve,
and the latency check (worst 44 cycles, node set 7, against 290).

Hand-off and library
--------------------

``make l8_handoff NUM_CORES=4`` (11 min 56 s, commit d1cac4c) wrote the derivative's 16 views
into ``build/handoff/l8/`` and compared 3,556 port checks with flat timing, every one within
its 10 ps bound; the largest difference through the views is -7.13 ps, hold at ``smp_tvalid``
at SS. ``make library_check NUM_CORES=4`` then read the three blocks' views together (the
four-lane and two-lane views of the layouts of runs 50 and 51): 77 files, four link sessions
with 12 instances, 227 GDS structures defined in more than one file and identical in each, 414
renamed copies compared with no conflict, and 337 structures under one top. It passed.
