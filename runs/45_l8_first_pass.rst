Run 45: the eight-lane derivative's first synthesis, placement and full pass
============================================================================

The first synthesis read ``make l8_src`` before the derivative's own patches: release 1.4's
RTL with ECO 2's patch, ``LANES`` at 8 and the top named ``rake_slice_l8``. It gave 103,929
cells with the 27 memories, 39,324 registers and 18,030 um2 of cells, against the plan's
estimate of 104,000 and the requirements' 91,000. Its outline at 50% and 1.4 to 1 was a core of
374.436 x 267.570 um in a die of 378.324 x 271.350 um (102,658 um2). The layout ran at
``NUM_CORES=8`` with the mirrored floorplan of the plan.

The first placement read -58.7 ps on the lanes' weight adders and -66 ps on the path into the
east pair's sample buffers, and synthesis had aimed the whole clock 24 to 36 ps late, since it
counted a tree of 40,000 registers against the port budgets that the SDC takes from the
registers' mean arrival. Four changes followed before the pass:

* synthesis with the tree's latency at 0 and the balanced goal for this block (``tools/``),
* ``l8/weight_split.patch``: the weight's four-term sum split over its stages 2 and 3, with
  the same three stages and exact arithmetic,
* ``l8/east_words.patch``: one register stage on the east pair's sample writes, so copies 2
  and 3 are written one cycle after copies 0 and 1, and
* ``l8/sym_slice.patch``: a register slice on the symbol port that drives ``sym_tvalid``,
  ``sym_tdata`` and ``sym_tlast`` from registers and registers ``sym_tready``, with a skid
  entry, as the plan puts it by the east pins.

The sample words thus reach the east pair as full words through a register stage. At the
first placement the band ran about 10 points above the lanes (63% mean routing use against
52 to 57%) with no overflow in global route, so the pipeline was kept rather than a second word
register in the east band.

==================================  ===============
figure                              pass 1
==================================  ===============
placed utilization                  54.4%
placed WNS / TNS at SS              -276 / -9,120 ps, the scan enable's tree not yet buffered
after the tree's repair             +6.5 ps setup, +10.0 ps hold
global route overflow (flow)        69 tracks on 68 edges, all in the band
detailed route violations           0 (1,160,344 um of wire)
after the repair rounds             +27.3 ps setup at SS (TNS 0), +9.5 ps hold at FF
routed utilization                  56.3%
cells, area                         134,993 logic cells, 24,352 um2
SLVT share, hold buffers            3.9%, 4.2%
==================================  ===============

The global route overflow and the placed timing bar of about 5% of the period (-47 ps) were not
met at placement: the worst placed endpoints were long unbuffered nets that the placement
repair then fixed. Run 46 took the frozen netlist's outline and moved the tree memories off the
band's height.
