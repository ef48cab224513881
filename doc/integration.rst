Integration notes
=================

These notes are for the SoC team that places six slices, one per sector-carrier. The ports
and their protocols are in the interface specification, the function in the slice
specification, and sizes and the floorplan in the implementation plan.

Release 1.8 (layouts of the mended RTL)
---------------------------------------

Release 1.8 mends two defects of the RTL that the blocks share (release notes) and lays out the
four-lane block and the two-lane derivative again from the mended sources. Each keeps its
released outline, pin table, reserved M7 tracks and supply feed points, and its views keep
their names. For the top this changes:

- Function. Setups that wait for the first round after a reset are applied before pass 0
  reads their entries, so after either reset you can set every user up again for the block of
  resumption, user 0 and its fingers included, and none is reported late. After a sample
  reset, name no block earlier than a packet still waiting from before the report (see Clocks
  and resets): a setup queued behind a packet for a later block waits for it and is late. The
  soft-symbol headers carry the right cell block when a frame marker comes off the 150-block grid.
- Pins and outline. None changes. The floorplan check holds every pin to the block's pin
  table, and ``pin_order.tcl`` is written from the routed DEF as before.
- Timing views and top SDCs. The layouts were placed and routed again, so every view and top
  SDC is new, and you must re-time the blocks' ports at the top. The hand-off check compared
  5,328 port checks of the four-lane block (run 50) and 3,556 of the derivative (run 51) with
  flat timing, the largest difference through the views -4.15 ps and -4.46 ps.

  ======================================  ===================  ===================
  figure (SS unless named)                four-lane block      two-lane derivative
  ======================================  ===================  ===================
  ``core_clk`` ``minimum_period`` arc     797.6 ps (1.06 GHz)  898.7 ps
                                          793.7 ps (1.2288
                                          GHz)
  longest clock tree path, SS and FF      297.2 ps, 186.4 ps   235.6 ps, 144.5 ps
  power on the workload's rounds, TT      125.06 mW at 1.06    68.59 mW (cells
                                          GHz (cells 39.23     21.44 mW, SRAMs'
                                          mW, SRAMs' estimate  estimate 47.15 mW)
                                          85.83 mW), 138.08
                                          mW at 1.2288 GHz
                                          (cells 44.10 mW)
  static drop, worse rail                 1.96%, 2.24%         1.46%
  ======================================  ===================  ===================

- Supply. The drops of the block and the top add, so your grid may drop at most 1.04% of the
  supply on each rail at the four-lane block's 1.06 GHz feed points (0.76% at 1.2288 GHz) and
  1.54% at the derivative's, while the block draws the power above.
- Views. ``make handoff`` writes the four-lane views into ``build/handoff/``, where release 1.5's
  came from ``build/handoff/eco2/``, and ``make l2_handoff`` the derivative's into
  ``build/handoff/l2/``. ``make library_check`` passed on both sets read together (run 51).
- Eight-lane views. ``make l8_handoff`` writes views of the eight-lane derivative
  ``rake_slice_l8`` into ``build/handoff/l8/``, under its own cell name. As for the two-lane
  derivative, there are timing views and top SDCs of the functional mode at 943 ps and of scan
  shift, at SS and FF, and none of the 1.2288 GHz grade. The layout that they come from is
  the one signed off in run 54. The read-back compared 3,556 port checks with flat timing, the
  largest difference through the views -7.13 ps (hold at ``smp_tvalid``, SS), and ``make
  library_check`` passed on the three sets read together (run 54).

The figures in the sections on releases 1.6 and earlier below are those releases' own.

Release 1.6 (two-lane derivative)
---------------------------------

The two-lane derivative ``rake_slice_l2`` is for the small-cell SoC, which carries 64 users
per sector-carrier and uses this block alone. It has release 1.5's function, ports, widths,
protocols and 1.06 GHz timing budgets, and refuses a packet for user 64 or above (interface
specification, Packets). It is a hard block of its own, with its own outline, pins and views,
and is signed off at 1.06 GHz only. Release 1.6 is its first release, signed off under the
release bars from a clean checkout (release run 38), and the figures below are that layout's.
The four-lane
block's releases 1.4 and 1.5 are unchanged by the derivative: their rebuilt routed layouts
equal the released ones byte for byte (``make check_released``).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 208.656 x 150.120 um (31,323 um2), with the four-lane block's core margins of
1.944 um at the sides and 1.890 um at the bottom and top. Signals use M1 to M7 and the supply
grid ends on M9, as in the four-lane block, and every third M7 track from the west edge (1,086
of 3,260) is free for your routes over the block. The pins have the four-lane block's sides,
layers, sizes and bus order, each 0.024 um wide and 0.084 um deep with its centre 0.042 um
inside the edge, on a pitch of 0.096 um. Each group is centred on the logic that it serves,
and the positions are the derivative's own (implementation plan, Release 1.6).

=====  =====  ====  ======================  ===============================================
edge   layer  pins  centres (um)            signals, from the lower coordinate
=====  =====  ====  ======================  ===============================================
west   M4     36    y = 93.756 to 97.116    ``smp_tdata``, ``smp_tuser``, ``smp_tvalid``,
                                            ``smp_tready``
north  M5     102   x = 166.716 to 176.412  ``rpt_tdata``, ``rpt_tvalid``, ``rpt_tlast``,
                                            ``rpt_tready``, then the same of ``pkt_``
east   M4     67    y = 71.868 to 78.204    ``sym_tdata``, ``sym_tvalid``, ``sym_tlast``,
                                            ``sym_tready``
south  M5     22    x = 103.308 to 105.324  ``core_clk``, ``smp_clk``, ``core_rst_n``,
                                            ``smp_rst_n``, ``test_mode``, ``scan_en``,
                                            ``scan_in``, ``scan_out``
=====  =====  ====  ======================  ===============================================

``pin_order.tcl`` gives every pin with its layer and centre. It is written from the routed DEF
and equals the derivative's pin table, ``l2/flow/pin_positions.tsv``, from which the layout
places each pin.

Power and drop
~~~~~~~~~~~~~~

On the workload's rounds at TT and 1.06 GHz the derivative draws 68.82 mW, of which the cells
draw 21.67 mW and the SRAMs' estimate 47.15 mW (release run 38). Its limit is a static drop of 3% per
rail. The sign-off command fed the block at the 35 points where the SoC's 40 um bump lattice
meets its M9 straps (20 for VDD and 15 for VSS, in ``signoff/rake_slice_l2.power.toml``), and
the worse rail dropped 1.45%. Because the drops of the block and the top add, the top inherits
the rest of the limit. From the bumps to the block's M9 straps at those points, your grid may
drop at most 1.55% of the supply on each rail while the block draws the power above. The
block's 1.45% holds only if every one of those points is fed. Fewer or weaker feeds send the
current along the block's M9 straps and raise its own share.

Views
~~~~~

``make l2_handoff`` writes the derivative's views into ``build/handoff/l2/`` from its final
layout, the DEF and GDS in ``build/l2/flow/final/`` that ``make signoff_l2`` leaves after its
repair rounds, and reads them back as ``make handoff`` does (see Hand-off views). It does not
rebuild the layout. The derivative has views of the functional mode at 943 ps and of scan
shift, at SS and FF. It is signed off at 1.06 GHz only and has no views or top SDC of the
1.2288 GHz grade. Do not clock it at 813.8 ps, because its ``core_clk`` ``minimum_period`` arc
is 909.6 ps at SS.

=====================================  ================================================
view                                   use
=====================================  ================================================
``rake_slice_l2.gds``                  layout with the kit's cells merged in
``rake_slice_l2.def``                  routed layout
``rake_slice_l2.lef``                  abstract, 208.656 x 150.120 um, with the reserved
                                       M7 tracks open
``rake_slice_l2.v``                    routed netlist
``rake_slice_l2_ss.spef``,             parasitics, the same values at both corners
``rake_slice_l2_ff.spef``
``rake_slice_l2_ss.lib``,              timing views of the functional mode, written
``rake_slice_l2_ff.lib``               without the SDC's driving cells
``rake_slice_l2_scan_shift_ss.lib``,   timing views of the scan shift mode
``rake_slice_l2_scan_shift_ff.lib``
``rake_slice_l2_func.sdc``,            the block's constraints for its own layout and
``rake_slice_l2_scan_shift.sdc``       sign-off, the four-lane block's files under the
                                       derivative's name
``rake_slice_l2_func_top.sdc``,        constraints for the top, with port delays from
``rake_slice_l2_scan_shift_top.sdc``   the derivative's layout
``pin_order.tcl``                      signal pins by edge, with layer and centre
``cell_list.txt``                      the approved cell list, the four-lane block's
=====================================  ================================================

The timing views' library names are ``rake_slice_l2_ss`` and so on, so that you can tell them
from the four-lane block's, and the top SDCs' headers name the derivative's layout and views. Read each top SDC
with the views that its header names, and time setup at SS and hold at FF with it, as for the
four-lane block. The abstract obstructs M7 from 0.128 um inside the west edge to 0.048 to
0.176 um inside the east edge, apart from the reserved tracks, so the outermost M7 track on
either side shows open over some or all of its length, as in the four-lane abstract.

The clock tree paths of the views, for a rising edge at the smallest slew of the tables, and
the arrivals at the reference registers from which the top SDCs count:

======  ============  =============  ============  =====================================
corner  clock         shortest (ps)  longest (ps)  top SDC (functional mode)
======  ============  =============  ============  =====================================
SS      ``core_clk``  190.8          240.0         late 224.7
SS      ``smp_clk``   189.2          204.9         late 212.8
FF      ``core_clk``  117.3          147.8         early 120.6
FF      ``smp_clk``   117.6          129.2         early 116.9
======  ============  =============  ============  =====================================

In the scan shift mode the flat session clocks the registers behind the clock gates too, so
the helper picks the functional mode's reference registers and arrivals. Release 1.6's views,
whose flat session left those registers unclocked, counted from 225.1 ps late at SS and
119.0 ps early at FF.

The read-back passed on the released layout with 3,492 port checks (run 37, repeated by release
run 38), and with 3,556 once flat timing clocked the registers behind the clock gates in
shift (run 42, repeated by release run 43). Of the 225 signal
ports besides the clocks, ``test_mode`` and ``scan_en`` are held constant in both modes. The
largest differences through the views, timed with the flat port delays (view minus flat, in
ps), were:

==========  =====  ========  =======  ========  =======
mode        ports  SS setup  SS hold  FF setup  FF hold
==========  =====  ========  =======  ========  =======
1.06 GHz    223    -0.79     -5.21    -0.59     -2.40
scan shift  223    +1.90     -5.21    +0.94     -2.41
==========  =====  ========  =======  ========  =======

The hold differences lie at ``pkt_tvalid``, on the pessimistic side, as in the four-lane block.
Read with the top SDCs, setup at SS and hold at FF agree with flat timing within 1.9 ps and
2.5 ps, and every port delay lies within 0.04 ps of the block's own. At the other corner hold
at SS is up to 76.0 ps pessimistic (``pkt_tvalid``) and setup at FF up to 85.8 ps
(``rpt_tdata[2]``).

Two kinds of port are only partly checked, for the reasons given under Timing views:

- Bounded ports. In the functional mode the setup paths of ``core_rst_n``, ``smp_rst_n`` and
  ``scan_in[0]`` end on bounds that ignore clock latency, so the views read them optimistic.
  The check allows up to the views' longest clock tree path, of either edge (248.8 ps at SS,
  152.6 ps at FF), and found:

  ===============  ===========  ===========
  port             SS (ps)      FF (ps)
  ===============  ===========  ===========
  ``core_rst_n``   +228.7       +132.6
  ``smp_rst_n``    +221.0       +131.1
  ``scan_in[0]``   +187.4       +116.6
  ===============  ===========  ===========

  Take these three slacks from the block's sign-off, not from the views. The three ports have
  no hold path in that mode, flat or through the views.
- No flat path in shift. In run 37 flat timing passed no rising clock edge through the clock
  gates that ``test_mode`` opens, so eight scan ports (``scan_in[1]``, ``[2]``, ``[3]`` and
  ``[6]``, and ``scan_out[0]``, ``[1]``, ``[2]`` and ``[5]``) had no flat path and were
  compared with nothing. Flat timing now clocks all 13,389 register clock pins in shift, as
  in the functional mode, and the eight ports are compared like the others (``make
  l2_handoff_shift_fault`` shows the check failing on the old reading).

There are no views at TT.

``make l2_handoff_fault`` shows the check failing. It reads back a copy of
``rake_slice_l2_ss.lib`` whose ``setup_rising`` arc at ``pkt_tvalid`` is 15 ps later, expects
the failure, and then reads the real views back again::

   check_handoff: FAIL view func ss: setup at pkt_tvalid is -15.36 ps off the flat timing (62.58 ps) and must agree, within 10 ps
   check_handoff: FAIL top func ss: setup at pkt_tvalid is -15.36 ps off the flat timing (62.58 ps) and must agree, within 10 ps

The overrides of the four-lane check work with ``make l2_handoff`` too:
``HANDOFF_CHECK_FUNC_TOP`` and ``HANDOFF_CHECK_SHIFT_TOP`` name the top SDCs that it reads,
and ``HANDOFF_CHECK_LIB_func_ss`` and so on the views.

Cell name
~~~~~~~~~

Every view names the cell and module ``rake_slice_l2``: the GDS top structure, the LEF macro,
the netlist module, the Liberty cell, and the design in the DEF and SPEF. The name is given in
the derivative's sources and carried through synthesis, layout and sign-off, so nothing is
renamed after sign-off. The four-lane block's views name ``rake_slice`` and the eight-lane
derivative's ``rake_slice_l8``, so the three blocks' top cells differ in every view.

A library can hold the blocks when no file of one block defines a cell of another and the top
cells differ. A reader takes a name that two files define from whichever it loads first,
without a warning, so ``make library_check`` counts the definitions in the files themselves:
LEF macros, the cells and names of the Liberty libraries, netlist modules, and SPEF and DEF
designs. It then links one instance of each block in one OpenROAD session per mode and corner,
with every block's timing view of that mode, and each instance must take its own block's
abstract and timing view. A mode is linked when two blocks or more have it. The functional and
scan shift modes, which all three blocks have, are linked at SS and FF. The four-lane block's
1.2288 GHz views are counted and paired with nothing, because the derivatives have no such
grade.

Every GDS file defines the kit's cells and the vias that the router and the power grid
generate, and a structure that two files define must have the same geometry in both. The
memories are only referenced, and each must be a macro of the kit's memory LEFs. The three
blocks use the same four memory masters. The check merges the files under one top, in the
order four-lane, two-lane, eight-lane, with every name that an earlier file defines renamed, so
that a conflict is seen. It compares each renamed structure with the structure of the file
that defined the name first, and then builds the library with each name once. Release 1.6's
views fail the check on the shared name ``rake_slice`` and on the grid via
``VIA_VIA56_1_2_66_58``, whose M6 shape is 0.104 x 0.110 um in the four-lane GDS and 0.104 x
0.086 um in the derivative's.

Each derivative's own vias carry its cell name as a prefix, so they never meet another block's
via of the same parameters. The two-lane DEF defines 20 for the grid and the router
(``rake_slice_l2_VIA56_1_2_66_58``, in the GDS ``VIA_rake_slice_l2_VIA56_1_2_66_58``) and the
eight-lane DEF 24 (``rake_slice_l8_VIA56_1_2_66_58`` and so on). The technology's vias
(``VIA_VIA12`` to ``VIA_VIA67``) keep their names and are the same in all three files. The
four-lane block's vias stay as released.

In run 54, with the four-lane and two-lane views of runs 50 and 51, the three GDS files define
227 structures in more than one file (221 kit cells and the six technology vias), every one
identical wherever it is defined, and the library under one top holds 337 structures.

Estimates
~~~~~~~~~

The kit's views of the fakeram and fakeregfile memories have one corner, a typical one, which
the layout and sign-off read at SS and at FF with a 10% derate. Figures that rest on them:

- The SRAMs' 47.15 mW, and so the total of 68.82 mW and the static drop of 1.45% computed at
  that power, which sets the top's share of 1.55%.
- The timing of every path to and from a memory inside the block, which the block's sign-off
  (setup +38.4 ps at SS and hold +10.6 ps at FF in release run 38) and the views' ``minimum_period``
  arcs cover.

No port path starts or ends at a memory, so the port arcs of the views and the top SDCs'
port delays do not rest on them.

Release 1.5
-----------

Release 1.5 is release 1.4's layout with ECO 2, made in the metal and via layers alone, and is
signed off at both grades (release run 28). It changes the function only. From release 1.5 on,
an I or Q value of -32,768 in a symbol beat leaves on ``sym_tdata`` as -32,767, because the
decoder's soft-symbol format is symmetric. Header beats and every other output are as in
release 1.4 (interface specification, Soft symbols). For the top this changes:

- Base layers, pins and outline. None changes. The sign-off's frozen check found the base
  layers, ports, pins, pin order, outline and clock tree equal to release 1.4's routed layout,
  and no cell was added, moved or removed. The abstract's pins and size equal release 1.4's,
  and only its metal obstructions follow the 114 rerouted nets. ``pin_order.tcl`` is
  unchanged.
- Timing views. Every view has release 1.4's arcs. Against release 1.4's hand-off, the
  hand-off check's flat and view slacks at the 225 signal ports moved by 1.8 ps at most
  (``sym_tdata[7]`` in shift at SS), and the top SDCs differ only in the line that names the
  layout. The ``minimum_period`` arcs and clock tree paths are those given for release 1.4.
- Power. 124.89 mW at 1.06 GHz (cells 39.05 mW) and 137.88 mW at 1.2288 GHz (cells 43.89 mW),
  within 0.01 mW of release 1.4's. The static drop is 1.85% and 2.08%.
- The views come from ``make eco2_handoff``, which writes them into ``build/handoff/eco2/``
  and checks them as ``make handoff`` does (5,248 port checks in run 28).

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells: 114 clusters of 19 cells over the standard-cell
rows, for changes of function made later in the metal and via layers alone (implementation
plan, Release 1.4: spare cells). The RTL, function, ports, pins, outline, reserved M7 tracks
and supply feed points are release 1.3's, and both grades are signed off on the one layout
(release run 26). For the top this changes:

- Timing views and top SDCs. The layout was placed and routed again round the clusters, so
  every view and top SDC is new and every port delay moves by a few picoseconds. Re-time the
  block's ports at the top. The ``minimum_period`` arc is 788.2 ps at 1.06 GHz and 784.3 ps at
  1.2288 GHz (SS).
- Clock insertion. At SS ``core_clk``'s tree paths are 247.7 to 298.9 ps and ``smp_clk``'s
  233.4 to 248.9 ps, against release 1.3's 239 to 291 and 206 to 222 ps. At FF they are 153.9
  to 186.1 ps and 148.1 to 157.4 ps. The tables under Timing views below are release 1.3's.
- Power. At 1.06 GHz the block draws 124.89 mW on the workload's rounds at TT, of which the
  cells draw 39.04 mW (0.15 mW of it the spares) and the SRAMs' estimate 85.84 mW. At 1.2288 GHz
  it draws 137.88 mW (cells 43.88 mW). The static drop is 1.85% and 2.08% on the worse rail.
- Spare cells. Their instances are named ``spare_*``, and the 114 spare flops are sinks of the
  ``core_clk`` tree, off the scan chains. The routed netlist and DEF carry them, with every
  input tied and every output open.

Release 1.3
-----------

Release 1.3 has release 1.2's RTL, ports, pins, outline, reserved M7 tracks and supply feed
points, on a layout closed at 1.2288 GHz (implementation plan, Release 1.3). The block is
signed off at both grades on that one layout. For the top this changes:

- A second speed grade. With ``core_clk`` at 813.8 ps, use ``rake_slice_1228_func_top.sdc``
  and the views ``rake_slice_1228_ss.lib`` and ``rake_slice_1228_ff.lib``. The port budgets
  in picoseconds are the same at both grades, and the scan ports take half a period (407 ps
  at 813.8 ps). At 1.06 GHz use the files without ``1228`` in their names, as before.
- Scan shift views. ``rake_slice_scan_shift_ss.lib`` and ``rake_slice_scan_shift_ff.lib``
  go with ``rake_slice_scan_shift_top.sdc``, since the functional views differ from flat
  timing in shift by up to 2.4 ns.
- Sample clock insertion. Three buffers at the ``smp_clk`` port lengthen its tree by about
  70 ps at SS (206 to 222 ps, against 130 to 144 ps), so that the shift mode's crossings need
  no hold padding. Balance your sample clock tree against the new figures below.
- Core clock insertion. It moved by about 10 ps (239 to 291 ps at SS), and every view and top
  SDC is new, so re-time the block's ports at the top.
- Power. At 1.06 GHz the block draws 125.04 mW on the workload's rounds at TT, of which the
  cells draw 39.20 mW and the SRAMs' estimate 85.85 mW. At 1.2288 GHz it draws 138.07 mW
  (cells 44.07 mW, SRAMs 94.00 mW). The static drop is 1.98% and 2.26% on the worse rail.
- Pins, outline, the reserved M7 tracks and the supply feed points are those of release 1.2.
  The layout flow now places every pin from ``flow/pin_positions.tsv``, which was written
  from release 1.2's layout, and the floorplan check compares each pin with it.

Release 1.2
-----------

Release 1.2 has release 1.1's function, ports, pin order and outline, and is laid out afresh
from its RTL, which adds 124 clock gates to cut the cells' power (implementation plan, Power).
For the top this changes:

- Power. On the workload's rounds at TT the block draws 124.45 mW, of which the cells draw
  38.61 mW and the SRAMs' estimate 85.84 mW (release 1.1: 140.93, 55.08 and 85.85 mW). The
  static drop from the bump points is 1.97% on the worse rail. The supply feed points of the
  sign-off configuration are unchanged.
- Pins. The south edge's group (clocks, resets, ``test_mode`` and scan) lies 36.0 um further
  west, from x = 138.156 um for ``core_clk``, and the east edge's ``sym_`` group 2.112 um
  further north. The west and north groups are where they were. Take the positions from the
  release's LEF or ``pin_order.tcl``.
- Timing views and top SDCs. They come from the new layout, so every arc and port delay moves
  by a few picoseconds. The tables below are release 1.2's.
- Clock gates. 155 gates now stand behind ``rake_clock_gate``, with about 13,300 registers
  behind them, and ``test_mode`` opens every one. A change of ``test_mode`` must be followed by
  a core reset (slice specification, Test mode).

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, the interval status counters. It was signed off as an
ECO on release 1.0's layout at commit d411b29 (run 12), so its outline, ports, pin shapes and
order and reserved M7 tracks are those of release 1.0. The main line now carries its function
in the RTL and builds the block from that RTL in one layout. ``make handoff`` writes one set of
views, into ``build/handoff/`` only, and its timing views and top SDCs are built from that
layout. Take the views of the commit that you integrate, since the port delays of the top SDCs
move with every layout.

For the searcher's software, release 1.1 answers packet type 5, the interval status query,
with a two-beat report tagged ``4'h5`` that holds the four counts since the previous interval
report or the core reset (interface specification, Reports). The status query, its report
and the soft-symbol header are unchanged, so software written for release 1.0 runs as before.
Release 1.0 refuses type 5 with reason 1, which also tells software which release it talks
to. To compute statistics per interval, send an interval query at each interval's end and
take its counts as they stand. Do not subtract consecutive status reports, which saturate.
A saturated interval count (255 or 65,535) means that many events or more. An overrun or a
drop in the last two cycles before the report is formed counts in the next interval, so the
sum of the interval reports can lag a status report by one event per kind.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from the final layout, the DEF and
GDS that ``make signoff`` leaves after its ECO round, and reads each view back. It does not
rebuild the layout itself. One layout serves both speed grades, ``core_clk`` at 943 ps
(1.06 GHz) and at 813.8 ps (1.2288 GHz), and each grade has timing views and constraints of
its own.

=====================================  ==================================================
view                                   use
=====================================  ==================================================
``rake_slice.gds``                     layout with the kit's cells merged in; the memories
                                       are empty cells of their own names
``rake_slice.def``                     routed layout
``rake_slice.lef``                     abstract; the reserved M7 tracks are left open
``rake_slice_ss.lib``,                 timing views of the functional mode at 1.06 GHz,
``rake_slice_ff.lib``                  one corner a session, written without the SDC's
                                       driving cells
``rake_slice_1228_ss.lib``,            the same at 1.2288 GHz
``rake_slice_1228_ff.lib``
``rake_slice_scan_shift_ss.lib``,      timing views of the scan shift mode, written in
``rake_slice_scan_shift_ff.lib``       the same way
``rake_slice.v``                       routed netlist
``rake_slice_ss.spef``,                parasitics; the kit has one set of extraction
``rake_slice_ff.spef``                 rules, so both corners carry the same values
``rake_slice_func.sdc``,               the block's constraints by mode and grade, for its
``rake_slice_1228_func.sdc``,          layout and sign-off; they need the sign-off
``rake_slice_scan_shift.sdc``          command's helper
``rake_slice_func_top.sdc``,           constraints by mode and grade for the top, in plain
``rake_slice_1228_func_top.sdc``,      SDC with port delays from this layout
``rake_slice_scan_shift_top.sdc``
``pin_order.tcl``                      signal pins by edge in order, with layer and centre
``cell_list.txt``                      the approved cell list the block was built on
=====================================  ==================================================

In the abstract each reserved track is open over a channel 0.096 um wide (the 0.032 um
wire and 0.032 um of spacing on each side), and the rest of M7 is obstructed. The timing
views leave out the driving cells because the model would otherwise count the clock
port's driver into every arc. Give the ports your own drivers at the top.

The functional views of the two grades differ only in the ``minimum_period`` arc of
``core_clk``, which is the period less the block's worst internal setup slack and therefore
contains the grade's setup uncertainty. Every port arc is the same in both. Read each grade's
top SDC with that grade's views. On release 1.3's layout the arc is 795.0 ps at 1.06 GHz and
791.1 ps at 1.2288 GHz at SS (455.1 and 451.2 ps at FF), both below 813.8 ps. On release
1.2's layout it was 911.7 and 907.8 ps at SS, since that layout does not meet the faster
grade.

Timing views
~~~~~~~~~~~~

Each timing view counts from the clock at the block's own clock pins. Its setup and hold
checks at the inputs and its clock-to-output arcs contain the block's clock tree, and the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``core_clk`` and ``smp_clk``
give the tree builder at the top the insertion delay to balance against. In the views of
release 1.3's layout (runs 23 and 24), for a rising edge at the smallest slew of the tables,
they are (release 1.2's layout in brackets):

======  ============  =============  ============
corner  clock         shortest (ps)  longest (ps)
======  ============  =============  ============
SS      ``core_clk``  239 (228)      291 (281)
SS      ``smp_clk``   206 (130)      222 (144)
FF      ``core_clk``  154 (143)      187 (180)
FF      ``smp_clk``   132 (88)       142 (97)
======  ============  =============  ============

Release 1.3 delays the sample clock's tree with three buffers at the ``smp_clk`` port, so that
it stays about 49 ps ahead of the core tree at SS instead of 115 ps.

Time the top with propagated clocks. Under an ideal clock, OpenROAD moves the block's clock
pin earlier by one of these delays, as if your tree had already balanced the block's
registers with your own (at an input, the shortest for setup and the longest for hold). A
read-back with ideal clocks therefore shows an input's setup check above the view's table by
the shortest delay and its hold check below it by the longest. On run 08's layout, with ideal
clocks and the functional SDC's port delays, the port paths came out up to 43 ps more
optimistic than flat timing at SS and 33 ps at FF.

The port budgets of the functional SDC count from the clock's arrival at a register near the
mean of the block's tree, the early arrival for ``-min`` and the late one for ``-max``. To
give the block's ports budgets of your own before your tree exists, count them from the
block's clock pin and add these arrivals (release 1.3's layout, release 1.2's in brackets).
The top SDCs described under Constraints below contain these sums.

======  ============  ==============  ==============
corner  clock         early (ps)      late (ps)
======  ============  ==============  ==============
SS      ``core_clk``  238.2 (228.8)   280.3 (268.3)
SS      ``smp_clk``   200.4 (129.9)   231.8 (150.9)
FF      ``core_clk``  155.6 (141.9)   182.5 (166.5)
FF      ``smp_clk``   128.2 (87.6)    147.3 (101.1)
======  ============  ==============  ==============

Both tables move with the layout: on run 08's layout the SS ``core_clk`` figures were about
40 ps smaller.

``make handoff`` validates the views against the routed layout, for each mode (the two
grades' functional modes and scan shift) and corner. OpenROAD times every signal port but the
clocks flat, with the view's SPEF and the mode's SDC without driving cells, and records each
port's worst setup and hold path, or that it has none. A top made of a single instance of the
view is then timed twice. The first time its clocks are propagated with zero latency at its
ports, its port delays are the flat ones counted from the block's clock pin, and the mode's
SDC gives the uncertainty, derates and loads. The second time it reads the mode's top SDC
(see Constraints). The check fails in any of these cases:

- A port has a path flat and none through the view, or is held constant on one side only.
- Timed with the flat port delays, a setup or hold slack through the view differs from the
  flat one by more than 10 ps (``HANDOFF_TOLERANCE``), at either corner.
- Timed with the top SDC, a slack differs from the flat one by more than the rules under
  Constraints allow.

Every comparison is written to ``build/handoff/work/comparison.tsv``. On release 1.3's
layout (run 23) the check passes. Of the 225 signal ports besides the clocks, ``test_mode`` and
``scan_en`` are held constant in every mode, and the table gives the largest difference at
the others, timed with the flat port delays (view minus flat, in ps).

==============  =====  ==============  ==============  ==============  ==============
mode            ports  SS setup        SS hold         FF setup        FF hold
==============  =====  ==============  ==============  ==============  ==============
1.06 GHz        223    -0.6            -4.5            -0.4            -2.2
1.2288 GHz      223    -0.6            -4.5            -0.4            -2.2
scan shift      223    +0.9            -4.8            +0.5            -4.4
==============  =====  ==============  ==============  ==============  ==============

The largest differences lie at ``scan_out[7]`` and ``rpt_tvalid`` (SS setup), ``pkt_tready``
and ``core_rst_n`` (FF setup), and ``pkt_tvalid`` and ``rpt_tready`` (the holds, on the
pessimistic side and not explained). In the shift mode the 12 scan ports without a flat path
on that layout (below) were counted in the 223 but compared with nothing. Three kinds of port
are compared differently:

- Bounded paths. In the functional modes the setup paths of ``core_rst_n`` and
  ``smp_rst_n`` end on their one-period bound, and that of ``scan_in[0]`` on the bound
  between the clocks, because it enters a ``smp_clk`` register of the sample FIFO. These
  bounds ignore clock latency, but the views' check arcs contain the capture clock's tree,
  so through the views the three ports read optimistic by up to that delay (on release 1.3's
  layout ``core_rst_n`` +282.7 ps at SS and +172.6 ps at FF, ``smp_rst_n`` +239.4 and
  +150.0 ps, ``scan_in[0]`` +204.1 and +131.1 ps). The check allows a bound to be optimistic by
  as much as the view's longest clock tree path at the smallest slew, of either edge (306.3 ps
  at SS, 196.3 ps at FF). Do not take these three slacks from the views. The block's sign-off times them.
- No path at all. In the functional modes the reset ports and ``scan_in[0]`` have no hold
  path, flat or through the views, because their hold checks are false paths.
- No path flat. With the clock gates' libraries as read, OpenROAD passes no rising clock edge
  through a gate whose ``SE`` pin ``test_mode`` holds high, so on release 1.3's layout flat
  timing had no path at 12 scan ports whose chain ends lie behind gates. Flat timing now reads
  the gates without their open-gate condition (``flow/handoff/flat_timing.tcl``), and the
  check fails on a port that the views time and flat timing does not, and on a mode that
  clocks fewer register clock pins flat than the functional mode.

Some uses of the views are not validated:

- The slacks at the bounds above.
- There are no views of the TT corner.
- Ideal clocks at the top differ from flat timing as described above.
- Drivers at the ports are left out of the check, as they are of the views.
- The extraction itself is not checked, because the flat timing reads the same SPEF as the
  views. With its own extraction and the SDC's driving cells, sign-off run 08 read a setup
  slack of 101 ps at ``pkt_tvalid`` at SS, where the check reads 108 ps without them.

Constraints
~~~~~~~~~~~

The block's SDCs, ``rake_slice_func.sdc``, ``rake_slice_1228_func.sdc`` and
``rake_slice_scan_shift.sdc``, are the constraints of the block's layout and sign-off. They
source the sign-off command's helper and take each port budget from the clock's arrival at a
register of the layout, so they cannot be read without that helper and their port delays
change with every layout. Use them only to repeat the block's own timing.

At the top, use the functional file of the grade you integrate, ``rake_slice_func_top.sdc``
(1.06 GHz) or ``rake_slice_1228_func_top.sdc`` (1.2288 GHz), and
``rake_slice_scan_shift_top.sdc``, which is the same for both grades. Read each with the views
that its header names. The files are plain SDC with literal numbers and port and clock names.
``make handoff`` writes them from the routed layout with ``flow/handoff/top_sdc.tcl``, one
mode a session, from the arrivals that ``flow/handoff/flat_timing.tcl`` measures one corner and
mode a session, and their first lines name the layout and its digest. Do not edit them by
hand. The generator copies the clocks, uncertainty, derates, case analysis, loads and
exceptions from the mode's block SDC and takes every port budget from it, so the grades'
files differ exactly where their block SDCs do (the period, the setup uncertainty, the scan
ports' budget and the one-period bounds). It stops if the block SDC has a command that it
neither takes nor leaves out on purpose. The files propagate the clocks. Each port delay
counts from an ideal clock edge at the block's clock pin and contains the block's own tree.
For an input it is the block's budget plus the clock's arrival at the register that the helper
chooses as reference, and for an output the budget minus that arrival. The ``-max`` delays
take the late arrival at SS and the ``-min`` delays the early arrival at FF, the corners where
setup and hold bind. In the functional modes these are the arrivals of the table above. In the
scan shift mode the helper chooses other registers (``core_clk`` late 282.6 ps at SS and
early 155.1 ps at FF on release 1.5's layout). Release 1.5's scan shift top SDC counts from
288.7 and 150.0 ps, because the flat session that wrote it left the registers behind the clock
gates unclocked; release 1.7's rules write the file with the new figures, and the other
four-lane views stay as released.

Three parts of the block's SDCs are left out:

- The driving cells, because the views are written without them. The outputs keep the
  block's load of 4 fF until you know the top's own.
- The ``set_disable_timing`` on the reset synchronizers' clear-to-output arcs, which names
  cells inside the block. The views were written with those arcs disabled, so the reset ports
  have release checks against both clocks and no assertion paths through the block.
- The memories' derates, which name library cells inside the block. The views' setup and hold
  arcs already contain them, and no port path passes a memory.

Time setup at SS and hold at FF with the top SDCs. At the other corner each port delay is off
by the change in the clock's arrival between the corners, 97.8 ps late and 82.6 ps early for
``core_clk`` and 84.5 ps and 72.2 ps for ``smp_clk`` on release 1.3's layout. The inputs are
then pessimistic, and their hold checks at SS can go negative (release 1.2's layout read
-44.7 ps at ``rpt_tready``, where flat timing had 42.3 ps). The outputs are optimistic by the same
amounts, in setup at FF and in hold at SS, so do not sign off those two checks at the outputs
with these files.

The output delays follow OpenROAD's reading of the block's budgets, which the sign-off command
and the flat timing share. It measures an output's ``-max`` budget from the reference
register's late arrival and its ``-min`` budget from the early one. The router's timer takes
the other arrival and removes the common clock path's pessimism, which left ``pkt_tready``
31.5 ps less setup slack at SS on release 1.2's layout (170.2 ps against 201.7 ps).

Note that in OpenROAD's reading of the block's scan shift SDC no rising clock edge passes the
clock gates (31 in release 1.1, 155 in release 1.2), whose ``SE`` pins ``test_mode`` holds
high. The registers behind them (about 2,250 and 13,300) were then not clocked in that mode,
and no path reached six of the eight ``scan_out`` ports. The flat timing now reads the gates
as described under Timing views, so every register is clocked and every scan port has a path.

``make handoff`` reads each top SDC back on the one-instance top of its views at each corner.
The check fails in any of these cases:

- A line is not a plain SDC command (it uses a variable, proc, loop or sourced file), or the
  header does not name the generator and the layout.
- A query matches nothing, or reading the file gives any warning.
- ``check_setup`` reports unconstrained or unclocked logic, or a port has no constraint. Every
  input other than the clocks and the case-analysis ports needs a ``-max`` delay, and every
  output both.
- A port delay, counted from the clock pin, differs by more than 0.5 ps from the one that the
  block's own SDC gives in the same mode (``-max`` at SS, ``-min`` at FF). Every port is
  compared, except an output that no path reaches in the block.
- At any port, a setup slack at SS or a hold slack at FF differs from the flat one by more
  than ``HANDOFF_TOLERANCE``.
- At the other corner, an input's slack is more optimistic than the flat one by more than the
  tolerance, or an output's by more than the tolerance plus the change in its delay between
  the corners.

The three bounded ports and the 12 scan ports of the shift mode are handled as under Timing
views. On release 1.3's layout the check passes. The port delays of every file lie within
0.05 ps of the block's. At the corners where they bind, setup at SS and hold at FF agree with
flat timing within 0.9 ps and 4.3 ps in every mode (top SDC minus flat). At the other corner
the inputs' hold at SS is up to 87.1 ps pessimistic in the functional modes (``pkt_tvalid``)
and 87.9 ps in scan shift (``rpt_tready``), and their setup at FF up to 98.0 ps in the
functional modes and 101.7 ps in scan shift (``sym_tready``), as the arrival changes above
lead you to expect.

To see the check fail, read back a copy of a top SDC with one ``-max`` number raised by 30 ps,
or a view with one arc taken out. ``HANDOFF_CHECK_FUNC_TOP``, ``HANDOFF_CHECK_1228_TOP`` and
``HANDOFF_CHECK_SHIFT_TOP`` name the top SDCs that the check reads, and
``HANDOFF_CHECK_LIB_<mode>_<corner>`` the views (for example ``HANDOFF_CHECK_LIB_1228_func_ss``).

.. code-block:: sh

   awk '/^set_input_delay -clock core_clk -max/ && !done {$5 += 30; done = 1} 1' \
     build/handoff/rake_slice_1228_func_top.sdc > /tmp/top_bad.sdc
   make handoff HANDOFF_CHECK_1228_TOP=/tmp/top_bad.sdc

On release 1.2's layout this fails at the 66 packet inputs with::

   check_handoff: FAIL top 1228_func ss: setup at pkt_tvalid is -30.39 ps off the flat timing (-24.17 ps) and must agree, within 10 ps
   check_handoff: FAIL top 1228_func ss: 66 -max port delays differ from the block's constraints by more than 0.5 ps, first pkt_tdata[0] on core_clk: block 688.301 ps, top 718.300 ps

A copy of ``rake_slice_1228_ss.lib`` without the ``setup_rising`` arc of ``pkt_tvalid``,
read as ``HANDOFF_CHECK_LIB_1228_func_ss``, fails with::

   check_handoff: FAIL view 1228_func ss: setup at pkt_tvalid has a path flat (slack -24.17 ps) and no path through the view
   check_handoff: FAIL top 1228_func ss: setup at pkt_tvalid has a path flat (slack -24.17 ps) and no path through the view

Clocks and resets
-----------------

``core_clk`` and ``smp_clk`` are asynchronous. The slice synchronizes both resets itself, so
they can be driven directly from the SoC's reset controller, asserted asynchronously. Assert
``core_rst_n`` and ``smp_rst_n`` each for at least three ``smp_clk`` cycles. A shorter core
reset can leave the core reading stale entries of the sample FIFO (slice specification,
Resets). After a core reset the slice zeroes its contexts in at most 256 cycles with
``pkt_tready`` low; the searcher then sends a one-beat no-op packet before its first real
packet.

A sample reset alone also clears every context, once it is released and the running pass is
written back, because the contexts then refer to a block that will not be processed. The
slice sends a one-beat sample reset report (``4'h4`` in bits 31:28) when the contexts are
clear. Packets sent before the report keep their place in arrival order and are judged
against the rounds after the resumption, so a setup among them can still be applied after the
report. The searcher must then set every user up again, with user and finger setups that name
the block of resumption or later and no block earlier than a packet still waiting from before
the report. A setup queued behind a packet for a later block can otherwise be late. Packets
that name a block whose round has passed, or one 75 or more blocks ahead of the latest round,
are late and reported; keep setups within 74 blocks ahead.

Placement at the top
--------------------

The pins are in groups by edge: samples on the west, packets and reports on the north (the
searcher is adjacent), soft symbols on the east (the decoder is across the die), and clocks,
resets and scan on the south. Every third M7 track from the block's west edge is free for
the top's sector links.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, stitched by location, and shift at
100 MHz with ``test_mode`` and ``scan_en`` high. The reset synchronizers are not on the
chains; ``test_mode`` bypasses them.

Macro views
-----------

The block's layout uses a copy of the platform's ``fakeregfile_128x64`` abstract in which the
M4 obstruction also covers the 0.1 um strip beside the pins, as the other memories' views
do. With the platform's view the router reached the pins through that strip and left 1,407
spacing and short markers at the four tree memories. The copy changes only that obstruction:
the size, the pins and their shapes are the platform's. ``make`` writes it at build time from
the installed view (``build/flow/macros/fakeregfile_128x64.lef``), and the sign-off
configuration reads the same copy, so it is not a file of the repository.

The top level does not need the copy. It sees the block only through ``rake_slice.lef``,
whose obstructions cover the tree memories with the rest of the block on M1 to M6, and it
routes over the block only on the reserved M7 tracks. Use the platform's own views for any
memory that the top places itself.

Power
-----

The grid ends on M9 with 1.6 um straps at a 5.4 um pitch. The static drop of 3% per rail was
met with the block fed from bump points at 40 um per rail on those straps (see the plan),
so a top-level grid that feeds the block's M9 straps at least that densely keeps the block
within its limit. The drop of the package and the bumps is the SoC's.
