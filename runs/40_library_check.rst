Run 40: both blocks' views read together
========================================

``make library_check`` reads the four-lane block's views (``make eco2_handoff``) and the
derivative's (``make l2_handoff``) as an integrator would: it counts the definitions in the
files, links one instance of each block in one OpenROAD session per paired mode and corner, and
compares and merges the two GDS files. It ran first on release 1.6's derivative views beside
release 1.5's four-lane views, both from release run 38's build::

   make library_check LIBRARY_FOUR_DIR=<run 38>/handoff/eco2 LIBRARY_L2_DIR=<run 38>/handoff/l2 \
     LIBRARY_L2_CELL=rake_slice

It failed with 14 faults, among them::

   FAIL views: the top cells share the name rake_slice
   FAIL views: rake_slice is defined in the views of both blocks
   FAIL link_func_ss: rake_slice.lef added 0 libraries to the session      (one for each of the four sessions)
   FAIL gds: the merge renamed the top structure rake_slice to rake_slice$1
   FAIL gds: VIA_VIA56_1_2_66_58 differs between the four-lane and the derivative GDS

OpenROAD skips a second LEF library of one name with only a warning, so each session linked
both instances to whichever abstract came first. The counts: 67 files; each block one LEF
macro, one netlist module, one DEF design and two SPEF designs; six timing views of the
four-lane block and four of the derivative, each with one cell; 640 kit macros and 1,220 kit
cells, each defined once in every session's set.

The via fault is real. Both GDS files define 18 vias of one name; 17 are identical, and
``VIA_VIA56_1_2_66_58``, a grid via between the memory straps on M5 and M6, has an M6 shape
0.104 x 0.110 um in the four-lane GDS and 0.104 x 0.086 um in the derivative's (DEF: ``RECT
M6 ( -52 -55 ) ( 52 55 )`` against ``( -52 -43 ) ( 52 43 )``). The four-lane block uses it
4 times and the derivative 15, in the grid's stripes only. A merge that joins cells of one
name would give one block the other's M6 shape without a warning. The derivative's own flow
was changed: ``VIA_PREFIX`` in ``l2/layout.mk`` gives the 20 vias that its DEF defines the
prefix ``rake_slice_l2_`` (``scripts/prefix_vias.py``) in the DEF that the GDS is streamed
from and in the final DEF. The four-lane block sets no prefix, and ``make -n`` of its GDS
step prints the same commands as before.

``make library_check_faults`` plants one fault for each kind of view in a copy of the
derivative's views, each message absent from the check of the views as they stand:

=========================================================  ==========================================================
fault                                                      message
=========================================================  ==========================================================
derivative's views under the four-lane cell name           ``rake_slice is defined in the views of both blocks``
four-lane macro in the derivative's LEF                    ``... the derivative block's rake_slice_l2.lef``
``rake_slice`` cell in the derivative's shift view         ``... rake_slice_l2_scan_shift_ss.lib`` (the sessions link)
empty ``rake_slice`` module in the derivative's netlist    ``... rake_slice_l2.v``
FF SPEF naming ``rake_slice``                              ``... rake_slice_l2_ff.spef``
a shared via 1 nm wider (see below)                        ``... differs between the four-lane and the derivative GDS``
derivative's LEF macro under another name                  ``link_func_ss: ... instance two_lane LEF master rake_slice_l2 not found``
pin ``smp_tvalid`` renamed in the func FF view             ``link_func_ff: ... smp_tvalid only in the LEF``
=========================================================  ==========================================================

These faults were first planted in a copy of release 1.6's derivative views renamed by hand,
with the grid via ``VIA_VIA23_1_3_36_36`` as the shared via. Release 1.7's derivative names
its own vias with its prefix, so the fault now widens the technology's ``VIA_VIA23``, which
both files define; on release 1.7's views every fault was caught again (run 42)::

   library_check: FAIL gds: VIA_VIA23 differs between the four-lane and the derivative GDS: layer 20/0 holds
   [(-0.014,-0.009;-0.014,0.009;0.014,0.009;0.014,-0.009) um] in the four-lane GDS and
   [(-0.014,-0.009;-0.014,0.009;0.015,0.009;0.015,-0.009) um] in the derivative GDS (1 shape against 1)

The pass of the check on release 1.7's views is in run 42. The DEF ``VIAS`` sections are not
compared, and the kit's cells are compared between the two GDS files, not with the kit's own
GDS.
