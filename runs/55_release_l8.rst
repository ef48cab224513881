Run 55: release run of the eight-lane derivative
================================================

A fresh clone of commit 7accc00, standing where the sign-off command finds the lock, with an
empty build folder, built the eight-lane layout with ``make l8_layout NUM_CORES=8`` in 10 min
27 s, while run 54's sign-off was still running. Its routed DEF is run 54's, SHA-256
ca20d0370ac9…. The clone was then moved to commit 2b39aaf, which adds only the derivative's
recorded figures and its pictures, and ran in turn, at eight threads, with an empty ``HOME``
and a bare environment (``env -i`` with only ``PATH``)::

   make signoff_l8 SIGNOFF_FLAGS="--release -j 8" NUM_CORES=8       54 min 3 s
   make l8_handoff NUM_CORES=8                                       8 min 51 s
   make library_check LIBRARY_FOUR_DIR=... LIBRARY_L2_DIR=...        68 s
   make l8_bench_copies_fault l8_design_check_fault \
        l8_handoff_fault l8_handoff_shift_fault NUM_CORES=8          2 min 6 s
   make library_check_faults LIBRARY_FOUR_DIR=... LIBRARY_L2_DIR=... 13 min 11 s

The two folders of the library check are the four-lane and two-lane views that release run 53
wrote (``build/handoff`` and ``build/handoff/l2`` of its clone). The layout stages of
``signoff_l8`` found their inputs unchanged and did not run again; its repair rounds run at
every call and gave the same DEF. Each command exited 0::

   SIGNOFF PASS rake_slice_l8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_handoff: 3556 port checks compared with flat timing
   library_check: PASS

The report has ``release: true``, judged the lock (3 of 3 items: 0 of 20 locked files missing
or changed, no pending row, the locked limits included), and the record check compared the 14
recorded figures, each equal to run 54's. Every figure of the report equals run 54's but the
bench's simulation time. Every own check of the target passed, as in run 54. The 16 views
equal run 54's (the four timing views compared by digest), with the largest difference
through them -7.13 ps, hold at ``smp_tvalid`` at SS.

The library check read 77 files, ran four link sessions with 12 instances, and found 227 GDS
structures defined in more than one file (221 kit cells and six technology vias), each
identical wherever it is defined, 414 renamed copies with no conflict, and 337 structures under
one top.

The fault targets were each caught: the changed bench copy, the four-lane sources in the
eight-lane structure check (lanes and each memory count), the shifted setup arc at
``pkt_tvalid``, the clock gates closed in shift, and all eleven planted faults of the library check (the eight of the two-lane views, and
``l8_lef``, ``l8_gds`` and ``l8_link_pin`` in the eight-lane views).
