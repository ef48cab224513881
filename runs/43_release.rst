Run 43: release 1.7
===================

Release 1.7 is commit 11b1223: the two-lane derivative handed off as ``rake_slice_l2``, its
layout release 1.6's with the design's and its own vias' names changed, and the four-lane
releases 1.4 and 1.5 unchanged. One fresh clone of that commit, standing where the sign-off
command finds the lock, with an empty build folder, an empty ``HOME`` and a bare environment
(``env -i`` with only ``PATH``), ran in turn, at eight threads::

   make signoff_l2 SIGNOFF_FLAGS=--release NUM_CORES=8      18 min 18 s
   make l2_handoff NUM_CORES=8                              4 min 54 s
   make signoff_eco2 SIGNOFF_FLAGS=--release NUM_CORES=8    46 min 42 s
   make eco2_handoff NUM_CORES=8                            10 min 19 s
   make library_check NUM_CORES=8                           1 min 7 s

and then the fault targets of release 1.7's checks (below), 93 minutes in all. Each exited 0::

   SIGNOFF PASS rake_slice_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   layout_digest: PASS release 1.6: build/l2/flow/final/rake_slice_l2.def equals the released ... under the mask (5514b6ebff0b4fae, ...)
   layout_digest: PASS release 1.6: build/l2/flow/final/rake_slice_l2.gds equals the released ... under the mask (e131fa6acf8e6960, ...)
   check_handoff: 3556 port checks compared with flat timing
   SIGNOFF PASS rake_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rake_slice_eco2_1228: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_released: PASS release 1.4: build/flow/final/rake_slice.def is the released layout (3f21655746cf4912, ...)
   check_released: PASS release 1.5: build/eco2/final/rake_slice.def is the released layout (dc2cff05fd0dd7ae, ...)
   check_handoff: 5328 port checks compared with flat timing
   layout_digest: release 1.5's build/handoff/eco2/rake_slice_scan_shift_top.sdc is replaced by release 1.7's (...)
   layout_digest: 20 files compared, 0 differ
   library_check: PASS

Each of the three sign-off runs judged the lock (3 of 3 items), and each report has
``release: true``. The record check compared every recorded figure with ``runs/signoff.csv``:
16 of the derivative, from run 37's record run, and 17 and 16 of the ECO configurations, from
run 27, each within the bar. ``signoff/pending`` is empty, and every own check of both
targets passed. The derivative's report names the top ``rake_slice_l2``, and its figures are
run 37's and run 42's::

   figures: bench_block_cycles=260 synth_cells=36727 die_area_um2=31323 core_area_um2=29966 cell_area_um2=8061.5 wire_length_um=2.6157e+05 power_mw=68.82 period_ns=0.943 setup_slack_ns=0.038409 hold_slack_ns=0.010559 timed_endpoints=55511 exceptions=11 excepted_endpoints=110 max_delays_ns=0.943

The derivative's routed layout, with its SHA-256 plain and with the design name and the GDS's
dates masked (``scripts/layout_digest.py digest --name rake_slice_l2``):

=====  ==================================================================  ==================================================================
file   plain                                                               masked
=====  ==================================================================  ==================================================================
DEF    2b24aeef3bbf1773bec369e7921d173e07d6b80e834c3aa23567543ebd699020    fcf243e1bd915f563590cc82dd01719790c0b5bcb699ba969e4374cfdbe6fc83
GDS    734ab136d69197a6cd23e84be774e56466c1f3149375bd7ef94d2171ebdc8562    f5bf34ae0bd70be59f805abe0e5144b142371c086be34ff67fbad89c6eb112f6
=====  ==================================================================  ==================================================================

The DEF and both masked digests are run 42's; the GDS's plain digest differs from run 42's
only through its dates. With the via prefix taken out as well, both files equal release 1.6's
masked digests. After the release, the derivative's routed DEF joined the table of released
layouts (``flow/released_layouts.tsv``, release 1.7), which ``make check_released_l2`` now
compares byte for byte.

The release run's fault targets were each caught::

   make check_released_l2_fault check_released_views_fault l2_bench_copies_fault     27 s
   make library_check_faults                                                          9 min 50 s
   make l2_handoff_shift_fault                                                        1 min 1 s

A first start of the release run at commit 7019c19 was stopped after one minute: its library
check fault named a via that the derivative's GDS no longer defines (run 42), and commit
11b1223 changed only that fault's via.
