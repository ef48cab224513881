Run 35: four-lane sources on the derivative's cases
===================================================

The locked testbench takes the lane count from the case and never checks the design's lanes,
so run 35 put release 1.5's four-lane sources (``rtl/`` with ECO 2's patch, ``LANES`` at 4) in
place of the derivative's and ran the derivative's cases under the sign-off command's bench.
The design file ``build/l2/four_lane/design.json`` was written by ``eco/design_json.py`` from
``design.json``, with the sources of ``make eco2_src`` and ``tests/cases_l2`` on each of the
twelve runs. A copy of ``signoff/rake_slice_l2.toml`` in the same folder reads it, and no
configuration was committed. At commit 43bf4ad, on four cores::

   make l2_four_lane_bench NUM_CORES=4
   signoff run build/l2/four_lane/rake_slice_l2_four_lane.toml --only bench -j 4 --out build/signoff_l2_four_lane

   FAIL  bench        10 of 16 items passed, 30 s
   figures: bench_block_cycles=130
   SIGNOFF FAIL rake_slice_l2_four_lane (not signed off): 0 passed; failed: bench; ...

The three runs beyond the twelve ran on the same design file with
``scripts/run_bench.sh --design build/l2/four_lane/design.json stall_mid_packet stall_drain
stall_claim``.

============================  ===================  ===================
run                           derivative (run 30,  four-lane sources
                              run 34)
============================  ===================  ===================
workload                      PASS, 260            PASS, 130
delay_window, smoke,          PASS                 PASS
test_mode, stream_rounds,
report_order
reset_core                    PASS                 FAIL, cycle 62,043
reset_smp                     PASS                 FAIL, cycle 52,162
packet_phases                 PASS                 FAIL, cycle 47,483
bad_packets                   PASS                 FAIL, cycle 36,509
sym_stall                     PASS                 FAIL, cycle 43,322
overrun                       PASS                 FAIL, cycle 141,821
stall_mid_packet              PASS                 FAIL, cycle 48,003
stall_drain                   PASS                 FAIL, cycle 67,768
stall_claim                   PASS                 FAIL, cycle 59,027
============================  ===================  ===================

Every failure comes from stimulus that the generator places for two lanes. bad_packets
expects user 64 refused and the four-lane design accepts it. The resets of reset_core and
reset_smp and the stalls of sym_stall and the three extra runs fall on other users' passes at
four lanes, so a block that should be cut or dropped is sent (``sym_ header mismatch``, the
drop flag missing in the stall runs). packet_phases' packets fall elsewhere against user 20's
passes, so its block carries node set 2 instead of 5. overrun's rail round adds fingers 0 to 3
in one pass, so user 8's -34,000 and +34,000 cancel and its beat reads 0 instead of 1,232
(``sym_ data mismatch``). The verification guide
(Two-lane derivative, Bench and own checks) gives each run's first mismatch.

The command printed ``bench_block_cycles=130`` and did not judge it in the bench check. The
goal of at most 260 cycles is judged only by the goals check, which was not run, and 130 meets
it. So the sign-off bench rejects the four-lane sources through six of its twelve runs, and the
other six pass unchanged. None of them counts lanes, which only the structure check
(``make l2_design_check``) does, outside the sign-off command.

Not run: coverage, mutants and the gate-level runs on the four-lane sources, and the goals
check. The target is not in CI, since it fails by design.
