Run 38: release 1.6
===================

Release 1.6 is commit c455681: the two-lane derivative ``rake_slice_l2`` with run 33's layout,
and the four-lane releases 1.4 and 1.5 unchanged. One fresh clone of that commit, with an empty
build folder, an empty ``HOME`` and a bare environment (``env -i`` with only ``PATH``), ran in
turn, at eight threads::

   make signoff_l2 SIGNOFF_FLAGS=--release NUM_CORES=8      18 min
   make l2_handoff NUM_CORES=8                              4 min 17 s
   make signoff_eco2 SIGNOFF_FLAGS=--release NUM_CORES=8    46 min
   make eco2_handoff NUM_CORES=8                            7 min 33 s

Each exited 0::

   SIGNOFF PASS rake_slice_l2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rake_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rake_slice_eco2_1228: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_released: PASS release 1.4: build/flow/final/rake_slice.def is the released layout (3f21655746cf4912, ...)
   check_released: PASS release 1.5: build/eco2/final/rake_slice.def is the released layout (dc2cff05fd0dd7ae, ...)

The clone stood where the sign-off command finds no lock folder beside it, so the derivative's
lock check had nothing to judge. The folder was linked in before the ECO configurations'
runs, which judged their lock, and ``signoff run signoff/rake_slice_l2.toml --only lock`` in the
same clone then passed the derivative's (3 of 3 items). All three reports have
``release: true``, and ``signoff/pending`` is empty. The record check compared every recorded
figure with ``runs/signoff.csv``: 16 of the derivative (from run 37's record run), and 17 and 16
of the ECO configurations (from run 27), each within the bar.

The derivative's routed DEF is byte for byte run 33's and run 37's (SHA-256
598e4e6d653a737c88a12d606ac81c59c9d80deecf01df324656ff817526e683), and so is its synthesized
netlist (0be82b97363e, unchanged since run 29). Every own check of the derivative passed in
``make signoff_l2``: the cell list, SLVT and hold buffers, the floorplan rules with the memory
list, the pin table, the chains and spare cells, the scan shift through every chain (plain,
with either clock 3 ns late, and failing with the lockup latch bypassed), the four-state reset
check on the layout's netlist and on the sources, every check's faults, the structure check,
the cases check, the three runs beyond the twelve and the latency check.

=============================================  ======================  ==============================
figure                                         limit or goal           release 1.6 (``rake_slice_l2``)
=============================================  ======================  ==============================
setup at SS, 943 ps                            slack >= 0              +38.4 ps
hold at FF                                     slack >= 0              +10.6 ps (``smp_tdata[18]``)
power on the workload's rounds, TT             none set                68.82 mW, cells 21.67 mW
static drop, worse rail                        3%                      1.45%
die                                            at most 32,600 um2      31,323 um2
``FIGURE block_cycles``                        260                     260
coverage, lines and branches                   90%                     99.6%, 99.1%
mutants, all and control                       26 of 30, 14 of 20      29 of 30, 20 of 20
cells after synthesis, placed cells            planned 62,000          36,727, 44,769
DRC, LVS, router violations                    clean                   0, clean, 0
=============================================  ======================  ==============================

``make l2_handoff`` wrote the derivative's 16 views and read them back: 3,492 port checks, the
check's every line as in run 37, and every view byte for byte run 37's but the GDS, whose
1,302 differing bytes from byte 18 on are the time stamps of its library and structures (the
same size, 56,178,254 bytes). ``core_rst_n``, ``smp_rst_n`` and ``scan_in[0]`` are bounded
only, up to 228.7 ps optimistic at SS, and in shift eight scan ports have no flat path.

``make signoff_eco2`` rebuilt release 1.4's layout from RTL and applied ECO 2 in metal, and its
figures equal release run 28's: setup +80.7 and +14.5 ps at SS, hold +9.8 ps at FF, 124.89 and
137.88 mW, a drop of 1.85% and 2.08%, 0 cells added, moved or removed, 114 nets rerouted. Its
last step, the digest check, found both routed DEFs equal to the released ones. ``make
eco2_handoff`` then compared 5,248 port checks with flat timing, as in run 28, with the reset
ports and ``scan_in[0]`` bounded up to 282.1 ps optimistic at SS, and ten shift scan ports
without a flat path.

Not run: the default DRC and mutant draws are the only ones in the release runs, and the
four-lane ``make handoff`` of release 1.4 alone was not repeated, since ``make eco2_handoff``
runs the same rules.
