Run 15: release 1.2's layout, whole sign-off
============================================

The working build of commit 9868693 (the release 1.2 RTL, with each gate's flops kept
together on the scan chains) ran ``make signoff NUM_CORES=8`` in one pass of 25 minutes. The
layout came from the release scripts, but ``make eco`` had already run once on it before
``make signoff`` ran it again, and the repair round then started from the repaired database.
So this layout had two repair rounds (29 more hold buffers than one round gives), where a
clean build has one. Commit cb7d127 makes the round start from the router's database, and run
16 is the layout with one round.

The verdict line::

   SIGNOFF FAIL rake_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Only ``record`` failed, on the figures that the change was meant to move: ``cell_power_mw`` is
new to ``runs/signoff.csv``, and power (124.45 against 136.91 mW), cell area (12,960 against
13,536 um2), cells after synthesis (59,521 against 69,130) and wire length (474,180 against
484,470 um) are more than 2% below release 1.0's record. The goals check passed, with
``cell_power_mw`` at 38.615 (at most 46.8). Every own check passed: the cell list, the
floorplan rules and chains, the scan shift plain and with either clock 3 ns late, the
bypassed lockup latch caught (1,405 of 2,816 bits wrong), the four-state reset check and the
latency check. Run 16 renewed the record on the same layout.

Power
-----

=========================  ==========  ==========
figure (mW, rounds)        run 13      run 15
=========================  ==========  ==========
power_mw                   139.08      124.45
macro_power_mw             85.85       85.84
cells                      53.23       38.61
clock                      10.08       9.40
sequential                 33.86       20.68
combinational              9.30        8.54
leakage                    1.86        1.86
=========================  ==========  ==========

=====================================  ==========  ==========
unit (mW)                              run 13      run 15
=====================================  ==========  ==========
tree delay lines, four lanes           14.09       5.64
clock tree buffers                     10.06       9.05
tree, other                            7.15        6.69
fetch                                  5.97        3.80
combiner                               3.04        1.25
weights                                2.68        2.74
correlators                            2.66        2.63
sample banks                           1.85        0.79
code select                            1.68        1.71
lane control                           0.73        0.74
hold buffers                           0.68        0.62
update unit                            0.58        0.58
context unit                           0.47        0.48
report sender, packet receiver         0.73        0.73
long code                              0.36        0.36
clock gates                            0.02        0.35
other (ports, ingress, scheduler)      0.48        0.48
cells                                  53.23       38.61
=====================================  ==========  ==========

The cells draw 27.5% less than in run 13, and 29.9% less than release 1.1's 55.1 mW. The
clock tree's share is larger than in run 14 (9.05 against 8.54 mW), since keeping each gate's
flops together on the chains changed the placement that the tree was built on.

Timing and layout
-----------------

==============================  ============  ============
figure                          run 13        run 15
==============================  ============  ============
setup slack, SS (sign-off)      +24.9 ps      +25.7 ps
hold slack, FF (sign-off)       +9.6 ps       +10.3 ps
clock skew, slew                19.1, 31.2    23.1, 28.0
static drop                     2.16%         1.97%
cells after synthesis           69,156        59,521
registers                       21,898        22,002
clock gates                     31            155
cell area                       13,609 um2    12,960 um2
placed utilization              56.0%         54.5%
hold buffers                    6,481 (3.9%)  6,316 (4.1%)
scan chains                     2,736-2,737   2,749-2,750
wire length                     488,589 um    474,180 um
coverage, lines and branches    99.6%, 99.1%  99.6%, 99.1%
mutants, all and control        28/30, 20/20  29/30, 20/20
==============================  ============  ============

The one mutant survivor is 22 (the combine buffer's write enable stuck at 1), as in release
1.0. Placed utilization is that of the placement check, hold buffers those of
``scripts/check_cells.py``. The outline is release 1.1's.
