Layout runs
===========

Each run that decided something has a record here. The figures are from the flow's own
reports at the end of the stage that the run reached: timing from ``flow/report_corner.tcl``
(one corner a session, estimated wires before routing and extracted wires after it), the
clock tree from ``scripts/clock_report.tcl``, congestion from the global router, violations
from the detailed router and areas from ``scripts/check_cells.py``. Setup is read at SS and
hold at SS and FF, all in ps.

==============================  ==========  =========  ==========  ========  ========  ==========  ==========  ===========  ==============
Run                             Stage       WNS (SS)   TNS (SS)    Hold SS   Hold FF   Overflow    DRC         Cell area    Hold buffers
==============================  ==========  =========  ==========  ========  ========  ==========  ==========  ===========  ==============
`01_macro_clocks.rst`_ before   cts         +0.5       0           +10.0     +10.0     not run     not run     not counted  6,618
`01_macro_clocks.rst`_ after    cts         +20.5      0           +19.4     +4.5      not run     not run     not counted  4,141
`02_regfile_pins.rst`_ before   route       not read   not read    not read  not read  1 track     1,407       not counted  not counted
`02_regfile_pins.rst`_ after    final       +25.7      0           +11.3     +3.9      1 track     0           13,418 um2   5,216 (3.2%)
`04_signoff_reset_bypass.rst`_  eco         +36.6      0           +29.8     +10.8     not read    0           13,467 um2   not counted
`05_signoff_bumps.rst`_         eco         +22.4      0           +29.2     +6.7      not read    0           13,548 um2   6,802 (4.1%)
`06_signoff_grid.rst`_          eco         +22.1      0           +27.0     +6.8      not read    0           13,565 um2   6,108 (3.7%)
`07_signoff_m7.rst`_            eco         +28.9      0           +32.8     +10.4     not read    0           13,545 um2   not counted
`08_signoff_pass.rst`_          eco         +28.9      0           +32.8     +10.4     not read    0           13,552 um2   6,123 (3.7%)
`09_release.rst`_               eco         +26.1      0           +28.8     +9.7      not read    0           13,537 um2   5,870 (3.5%)
`10_release.rst`_               eco         +26.1      0           +28.8     +9.7      not read    0           13,537 um2   5,870 (3.5%)
`11_eco1.rst`_                  eco1        +26.1      0           +31.7     +10.0     not read    0           13,591 um2   5,870 (3.5%)
`12_release.rst`_               eco1        +26.1      0           +31.7     +10.0     not read    0           13,591 um2   5,870 (3.5%)
`13_baseline.rst`_              eco         +21.5      0           +30.8     +9.4      not read    0           13,609 um2   6,481 (3.9%)
`14_gates_first.rst`_           eco         +34.3      0           +30.8     +9.7      not read    0           13,628 um2   14,421 (8.6%)
`15_gates_signoff.rst`_         eco, twice  not read   not read    not read  not read  not read    0           12,960 um2   6,316 (4.1%)
`16_record.rst`_                eco         +22.9      0           +31.2     +10.3     not read    0           12,958 um2   6,287 (4.1%)
`17_release.rst`_               eco         +22.9      0           +31.2     +10.3     not read    0           12,958 um2   6,287 (4.1%)
`18_baseline.rst`_              at 813.8    -101.9     -20,060     +30.9     +10.3     not read    0           12,958 um2   6,287 (4.1%)
`19_fast_synthesis.rst`_        eco         -60.8      -174.3      not read  +10.9     1 track     0           13,222 um2   6,321 (4.0%)
`20_synthesis_effort.rst`_      grt         -7.1       -7.1        not read  not read  5 tracks    not run     not counted  not counted
`21_sample_tree.rst`_           eco         -81.2      -81.2       not read  >+10      not read    not read    not counted  not counted
`22_recover_round.rst`_         eco         +2.4       0           not read  >+10      3 tracks    0           13,013 um2   6,236 (4.0%)
`23_signoff.rst`_               eco         +11.1      0           +31.4     +10.7     3 tracks    0           13,013 um2   6,236 (4.0%)
`24_release.rst`_               eco         +11.1      0           +31.4     +10.7     not read    0           13,013 um2   6,236 (4.0%)
`25_spare_cells.rst`_           eco         +14.5      0           +29.0     +9.8      not read    0           13,186 um2   5,388 (3.4%)
`26_release.rst`_               eco         +14.5      0           +29.0     +9.8      not read    0           13,186 um2   5,388 (3.4%)
`27_eco2.rst`_                  eco2        +14.5      0           +29.0     +9.8      not read    0           13,186 um2   5,388 (3.4%)
`28_release.rst`_               eco2        +14.5      0           +29.0     +9.8      not read    0           13,186 um2   5,388 (3.4%)
`29_l2_placement.rst`_          place       +44.7      0           +40.3     not read  not run     not run     7,492 um2    not counted
`30_l2_first_pass.rst`_         eco         +32.5      0           +26.2     +6.6      0           0           8,076 um2    3,974 (4.4%)
`31_released_digests.rst`_      eco2        run 28     run 28      run 28    run 28    not read    run 28      run 28       run 28
`32_l2_clean.rst`_              eco         run 30     run 30      run 30    run 30    run 30      run 30      run 30       run 30
`33_l2_ingress.rst`_            eco         +33.4      0           +36.4     +11.4     0           0           8,062 um2    4,017 (4.4%)
`34_l2_seed2.rst`_              rtl         not run    not run     not run   not run   not run     not run     not run      not run
`35_l2_four_lane_cases.rst`_    rtl         not run    not run     not run   not run   not run     not run     not run      not run
`36_l2_handoff.rst`_            handoff     run 30     run 30      run 30    run 30    run 30      run 30      run 30       run 30
`37_l2_release_bars.rst`_       eco         +33.4      0           +36.4     +11.4     0           0           8,062 um2    4,017 (4.4%)
`38_release.rst`_               eco, eco2   run 37     run 37      run 37    run 37    run 37      run 37      run 37       run 37
`39_released_views.rst`_        handoff     run 38     run 38      run 38    run 38    run 38      run 38      run 38       run 38
`40_library_check.rst`_         handoff     run 38     run 38      run 38    run 38    run 38      run 38      run 38       run 38
`41_scan_shift_flat.rst`_       handoff     run 38     run 38      run 38    run 38    run 38      run 38      run 38       run 38
`42_l2_name.rst`_               eco         +33.4      0           +36.4     +11.4     0           0           8,062 um2    4,017 (4.4%)
`43_release.rst`_               eco, eco2   run 42     run 42      run 42    run 42    run 42      run 42      run 42       run 42
`44_released_at_head.rst`_      eco, eco2   run 42     run 42      run 42    run 42    run 42      run 42      run 42       run 42
`45_l8_first_pass.rst`_         eco         +27.3      0           not read  +9.5      69 tracks   0           24,352 um2   4.2%
`46_l8_freeze.rst`_             eco         +33.6      0           not read  +9.8      134 tracks  0           24,350 um2   3.9%
`47_l8_signoff.rst`_            eco         +33.2      0           +29.5     +9.8      run 46      0           24,350 um2   10,717 (3.7%)
`48_released_at_freeze.rst`_    eco, eco2   run 42     run 42      run 42    run 42    run 42      run 42      run 42       run 42
`49_shared_rtl_mends.rst`_      eco         +19.6      0           +31.2     +10.2     2 tracks    0           13,247 um2   6,155 (3.9%)
`50_four_lane_release.rst`_     signoff     run 49     run 49      run 49    run 49    run 49      run 49      run 49       run 49
`51_l2_mended.rst`_             eco         +44.3      0           +30.7     +6.3      0           0           8,120 um2    4,150 (4.5%)
`52_l8_mended.rst`_             eco         +12.4      0           +31.5     +7.3      139 tracks  0           24,320 um2   11,808 (4.1%)
`53_release_four_two.rst`_      signoff     run 50     run 50      run 50    run 50    run 50      run 50      run 50       run 50
`54_l8_sample_stream.rst`_      eco         +14.7      0           +31.5     +10.2     1 track     0           24,352 um2   10,528 (3.6%)
`55_release_l8.rst`_            signoff     run 54     run 54      run 54    run 54    run 54      run 54      run 54       run 54
==============================  ==========  =========  ==========  ========  ========  ==========  ==========  ===========  ==============

Runs 29, 30, 32, 33, 36 and 37 are the two-lane derivative ``rake_slice_l2``, read at 943 ps;
run 32 rebuilt run 30's layout byte for byte, run 36 wrote hand-off views from that layout,
run 37 signed run 33's layout off under the release bars, and run 38, release 1.6, rebuilt
it byte for byte from a clean checkout beside releases 1.4 and 1.5 (their figures are run
28's). Runs 39 to 41 worked on release run 38's layouts and views: digests of release 1.6's
layout and release 1.5's views, the library check of both blocks' views, and scan shift in
the hand-off check. Run 42 rebuilt the derivative as ``rake_slice_l2``, equal to run 33's
layout but for the design's and its vias' names, and run 43, release 1.7, built it from a
clean checkout beside releases 1.4 and 1.5. Run 44 rebuilt releases 1.4, 1.5 and 1.7 at the
head before the eight-lane layout, equal to the released layouts and views, and run 48 did so
again at the eight-lane derivative's RTL freeze. Runs 45 to 47 are the eight-lane derivative
``rake_slice_l8``, read at 943 ps: its first synthesis and full pass, the pass at its frozen
outline, and that layout rebuilt and judged by the sign-off command (28 checks passed, the
record failed). Runs 49 to 52 lay every block out again from the RTL with the two mends of the
shared sources: run 49 the four-lane block with its record, run 50 that layout under the release
bars at both grades, run 51 the two-lane derivative under the release bars with both blocks'
views and the library check, and run 52 the eight-lane derivative, whose first attempt failed
on the slew of its test_mode tree until a slew round joined its repairs. Run 53 is the
release run of the four-lane block and the two-lane derivative from a clean checkout, with the
layouts of runs 50 and 51 byte for byte (the derivative's figures are run 51's). Run 54 is the
eight-lane derivative with the sample stream to the east pair in place of the word register
stage, which took the global route overflow from 139 tracks to 1, signed off with its record,
and run 55 its release run from a clean checkout, with run 54's layout and views. Runs
34 and 35 ran on sources alone: run 34 the derivative's second mutant draw and the bench run
stall_claim, run 35 the four-lane sources on the derivative's cases. Run 31 rebuilt
releases 1.4 and 1.5 and compared their routed DEFs with the released ones, which were equal,
so its figures are run 28's. The first try of run 01 was read only in the flow's own session,
which times both corners together. Overflow is the global router's count of tracks over capacity on gcell edges, and DRC the
detailed router's count of violations. Cell area leaves out the macros, fill, decap and tap
cells. The hold buffers' share is of that cell area, and must stay under 10%.

.. _01_macro_clocks.rst: 01_macro_clocks.rst
.. _02_regfile_pins.rst: 02_regfile_pins.rst
.. _04_signoff_reset_bypass.rst: 04_signoff_reset_bypass.rst
.. _05_signoff_bumps.rst: 05_signoff_bumps.rst
.. _06_signoff_grid.rst: 06_signoff_grid.rst
.. _07_signoff_m7.rst: 07_signoff_m7.rst
.. _08_signoff_pass.rst: 08_signoff_pass.rst
.. _09_release.rst: 09_release.rst
.. _10_release.rst: 10_release.rst
.. _11_eco1.rst: 11_eco1.rst
.. _12_release.rst: 12_release.rst
.. _13_baseline.rst: 13_baseline.rst
.. _14_gates_first.rst: 14_gates_first.rst
.. _15_gates_signoff.rst: 15_gates_signoff.rst
.. _16_record.rst: 16_record.rst
.. _17_release.rst: 17_release.rst
.. _18_baseline.rst: 18_baseline.rst
.. _19_fast_synthesis.rst: 19_fast_synthesis.rst
.. _20_synthesis_effort.rst: 20_synthesis_effort.rst
.. _21_sample_tree.rst: 21_sample_tree.rst
.. _22_recover_round.rst: 22_recover_round.rst
.. _23_signoff.rst: 23_signoff.rst
.. _24_release.rst: 24_release.rst
.. _25_spare_cells.rst: 25_spare_cells.rst
.. _26_release.rst: 26_release.rst
.. _27_eco2.rst: 27_eco2.rst
.. _28_release.rst: 28_release.rst
.. _29_l2_placement.rst: 29_l2_placement.rst
.. _30_l2_first_pass.rst: 30_l2_first_pass.rst
.. _31_released_digests.rst: 31_released_digests.rst
.. _32_l2_clean.rst: 32_l2_clean.rst
.. _33_l2_ingress.rst: 33_l2_ingress.rst
.. _34_l2_seed2.rst: 34_l2_seed2.rst
.. _35_l2_four_lane_cases.rst: 35_l2_four_lane_cases.rst
.. _36_l2_handoff.rst: 36_l2_handoff.rst
.. _37_l2_release_bars.rst: 37_l2_release_bars.rst
.. _38_release.rst: 38_release.rst
.. _39_released_views.rst: 39_released_views.rst
.. _40_library_check.rst: 40_library_check.rst
.. _41_scan_shift_flat.rst: 41_scan_shift_flat.rst
.. _42_l2_name.rst: 42_l2_name.rst
.. _43_release.rst: 43_release.rst
.. _44_released_at_head.rst: 44_released_at_head.rst
.. _45_l8_first_pass.rst: 45_l8_first_pass.rst
.. _46_l8_freeze.rst: 46_l8_freeze.rst
.. _47_l8_signoff.rst: 47_l8_signoff.rst
.. _48_released_at_freeze.rst: 48_released_at_freeze.rst
.. _49_shared_rtl_mends.rst: 49_shared_rtl_mends.rst
.. _50_four_lane_release.rst: 50_four_lane_release.rst
.. _51_l2_mended.rst: 51_l2_mended.rst
.. _52_l8_mended.rst: 52_l8_mended.rst
.. _53_release_four_two.rst: 53_release_four_two.rst
.. _54_l8_sample_stream.rst: 54_l8_sample_stream.rst
.. _55_release_l8.rst: 55_release_l8.rst

Sign-off runs: run 03 (``03_signoff.rst``) failed slack in the shift mode, crossings, sdc,
mutants and record; run 04 failed crossings and record; run 05 failed only the static drop
(3.42% VDD, 5.34% VSS from the bump feed points); run 06 met the drop and failed seven V7
enclosure markers; run 07 failed one missing port buffer; run 08 ends SIGNOFF PASS. Runs 09
and 10 are one-pass runs from a clean checkout; run 10 is release 1.0, with the release bars,
and built the same layout as run 09. Run 11 is ECO 1 (release 1.1) on that layout, read with
the same report of each corner; its sign-off run recorded the ECO configuration's figures.
Run 12 is release 1.1: one clean-checkout run that rebuilt release 1.0 and the ECO, with the
same layouts as runs 10 and 11, and passed both configurations under the release bars.
Run 13 implements release 1.1's function from RTL with the release scripts. It is release
1.2's power baseline, 53.23 mW of cells on the workload's rounds, and fails only the new
power goal and the record of that figure. Run 14 is the first layout of release 1.2's clock
gates, with 38.66 mW of cells and twice the hold buffers, on scan links between gated and
free flops; keeping each gate's flops together on the chains fixed that, and run 15 signed
the layout off but for the record of the figures that moved (38.61 mW of cells). Its layout
had two repair rounds; run 16 is the same layout with one, as a clean checkout builds it, and
renewed the record with SIGNOFF PASS. The ``rake_slice_eco1`` rows of ``runs/signoff.csv``
are release 1.1's (run 11). Run 17 is release 1.2: one clean-checkout run under the release
bars, with run 16's layout byte for byte, SIGNOFF PASS.

From run 18 on, setup is read at 813.8 ps, the 1.2288 GHz grade. Run 18 times release 1.2's
layout under that grade, the baseline of release 1.3. Runs 19 to 22 ran in scratch builds and
were read with ``make timing_classes`` on extracted wires (hold there is the worst at FF
within the script's margin, or the repair round's own figure): run 19 synthesized against
813.8 ps, run 20 at high effort for speed, run 21 delayed the sample tree to the core tree's,
and run 22 left it 48.8 ps ahead and added the recovery pass. Run 23 signed both grades off
and renewed the record. Run 24 is release 1.3: one clean-checkout run under the release
bars, with run 23's layout byte for byte, SIGNOFF PASS at both grades. Run 25 adds release
1.4's spare cells, signs both grades off and renews the record. Run 26 is release 1.4, with
run 25's layout byte for byte, SIGNOFF PASS at both grades under the release bars. Run 27 is
ECO 2 in metal on that layout, signed off under both ECO configurations with the record. Run
28 is release 1.5: release 1.4's layout rebuilt and ECO 2 applied from one clean checkout,
both layouts byte for byte those of runs 25 and 27, SIGNOFF PASS at both grades under the
release bars. Run 00
(``00_trial_placement.rst``) is the
first placement. The figures of the last whole run are in ``runs/signoff.csv``.
