Run 36: the derivative's hand-off views
=======================================

Run 36 wrote the hand-off views of the derivative ``rake_slice_l2`` and read them back at
every signal port. The views come from its first full pass, the layout of runs 30 and 32
(routed DEF SHA-256 5b4598b6b0a6), which the working build held and which was not rebuilt.
``make l2_handoff`` runs the four-lane hand-off rules in the derivative's inner make, with the
functional and scan shift modes only, since the derivative is signed off at 1.06 GHz alone.
Every step ran at four threads. Before the hand-off make file was changed, at commit b138ce0,
the four-lane views were written for comparison, and then with the change::

   make handoff NUM_CORES=4 HANDOFF_DIR=$PWD/build/handoff_four_before
   make l2_handoff NUM_CORES=4
   make l2_handoff_fault NUM_CORES=4
   make l2_handoff NUM_CORES=4 HANDOFF_CHECK_FUNC_TOP=/tmp/top_bad.sdc
   make handoff NUM_CORES=4

The first command took 5 minutes 19 seconds into an empty ``build/handoff/l2/``. Run again
with the views in place, it only reads them back, in 8 seconds.

Views
-----

::

   handoff: 36 pins on the west edge
   handoff: 102 pins on the north edge
   handoff: 67 pins on the east edge
   handoff: 22 pins on the south edge
   open_tracks: 1086 reserved M7 tracks of 3260, opened 0.096 um wide (wire 0.032 um, spacing 0.032 um)
   open_tracks: M7 obstructions: 7 as written, 1089 with the tracks open
   check_handoff: spef ss: 45987 nets, 45987 of the DEF's 46086 nets have wires
   check_handoff: func ss: lef 208.656 x 150.120 um, 227 signal pins, 1089 M7 obstructions
   check_handoff: func ss: lib rake_slice_l2_ss.lib, 227 pins, longest clock tree path 267.3 ps
   check_handoff: 3476 port checks compared with flat timing, every one in /work/wt_handoff/build/handoff/l2/work/comparison.tsv
   check_handoff: 16 views in /work/wt_handoff/build/handoff/l2

The 16 views are the GDS, DEF, LEF, netlist, SPEF at SS and FF, four timing views, the block
and top SDCs of both modes, ``pin_order.tcl`` and the cell list. ``pin_order.tcl`` equals
``l2/flow/pin_positions.tsv`` in every one of the 227 pins, their layers and centres, and the
cell list and block SDCs are the four-lane block's files. Unlike the four-lane abstract, whose
M7 obstruction was written as one rectangle, the derivative's came as seven bands that end
0.048 to 0.176 um inside the east edge. The cut kept every reserved track open and left 1,089
obstructions.

The timing views' own sessions read a worst setup slack of +41.8 ps at SS and a worst hold
slack of +4.6 ps at FF in the functional mode, without the SDC's driving cells and on the
hand-off's extraction. The sign-off command read +36.5 ps and +7.3 ps in run 30. The
``minimum_period`` arc of ``core_clk`` is 901.2 ps at SS and 489.1 ps at FF.

Read-back
---------

The check passed. Each row gives the largest difference through the views with the flat port
delays, view minus flat, in ps:

==========  ======  ===========  ============================  ============================
mode        corner  port checks  setup                         hold
==========  ======  ===========  ============================  ============================
1.06 GHz    SS      443          -0.86 (``rpt_tdata[10]``)     -5.31 (``pkt_tvalid``)
1.06 GHz    FF      443          -0.64 (``pkt_tready``)        -2.45 (``pkt_tvalid``)
scan shift  SS      426          +1.00 (``core_rst_n``)        -5.31 (``pkt_tvalid``)
scan shift  FF      426          -0.40 (``rpt_tdata[6]``)      -2.45 (``pkt_tvalid``)
==========  ======  ===========  ============================  ============================

Each count is made twice, once through the views with the flat port delays and once with
the top SDC, so the 1,738 rows above give the 3,476 comparisons. With the top SDCs, setup at
SS and hold at FF agree with flat timing within 1.00 ps and 2.49 ps, and every port delay
lies within 0.04 ps of the block's own. At the other corner the top SDCs are pessimistic by
up to 82.87 ps in hold at SS (``pkt_tvalid``) and 95.50 ps in setup at FF (``sym_tready``).

The ports that the check only bounds, through the views in the functional mode::

   check_handoff: view func ss: set_max_delay bounds, allowed up to 267.3 ps optimistic: core_rst_n setup +219.41, scan_in[0] setup +178.09, smp_rst_n setup +219.57
   check_handoff: view func ff: set_max_delay bounds, allowed up to 162.5 ps optimistic: core_rst_n setup +127.68, scan_in[0] setup +109.49, smp_rst_n setup +126.94
   check_handoff: view func ss: no path flat or through the view: core_rst_n (hold), scan_in[0] (hold), smp_rst_n (hold)

In scan shift, ten scan ports have no flat path and a path through the views, at both corners::

   check_handoff: view scan_shift ss: no path flat, a path through the view: scan_in[1] (setup, hold), scan_in[2] (setup, hold), scan_in[3] (setup, hold), scan_in[6] (setup, hold), scan_in[7] (setup, hold), scan_out[0] (setup, hold), scan_out[1] (setup, hold), scan_out[2] (setup, hold), scan_out[5] (setup, hold), scan_out[6] (setup, hold)

The derivative beside release 1.4's layout, read back by this run's ``make handoff``:

===============================  ==========================  =========================
figure                           four-lane, release 1.4      derivative
===============================  ==========================  =========================
port checks compared             5,248 (three modes)         3,476 (two modes)
largest difference, views        -5.52 ps (``pkt_tvalid``)   -5.31 ps (``pkt_tvalid``)
most optimistic bound, SS        +282.1 ps (``core_rst_n``)  +219.6 ps (``smp_rst_n``)
shift ports without a flat path  10                          10
longest clock tree path, SS, FF  308.6 ps, 193.2 ps          267.3 ps, 162.5 ps
===============================  ==========================  =========================

In both blocks the largest difference is the hold check of ``pkt_tvalid`` at SS, in every mode.

Release 1.4's layout has ten shift scan ports without a flat path in this run, where the
README and the release notes give 12, the figure of release 1.3's layout in the integration
notes.

Failing once
------------

``make l2_handoff_fault`` moved the ``setup_rising`` arc of ``pkt_tvalid`` in a copy of
``rake_slice_l2_ss.lib`` by 15 ps, 5 ps past the tolerance, read the copy back and then the
real views again (28 seconds in all)::

   shift_arc: setup_rising arc of pkt_tvalid moved by 15 in 16 table rows, lines 2634 to 2657; wrote /work/wt_handoff/build/handoff/l2/work/fault/rake_slice_l2_ss.lib
   l2_handoff_fault: shifted arc caught:
   check_handoff: FAIL view func ss: setup at pkt_tvalid is -15.11 ps off the flat timing (80.13 ps) and must agree, within 10 ps
   check_handoff: FAIL top func ss: setup at pkt_tvalid is -15.12 ps off the flat timing (80.13 ps) and must agree, within 10 ps
   l2_handoff_fault: read-back of the real views passes again

A copy of the functional top SDC with the ``-max`` delay of the packet inputs raised by 30 ps
(667.7 to 697.7 ps), read as ``HANDOFF_CHECK_FUNC_TOP``, failed at all 66 packet inputs::

   check_handoff: FAIL top func ss: setup at pkt_tvalid is -30.12 ps off the flat timing (80.13 ps) and must agree, within 10 ps
   check_handoff: FAIL top func ss: 66 -max port delays differ from the block's constraints by more than 0.5 ps, first pkt_tdata[0] on core_clk: block 667.686 ps, top 697.700 ps

The four-lane hand-off
----------------------

The hand-off make file now takes the modes, the timing views' names, the memories and the
make command that the top SDCs' headers name through variables, whose defaults are the
four-lane block's. Before the change, at commit b138ce0, ``make handoff`` wrote release 1.4's
views into ``build/handoff_four_before/`` (10 minutes 52 seconds). After it, at commit
16f8487, it wrote them into ``build/handoff/`` (12 minutes 26 seconds, on a busier machine).
All 20 views are byte for byte the same, and so are the check's summary lines and every row of
its comparison table, 5,248 port checks.

``make eco2_handoff`` was not run, because the working build holds no ECO 2 layout. Its
commands from ``make -n``, before and after the change, differ only in the command name that
the top SDC writer is now given, ``make handoff``, which it prints where it printed that text
before. ``make -n handoff`` differs in the same way and nowhere else.

Not checked
-----------

The views were read back against the block's own flat timing, not at a top, and the layout
was not rebuilt, so this run does not show that a fresh clone writes the same views. There
are no TT views. The renaming step that an SoC with both blocks would need does not exist,
and nothing here checks a library that holds both. The bounded ports and the ten shift scan
ports are covered by the block's sign-off (runs 30 and 32), not by this check.
