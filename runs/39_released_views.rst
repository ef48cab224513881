Run 39: digests of release 1.6's layout and release 1.5's views
===============================================================

Release 1.7 renames the derivative and changes scripts that both blocks use, so two references
were taken before any layout under the new name, each from a build of the released commit.

Release 1.6's routed layout came from release run 38's clean clone of c455681, whose routed
DEF has release 1.6's SHA-256 (598e4e6d653a). ``make released_l2_table
RELEASE_BUILD=<that build>`` wrote ``flow/released_masked.tsv``, the DEF and GDS digested with
the DEF's ``DESIGN`` statement, the GDS's dates and every GDS name equal to the design name
masked (``scripts/layout_digest.py``)::

   DEF  masked 5514b6ebff0b4fae   plain 598e4e6d653a737c
   GDS  masked e131fa6acf8e6960   plain a7c65539434739396

The GDS's plain digest does not repeat between builds: run 37's GDS of the same layout
(d6ab583427044c64) differs from run 38's in 217 records, the library's and the 216
structures' dates, and in nothing else. The masked digests of both are equal.

Release 1.5's hand-off views came from a fresh clone of 85e1eeb in a bare environment with an
empty ``HOME``, built with ``make final eco eco2_layout eco2_handoff NUM_CORES=4`` (4 min
22 s, 1 min 46 s, 41 s and 10 min 50 s). Its routed DEFs were the released ones (3f21655746cf
and dc2cff05fd0d). ``make released_views_table RELEASE_BUILD=<that build>`` wrote
``flow/released_views.tsv``, 20 files: LEF, netlist, DEF, both SPEFs, the six timing views, the
three block SDCs and three top SDCs, the pin order, the cell list, and the GDS with its dates
masked. Release run 38's views, written at c455681, equal all 20.

Faults: ``make check_released_l2_fault`` plants an instance moved by one site in a copy of the
DEF and a boundary point moved by one database unit in a copy of the GDS, and
``make check_released_views_fault`` changes one byte of the FF timing view; each was caught
(run 42).
