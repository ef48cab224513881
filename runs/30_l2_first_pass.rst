Run 30: the derivative's first full pass
========================================

Run 30 took run 29's placement of ``rake_slice_l2`` through the clock tree, routing, fill and
GDS, and then through the three repair rounds on the routed database that ``make eco`` runs
for the four-lane block (functional, shift, and a functional round that recovers setup by
sizing). It used the four-lane block's clock tree, routing and repair settings
(``flow/closing.mk`` and its hooks) unchanged, at eight threads::

   make l2_final NUM_CORES=8
   make l2_eco NUM_CORES=8
   make l2_checks l2_check_mutations l2_congestion l2_power_sources NUM_CORES=8
   make l2_paths l2_quick

``make l2_layout`` runs the first three lines in one. The layout took three minutes from the
synthesized netlist to the repaired GDS, and ``make signoff_l2`` rebuilt it in another build folder byte for byte (SHA-256 of the DEF 5b4598b6b0a6)
before the sign-off command's whole run (below).

Layout
------

The clock tree stage took the ten memory clock pins off the tree and hung each on a BUFx8 of
its own within 13.2 um of a leaf buffer, and joined the 71 spare flops to the register tree.
It measured the sample tree 108.5 ps ahead of the core tree at SS and added three BUFx4 at
the ``smp_clk`` port, which left it 52.7 ps ahead. The repair after the tree found no setup
miss and put in 2,715 hold buffers, and the repair after global routing 1,053 more.

Global routing ended with no overflow on any layer, 13.8% of the resources used and 340,835
um of wire. Detailed routing went from 2,164 violations in its first pass to none in its
sixth, with 257,834 um of wire. The repair rounds read:

========================  ==========  =========  ============  ==========
pass                      setup (ps)  hold (ps)  hold buffers  rerouted
========================  ==========  =========  ============  ==========
functional, after         +32.7       +8.2       20            16 nets
shift, after              (10 ns)     +10.8      186           19 nets
recovery, after           +32.7       +8.2       0             0 nets
========================  ==========  =========  ============  ==========

The router ended each round with no violation. The rounds read both corners in one session,
while the table below reads one corner a session. Its second column is release 1.4's layout
as a build of its own rebuilt it for the digest check (run 25's layout byte for byte), with the
same reports. Setup there is read at 813.8 ps, the period it closes against, so only the
sign-off command's figures at 943 ps are given for it.

=================================================  ============  ===============
figure                                             run 30        release 1.4
=================================================  ============  ===============
placed setup at SS, ideal clocks (943 ps)          +44.7 ps
after the tree's repair, setup and hold            +21.8, +10.0
routed setup at SS, 943 ps, own extraction         +32.5 ps
routed hold at SS and FF, own extraction           +26.2, +6.6   +29.4, +10.1
sign-off setup at SS and hold at FF, 943 ps        +36.5, +7.3   +80.7, +9.8
global route, resources used and overflow          13.8%, 0      15.5%, 0
detailed route violations                          0             0
routed wire                                        257,834 um    489,636 um
cell area after routing                            8,076 um2     13,186 um2
routed utilization (check: at most 80%)            56.1%         56.7%
SLVT instances (limit 32%)                         2.0% (894)    6.6% (4,755)
hold buffers, share of cell area (limit 10%)       4.4% (3,974)  3.4% (5,388)
core_clk insertion at SS, spread                   250.1, 14.8   296.9, 21.5
memory clock pins at SS, mean                      270.9 ps      319.7 ps
worst clock pin slew at SS                         38.4 ps       37.7 ps
=================================================  ============  ===============

The release 1.4 sign-off figures are release run 26's. The derivative's setup at 943 ps is
smaller than the four-lane block's because it was synthesized against 943 ps, not 813.8 ps,
so its adders are sized for the slower clock, with a third of the SLVT share. Its tree is
47 ps shorter on a die 42% smaller.

Worst paths
-----------

``make l2_paths`` groups by unit every endpoint with less than 60 ps of slack, on the flow's
own extraction of the routed layout at 943 ps:

===========================================  =========  ==========================================
class (setup at SS)                          worst ps   worst endpoint
===========================================  =========  ==========================================
input ``sym_tready``                         +32.5      ``u_comb.sym_tdata[19]``
input ``scan_in[0]``                         +40.2      ``u_ingress.u_fifo.entries[1][29]``, SI
lane descrambler to weight unit              +41.8      ``g_lane[0].u_lane.u_weight.qi_low[12]``
update unit                                  +50.5      ``u_update.s3_early[19]``
lane weight unit                             +53.4      ``g_lane[0].u_lane.u_weight.z_i[18]``
===========================================  =========  ==========================================

Only 21 endpoints have less than 60 ps of setup slack, and none fails. At FF the least hold slack
is +6.6 ps, from ``smp_tdata[3]`` into a sample FIFO entry, then +7.8 ps inside the update
unit and +10.2 ps from ``smp_tuser[0]``.

Sign-off command
----------------

The whole run was ``make signoff_l2 NUM_CORES=8`` at commit b5e52ae in the working build (17
minutes): the layout again from the synthesized netlist, which came out as above, its own
checks, the structure check, ``signoff run signoff/rake_slice_l2.toml`` in both modes, then the
cases check, the two bench runs beyond the twelve, the latency check and the four-state reset
check on the derivative's sources. Every own check passed. The sign-off command judged::

   SIGNOFF FAIL rake_slice_l2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for rake_slice_l2: run once with --record, and commit it

==============  ======  ===================================================================
class           result  what failed or what it measured
==============  ======  ===================================================================
record          FAIL    no row for ``rake_slice_l2`` in ``runs/signoff.csv``: a new
                        configuration's first run
timing          pass    slack, corners, clocks, constrained, exceptions, sdc: setup +36.5 ps
                        at SS, hold +7.3 ps at FF, shift hold +10.7 ps at FF; latency
                        250.5 ps, skew 17.0 ps, port registers 6.2 ps from the mean
function        pass    bench (12 runs, ``FIGURE block_cycles 260``), coverage (99.6% lines,
                        99.1% branches), mutants (29 of 30, 20 of 20; survivor 21), gatesim
                        (24 of 24), equiv, rtl, design, goals
layout          pass    drc (68 of 336 windows, 0 judged markers), lvs, routing, grid,
                        placement, size, macros, parasitics, electrical, structure
power           pass    68.71 mW in all, 47.15 mW of it the SRAMs' estimate, so 21.57 mW in
                        the cells, from 34,400 ns to the workload's end; static drop 1.36%
crossings       pass    the FIFO's pointers and data and the resets, as for the four-lane block
==============  ======  ===================================================================

``signoff run signoff/rake_slice_l2.toml --record`` then ran on the same layout at commit d417f00
(9 minutes) and wrote the derivative's 14 figures into ``runs/signoff.csv``::

   SIGNOFF PASS rake_slice_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_block_cycles=260 synth_cells=36727 die_area_um2=31323 core_area_um2=29966 cell_area_um2=8075.9 wire_length_um=2.5805e+05 power_mw=68.713 period_ns=0.943 setup_slack_ns=0.036506 hold_slack_ns=0.007261 timed_endpoints=55511 exceptions=11 excepted_endpoints=110 max_delays_ns=0.943

The worst setup path in the sign-off's report is ``scan_in[0]`` into the sample FIFO's entry at
the head of chain 0 (+37.7 ps), as at the four-lane block's fast grade, and the worst hold
path ``smp_tdata`` into a FIFO entry. The derivative has no power or outline goal yet, so the
power figure is judged by nothing. The plan's Release 1.6 section records the RTL freeze from
this run: the frozen netlist's area at the floorplan and the die that 50% gives it.

Own checks
----------

Every own check of the routed layout passed, and each of its faults was caught:

====================================  ================================================  =============================
check                                 result                                            faults caught
====================================  ================================================  =============================
cells (``check_cells.py``)            0 off the approved list, SLVT 2.0%, hold 4.4%     barred cell, SLVT flop, hold
floorplan and pins                    227 pins as in the table, 8 memories as listed    those of run 29
chains and lockup latches             8 traced, 1,662 to 1,663 flops, 1 lockup latch    5 chain mutations
spare cells                           71 clusters on 54 tiles, every rule               those of run 29
scan shift (``check_scan.sh --def``)  8 chains shift, plain and either clock 3 ns late  bypassed lockup, wrong length
four-state reset (``--def``)          every control output known from cycle 3           no reset, unknown input
====================================  ================================================  =============================

The bypassed lockup latch left 864 of 1,729 bits wrong on chain 0 with ``smp_clk`` 3 ns
ahead, and chain 3 listed one flop long measured 1,663 with 875 bits wrong. As for the
four-lane layout, the reset check does not judge ``scan_out``.

Pictures and feed points
------------------------

.. image:: rake_slice_l2_routed_run30.png
   :width: 480

.. image:: rake_slice_l2_congestion_run30.png
   :width: 480

The congestion picture (``make l2_congestion``) routes the tree stage's layout again in the
picture tool, with the flow's layers and its 0.25 adjustment, since that tool cannot read the
layout tool's database. Its route used 13.5% of the resources with no overflow, near the
flow's 13.8%. The channel between the sample buffers is the busiest region, where the
256-bit read buses meet the read registers. The memories show full, since their views
obstruct M1 to M4.

``make l2_power_sources`` placed the SoC's 40 um bump lattice on the derivative's M9 straps,
20 points for VDD and 15 for VSS, in ``signoff/rake_slice_l2.power.toml``, which the
configuration now includes.

Not checked
-----------

The hand-off views were not written for the derivative, and the second mutant draw
(``--seed 2``) was not run on its sources. The DRC draw covered 68 of the die's 336 windows.
