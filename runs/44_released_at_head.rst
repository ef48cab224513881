Run 44: the released blocks rebuilt at the head, and release 1.7's views
========================================================================

The eight-lane derivative adds files beside the released blocks, so the released layouts and
views were first rebuilt from the head before any eight-lane layout, and release 1.7's
two-lane hand-off views were given digests of their own, as release 1.5's four-lane views have.

Release 1.7's views came from a fresh clone of 11b1223 in a bare environment with an empty
``HOME`` and an empty build folder, built with ``make l2_layout NUM_CORES=8`` (8 min 37 s) and
``make l2_handoff NUM_CORES=8`` (6 min 53 s). Its routed DEF has release 1.7's SHA-256
(2b24aeef3bbf). ``make released_views_l2_table RELEASE_BUILD=<that build>`` wrote
``flow/released_views_l2.tsv``, 16 files: LEF, netlist, DEF, both SPEFs, the four timing views,
the two block SDCs and two top SDCs, the pin order, the cell list, and the GDS with its dates
masked. The DEF's masked digest (fcf243e1bd91) and the GDS's (f5bf34ae0bd7) equal those of
release run 43.

The head's rebuild was a fresh clone of 4c93855 (the head after the eight-lane derivative's
limits were locked), in the same environment::

   make final eco eco2_layout eco2_handoff NUM_CORES=8     23 min 34 s
   make check_released check_released_views                 27 s
   make l2_layout NUM_CORES=8                               8 min 58 s
   make check_released_l2                                   16 s
   make l2_handoff NUM_CORES=8                              6 min 35 s

Every step exited 0::

   check_released: PASS: 2 layouts equal the released ones
   layout_digest: 20 files compared, 0 differ
   check_handoff: 3556 port checks compared with flat timing

``make check_released_l2`` found the derivative's layout equal to release 1.6's under the mask
and to release 1.7's routed DEF byte for byte. The two-lane views were then compared with the
new table from the same build, at 0296adf, whose make rules add the comparison to
``make l2_handoff``::

   layout_digest: 16 files compared, 0 differ
   check_released_views_l2: fault caught: layout_digest: FAIL release 1.7:
     build/released_fault/views_l2/rake_slice_l2_ff.lib has masked SHA-256 7bccc05918a88af9,
     the released build/handoff/l2/rake_slice_l2_ff.lib 43715f5968a967c9

Not run here: the sign-off command on the rebuilt layouts, which is left to the release run.
