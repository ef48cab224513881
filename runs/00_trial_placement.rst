00: first placement of the full slice
=====================================

What ran
--------

``make place`` on the first full RTL at ``LANES = 4``: synthesis at SS with LVT, RVT and
SLVT logic on the approved cell list, the floorplan of the plan (270 x 193 um core), the
power grid, taps and global placement. Timing was read at SS on the placed database with
placement parasitics and ideal clocks, scan flops not yet swapped in.

Figures
-------

==============================  ==============
figure                          value
==============================  ==============
cells after synthesis           67,951
registers                       21,515
cell area (without macros)      about 10,450 um2
utilization                     52.3%
global placement overflow       0.099
setup WNS / TNS (SS)            0 / 0 ps (worst +51.7 ps)
hold WNS (SS)                   +25.5 ps
==============================  ==============

The three latest register endpoints::

    g_lane[1].u_lane.u_tree.g_level[5].g_registers.line[12]/D   slack  51.74
    u_update.s3_early[18]/D                                      slack  56.70
    u_update.s3_early[19]/D                                      slack  57.23

An earlier synthesis of the RTL had read WNS -47 ps on a path from ``sym_tready`` through
the combiner's claim logic into its output FIFO count. The combiner was changed to keep the
port's ready out of the claim logic, and the path left the list.

Diagnosis and next step
-----------------------

The floorplan holds (``runs/rake_slice_placed.png``): the sample-buffer columns face each
other across the channel, the lanes fill the middle and the combiner sits by the east edge.
Placement timing had about 50 ps to spare, so no RTL change was needed before the clock
tree. Not checked here: clock tree, routing and extraction (run 01 onward).
