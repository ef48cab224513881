Run 48: the released blocks rebuilt at the eight-lane derivative's freeze
=========================================================================

The eight-lane derivative's work changed files that the released blocks read as well: the
synthesis script and its make include (a setting for ``rake_slice_l8`` alone), the synthesis
stamp, the congestion picture's script, the floorplan check, the design file writer and the
scan shift bench. So releases 1.4, 1.5 and 1.7 were rebuilt again, as in run 44, from a fresh
clone of e0e278f (the commit of the derivative's RTL freeze and first full pass) in a bare
environment with an empty ``HOME`` and an empty build folder. Later commits change documents
and run records only. A signoff run of the derivative and a CI run shared the machine for part
of the time, so the times are longer than run 44's::

   make final eco eco2_layout eco2_handoff NUM_CORES=8     35 min 11 s
   make check_released check_released_views                 25 s
   make l2_layout NUM_CORES=8                               8 min 40 s
   make check_released_l2                                   16 s
   make l2_handoff NUM_CORES=8                              7 min 37 s
   make check_released_views_fault check_released_l2_fault check_released_views_l2_fault   1 min 17 s

Every step exited 0::

   check_released: PASS: 2 layouts equal the released ones
   layout_digest: 20 files compared, 0 differ            (four-lane views, release 1.5 and 1.7 rows)
   layout_digest: 16 files compared, 0 differ            (two-lane views, release 1.7)

``make check_released_l2`` found the two-lane layout equal to release 1.6's under the mask and
to release 1.7's routed DEF byte for byte. Each fault target caught its planted fault: one byte
of the four-lane FF view, an instance moved by one site in the two-lane DEF, a boundary point
moved in its GDS, and one byte of the two-lane FF view.

Not run here: the sign-off command on the rebuilt layouts. Releases 1.5 and 1.7 were last
signed off by it in release run 43.
