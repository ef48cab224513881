Run 29: the two-lane derivative to global placement
===================================================

Run 29 took the derivative ``rake_slice_l2`` (implementation plan, Release 1.6: a two-lane
derivative) from its sources to global placement. The sources are the copy that ``make
l2_src`` writes, release 1.4's RTL with ECO 2's patch and ``LANES`` at 2. Synthesis used
release 1.4's script and settings against the 943 ps functional SDC, and the layout ran the
four-lane flow's stage rules in a build folder of its own (``build/l2/flow``) with the
derivative's settings, floorplan script and pin table from ``l2/flow/``. Every step ran at
eight threads (``NUM_CORES=8``)::

   make l2_synth NUM_CORES=8
   make l2_place NUM_CORES=8
   make l2_place_checks NUM_CORES=8

Synthesis
---------

=====================================  ===========  ============  ==============
figure                                 run 29       plan          requirements
=====================================  ===========  ============  ==============
cells, the eight memories included     36,735       about 43,000  31,000
registers                              13,308       about 14,000
clock gates                            101
cell area without the memories         6,237 um2    about 6,600
area per cell                          0.170 um2    0.154
memories (Liberty, LEF)                8,462 um2,   8,615 um2
                                       8,616 um2
=====================================  ===========  ============  ==============

The netlist holds exactly the eight memories of the plan: two fakeram7_256x256 at
``g_copy[0]``, one fakeregfile_128x64 in each of ``g_lane[0]`` and ``g_lane[1]``, three
fakeram_256x64 (``u_ctx.g_fctx[0]``, ``u_ctx.g_fctx[1]`` and ``u_comb.u_cbuf``) and one
fakeram7_128x64 (``u_ctx.u_uctx``). The registers split by unit as the plan's per-unit counts
expect: 3,723 and 3,665 in the two lanes, 545 in the one bank, and 5,375 in the shared units
(1,895 in the combiner, 1,232 in the ingress and 668 in the update unit).

Release 1.4's netlist, synthesized again in a build of its own for the four-lane digest check
(against 813.8 ps), has 59,257 cells and 22,002 registers: 3,680 a lane, 545 a bank and 6,194
in the shared units. The derivative's lanes and bank match that. Its shared units keep 5,375
registers, since the combiner, context unit, update unit and scheduler each have a part for
every lane (266, 215, 222 and 112 registers fewer), while the ingress, packet receiver, report
sender and long-code generator do not change. The four-lane netlist has 22,522 cells more,
where the plan's per-unit counts give 24,600 for two lanes and a bank.

The count lies 14.6% below the plan's estimate of 43,000 and 18.5% above the requirements'
31,000. The estimate scaled the first four-lane synthesis (68,754 cells at the RTL freeze),
and release 1.4's netlist has 59,257, mostly through release 1.2's clock gates in the lanes'
code trees. Scaled by that ratio (0.862), the estimate gives 37,060 cells, within 1% of the
count. The sign-off configuration's planned size is 62,000 cells, so the netlist uses 59% of
it.

The synthesis report's worst slack is -92.8 ps (TNS -355.6 ps), read with ideal clocks and
wires by fan-out, before any repair. All eight endpoints below zero are lane 1's tree level 7
outputs, the worst ``g_level[7].u_level.out_i[13]`` from ``g_level[6].u_level.start_out``,
behind an inverter that drives 28 loads and takes 180 ps. Synthesis leaves the buffers of 41
such wide nets to the layout, and its own estimate with those buffers gives 936 ps against
the 943 ps clock.

Outline
-------

The outline follows the plan's rule on the derivative's own netlist: a rectangle of 1.4 to 1
that gives macros, cells and taps 50% utilization, with the four-lane block's core-to-die
margins of 1.944 um at the sides and 1.890 um at the bottom and top.

==============================================  ===========================
content                                         area (um2)
==============================================  ===========================
memories (LEF sizes)                            8,615.7
cells after synthesis                           6,237.1
taps, 0.4% of the core as in the four-lane       120
sum                                             14,972.8
core at 50%                                     29,945
core at 1.4:1                                   204.75 x 146.25 um
==============================================  ===========================

Rounded to the nearest whole site (0.054 um) and row (0.270 um), the core is 3,792 sites by
542 rows, 204.768 x 146.340 um (29,965.7 um2), from (1.944, 1.890) to (206.712, 148.230). The
die is 208.656 x 150.120 um, 31,323 um2 and 1.390 to 1, against the plan's estimate of
32,030 um2. The flow placed 4,175 taps (122 um2).

Floorplan and pins
------------------

``l2/flow/floorplan.tcl`` finds each memory by master and instance path and stops unless
exactly one instance matches. It shares the four-lane script's placement rules, keep-outs and
reserved M7 tracks (``flow/macro_rules.tcl`` and ``flow/keep_outs.tcl``).

==============================  ==================  ======  ====================  =====================
memory                          master              orient  lower left (um)       place
==============================  ==================  ======  ====================  =====================
``g_copy[0]...u_buf_ant0``      fakeram7_256x256    MY      1.944, 1.920          west edge, flush south
``g_copy[0]...u_buf_ant1``      fakeram7_256x256    R0      75.168, 1.920         east of the channel
``u_ctx.g_fctx[0]``             fakeram_256x64      R0      127.440, 1.920        south edge
``g_lane[0]...u_tree_mem``      fakeregfile_128x64  R0      167.184, 27.504       lane 0's east end
``g_lane[1]...u_tree_mem``      fakeregfile_128x64  R0      167.184, 89.040       lane 1's east end
``u_ctx.g_fctx[1]``             fakeram_256x64      R0      127.440, 106.224      north edge
``u_ctx.u_uctx``                fakeram7_128x64     R0      163.188, 126.624      north edge
``u_comb.u_cbuf``               fakeram_256x64      R0      189.972, 54.048       east edge, centred
==============================  ==================  ======  ====================  =====================

The sample buffers and the 40 um channel take the west 106.5 um, and the ingress band lies
above them, from 87.9 um to the core's top. The finger context and user context keep the
four-lane gaps of 19 um, which puts the user context over lane 1's tree memory. Both tree
memories therefore stand 4 um (two keep-outs) below the user context and mirrored about the
core's middle, 27.9 um apart, rather than in the middle of their lane bands. The 2 um
keep-out, the 4 um soft strip in front of the pins, the grid and every third M7 track (1,086
of 3,260) follow the four-lane rules.

The pin table ``l2/flow/pin_positions.tsv`` is written by ``l2/flow/pin_table.py`` from the
placed memories of a derivative's DEF and the four-lane table's sides, layers, sizes and bus
order. Each edge's group is centred on the logic that it feeds, one pin every second track of
its layer (0.096 um):

=====  =====  ====  ====================  ========================================
edge   layer  pins  span (um)             centred on
=====  =====  ====  ====================  ========================================
west   M4     36    y 116.412 to 119.772  the ingress band above the sample buffers
north  M5     102   x 166.716 to 176.412  the user context
east   M4     67    y 71.868 to 78.204    the combine buffer
south  M5     22    x 103.308 to 105.324  the core's middle
=====  =====  ====  ====================  ========================================

The first table was written from a floorplan of the synthesized netlist in a scratch session,
since the pin script needs a table. ``make l2_pin_table_check`` writes the table again from
the placed layout and compares, and it was current. The same check fails on a copy of the
table with ``core_clk`` one pin pitch east.

Placement
---------

The placed layout was read at SS with ideal clocks, estimated wires, the scan flops, the
clock gates, the 5% derates and the 28.3 ps setup uncertainty in, as for the four-lane block
(``flow/report_timing.tcl``)::

   g_lane[0].u_lane.u_weight.qi_low[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  882.68  837.98   44.70 (MET)
   g_lane[1].u_lane.u_weight.z_i[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  883.21  826.34   56.88 (MET)
   u_update.s2_dot_q_low[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  875.46  816.72   58.74 (MET)

==========================================  ================  ===========
figure                                      synthesis         placed
==========================================  ================  ===========
setup WNS at SS (943 ps)                    -92.8 ps          +44.7 ps
setup TNS at SS                             -355.6 ps         0
hold WNS at SS                              not read          +40.3 ps
buffers added by placement                                    1,745, and 221 at the ports
utilization (check: 47% to 57%)             49.6%, no taps    54.2%
==========================================  ================  ===========

The worst placed path is lane 0's weight unit, a chain of eight full adders from the
descrambler's prompt register. Placement buffered the tree's wide net (``rebuffer867``, a
BUFx3 for 33 loads), and level 7's ``out_i[13]`` keeps +151.5 ps. The placed slack lies
92 ps above the bar of -47 ps (5% of the period), so nothing in the floorplan, the placement
settings or synthesis was changed, and no RTL change is needed.

=============================================  =================================
figure                                         value
=============================================  =================================
scan flops, chains                             13,302 in 8 chains of 1,662 to 1,663
lockup latches                                 1 (chain 0, smp_clk to core_clk)
port registers of ``smp_ pkt_ rpt_ sym_``       135, 86, 33, 65
spare clusters, second ones                    71, 32 (39 of 54 tiles have room)
spare instances, area                          1,349, 142.9 um2
=============================================  =================================

The plan expected about 70 clusters with about 25 second ones and 1,350 instances.

``make l2_place_checks`` passed. The floorplan check held the placed layout to its
utilization, outline, keep-outs, pins, pin table (227 pins, none differing), orientations,
layers, reserved tracks and, through ``--memories l2/flow/memories.tsv``, the eight memories
by master and instance path. Each of its twelve mutations failed it, the new one among them::

   flow: mutation memory caught: check_floorplan: FAIL: 0 instances of fakeram_256x64 at u_comb.u_cbuf., expected one

The spare check passed every rule on all 54 tiles, and each of its seven mutations failed
it.

.. image:: rake_slice_l2_placed_run29.png
   :width: 480

The picture (``make l2_picture``) shows the two sample buffers at the west edge with the
channel's registers between them, the lanes across the middle and the combiner by the
combine buffer. The north-west corner of the ingress band is mostly empty. The ingress
unit's cells sit in the channel and at its mouth (their median at x 46 um, y 71 um), about
47 um south of the ``smp_`` pins, which the slow sample clock allows.

Not checked here: the clock tree, routing, extraction and the sign-off command (run 30).
