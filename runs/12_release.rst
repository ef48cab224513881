Run 12: release 1.1
===================

Release 1.1 is commit d411b29. A fresh clone of that commit, with an empty build folder, an
empty ``HOME`` and a bare environment, ran ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` in one pass of 41 minutes. The target built release 1.0 to GDS with its repair
stage, ran the sign-off command on ``signoff/rake_slice.toml`` and the project's own checks,
then built ECO 1 on that layout and ran the command on ``signoff/rake_slice_eco1.toml``, the
equivalence checker on the ECO's netlist against the patched RTL, and the ECO's own checks.
The make target ended with exit status 0.

The verdict lines::

   SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rake_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``release: true``, both record checks passed (16 of 16 figures within 2%
of ``runs/signoff.csv``), and ``signoff/pending`` is empty. The equivalence checker ended
``Verdict: EQUIVALENT (exit 0)`` on the ECO's routed netlist against the patched RTL.

The layouts are those of runs 10 and 11: the release's routed DEF (SHA-256 e92a3aff...) and
the ECO's (a210c291...) are byte for byte those of the working build.

=============================  ===============  ===============
figure                         release 1.0      release 1.1
=============================  ===============  ===============
setup slack, SS                +29.9 ps         +29.9 ps
hold slack, FF                 +9.7 ps          +9.7 ps
static drop VDD, VSS           2.07%, 2.13%     2.07%, 2.13%
power (workload, TT)           136.9 mW         137.0 mW
cells after synthesis          69,130           69,156
cell area                      13,536 um2       13,591 um2
wire length                    484,474 um       491,050 um
coverage, lines and branches   99.6%, 99.1%     99.6%, 99.1%
mutants, all and control       29/30, 20/20     29/30, 20/20
cells added, removed, moved    (none)           402, 0, 0
nets rerouted                  (none)           737
chains                         2,730 to 2,731   2,730 to 2,751
=============================  ===============  ===============

The own checks passed on both layouts: cell list and hold buffers (3.5% on both), floorplan
rules with the chains, the scan shift through every chain plain and with either clock 3 ns
late, the bypassed lockup latch caught (1,399 and 1,418 bits wrong), the four-state reset check on
the RTL, the patched RTL and the ECO's netlist, and the latency check on the release's RTL,
which the ECO does not change.

Not run here: ``make handoff`` (run in the working build for both layouts, where its checks
passed), and the second mutant draw (``--seed 2``, run on the patched RTL in the working
build: 26 of 30 and 18 of 20).
