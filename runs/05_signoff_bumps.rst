05: third sign-off, scan order fixed, drop fed from the bumps
=============================================================

What ran
--------

The scan stitcher's fix of run 04 (no synchronizer first stage at the end of a clock's run),
the layout rebuilt with ``make final`` and ``make eco``, and the whole
``signoff run signoff/rake_slice.toml --record``. The drop was now fed from the SoC's bump
points (``signoff/rake_slice.power.toml``) instead of over every M9 pin.

Result
------

27 checks passed, one failed::

    PASS  crossings    5 of 5 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 3.4156 % (at most 3), 23.9 mV at clock_macro_84528 (229.932, 137.7)
      fail drop/VSS: 5.3377 % (at most 3), 37.4 mV at g_lane[0].u_lane.u_tree.u_tree_mem.u_ram
    figures: setup_slack_ns=0.028629 hold_slack_ns=0.010102 power_mw=135.09 cell_area_um2=13548
    SIGNOFF FAIL rake_slice (not signed off): 27 passed; failed: ir

==============================  ==============  ==============
figure (sign-off's own)         run 04          run 05
==============================  ==============  ==============
crossings                       4 of 5          5 of 5
setup slack, worst              +43.5 ps        +28.6 ps
hold slack, worst               +10.7 ps        +10.1 ps
drop VDD / VSS                  2.29 / 2.10%    3.42 / 5.34%
feed points                     every M9 pin    bumps, 40 um
==============================  ==============  ==============

Diagnosis
---------

The drop concentrates in the east third of the block (the lanes' east ends, the column of
tree memories at x = 232 to 241 um, the combiner), worst at the row ends beside the tree
memories. Binned by 40 um squares, VSS reads 25 to 37 mV there against 11 to 18 mV in the
west. VSS has 24 feed points against VDD's 35, because its bump grid starts half a pitch
further in, so no VSS bump lies within 40 um of the south and west edges. The fix is being
studied on the grid near the tree memories and on the bump map; the item stays open in
``signoff/pending`` with these figures until a run shows it closed.

Not checked here: whether the wider grid that a fix may need stays clean in the deck.
