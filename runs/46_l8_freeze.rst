Run 46: the eight-lane derivative at its frozen outline
=======================================================

With the five derivative patches merged, the frozen netlist takes 50,491.9 um2 at the
floorplan: 31,633.6 um2 of memories, 18,479.0 um2 of 106,976 cells and 379.3 um2 of 13,006
taps. At 50% and 1.4 to 1 that is a core of 376.002 x 268.650 um and a die of 379.890 x 272.430
um (103,493 um2), which ``l8/flow/config.mk`` now gives. Pass 1's overflow lay where the tree
memories narrowed the band, so the tree memories were kept off the band's height. The pass ran
``make l8_layout NUM_CORES=8`` (23 min 15 s with its checks).

=====================================  ===============  ===============
figure                                 pass 1 (run 45)  pass 2
=====================================  ===============  ===============
placed utilization                     54.4%            54.0%
placed WNS / TNS at SS                 -276 / -9,120    -248 / -708 ps
after the tree's repair, setup / hold  +6.5 / +10.0     +18.1 / +10.0 ps
global route overflow (flow)           69 tracks        134 tracks
detailed route violations              0                0
before the repair rounds, SS / FF      +40.1 / +8.7     +87.0 / +2.8 ps
after the repair rounds, SS / FF       +27.3 / +9.5     +33.6 / +9.8 ps
routed utilization                     56.3%            55.8%
logic cells, area                      134,993          133,979, 24,350 um2
SLVT share, hold buffers               3.9%, 4.2%       5.1%, 3.9%
die                                    102,658 um2      103,493 um2
=====================================  ===============  ===============

The placed WNS of pass 2 is eight bits of the east register stage, unbuffered at placement;
the next worst endpoint reads -17.5 ps. The placement repair closes them.

Cell density at placement and routing use after the tree, by region
(``scripts/region_density.py``, DR-49)::

   region          density   mean use   p90    gcells over 90%
   west lanes      39.6%     58.4%      75.0%     97
   central strip   35.8%     58.6%      80.0%    963
   east lanes      43.1%     59.0%      75.0%    270
   west band       38.4%     66.4%      88.9%    556
   east band       35.5%     66.0%      86.1%    366
   west channels   26.9%     57.3%      75.7%     93
   east channels   27.2%     58.6%      78.4%     94

The lanes stay near 40% against the 61% that DR-49 feared for a compact core, and every
region's mean use is under 67%. The band is the hot spot: the east pair's 512 sample-word
wires cross the west lanes and the central strip at its height, and the flow's global route
overflows there by 134 tracks on 134 edges, all horizontal, between 150 and 190 um. The
congestion picture's own global route reads 0 overflow (18.9% used). Detailed routing clears
it with 0 violations (1,151,548 um of wire). The bar of no global route overflow is not met;
the narrower sample stream with a word register in the east band would take about 500 wires
out of the corridor, and is the first candidate for a change after the freeze.

Own checks, all passing: eight scan chains of 5,050 to 5,051 flops with one lockup latch
(the shift bench now takes chains up to 8,160 flops), shift plain and with either clock 3 ns
late and failing with the latch bypassed; four-state reset with its two faults caught; cell
list, floorplan and pins, spare cells (177 clusters) and every mutation, the new
``combine-moved`` among them; the pin table current with a moved ``core_clk`` caught.
``make l8_quick`` passed electrical 13 of 13, slack 45 of 45 and clocks 16 of 16 (29 min 30 s).
``make l8_paths`` found one setup endpoint within 60 ps at SS (``scan_in[0]``, +33.6 ps), and
the worst hold at FF is +9.8 ps, from lane 1's weight to the code select.

Open: the register slice on the symbol port was placed about 100 um west of the ``sym_`` pins,
where port timing passes but no fence holds it; the repair rounds took setup from +87.0 to
+33.6 ps while they fixed hold.
