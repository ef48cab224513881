Run 14: the clock gates, first layout
=====================================

The release 1.2 RTL (commit 828187b: gated delay lines for tree levels 3 to 6, and gates on
the fetch queue, the sample banks' read hold, the tree memory's words and the combiner's
registers, 124 gates in all) was built to GDS with the release scripts in a scratch worktree,
``make final eco NUM_CORES=8``, and judged with ``signoff run signoff/rake_slice.toml --only
power,slack``. Cell power met the goal at the first try, but the layout needed 2.2 times
run 13's hold buffers.

Power
-----

=========================  ==========  ==========
figure (mW, rounds)        run 13      run 14
=========================  ==========  ==========
power_mw                   139.08      124.51
macro_power_mw             85.85       85.85
cells                      53.23       38.66
clock                      10.08       8.84
sequential                 33.86       20.66
combinational              9.30        9.17
leakage                    1.86        1.86
=========================  ==========  ==========

=================================  ==========  ==========
unit (mW)                          run 13      run 14
=================================  ==========  ==========
tree delay lines, four lanes       14.09       5.59
clock tree buffers                 10.06       8.54
tree, other                        7.15        6.75
fetch                              5.97        3.75
combiner                           3.04        1.25
sample banks                       1.85        0.78
hold buffers                       0.68        1.22
clock gates                        0.02        0.30
=================================  ==========  ==========

The delay lines fell by 60%, against the plan's 68%: a lane's lines still draw 1.39 to 1.41
mW, in their pop and head registers, which are clocked every cycle, and in the selects. The
clock tree fell by 1.5 mW rather than the plan's 3, because the gates' own branches and the
path from the root to the 155 gates are clocked every cycle.

Hold buffers
------------

======================  ============  ============
figure                  run 13        run 14
======================  ============  ============
hold buffers            6,481 (3.9%)  14,421 (8.6%)
 on scan inputs (SI)    1,760         7,215
setup, SS (flow, eco)   +21.5 ps      +34.3 ps
hold, FF (flow, eco)    +9.4 ps       +9.7 ps
setup, SS (sign-off)    +24.9 ps      +40.1 ps
hold, FF (sign-off)     +9.6 ps       +8.4 ps
======================  ============  ============

Of the 7,940 extra hold buffers, 5,455 drive the scan inputs of flops, 3,418 of them in the
delay lines' groups and 1,254 in the fetch queue's entries. The chains were stitched by
location alone, so a gated flop's scan neighbours were mostly free flops, or flops of other
gates, a few microns away. The tree builder balances a gate's branch against the free ones
only coarsely, and a scan link (a flop's output straight into the next one's scan input) has
no logic delay to absorb the difference at FF in the shift mode, where every gate is open.
The chains' clock spread was 22 ps, as before, so the skew came from the branch structure,
not from a worse tree.

Fix: ``flow/hooks/scan_stitch.tcl`` now puts each gate's flops into the order at once, where
the serpentine meets the first of them, so a chain crosses between a gate's branch and the
rest only twice for each gate (commit 9868693). On the same RTL this gave 6,287 hold buffers
(4.1%), and the routed cell area fell from 13,628 to 12,958 um2. Run 15 is the whole sign-off
run of that layout.

Not run here: every other sign-off check, the own checks and the scan shift simulation. The
layout is not kept.
