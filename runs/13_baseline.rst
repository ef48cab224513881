Run 13: release 1.1's function from RTL, the power baseline
=========================================================

Release 1.1 was built as an ECO on release 1.0's layout. For release 1.2 its RTL and bench
changes were applied to the main line (commit 8ac8adc) and the result was implemented from
RTL by the release scripts, unchanged. The working build of commit 913181d ran ``make
signoff NUM_CORES=8`` in one pass of 22 minutes: synthesis to GDS with the repair stage, the
sign-off command on ``signoff/rake_slice.toml`` and the project's own checks. The bench cases
were those of release 1.1; the two reset cases added after this run change no figure below.

The verdict line::

   SIGNOFF FAIL rake_slice (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both failures were expected. ``goals`` fails on the new locked goal, ``cell_power_mw`` 53.234
(at most 46.8). ``record`` fails because ``cell_power_mw`` is not yet in ``runs/signoff.csv``;
the 15 recorded figures are all within their bounds. Every other check passed, and so did
every own check: the cell list (0 off the list, SLVT 3.4%, hold buffers 3.9%), the floorplan
rules (56.0% placed, 57.4% routed), the chains (2,736 to 2,737 flops), the scan shift plain
and with either clock 3 ns late, the bypassed lockup latch caught, the four-state reset check
and the latency check.

Power
-----

The power window is the locked one, from the first round's start (34,400 ns) to the end of
the workload run, at TT as the sign-off command reads it.

=========================  ===========
figure                     mW
=========================  ===========
power_mw                   139.08
macro_power_mw             85.85
cells (power - macros)     53.23
clock                      10.08
sequential                 33.86
combinational              9.30
leakage                    1.86
=========================  ===========

``make power_breakdown`` sums ``power/instances.tsv`` by unit. Named cells (registers, clock
gates, clock and hold buffers) go by their names. Synthesis's unnamed gates and the repair
buffers go with the registers that they feed, or with the unit that drives them where they
feed only macros, clock pins or ports. Inside the tree, only the logic that lies between the
delay lines' own registers (the inverters between stages, since ASAP7's scan flop has only an
inverted output) counts as the lines'. The butterflies' adders count as the tree's. Fill, decap and tap cells (133,346) draw
nothing and are left out.

================================================  ==========  =======
unit                                              instances   mW
================================================  ==========  =======
tree delay lines, levels 1 to 6 (four lanes)      12,838      14.09
clock tree buffers                                1,324       10.06
tree, other (four lanes)                          11,212      7.15
fetch (four lanes)                                12,311      5.97
combiner                                          7,759       3.04
weights (four lanes)                              4,526       2.68
correlators (four lanes)                          4,358       2.66
sample banks                                      3,058       1.85
code select (four lanes)                          2,541       1.68
lane control (four lanes)                         696         0.73
hold buffers                                      6,481       0.68
update unit                                       3,185       0.58
context unit                                      2,914       0.47
report sender                                     1,323       0.40
long code                                         635         0.36
packet receiver                                   1,095       0.33
port buffers and their logic                      484         0.24
sample ingress                                    3,122       0.15
scheduler                                         786         0.09
clock gates                                       31          0.02
resets, lockup latch                              17          0.01
cells                                             80,696      53.23
macros (the report's macro_power_mw)              14          85.85
================================================  ==========  =======

One lane's delay lines draw 3.50 to 3.57 mW, its tree beside them 1.78 to 1.80 mW, its fetch
1.43 to 1.56 mW. The lines and the clock tree together are 45% of the cells' power.

Timing and layout
-----------------

==============================  =====================
figure                          run 13
==============================  =====================
setup slack, SS (sign-off)      +24.9 ps
hold slack, FF (sign-off)       +9.6 ps
static drop                     2.16% worst rail
cells after synthesis           69,156
cell area                       13,609 um2
hold buffers                    6,481 (3.9%)
wire length                     488,589 um
coverage, lines and branches    99.6%, 99.1%
mutants, all and control        28/30, 20/20
==============================  =====================

The mutant survivors are 22 (the combine buffer's write enable stuck at 1, which a
read-first memory hides) and 23 (a clock gate's test enable inverted, which costs only
power), both listed in the verification guide. Release 1.1's ECO layout had +29.9 ps of setup
slack; this implementation from RTL has +24.9 ps, within the recorded figure's 2%.

The routed picture ``runs/rake_slice_routed.png`` is this layout.
