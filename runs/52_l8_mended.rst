Run 52: the eight-lane derivative of the mended RTL under the sign-off command
==============================================================================

``make signoff_l8 SIGNOFF_FLAGS="-j 8" NUM_CORES=8`` built the derivative from the mended
sources (``rtl/`` with the four patches of ``L8_PATCHES``) in its frozen outline, floorplan,
pin table and settings, ran the structure check, the sign-off command and the own checks of
the sources and cases. The same layout came out at four and at eight threads (routed DEF
f80d60a471d1… before the slew round).

First attempt: slew on the test_mode tree
-----------------------------------------

At commit a25979d the command ended::

   SIGNOFF FAIL rake_slice_l8 (not signed off): 27 passed; failed: electrical, record

   fail slew/func/SS: 13 pins over; worst load_slew20517/A 0.3946 ns (at most 0.32),
        u_sched.g_bus[4].u_bus_gate.u_icg/SE 0.3946 ns (at most 0.32)
   fail slew/scan_shift/SS: 13 pins over; the same pins

The 13 pins are one net: ``rebuffer240``, a BUFx2 that the setup repair had put into the
``test_mode`` tree, drove six clock gates' ``SE`` pins, two load buffers, two rebuffers and two
gates, with 45.7 fF of wire between x = 141 and 253 um and y = 131 and 198 um. Run 47's layout
of the pre-mend sources passed the same check. Both SDCs hold ``test_mode`` and ``scan_en``
constant by case analysis, so the flow's repair rounds never time that net: with the case
analysis in place the router's extraction gives it 55.7 ps, and with it taken off 406.4 ps at
the same 13 pins, against the command's 394.6 ps.

The fix (commit 6f37d7e) is a slew round in the derivative's repairs, between the shift and
recovery rounds: it takes the case analysis off ``test_mode`` and ``scan_en`` and runs the
resizer's design repair with 10% slew margin. It found one violation, resized ``rebuffer240``
to BUFx2_ASAP7_75t_SL and inserted one buffer. With the case analysis off, the worst slew on
that tree is now 237.3 ps and no pin is over the limit. The flow's own timing of the final
layout did not move (+12.4 ps setup at SS, +7.3 ps hold at FF). The four-lane and two-lane
repairs expand to the same commands as before (``make -n`` compared), so their layouts are
unchanged.

Second attempt
--------------

At commit 6f37d7e the command ended, after 54 minutes for the whole target::

   SIGNOFF FAIL rake_slice_l8 (not signed off): 28 passed; failed: record; not applicable:
   frozen, antenna, rebuilt, levels, faults

As in run 47, the record check fails only because the derivative has no recorded figures yet
(``runs/signoff.csv has no row for rake_slice_l8``). Every other check passed, electrical 13 of
13 among them. The routed DEF has the SHA-256 06f975db2990….

========================================  ==========================  ==========================
figure                                    run 52                      run 47 (pre-mend sources)
========================================  ==========================  ==========================
setup at SS, worst of both modes          +12.2 ps, ``scan_in[0]``    +33.2 ps
                                          into the sample FIFO
hold at FF                                +6.6 ps, ``smp_tdata[7]``   +9.8 ps
                                          into the sample FIFO
clock latency, skew, port skew (SS)       357.4 ps, 36.7 ps, 17.5 ps  299.0 ps, 31.8 ps, 20.0 ps
power on the workload, TT                 244.15 mW: cells 76.94      244.28 mW: cells 77.08
                                          mW, SRAMs' estimate 167.21  mW, SRAMs' estimate 167.20
                                          mW                          mW
static IR drop                            1.59%                       1.59%
bench, ``FIGURE block_cycles``            260 over 256 passes         260 over 256 passes
coverage, lines and branches              99.1%, 98.6%                99.1%, 98.6%
mutants, all and control                  28 of 30, 20 of 20          28 of 30, 20 of 20
                                          (survivors 8 and 24)        (survivors 8 and 24)
cells after synthesis                     107,431 (40,445 registers)  106,976
cell area, utilization                    24,320 um2, 55.8%           24,350 um2, 55.8%
wire length                               1,163,617 um                not compared
global route overflow (flow)              139 tracks                  134 tracks
DRC                                       0 on 213 of 1,064 windows;  0; 155,202 markers
                                          157,502 markers in 15
                                          stock rules
========================================  ==========================  ==========================

The own checks all passed: the cell list, SLVT 3.6%, hold buffers 4.1% of the cell area
(11,808), the floorplan and its 227 pins, spare cells, eight scan chains of 5,054 and 5,055
flops shifting plain and with either clock 3 ns late, the bypassed lockup latch caught,
four-state reset on the netlist and the sources, the structure check (eight lanes, 27
memories), the cases against the generator, the nine bench runs beyond the twelve, and the
latency check (worst 44 cycles, node set 7, against 290).

Not run: a ``--record`` run, the hand-off views, the library check with the derivative's views
and a second mutant draw. The eight-lane derivative has no locked outline or power goal yet.
