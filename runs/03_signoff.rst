03: first sign-off of the routed layout
=======================================

What ran
--------

The whole ``signoff run signoff/rake_slice.toml`` on the layout of run 02 (final DEF and GDS
in ``build/flow/final``). The verdict was SIGNOFF FAIL, with 24 checks passed and mutants, crossings, slack, sdc and
record failed (setup slack +33 ps, hold -32 ps, cell area 13,418 um2, 135 mW). Placement,
routing, drc, lvs, grid, ir, clocks, electrical, equiv, rtl and gatesim passed. The
functional mode met setup and hold at SS, TT and FF. The
failures were in the shift mode and in the crossings::

    fail hold/scan_shift/FF: -0.032291 ns, u_ingress.u_fifo.write_gray[2]$_DFFE_PP_/QN to
      u_ingress.u_fifo.g_sync[2].u_write_to_read.stage1$_DFF_P_/D; 22 of 45451 endpoints miss
    fail removal/scan_shift/FF: -0.006632 ns, core_rst_n to u_core_reset.stage1_n$_DFF_PN0_/RESETN
    fail unlisted/func: 142 crossings with no [[crossing]] entry
    fail reset/core_rst_n: stage 1 of 2 (g_copy[0].u_bank.grant_pipe[4]) must feed one
      flip-flop of its own clock and nothing else

Diagnosis
---------

In shift both clocks come from the tester in phase, so the shift mode times the paths from
smp_clk to core_clk that the functional mode leaves without a hold check. smp_clk's tree is
about 60 ps shorter than core_clk's (170 against 230 ps at SS), so the short paths from the
sample FIFO's write side into core_clk miss hold by up to 32 ps. The layout never repaired
them, because the flow times the functional mode alone. The reset port's removal miss at
the synchronizer's clear pin (up to 9 ps) has the same cause: the functional mode has no
hold-side check on the reset ports.

The ``sdc`` check failed on the scan ports in the functional mode: once the chains are
stitched, ``scan_in`` and ``scan_out`` are live and need a budget in the configuration. A
``[[timing.port]]`` entry for each, at the SDC's 0.47 ns, is now in
``signoff/rake_slice.toml``.

The crossing failures are not the layout's. The sample FIFO's crossings have no
``[[crossing]]`` entry in ``signoff/rake_slice.toml``, and the checker sees ``core_rst_n``
reach about 1,000 core_clk registers directly. That is the synchronizers' test bypass
(``rst_sync_n = test_mode ? rst_async_n : stage2_n``), folded into the reset logic of each
register, where the constant on ``test_mode`` no longer cuts the path for the checker.

Fix
---

``make eco`` now runs a second round in the shift mode that repairs hold alone (margin
5 ps), after the functional round. On this layout, in a scratch run
(``build/layout_scratch/eco``), it found 31 endpoints and inserted 522 buffers, rerouted 75
nets to 0 violations, and left the functional timing as it was:

=========================================  ==========  ==========
Figure (extracted, own reports)            Before      After
=========================================  ==========  ==========
Shift-mode hold and removal WNS, FF        -32.3 ps    +10.4 ps
Functional setup WNS, SS                   +25.7 ps    +25.7 ps
Functional hold WNS, SS                    +11.3 ps    +29.4 ps
Functional hold WNS, FF                    +3.9 ps     +10.4 ps
Router violations after the ECO            0           0
=========================================  ==========  ==========

Open: the ECO's layout has not been through sign-off yet. The crossing entries and the
reset bypass belong to the constraints and the RTL, the mutants (25 of 30 caught, 85% needed)
to the testbench, and ``record`` needs a run with ``--record`` once the rest passes.
