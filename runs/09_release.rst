09: release run from a clean checkout
=====================================

What ran
--------

A fresh clone of commit 7e30bc1, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record`` at 8 threads: synthesis, floorplan, placement, clock
tree, routing, the final database and GDS, the ECO's two rounds, the feed points, the whole
``signoff run signoff/rake_slice.toml --record`` and the project's own checks, in one pass of
38 minutes. The RTL is that of commit 56c8a1b, which clears every context after a sample
reset and judges late packets across the frame wrap (design review DR-13 and DR-14). The
feed points came out unchanged.

Result
------

::

    PASS  slack        45 of 45 items passed
    PASS  ir           drop/VDD 2.07 %, drop/VSS 2.13 % (at most 3)
    PASS  coverage     lines 99.6 %, branches 99.1 %
    PASS  mutants      28 of 30 caught (1 others proved equivalent); control 20 of 20
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: bench_block_cycles=260 synth_cells=69130 cell_area_um2=13536 power_mw=136.91
             setup_slack_ns=0.029851 hold_slack_ns=0.009669
    SIGNOFF PASS rake_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

=================  =========  =========
figure             run 08     run 09
=================  =========  =========
cells (synthesis)  69,205     69,130
setup, worst       +34.9 ps   +29.9 ps
hold, worst (FF)   +10.2 ps   +9.7 ps
static drop        2.08%      2.13%
cell area          13,552     13,537 um2
=================  =========  =========

The project's own checks on this layout pass: cell list (0 instances off the list, SLVT 3.7%
of logic cells), hold buffers (3.5% of cell area), floorplan rules and the eight chains of
2,730 and 2,731 flops with one lockup latch, the latency (47 cycles) and four-state reset
checks, and the scan shift. After the run, the later scripts' checks were run on the same
layout: the shift with smp_clk 3 ns before and after core_clk passes, the bypassed lockup
latch fails as it must (chain 0 measures 2,729 flops, 1,399 bits wrong), and the five lockup
and chain mutations of the floorplan check each fail.

The record renewed ``runs/signoff.csv``, since setup moved by more than 2% of the period.
