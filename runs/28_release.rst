Run 28: release 1.5
===================

Release 1.5 is commit 85e1eeb: release 1.4's layout with ECO 2 in metal. One fresh clone of
that commit, with an empty build folder, an empty ``HOME`` and a bare environment (``env -i``
with only ``PATH``), ran::

   make signoff_eco2 SIGNOFF_FLAGS=--release NUM_CORES=8

in one pass of 51 minutes, then ``make eco2_handoff NUM_CORES=8`` in the same clone. The target
rebuilds release 1.4's layout from RTL with its spare cells and repair round, applies ECO 2 to
its routed database, synthesizes the patched RTL as the equivalence reference, signs off
``rake_slice_eco2`` and then ``rake_slice_eco2_1228``, and runs the own checks of the ECO's
layout. It exited 0::

   SIGNOFF PASS rake_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rake_slice_eco2_1228: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports have ``release: true``, and ``signoff/pending`` is empty. The record check
compared every recorded figure with ``runs/signoff.csv`` from run 27 (15 figures of
``rake_slice_eco2`` and 14 of ``rake_slice_eco2_1228``), each equal. Release 1.4's routed DEF
is byte for byte that of runs 25 and 26 (SHA-256 3f21655746cf4912), and the ECO's DEF that of
run 27 (dc2cff05fd0dd7ae). The frozen check found 0 changes in the base layers, ports, pins, pin
order, outline and clock tree, and the goals read 0 cells added, moved and removed and 114 nets
rerouted (at most 160). Every own check of the ECO's layout passed: the cell list, the floorplan
rules and chains, the spare check with ECO 2's 38 wired spares exempt from the tie rule, the
scan shift plain and with either clock 3 ns late, the bypassed lockup latch caught, and the
four-state reset check on the patched RTL and on the ECO's netlist.

=============================================  ==============  ==============
figure                                         1.06 GHz        1.2288 GHz
=============================================  ==============  ==============
setup slack at SS, both modes                  +80.7 ps        +14.5 ps
hold slack at FF, both modes                   +9.8 ps         +9.8 ps
power on the workload's rounds, TT             124.89 mW       137.88 mW
cells (``power_mw - macro_power_mw``)          39.05 mW        43.89 mW
static drop, worst rail                        1.85%           2.08%
``FIGURE block_cycles``                        260             260
coverage, lines and branches (patched RTL)     99.6%, 99.1%    99.6%, 99.1%
mutants, all and control (patched RTL)         29/30, 20/20    29/30, 20/20
=============================================  ==============  ==============

``make eco2_handoff`` then passed in the same clone (10 minutes): 5,248 port checks compared with
flat timing. Against release 1.4's hand-off of run 26, the abstract's pins and size, the pin
order and the top SDCs (but for the line that names the layout) are equal, and the flat and
view slacks at the signal ports moved by 1.8 ps at most (``sym_tdata[7]`` in shift at SS). The
reset ports and ``scan_in[0]`` read up to 282.1 ps optimistic through the views, as in release
1.4.
