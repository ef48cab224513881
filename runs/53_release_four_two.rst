Run 53: release run of the four-lane block and the two-lane derivative of the mended RTL
=========================================================================================

One fresh clone of commit d04be97, standing where the sign-off command finds the lock, with
an empty build folder, an empty ``HOME`` and a bare environment (``env -i`` with only
``PATH``), ran in turn, at eight threads::

   make signoff SIGNOFF_FLAGS="--release -j 8" NUM_CORES=8        56 min 59 s
   make handoff NUM_CORES=8                                        7 min 23 s
   make signoff_l2 SIGNOFF_FLAGS="--release -j 8" NUM_CORES=8     20 min 55 s
   make l2_handoff NUM_CORES=8                                     3 min 50 s
   make library_check NUM_CORES=8                                  50 s
   make l2_bench_copies_fault l2_handoff_fault \
        l2_handoff_shift_fault NUM_CORES=8                         1 min 2 s
   make library_check_faults NUM_CORES=8                           7 min 11 s

98 minutes in all, while an eight-lane layout and its sign-off run at four threads shared the
machine for most of it. Each exited 0::

   SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rake_slice_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_handoff: 5328 port checks compared with flat timing
   SIGNOFF PASS rake_slice_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_handoff: 3556 port checks compared with flat timing
   library_check: PASS

Each of the three reports has ``release: true`` and judged the lock (3 of 3 items: 0 of 20
locked files missing or changed, no pending row, the locked limits included). The record check
found every figure within its bar of ``runs/signoff.csv``.

The layouts are those of runs 50 and 51 byte for byte: the routed DEFs have the SHA-256
e5376354e567… (four-lane) and b1ba2813396d… (two-lane), and every figure of the three reports
equals those runs' to the last digit:

==============================  ===================  ===================  ===================
figure                          ``rake_slice``       ``rake_slice_1228``  ``rake_slice_l2``
==============================  ===================  ===================  ===================
setup at SS                     +94.9 ps             +16.5 ps             +49.7 ps
hold at FF                      +10.3 ps             +10.3 ps             +6.8 ps
power on the workload, TT       125.06 mW            138.08 mW            68.59 mW
cells after synthesis           58,743               58,743               36,878
``FIGURE block_cycles``         260                  260                  260
hand-off, worst difference      -4.15 ps (5,328      the same views       -4.46 ps (3,556
through the views               checks)                                   checks)
==============================  ===================  ===================  ===================

The fault targets were each caught: the changed bench copy, the shifted setup arc at
``pkt_tvalid``, the clock gates closed in shift (register pins clocked and ports without a flat
path), and all eight planted faults of the library check (``shared_name``, ``lef``,
``liberty``, ``netlist``, ``spef``, ``gds``, ``link`` and ``link_pin``).

The library check at this commit reads the four-lane and two-lane views; the three-block check
and the eight-lane views came after it (run 54).
