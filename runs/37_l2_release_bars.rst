Run 37: the derivative under the release bars
=============================================

Run 37 took run 33's layout of ``rake_slice_l2`` through the whole sign-off command, first to
renew its record and then under the release bars, with every own check of the derivative, and
wrote its hand-off views from that layout. It ran in the working build at commits 217007d to
c455681, which change no file that the layout reads, so the layout of run 33 was reused as
built (routed DEF SHA-256 598e4e6d653a)::

   make signoff_l2 SIGNOFF_FLAGS="--release --record" NUM_CORES=8
   make signoff_l2 SIGNOFF_FLAGS=--record NUM_CORES=8
   make signoff_l2 SIGNOFF_FLAGS=--release NUM_CORES=8
   make l2_handoff NUM_CORES=8

The first command stopped before any check, since the command compares figures with the
record in a release and will not write it in the same run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record run took 15 minutes 48 seconds and ended ``SIGNOFF PASS rake_slice_l2: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``. It judged the outline goal
for the first time (``die_area_um2`` 31,323 against at most 32,600) and wrote the derivative's
row of ``runs/signoff.csv`` (commit d0f07a9). The release run on the same layout then took
13 minutes 54 seconds::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=260 synth_cells=36727 die_area_um2=31323 core_area_um2=29966 cell_area_um2=8061.5 wire_length_um=2.6157e+05 power_mw=68.82 period_ns=0.943 setup_slack_ns=0.038409 hold_slack_ns=0.010559 timed_endpoints=55511 exceptions=11 excepted_endpoints=110 max_delays_ns=0.943
   SIGNOFF PASS rake_slice_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both whole runs passed every own check of the derivative that ``make signoff_l2`` runs: the
cell list, SLVT and hold buffers, floorplan, pins, memories and chains, the spare cells, the
scan shift through every chain (plain, with either clock 3 ns late, and failing with the lockup
latch bypassed), the four-state reset check on the layout's netlist and on the sources, each
check's faults, the structure check, the cases check, the three runs beyond the twelve
(stall_claim among them) and the latency check.

========================================  ======================  ==================
figure                                    run 30                  run 37
========================================  ======================  ==================
setup at SS, 943 ps                       +36.5 ps                +38.4 ps
hold at FF (``smp_tdata`` into the FIFO)  +7.3 ps                 +10.6 ps
power, cells and SRAMs' estimate          68.71 mW, 21.57 mW      68.82 mW, 21.67 mW
static drop, worse rail                   1.36%                   1.45%
die (goal at most 32,600 um2)             31,323 um2, not judged  31,323 um2, met
routed utilization, cell area             56.1%, 8,076 um2        56.1%, 8,062 um2
SLVT, hold buffers                        2.0%, 4.4%              2.8%, 4.4% (4,017)
spare clusters, instances                 71, 1,349               73, 1,387
scan chains                               1,662 to 1,663          1,662 to 1,663
latency, worst                            46 cycles               46 cycles
DRC windows, violations                   68 of 336, 0            68 of 336, 0
========================================  ======================  ==================

The drop rose by 0.09 points, within the limit of 3%, since the layout moved cells and the feed
points stayed where the bumps are. SLVT and the spare clusters follow the new placement.

``make l2_handoff`` wrote the 16 views from this layout in 3 minutes 41 seconds at eight
threads and read them back: 3,492 port checks compared with flat timing, the largest
differences -5.21 ps in hold at SS and -0.79 ps in setup at SS (``pkt_tvalid`` and
``rpt_tdata[18]``). The three bounded ports read up to 228.7 ps optimistic at SS
(``core_rst_n``, ``smp_rst_n`` and ``scan_in[0]``, within the 248.8 ps allowed), and in shift
eight scan ports have no flat path (``scan_in[1]``, ``[2]``, ``[3]`` and ``[6]``, and
``scan_out[0]``, ``[1]``, ``[2]`` and ``[5]``), against ten on run 30's layout, since the
chains' ends moved with the placement.

Not checked here: the run from a clean checkout, which is release run 38.
