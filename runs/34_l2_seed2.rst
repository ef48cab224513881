Run 34: the derivative's second mutant draw and a stall near a claim
====================================================================

Run 34 drew the second set of mutants (``--seed 2``) on the derivative's sources, which run 30
had left out, and added stall_claim, a bench run beside the twelve that stalls node set 9 blocks
within the model's margin of a claim. No layout was built. The sources were those of
``make l2_src l2_design`` at commit b138ce0, and the draw ran on four cores::

   signoff run signoff/rake_slice_l2.toml --only mutants --seed 2 -j 4 --out build/signoff_l2_seed2

It took 4 minutes and passed both bars (the two items from its ``report.json``)::

   PASS  mutants      2 of 2 items passed, 254 s
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Mutant draws
------------

====================  ============  ============  ==========================  ================
draw                  all           control       replaced                    survivors
====================  ============  ============  ==========================  ================
default (run 30)      29 of 30      20 of 20      11 equivalent, 25 set       21
                                                  aside
``--seed 2``          28 of 30      18 of 20      95 equivalent               0, 17, 91, 102
====================  ============  ============  ==========================  ================

The four survivors are the four-lane block's survivors 0, 20, 91 and 108 of its own second draw,
at the same lines of the shared RTL, and none of them changes a port at ``LANES = 2`` either.
Number 0 keeps slot 7 of the combiner's pairing stage from being chosen, which is never needed
since at most six halves are parked at once. Number 17 drops the core reset of
``first_out`` in lane 1's descrambler, which only differs while the reset is asserted and
which nothing downstream takes from lane 1. Number 91 inverts the load of lane 0's
``out_cell_block``, which still holds the right value when the combiner reads it. Number 102
toggles ``first_group`` in lane 1's tree level 7 without moving its midpoint. The verification
guide (Two-lane derivative, Sign-off) gives each reason in full. Mutant 0's change was read in
the command's mutated netlist, where it clears slot 7's select alone. The command's mutant
testbench, run on each survivor with stall_mid_packet, stall_drain and stall_claim, passed
all three runs every time.

No survivor is new, so no case changed for the draw, and the twelve sign-off runs of
``tests/cases_l2`` are as they were. After stall_claim was added, the same command at commit
3568853 (``--out build/signoff_l2_seed2_again``) gave every mutant the same verdict.

Stall near a claim
------------------

The model cannot call a claim that lies within 100 cycles of the end of the block in the half,
so no kept run stalled a node set 9 block there. stall_claim stalls two, each with a node set 9
user behind it and a valid user two places on, from 270 cycles after the stalled user's last
pass starts on the RTL. The slice specification (Streaming and back-pressure) gives both
outcomes, and ``Case.claims`` in the generator passes them to the model, which refuses a
verdict for a claim that it can call itself:

=================  =====================================  ==========================================
stalled block      stall ends after the last pass starts  outcome, expected and seen
=================  =====================================  ==========================================
user 20            920 cycles (600 after the latest       kept, user 22's block is sent, no drop
                   readiness)
user 40            1,270 cycles (30 before the claim)     lost, user 42's block is dropped, user
                                                          41's header carries the flag and count 1
=================  =====================================  ==========================================

::

   make l2_cases_check
   l2 cases: tests/cases_l2 is current and reaches every event
   make l2_bench_extra
   stall_mid_packet PASS    0.6 s
   stall_drain      PASS    1.0 s
   stall_claim      PASS    0.6 s

In scratch copies of the generator, the case with user 22's block expected dropped failed with
``sym_ header mismatch at cycle 59447``, and the case with user 42's block expected kept with
``sym_ header mismatch at cycle 80348``. Lengthening the first stall, the RTL kept the block up
to 635 cycles after the latest readiness and lost it from 640, 657 and 662 cycles after its own
readiness at 298, as the specification's measurement found. The kept stall has 35 cycles to
spare. ``make cases_check`` and ``make eco2_cases_check`` still found the four-lane sets
current, and the model's self-tests passed.

Not run or not checked
----------------------

stall_claim is outside the sign-off command's twelve runs, so no mutant run sees it. Its
verdicts are derived by hand, not by the model. No draw other than the default and
``--seed 2`` was run, and no gate-level run was repeated.
