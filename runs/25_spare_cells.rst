Run 25: release 1.4's spare cells
=================================

Release 1.4 adds spare cell clusters to release 1.3's layout (implementation plan, Release 1.4:
spare cells). The stage script ``flow/hooks/spare_cells.tcl`` runs after global placement.
The first layout had 113 clusters, and its early sign-off decided DR-36. ``signoff run
signoff/rake_slice.toml --only constrained,equiv,structure,rtl`` passed every item: no register
clock pin without a clock in either mode, 92,017 timed endpoints as in release 1.3, and both
equivalence checks equal with the 113 spare flops in the netlist. The flops therefore stay.
The structure check finds no constant output or unread input among the spares, since their
outputs have no net and their inputs hang on tie cells. An ``[[allow]]`` that names them
matches nothing, and the check fails it::

   FAIL  structure    6 of 7 items passed, 48 s
           fail listed: 2 [[allow]] names that match no finding: constant_output spare_*, unread_input spare_*

So the configurations list no spare pin. The own spare check then failed tile 06_06, which lies
on port registers but has free rows only in a band three rows deep. The stage kept a second
cluster three rows from the first, so it placed one. It now places the second beside the
first where no stretch three rows away is free. That gave 114 clusters, and this run built
that layout from RTL and ran ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in 42 minutes::

   SIGNOFF PASS rake_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rake_slice_1228: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It renewed ``runs/signoff.csv``. Every own check passed: cell list, SLVT and hold buffers,
floorplan and chains, the scan shift plain, skewed and with the lockup latch bypassed, the
four-state reset check and the latency check at both grades. The spare check came to
``check_layout`` after this run started, and was run by hand on its placed and routed DEFs,
where it passed.

==========================================  ==============  ==============
figure                                      release 1.3     release 1.4
==========================================  ==============  ==============
spare clusters, second ones                 none            114, 44
spare instances, area                       none            2,166, 229 um2
placed utilization (check: 47% to 57%)      54.6%           55.1%
cell area after routing                     13,013 um2      13,186 um2
SLVT instances                              4.2%            6.6%
hold buffers, share of cell area            4.0% (6,236)    3.4% (5,388)
setup slack at SS, 943 ps                   +82.9 ps        +80.7 ps
setup slack at SS, 813.8 ps                 +11.1 ps        +14.5 ps
hold slack at FF                            +10.7 ps        +9.8 ps
cells' power at 1.06 GHz (goal 46.8 mW)     39.20 mW        39.04 mW
cells' power at 1.2288 GHz                  44.07 mW        43.88 mW
static drop at 1.06 GHz, 1.2288 GHz         1.98%, 2.26%    1.85%, 2.08%
==========================================  ==============  ==============

The spare instances draw 0.150 mW at 1.06 GHz in the power check's per-instance report, almost
all of it the 114 flops' clock pins, and their leakage is 2.8 uW. The clock tree's wires and
buffers to the flops are not separated. The cells' power fell by 0.15 mW against release 1.3,
so the spares' cost lies within the change that a new layout brings. The static drop and
hold buffers fell too, and the SLVT share rose by 2.4 points, for the same reason. The pins,
outline, reserved M7 tracks and supply feed points are unchanged: the floorplan check compared
all 227 pins with the pin table, and ``make power_sources`` wrote the same feed points.
