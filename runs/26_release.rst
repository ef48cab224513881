Run 26: release 1.4
===================

Release 1.4 is commit 867dd31. One fresh clone of that commit, with an empty build folder, an
empty ``HOME`` and a bare environment (``env -i`` with only ``PATH``), ran::

   make signoff SIGNOFF_FLAGS=--release NUM_CORES=8

in one pass of 43 minutes, then ``make handoff NUM_CORES=8`` in the same clone. The sign-off
target builds the layout from RTL with its spare cells and repair round, signs off
``rake_slice`` and then ``rake_slice_1228`` on that layout, and runs the project's own checks.
It exited 0::

   SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rake_slice_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports have ``release: true``, and ``signoff/pending`` is empty. The record check
compared every recorded figure with ``runs/signoff.csv`` from run 25 (15 figures of
``rake_slice`` and 14 of ``rake_slice_1228``), each equal. The routed DEF is byte for byte the
one of run 25 (SHA-256 3f21655746cf4912). Every own check passed: the cell list (0 off the
list, SLVT 6.6%, hold buffers 3.4%), the floorplan rules with all 227 pins at their table's
positions, the spare check (114 clusters, 44 second ones, 2,166 instances, every input tied and
every output open) on the placed and routed layouts, the chains (2,749 to 2,750 flops), the
scan shift plain and with either clock 3 ns late, the bypassed lockup latch caught, the
four-state reset check and the latency check at both grades (47 cycles).

=============================================  ==============  ==============
figure                                         1.06 GHz        1.2288 GHz
=============================================  ==============  ==============
setup slack at SS, both modes                  +80.7 ps        +14.5 ps
hold slack at FF, both modes                   +9.8 ps         +9.8 ps
power on the workload's rounds, TT             124.89 mW       137.88 mW
cells (``power_mw - macro_power_mw``)          39.04 mW        43.88 mW
static drop, worst rail                        1.85%           2.08%
``FIGURE block_cycles``                        260             260
coverage, lines and branches                   99.6%, 99.1%    99.6%, 99.1%
mutants, all and control                       29/30, 20/20    29/30, 20/20
=============================================  ==============  ==============

The goal ``cell_power_mw`` of the 1.06 GHz grade reads 39.045 mW against 46.8. The layout has
59,243 cells after synthesis, 13,186 um2 of cells after routing and the die of 53,909 um2.

``make handoff`` then passed in the same clone (10 minutes): 5,248 port checks compared with
flat timing, 20 views. The views' ``minimum_period`` arc of ``core_clk`` is 788.2 ps at 1.06 GHz
and 784.3 ps at 1.2288 GHz (SS). ``core_clk``'s clock tree paths are 247.7 to 298.9 ps at SS and
153.9 to 186.1 ps at FF, and ``smp_clk``'s 233.4 to 248.9 ps and 148.1 to 157.4 ps. The reset
ports and ``scan_in[0]`` end on bounds that ignore clock latency, and read up to 282.1 ps
optimistic through the views (``core_rst_n`` at SS), which the check allows up to the longest
clock tree path, 308.6 ps.
