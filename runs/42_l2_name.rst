Run 42: the derivative under its own name
=========================================

Run 42 built the derivative as ``rake_slice_l2`` in the working build and took it through
everything that release 1.7 changes, at commits 7d22a2b to 7a550d6 (the same sources and
rules as release 1.7's commit; later commits change documents, CI's target list and one fault
target's via)::

   make l2_layout NUM_CORES=8                                  4 min 50 s
   make check_released_l2 check_released_l2_fault
   make eco2_handoff NUM_CORES=4                               10 min 21 s
   make l2_handoff NUM_CORES=4                                 4 min 49 s
   make check_released_views check_released_views_fault
   make library_check library_check_faults NUM_CORES=4
   make l2_bench_copies_fault l2_handoff_shift_fault NUM_CORES=4
   make signoff_l2 SIGNOFF_FLAGS=--release NUM_CORES=8         15 min 11 s

Name
----

``make l2_src`` wrote the module as ``rake_slice_l2`` and the five testbench copies, three of
them with the instance renamed; the copy check found each otherwise equal to its source, and
``make l2_bench_copies_fault`` was caught on a copy whose sample clock period differs too
(``copies: FAIL tb/rake_slice_tb.sv: line 11 differs from the source``). The synthesized
netlist differs from release 1.6's in its module line alone. The DEF's design, the GDS's top
structure, the LEF macro, the four timing views' cell, both SPEFs' design and the hand-off
SDCs' titles all read ``rake_slice_l2``; the timing views' libraries are ``rake_slice_l2_ss``,
``rake_slice_l2_ff``, ``rake_slice_l2_scan_shift_ss`` and ``rake_slice_l2_scan_shift_ff``.

``make -n`` of 32 four-lane targets, in an empty build folder at release 1.6's last commit
(c3a2e2c) and at 7a550d6, printed the same commands but for these, none of which changes an
output:

- the top's name passed to the tools that now take it: ``SYNTH_TOP=rake_slice``,
  ``CHECK_TOP=rake_slice``, ``HANDOFF_TOP=rake_slice``, ``--top rake_slice`` to the
  equivalence job's writer and ``--name rake_slice`` to the hand-off summary;
- the block SDCs copied into the hand-off folder by ``sed '1s/^# rake_slice /# rake_slice /'``
  (which changes nothing for the four-lane block) instead of ``cp``;
- ``make check_released_views`` at the end of ``make eco2_handoff``, and ``--release 1.4
  --release 1.5`` on ``make check_released``;
- the line number of a make warning.

The four-lane netlist rebuilt byte for byte, and the four-lane hand-off views are compared
below.

Layout
------

The inner make ran the four-lane rules with ``DESIGN_TOP=rake_slice_l2`` and
``VIA_PREFIX=rake_slice_l2_``, which renamed the 20 vias of the derivative's DEF (65,203 uses)
before the GDS was streamed and in the final DEF (run 40 gives the reason). The GDS then holds
``VIA_rake_slice_l2_*`` for those and the technology's ``VIA_VIA12`` to ``VIA_VIA67``.

==========================================  ==================  ==================
routed layout, SHA-256                      DEF                 GDS
==========================================  ==================  ==================
plain                                       2b24aeef3bbf1773    1658de98a7fddf05
design name and dates masked                fcf243e1bd915f56    f5bf34ae0bd70be5
... and the via prefix taken out            5514b6ebff0b4fae    e131fa6acf8e6960
release 1.6, design name and dates masked   5514b6ebff0b4fae    e131fa6acf8e6960
==========================================  ==================  ==================

With the name alone masked the layout differs from release 1.6's in the via names; with the
prefix taken out too it is release 1.6's byte for byte, in the DEF and in the GDS, so the
netlist's name and the vias' names are the only changes. ``make check_released_l2`` compares
with the prefix taken out, and ``make check_released_l2_fault`` was caught on an instance moved by one
site and on a boundary point moved by one database unit.

``make signoff_l2 SIGNOFF_FLAGS=--release`` then ended ``SIGNOFF PASS rake_slice_l2: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, top ``rake_slice_l2``,
with the lock judged (3 of 3), the record compared (16 of 16), DRC and LVS on the renamed GDS,
and every own check of the derivative passing. Its figures are run 37's to the last digit::

   figures: bench_block_cycles=260 synth_cells=36727 die_area_um2=31323 core_area_um2=29966 cell_area_um2=8061.5 wire_length_um=2.6157e+05 power_mw=68.82 period_ns=0.943 setup_slack_ns=0.038409 hold_slack_ns=0.010559 timed_endpoints=55511 exceptions=11 excepted_endpoints=110 max_delays_ns=0.943

No figure moved, so the record was not renewed.

Hand-off and library check
--------------------------

``make l2_handoff`` wrote the 16 views under the new names and compared 3,556 port checks
with flat timing (3,492 in release 1.6, before scan shift clocked the gated registers; run
41), the largest differences -5.21 ps in hold and -0.79 ps in setup, both at SS. ``make
eco2_handoff`` compared 5,328. ``make check_released_views`` found 19 of the 20 four-lane views
equal to release 1.5's and the scan shift top SDC equal to its release 1.7 row (run 41).

``make library_check`` passed on the two folders::

   library_check: files read: 67
   library_check: GDS structures defined in both files: 191 (185 cells, 6 vias), 191 of them identical
   library_check: GDS merge with renaming: 191 structures renamed and compared with the first file's, 0 of them in conflict
   library_check: GDS library under library_top: 289 structures, each name of both files once, none renamed, rake_slice and rake_slice_l2 beneath it
   library_check: link sessions run to the end: 4 of 4 (func ss, func ff, scan_shift ss, scan_shift ff)
   library_check: instances linked: 8
   library_check: mode 1228_func: counted, not paired
   library_check: PASS

Each session linked ``four_lane`` to ``rake_slice`` and ``two_lane`` to ``rake_slice_l2``,
each to its own block's abstract and timing view, with 227 signal pins.
``make l2_handoff_shift_fault`` was caught (run 41).

The first ``make library_check_faults`` here stopped at its first fault, because the working
build's hand-off folder still held release 1.6's files under the old names, which the fault's
copy took in; they were removed. The second stopped before its GDS fault: the fault named
``VIA_VIA23_1_3_36_36``, which the derivative's GDS no longer defines under that name. The
fault now takes the technology's ``VIA_VIA23``, which both files define (commit 11b1223), and
the third run caught all eight faults in 9 minutes 4 seconds at four threads.
