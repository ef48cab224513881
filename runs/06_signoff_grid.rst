06: fourth sign-off, with the halved strap pitches
==================================================

What ran
--------

``flow/pdn.tcl`` with M5, M8 and M9 at 5.4 um instead of 10.8 um (each M8 pair straddling
an M6 pair), the layout rebuilt from the floorplan with ``make final`` and ``make eco``, the
feed points written again from the new DEF, and the whole
``signoff run signoff/rake_slice.toml --record``. The RTL was that of commit 0df6c02.

How the change was found
------------------------

Sign-off's own drop scripts were run again on the layout of run 05 in a scratch folder, with
one group of layers at a time set to almost no resistance:

============================  ======  ======
layers made ideal             VDD     VSS
============================  ======  ======
none (run 05)                 3.42%   5.34%
M8, V8, M9                    2.27%   1.99%
V6, M7, V7                    2.39%   2.63%
V4, M5, V5, M6                2.84%   3.42%
M1 to M4 and their vias       2.03%   4.68%
============================  ======  ======

VSS lost most of its drop spreading through the M8 and M9 mesh between its 24 bumps, and
VDD in the rails at the row ends beside the tree memories, up to 10 um from their last M5
via. Neither halving M5 alone (2.58% and 5.24%) nor M8 and M9 alone (3.08% and 2.69%)
brought both rails under 3%; both together gave 2.04% and 2.06% on the old placement.

Result
------

::

    PASS  ir           drop/VDD: 2.0487 % (at most 3); drop/VSS: 2.1044 % (at most 3)
      fail pending/drop/VDD: nothing fails under the pending row: remove the row
    FAIL  drc          3 of 4 items passed
      fail rule/V7.M7.EN.1: 7 of 'Min. enclosure of V7 by M7 on at least two opposite
        sides : 11nm' at (66.10, 2.00) ... stock blocks have none
    SIGNOFF FAIL rake_slice (not signed off): 26 passed; failed: ir, drc

The drop is met, and its pending rows had to go. The seven DRC markers sit at the ends of
M7 straps: pdngen trims each M7 strap to the outermost M8 straps that it meets, and where
an M8 strap's edge lies at the core's edge the strap ended 4 nm past its last V7, against
the 11 nm that the deck requires. The M7 straps now run to the die's edges
(``-extend_to_boundary``), which the next run checks. The receiver fix of commit efdd3b5
goes into the same rebuild.
