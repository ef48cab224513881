Run 31: the four-lane releases rebuilt against their digests
============================================================

Run 31 rebuilt releases 1.4 and 1.5 from the head of the repository and compared the routed
DEFs with the digests that their release runs recorded (``flow/released_layouts.tsv``). The
derivative's layout shares the four-lane flow's make file, pin script, floorplan rules and
floorplan check, which now take another layout's settings through variables whose defaults
are the four-lane block's (implementation plan, Release 1.6). ECO 2's frozen check compares
the ECO with whatever make rebuilds as release 1.4, so only a comparison with the released
layout shows that the shared files still give the four-lane block its released layout.

The run was a fresh clone of commit b5e52ae, which holds those shared files in their final
form, with an empty build folder, an empty HOME and a bare environment, at eight threads::

   make final NUM_CORES=8 && make eco NUM_CORES=8 && make eco2_layout NUM_CORES=8
   make check_released check_released_fault

It took 6 minutes 54 seconds::

   check_released: PASS release 1.4: build/flow/final/rake_slice.def is the released layout (3f21655746cf4912, runs 25, 26 and 28 (release run 26, commit 867dd31))
   check_released: PASS release 1.5: build/eco2/final/rake_slice.def is the released layout (dc2cff05fd0dd7ae, runs 27 and 28 (release run 28, commit 85e1eeb))
   check_released: PASS: 2 layouts equal the released ones
   check_released: an instance moved by one site caught: check_released: FAIL release 1.4: build/released_fault/rake_slice.def has SHA-256 93c9d56c353bc0df, the released layout 3f21655746cf4912 (runs 25, 26 and 28 (release run 26, commit 867dd31))

The fault case moves the first placed instance of a copy of release 1.4's DEF by one site
(0.054 um). The check also fails on a missing DEF (``FAIL release 1.4: ... is missing``) and
on a release that the table does not hold. The script also passed on a fresh rebuild of
commit 8ed5120, before any change for the derivative, and on the working build.

The digest covers the whole DEF: macros, pins, cells, fill, wires and vias. It does not cover
the GDS, which is written from the same database by the flow's merge step, nor the
hand-off views, which ``make handoff`` and ``make eco2_handoff`` write from these layouts.
The sign-off command was not run here; the layouts are those of release runs 26 and 28.
