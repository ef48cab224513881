Building and checking
=====================

The repository builds the four-lane block ``rake_slice`` at both speed grades, the two-lane
derivative ``rake_slice_l2`` and the eight-lane derivative ``rake_slice_l8``, each from a
checkout of the repository and the installed tools. Every step is a make target. The flow digests each step's inputs into
a stamp, so a step runs again when the content of one of its inputs changes.

You need the sign-off command ``signoff``, configured in ``signoff/``, Python 3 with numpy,
make, and OpenROAD-flow-scripts with the ASAP7 platform under ``FLOW_HOME`` (by default
``/opt/orfs/flow``). The synthesis, layout, simulation and equivalence tools, their versions
and the steps that each one runs are described in `Tools <../tools/README.rst>`_. Give
``NUM_CORES`` the number of threads that you may use (8 by default). The thread count is part
of each layout stage's stamp, so a make with another count builds the stages again, and two
makes of one block must not run side by side. Each time below names its thread count or was
measured at 8 threads, and names the run that measured it. A target marked "not timed" has
no recorded time.

Continuous integration
----------------------

CI runs ``.ci/run``, which installs numpy and make when they are missing and runs the test
command::

   make ci NUM_CORES=8

``make ci`` runs three chains side by side, the four-lane block's and the two derivatives', and
fails if any fails. Each derivative's chain writes its log (``build/ci_l2.log``,
``build/ci_l8.log``), which is printed when all three have ended. The chains run as plain makes, not under ``make -j``, since the flow's inner
make would then run its own steps side by side. For each configuration CI runs these checks:

===========================  ======================================================================
configuration                what CI runs
===========================  ======================================================================
``rake_slice`` (1.06 GHz)    the sign-off command's lock, design, bench, coverage and mutants;
                             placement with the floorplan and spare checks and their mutations,
                             equivalence of the placed netlist, early sign-off
``rake_slice_1228``          lock, design, bench, coverage and mutants; early sign-off of the same
                             placement
``rake_slice_l2``            lock, design, bench, coverage and mutants on the derivative's sources
                             and cases; its cases against the generator and its eight bench runs
                             beyond the twelve; placement with the floorplan, memory list, pin
                             table and spare checks and their mutations; the structure check of its
                             sources and netlist; the testbench copies against their sources, and
                             the copy check's fault
``rake_slice_l8``            lock, design, bench, coverage and mutants on the derivative's sources
                             and cases; its cases against the generator and its nine bench runs
                             beyond the twelve; its unit tests;
                             placement with the floorplan, memory list, pin table and spare checks
                             and their mutations, and the early sign-off of that placement; the
                             structure check of its sources and netlist with the check's fault;
                             the copy check's fault
===========================  ======================================================================

Beside those, CI checks the generated files against their generators, runs the model's
self-tests, the unit testbenches and the four-lane block's seven bench runs beyond the sign-off
command's twelve, at both grades. A whole CI run in a fresh clone took 14 min 47 s at commit 1007989.

The four-lane block
-------------------

``make signoff`` builds everything that it signs off, from a clean checkout. ``make
handoff``, ``make timing_record`` and the report targets read the final layout, and the last
sign-off run where they need one, as they stand.

=========================  ========================================================  =========================
command                    what it does                                              time
=========================  ========================================================  =========================
``make ci``                the checks in the table above                             not timed
``make place``             synthesis, floorplan, power grid and global placement     not timed
``make equiv``             equivalence of the placed netlist and the RTL             not timed
``make signoff_early``     the sign-off command's early checks of the placed layout  not timed
                           at both grades
``make final``             the layout to a routed, filled GDS                        see below
``make eco``               the repair round on the router's database, then the       see below
                           final GDS
``make signoff``           the layout, the sign-off command at both grades and the   50 min with ``--release
                           project's own checks, from a clean checkout.              -j 8`` and
                           ``SIGNOFF_FLAGS=--release`` applies the release bars,     ``NUM_CORES=8`` (run 50)
                           ``--record`` renews ``runs/signoff.csv``, and
                           ``SIGNOFF_FAST_FLAGS`` sets the fast grade's flags apart
``make handoff``           the hand-off views in ``build/handoff/``, checked at      8 min with
                           every signal port                                         ``NUM_CORES=4`` (run 50)
``make check_spares``      the spare cell rules on the placed layout                 not timed
                           (``check_layout`` runs them on the routed one)
``make power_breakdown``   the cells' power by unit, from the last sign-off run      not timed
``make timing_classes``    worst paths grouped by unit, macro, clock gate and port,  not timed
                           at 813.8 ps by default (``CLASS_STAGE``, ``CLASS_SDC``,
                           ``CLASS_MARGIN``)
``make timing_record``     the final layout's worst paths, hold endpoints, hold      8 s (release run 10)
                           buffers and clock arrivals
=========================  ========================================================  =========================

ECO 2's make files, layout and path scripts and RTL patch stay in ``eco/``, and the checks of
the rebuilt releases against their digests in ``flow/released.mk``. No make file includes
them, since the head's four-lane layout is built from the mended RTL. They run at commit
dec65ea, whose make targets ``signoff_eco2``, ``eco2_handoff``, ``check_released`` and
``check_released_l2`` rebuild releases 1.4, 1.5 and 1.7 and compare them with the released
digests.

The two-lane derivative
-----------------------

The derivative runs the four-lane flow's rules in an inner make with its own build folder
(``build/l2/``), settings, pin table and constraints. It closes against the 943 ps functional
constraints only.

=============================  ========================================================  =========================
command                        what it does                                              time
=============================  ========================================================  =========================
``make l2_src``                the two-lane copy of the RTL in ``build/l2/src``:         not timed
                               ``rtl/`` with ``LANES`` at 2 and
                               the top named ``rake_slice_l2``, with copies of the
                               testbenches that instantiate it, each checked against
                               its source (``l2_bench_copies_fault`` shows the check
                               failing)
``make l2_place``              the derivative's synthesis, floorplan and global          not timed
                               placement (``l2_place_checks`` adds its checks)
``make l2_pin_table``          the committed pin table, written again from the placed    not timed
                               macros
``make l2_layout``             clock tree, routing and GDS, the three repair rounds,     3 min from the
                               the own checks of the routed layout and their faults,     synthesized netlist to
                               the congestion picture and the feed points                the repaired GDS (run 30)
``make l2_design_check``       two lanes and the eight memories, in the elaborated       not timed
                               sources and in the synthesized netlist
``make l2_paths``              the routed layout's worst paths by unit, on the flow's    not timed
                               own extraction at 943 ps
``make l2_quick``              the sign-off command's slack, electrical and clock        not timed
                               checks of the final layout
``make signoff_l2``            the derivative's layout with its repair rounds and own    18 min from a clean
                               checks, the sign-off command on ``rake_slice_l2`` and     checkout (release run 38)
                               the own checks of its sources and cases
``make l2_handoff``            the derivative's hand-off views in ``build/handoff/l2/``  4 min 17 s into an empty
                               from its final layout, read back at every signal port     folder (release run 38)
                               as ``make handoff`` does (``l2_handoff_fault`` shows the
                               check failing on a view with one arc shifted, and
                               ``l2_handoff_shift_fault`` on scan shift timed with the
                               clock gates' libraries as read)
``make l2_four_lane_bench``    the sign-off command's bench on the four-lane sources     not timed
                               with the derivative's cases, which must fail (run 35)
=============================  ========================================================  =========================

The sign-off command alone, ``signoff run signoff/rake_slice_l2.toml --record`` on run 30's
layout, took 9 minutes (run 30).

The eight-lane derivative
-------------------------

The eight-lane derivative runs the same rules in its own inner make and build folder
(``build/l8/``), with its own settings, macro script, pin table and constraints. It closes
against the 943 ps functional constraints only. Its RTL was frozen (implementation plan,
Release 1.8, RTL freeze) and has since taken the two mends of the shared RTL. It is not signed
off.

=============================  ========================================================  =========================
command                        what it does                                              time
=============================  ========================================================  =========================
``make l8_src``                the eight-lane copy of the RTL in ``build/l8/src``:       not timed
                               ``rtl/`` with ``LANES`` at 8,
                               the top named ``rake_slice_l8``, then the derivative's
                               four patches in ``L8_PATCHES``, with the testbench
                               copies checked (``l8_bench_copies_fault`` shows the
                               check failing)
``make l8_place``              synthesis, floorplan and global placement                 about 5 min (run 46)
                               (``l8_place_checks`` adds its checks, ``l8_density`` the
                               cell density by region)
``make l8_layout``             clock tree, routing and GDS, the repair rounds, the own   23 min 15 s with its
                               checks of the routed layout and their faults, the         checks (run 46)
                               congestion picture with the routing use by region, and
                               the feed points
``make l8_design_check``       eight lanes and the 27 memories, in the elaborated        not timed
                               sources and in the synthesized netlist
                               (``l8_design_check_fault`` shows it failing on the
                               four-lane sources)
``make l8_quick``              the sign-off command's slack, electrical and clock        29 min 30 s (run 46)
                               checks of the final layout
``make signoff_l8``            the layout with its own checks, the structure check, the  54 min with ``-j 8`` and
                               sign-off command on ``rake_slice_l8`` and the own checks  ``NUM_CORES=8`` (release
                                                                                         run 55, layout built)
                               of its sources and cases
``make l8_handoff``            the derivative's hand-off views in ``build/handoff/l8/``  8 min 51 s with
                               from its final layout, read back at every signal port     ``NUM_CORES=8`` into an
                               as ``make handoff`` does (``l8_handoff_fault`` and        empty folder (release
                               ``l8_handoff_shift_fault`` show the check failing, as     run 55)
                               the two-lane targets do)
=============================  ========================================================  =========================

``make l8_handoff`` does not rebuild the layout. It reads the DEF and GDS that ``make
l8_layout`` leaves in ``build/l8/flow/final/``, as they stand.

All three blocks
----------------

``make library_check`` reads the hand-off views of the three blocks together, as a library that
holds them all would, from ``build/handoff/``, ``build/handoff/l2/`` and ``build/handoff/l8/``.
It counts the definitions in every file, links one instance of each block in an OpenROAD
session per mode and corner that two blocks or more have, and compares and merges the three GDS
files. The integration notes describe what it requires. ``LIBRARY_BLOCKS`` lists the blocks
that it reads (``FOUR L2 L8`` by default). The files follow the cell names,
``LIBRARY_FOUR_CELL``, ``LIBRARY_L2_CELL`` and ``LIBRARY_L8_CELL``, and the folders are
``LIBRARY_FOUR_DIR``, ``LIBRARY_L2_DIR`` and ``LIBRARY_L8_DIR``, so you can point the check at
other views. Views from before the eight-lane derivative had any are read with
``LIBRARY_BLOCKS="FOUR L2"``, and release 1.6's views, which name both cells ``rake_slice``,
also need ``LIBRARY_L2_CELL=rake_slice``.

==============================  ========================================================  =========================
command                         what it does                                              time
==============================  ========================================================  =========================
``make library_check``          the blocks' views counted, linked and merged, with one    68 s with
                                line for each file, session and instance, and a PASS or   ``NUM_CORES=8`` (release
                                FAIL verdict                                              run 55)
``make library_check_faults``   the check on copies of a derivative's views with one      13 min 11 s with
                                fault each (below), each of which must fail with its own  ``NUM_CORES=8`` (release
                                message                                                   run 55)
==============================  ========================================================  =========================

The faults of ``make library_check_faults`` are:

=================  ===========  ======================================================================
fault              block        what the copy holds
=================  ===========  ======================================================================
``shared_name``    two-lane     its cell under the four-lane name in every view
``lef``            two-lane     the four-lane cell in its LEF
``liberty``        two-lane     the four-lane cell in its SS scan shift timing view
``netlist``        two-lane     an empty module under the four-lane name in its netlist
``spef``           two-lane     the four-lane design named in its FF parasitics
``gds``            two-lane     the technology via ``VIA_VIA23`` with one shape 1 nm wider in its GDS
``link``           two-lane     an abstract under another name, which stops the link
``link_pin``       two-lane     ``smp_tvalid`` renamed in its FF functional timing view
``l8_lef``         eight-lane   the two-lane cell in its LEF
``l8_gds``         eight-lane   the technology via ``VIA_VIA23`` with one shape 1 nm wider in its GDS
``l8_link_pin``    eight-lane   ``smp_tvalid`` renamed in its SS scan shift timing view
=================  ===========  ======================================================================

Single checks
-------------

The scripts in ``scripts/`` run single checks outside the sign-off command:
``run_bench.sh [RUN]`` (the testbench, ``--period 0.8138 --cases tests/cases_1228`` for the
fast grade), ``check_latency.sh``, ``check_reset_x.sh`` (``--def`` for a layout's netlist),
``check_scan.sh`` (``--skew``, ``--design`` for another design file's top and testbench) and ``speed_grade.py``, which writes the fast grade's design
file and SDC (``--check`` compares). The twelve bench runs of ``design.json`` took 12.0 s in
all, on one core each (verification guide, Run times).

Rebuilding a release
--------------------

The README's release table gives each release's commit and rebuild command. Each release run
was a fresh clone of its commit with an empty build folder, at 8 threads, and took the times
below. Run 55's clone built the eight-lane layout at commit 7accc00 first (10 min 27 s) and
was moved to 2b39aaf, which adds only the recorded figures and pictures, before its sign-off
target, whose time leaves the layout out:

=======  ===========  ===============  ==============================
release  release run  sign-off target  hand-off views
=======  ===========  ===============  ==============================
1.8      run 53       57 min (both     7 min 23 s (``make handoff``)
                      grades), 20 min  3 min 50 s (``make l2_handoff``)
                      55 s (two-lane)
1.8      run 55       54 min 3 s       8 min 51 s (``make l8_handoff``)
1.7      run 43       18 min 18 s      4 min 54 s (``make l2_handoff``)
1.6      run 38       18 min           4 min 17 s (``make l2_handoff``)
1.5      run 28       51 min           10 min (``make eco2_handoff``)
1.4      run 26       43 min           10 min
1.3      run 24       44 min           10 min
1.2      run 17       22 min           not timed
1.1      run 12       41 min           not run in the release run
1.0      run 10       19 min 22 s      5 min 52 s
=======  ===========  ===============  ==============================
