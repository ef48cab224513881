10: release 1.0
===============

What ran
--------

A fresh clone of commit 8f32592, with an empty build folder, an empty ``HOME`` and a bare
environment, ran at 8 threads:

1. ``make signoff SIGNOFF_FLAGS=--release``: synthesis, floorplan, placement, clock tree,
   routing, the final database and GDS, the ECO's two rounds, the feed points, the whole
   ``signoff run signoff/rake_slice.toml --release`` and the project's own checks, in one
   pass of 19 minutes 22 seconds.
2. ``make handoff``: the hand-off views, the top-level SDCs and their checks (5 minutes 52
   seconds).
3. ``make timing_record``: the worst paths and clock arrivals below, timed with the sign-off
   run's parasitics (8 seconds).
4. ``make check_floorplan_mutations check_layout_mutations``: every rule of the floorplan and
   cell checks broken once on a copy of the layout.

The first try, at commit b5a0b81 with ``SIGNOFF_FLAGS="--release --record"``, built the
layout and stopped at the sign-off command with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``. A release run compares its figures
with ``runs/signoff.csv`` and cannot rewrite it, so the release run takes ``--release`` alone
(commit 8f32592 says so in ``flow/flow.mk``). ``runs/signoff.csv`` is still the one that run
09 wrote, and the record check found all 16 figures within 2% of it.

The RTL is that of commit 56c8a1b, unchanged since run 09. The routed DEF is byte for byte
the one that the build in the working checkout made from commit b5a0b81, and the two GDS
files differ only in the date stamps of their library and structure records.

Result
------

::

    PASS  slack        45 of 45 items passed
    PASS  ir           drop/VDD 2.0723 %, drop/VSS 2.1321 % (at most 3)
    PASS  coverage     lines 99.6 %, branches 99.1 %
    PASS  mutants      29 of 30 caught (2 others proved equivalent); control 20 of 20
                       caught (1 others proved equivalent)
    PASS  goals        bench_block_cycles 260 (at most 260); die_area_um2 53909 (at most 56100)
    PASS  drc          3 of 3 items passed (the deck ran on 112 of the die's 560 windows)
    PASS  lvs          7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's ``release`` field is true, and ``signoff/pending`` is empty.

=========================  =============  =============
figure                     run 09         run 10
=========================  =============  =============
cells (synthesis)          69,130         69,130
setup, worst (SS)          +29.9 ps       +29.9 ps
hold, worst (FF)           +9.7 ps        +9.7 ps
static drop, VDD / VSS     2.07% / 2.13%  2.07% / 2.13%
cell area                  13,537 um2     13,537 um2
die area (goal 56,100)     53,909 um2     53,909 um2
mutants, all / control     28 / 20        29 / 20
=========================  =============  =============

The layout did not change from run 09. Mutant 23 was proved equivalent this time and
survived in run 09, and packet_phases gained one query for the second draw (see below).

The project's own checks
------------------------

All pass on this layout:

- cell list: 0 instances off the list, SLVT 3.7% of logic cells; hold buffers 5,870 (3.5% of
  the cell area)
- floorplan: die 273.888 x 196.830 um, 1.391 to 1; utilization 52.0% at the floorplan, 56.0%
  placed (limits 47 to 57%), 57.4% routed (limit 80%); 1,426 of 1,426 reserved M7 tracks
  obstructed; eight chains of 2,730 and 2,731 flops with one lockup latch
- latency 47 cycles (limit 290), four-state reset (every control output known from cycle 3)
- scan shift through all eight chains with the clocks in phase and with either clock 3 ns
  late; with the lockup latch bypassed, chain 0 measures 2,729 flops with 1,399 of 2,797 bits
  wrong, as it must
- the nine floorplan mutations and eight cell and chain mutations each fail their check
  (among them ``utilization 46.3% is outside the limits`` and ``aspect 1.447 is not 1.4
  within 0.02``)
- hand-off: views against flat timing at 11 ports within 5.4 ps (the SS hold at
  ``pkt_tvalid``, -5.36 ps); the top-level SDCs' port delays within 0.03 ps of the block's,
  their SS setup and FF hold slacks within 0.8 ps and 2.5 ps of flat timing

Worst paths at SS
-----------------

``make timing_record`` times the layout with the sign-off run's parasitics: worst setup
29.47 ps against sign-off's 29.85 ps, worst hold 9.665 ps against 9.669 ps. Cell stages count
each cell's delay with its load, and wires the nets' own RC delay. Skew is the capture
clock's early arrival minus the launch clock's late arrival, after the reconvergence credit.

===  =======================================  ===============================  =====  ===========  =====  =====
#    endpoint                                 start                            slack  cells (ps)   wires  skew
===  =======================================  ===============================  =====  ===========  =====  =====
1    ``u_update.s3_early[19]``                ``u_update.s2_square_low[0]``    29.5   24 in 842.6  2.0    -5.0
2    ``g_lane[3]`` tree level 4 ``line[11]``  level 3 ``out_i[0]``             34.4   17 in 814.4  1.2    -29.3
3    ``g_lane[1]`` tree level 4 ``line[11]``  level 4 ``line[168]``            36.1   17 in 822.0  2.0    -30.4
4    ``g_lane[0].u_lane.u_weight.z_i[18]``    ``u_weight.ii_high[3]``          36.3   20 in 835.5  1.7    -6.8
5    ``u_update.s3_late[19]``                 ``u_update.s2_square_low[30]``   37.5   27 in 844.3  2.5    -6.9
===  =======================================  ===============================  =====  ===========  =====  =====

::

    292.79 ^ u_update.s2_square_low[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    391.79 v u_update.s2_square_low[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    454.46 ^ _080529_/CON (FAx1_ASAP7_75t_L)
    760.04 v _108991_/CON (FAx1_ASAP7_75t_R)
   1137.38   data arrival time
   1196.14 ^ u_update.s3_early[19]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
    -28.30   clock uncertainty
     34.57   clock reconvergence pessimism
    -35.56   library setup time
     29.47   slack (MET)

====================  =====  ================================  =================================  =========================
group                 slack  endpoint                          start                              most of the delay
====================  =====  ================================  =================================  =========================
register to register  29.5   ``u_update.s3_early[19]``         ``u_update.s2_square_low[0]``      24 cell stages, 842.6 ps
macro to register     529.4  ``g_copy[1].u_bank.hold[488]``    sample buffer ``g_copy[1]``        macro clock-to-output,
                                                               antenna 1                          239.8 ps
register to macro     472.9  sample buffer ``g_copy[0]``       ``u_ingress.wr_data_ant1[145]``    3 cell stages, 291.4 ps
                             antenna 1 ``wd_in[145]``                                             (a hold buffer 136.7 ps)
input to register     39.6   ``u_fifo.entries[2][4]`` (SI)     ``scan_in[0]``                     the 470 ps port budget
register to output    39.0   ``scan_out[3]``                   ``u_ingress.wr_data_ant0[204]``    the 470 ps port budget,
                                                                                                  8 cell stages 334.5 ps
====================  =====  ================================  =================================  =========================

Without the scan ports, the worst input path ends at ``u_comb.sym_tlast`` from ``sym_tready``
(43.6 ps, budget 515 ps) and the worst output path is ``sym_tvalid`` (159.9 ps).

Hold at FF and the clock tree
-----------------------------

The five worst hold endpoints are 9.7 and 9.7 ps at ``u_ingress.u_fifo.entries[1][23]`` and
``entries[0][23]`` from ``smp_tdata[23]``, 10.1 ps at ``entries[3][23]``, 10.2 ps at
``u_update.s1_r_i[6]`` (scan input, from ``s1_est_i[3]``) and 10.6 ps at a lane 3 tree
register's scan input. None of the 5,870 hold buffers sits on an SRAM output, since the
memories' clock-to-output of about 240 ps covers hold there. 1,231 drive SRAM inputs, 1,082
of them the sample buffers'.

========  ======  =========  ===============  =====  =====  ===================================  =========
clock     corner  registers  insertion (ps)   mean   skew   latest macro clock pin               vs. mean
========  ======  =========  ===============  =====  =====  ===================================  =========
core_clk  SS      21,696     269.1 to 288.3   277.8  19.2   lane 3 tree memory ``rclk``, 296.0   +18.2
core_clk  FF      21,696     165.2 to 181.3   173.6  16.1   sample buffer ``g_copy[1]`` ant0,    +13.1
                                                            186.7
smp_clk   SS      151        178.7 to 183.2   182.0  4.5    none on this clock
smp_clk   FF      151        110.1 to 115.3   114.0  5.1    none on this clock
========  ======  =========  ===============  =====  =====  ===================================  =========

An arrival is midway between the early and late edge. The 18 macro clock pins of core_clk
lie between 286.3 and 296.0 ps at SS. The earlier reading of 248 to 316 ps (68 ps) is the
derated window: the earliest early register edge at 249.7 ps to the latest late macro edge at
317.9 ps, at the sample buffer ``g_copy[1].u_bank.u_buf_ant0``.

What limits setup
-----------------

Logic depth. On the five worst paths the cells take 814 to 844 ps of the 943 ps period and
the wires' own delay at most 2.5 ps, and none starts at a macro. All five are ripple-carry
chains of full adders: the update unit's squares into ``s3_early`` and ``s3_late``, a lane's
weight unit, and the tree adders between levels 3 and 4. After the reconvergence credit the
clock costs 5 to 7 ps on paths 1, 4 and 5, and about 30 ps on paths 2 and 3, whose launch and
capture flops part just below the root. The derates take 44 to 58 ps on every path and the
uncertainty 28.3 ps. The macros' paths have over 470 ps to spare, and the port paths are set
by their budgets.

The first thing to try is to give the full adders and majority cells of the worst chains
their SLVT flavor. SLVT is at 3.7% of the logic cells against a limit of 32%, and a flavor
swap keeps footprint and routing, so only the GDS changes. In a scratch session, not kept,
113 such cells on the 20 worst paths of each group were swapped: the worst register to
register slack rose from 29.5 to 47.6 ps, and the worst endpoint became the ``scan_out[3]``
port path (39.0 ps, set by its budget). Hold at FF, leakage and a sign-off run were not
repeated on it. Clocking the level 3 and level 4 registers of a lane from one branch would
give paths 2 and 3 up to 22 ps more, at the cost of a new tree and routing.

Other draws
-----------

The sign-off command's DRC deck runs on 112 of the die's 560 windows of 10 um in each draw;
the release run used the default draw. Draws 2, 3, 4 and 5 (``signoff run ... --only drc
--seed N``) ran on the same layout and each passed 3 of 3 items. The draws can overlap, and
the number of distinct windows that the five covered together was not counted.

The second mutant draw (``--only design,bench,coverage,mutants --seed 2``) ran on the same RTL
and runs: 26 of 30 and 18 of 20, with survivors 0, 20, 21, 24, 91 and 108, each listed with
its reason in the verification guide. packet_phases now catches 104, which survived that draw
before.

Not run or not checked
----------------------

- The TT corner and the scan shift mode are not in the timing record.
- The scan checks simulate shifting only, with an ideal tree inside each clock domain.
- The hand-off views and top-level SDCs are checked at 11 ports against flat timing, not at
  a real top. The top SDCs' outputs are optimistic in setup at FF and in hold at SS by the
  clock's change in arrival between the corners (see the integration notes).
