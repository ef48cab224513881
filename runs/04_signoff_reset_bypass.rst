04: second sign-off, after the reset bypass and the shift-mode ECO
==================================================================

What ran
--------

The RTL's reset synchronizers were changed to build the test bypass from an AND and an OR
(kept as written through synthesis), the FIFO crossings were listed, the scan ports got
their functional budgets, and the layout was rebuilt from synthesis with ``make final``
and ``make eco`` (a functional round, then a shift-mode hold round). The whole
``signoff run signoff/rake_slice.toml`` then ran on ``build/flow/final``.

Result
------

27 checks passed; ``crossings`` and ``record`` failed::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed   (2.29% VDD, 2.10% VSS, fed over the M9 pins)
    FAIL  crossings    4 of 5 items passed
      fail synchroniser/u_ingress.u_fifo.write_gray: ... stage 1 of 2
        (u_ingress.u_fifo.g_sync[2].u_read_to_write.stage1) must feed one flip-flop of its
        own clock and nothing else, and feeds scan_lockup_0_0, ...
    ERROR record       runs/signoff.csv has no row for rake_slice

==========================================  ==============  ==============
figure (sign-off's own)                     run 03          run 04
==========================================  ==============  ==============
crossings: raw reset reaching registers     about 1,000     0
setup slack, worst mode and corner          +33 ps          +43.5 ps
hold slack, worst mode and corner           -32 ps (shift)  +10.7 ps (FF)
cells after synthesis                       67,951          68,754
power at TT on the workload                 135 mW          134.7 mW
==========================================  ==============  ==============

Diagnosis and fix
-----------------

The raw-reset fault is gone: with the bypass as an AND of ``test_mode`` and the raw reset,
the constant ``test_mode = 0`` of the functional mode cuts the raw reset off, which the
synthesized mux with its consensus term did not allow. The one crossing left is the scan
order's: the chain that passes from smp_clk to core_clk ended its smp_clk run on a
synchronizer's first stage, so the lockup latch read that stage. The stitcher now swaps such
a flop back from the end of a clock's run, as it already did at a chain's end. The drop
was judged fed over every M9 pin; the next run feeds it from bump points at a 40 um pitch.
``record`` needs a run with ``--record``, which the next whole run makes.
