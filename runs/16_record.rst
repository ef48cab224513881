Run 16: release 1.2's layout with one repair round, and the record
==================================================================

After commit cb7d127, which makes the repair round start from the router's own database,
the working build of that commit was laid out again from the floorplan (the make files are
inputs of the floorplan stage) and ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in
one pass of 23 minutes. The RTL and scripts are those of run 15, so the layout is the one a
clean checkout gives, with one repair round.

The verdict line::

   SIGNOFF PASS rake_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote release 1.2's figures into ``runs/signoff.csv`` (commit b2d4db0), among them
``cell_power_mw`` 38.6101. Every own check passed: the cell list (0 off the list, SLVT 3.2%,
hold buffers 4.1%), the floorplan rules and the chains (2,749 to 2,750 flops), the latency
check (47 cycles at node set 9), the four-state reset check, the scan shift plain and with
either clock 3 ns late, and the bypassed lockup latch caught.

============================  ============  ============  ============
figure                        run 13        run 15        run 16
============================  ============  ============  ============
cells (mW, rounds)            53.23         38.61         38.61
power_mw                      139.08        124.45        124.45
setup slack, SS               +24.9 ps      +25.7 ps      +23.4 ps
hold slack, FF                +9.6 ps       +10.3 ps      +10.3 ps
hold buffers                  6,481 (3.9%)  6,316 (4.1%)  6,287 (4.1%)
cell area                     13,609 um2    12,960 um2    12,958 um2
static drop                   2.16%         1.97%         1.97%
wire length                   488,589 um    474,180 um    474,160 um
clock skew, latency (SS)      19.1, 287 ps  23.1, 285 ps  23.1, 285 ps
mutants, all and control      28/30, 20/20  29/30, 20/20  29/30, 20/20
coverage, lines, branches     99.6, 99.1%   99.6, 99.1%   99.6, 99.1%
============================  ============  ============  ============

The breakdown by unit is that of run 15 within 0.01 mW a unit; the README and the
implementation plan give it. The second repair round of run 15 had added 29 hold buffers
and moved setup by 2.3 ps, and nothing else of note.

The south edge's pins (clocks, resets, test and scan) lie 36.0 um further west than in
release 1.1, and the east edge's ``sym_`` pins 2.112 um further north. The pin script places
each group within its edge's range by the cells that it connects to, and release 1.1 kept
release 1.0's layout. The integration notes say so.

Release 1.1 on the same window
------------------------------

For the side-by-side breakdown, the sign-off command's power check ran alone on release
1.1's routed layout (the ECO's DEF and GDS from the working build), in a scratch worktree of
commit 8fb093e whose ECO limits got the locked window (``from_ns = 34400``, not committed):
``signoff run signoff/rake_slice_eco1.toml --only power``. It gave power_mw 140.93,
macro_power_mw 85.85 and 55.08 mW of cells, which is the request's 55.1 mW, with clock 11.80,
sequential 33.94, combinational 9.35 and leakage 1.86 mW. ``scripts/power_breakdown.py`` then
summed its instances with release 1.1's DEF.
