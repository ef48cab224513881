08: sign-off passes
===================

What ran
--------

``make eco`` on the layout of run 07 with the port-buffer step of ``flow/eco.tcl``, which
put a BUFx2 behind five signal ports whose nets reached more than buffers, ``scan_in[0]``
among them. The functional round then rerouted 52 nets to 0 violations. The feed points
were written again (unchanged), the pending row of run 07 was removed, and the whole
``signoff run signoff/rake_slice.toml --record`` ran. A first start of this run, with the
row still listed, failed only on that row ("nothing fails under the pending row") and was
stopped.

Result
------

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           drop/VDD 2.06 %, drop/VSS 2.08 % (at most 3)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: synth_cells=69205 cell_area_um2=13552 power_mw=136.29
             setup_slack_ns=0.034889 hold_slack_ns=0.010166
    SIGNOFF PASS rake_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

The project's own checks on this layout: the cell list (0 instances off the list, SLVT 2.4%
of logic cells), hold buffers (3.7% of cell area), the floorplan rules and the eight chains
(``make check_layout``), and the shift through every chain (``scripts/check_scan.sh``) pass;
the RTL checks (``scripts/check_latency.sh``, 47 cycles, and ``scripts/check_reset_x.sh``)
pass on the RTL of commit efdd3b5.

Not made: a ``make signoff`` from a clean checkout. This layout was built by the committed
scripts in stages (runs 07 and 08), not in one pass from an empty build folder.
