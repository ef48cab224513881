Run 32: the derivative from a clean checkout
============================================

Run 32 rebuilt the derivative ``rake_slice_l2`` from a fresh clone of commit e68fcc4, with an
empty build folder, an empty HOME and a bare environment, and signed it off with the record
that run 30 wrote, at eight threads::

   make signoff_l2 NUM_CORES=8

It took 17 minutes and ended with exit 0::

   SIGNOFF PASS rake_slice_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_block_cycles=260 synth_cells=36727 die_area_um2=31323 core_area_um2=29966 cell_area_um2=8075.9 wire_length_um=2.5805e+05 power_mw=68.713 period_ns=0.943 setup_slack_ns=0.036506 hold_slack_ns=0.007261 timed_endpoints=55511 exceptions=11 ...

- The record check compared all 16 items with ``runs/signoff.csv`` and passed. The figures
  equal run 30's.
- The synthesized netlist and the routed DEF are byte for byte those of run 30 (SHA-256
  0be82b97363e and 5b4598b6b0a6). The committed pictures and feed points came out unchanged.
- Every own check passed:
  - the layout checks and their faults;
  - the structure check;
  - the cases check, with the 19 events;
  - the two bench runs beyond the twelve;
  - the latency check (46 cycles);
  - the four-state reset check on the sources and on the netlist.

The derivative therefore rebuilds from the committed files alone. It is not a release run:
``--release`` was not given, the derivative has no outline or power goal yet, and no hand-off
views were written.
