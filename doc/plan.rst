Marigold-RAKE implementation plan
=================================

The slice is one flat block, ``rake_slice``, in ASAP7 at 1.06 GHz on the approved cell list.
This plan derives its sizes, clocks, floorplan, power grid and timing budgets. The function is
in the slice specification and the ports in the interface specification.

Sizing
------

The sizing parameter is ``LANES``. It must divide the eight finger-paths of a user, and each
sample buffer copy serves a lane pair, so 2, 4 and 8 are legal. The planned value is 4, which
the first synthesis confirmed as nearest to the specification's 51,000 instances (see
`Cell count <sizing-cell-count_>`_).

At ``LANES = 4`` a round of 256 passes takes 66,560 cycles of the 70,697-cycle block period
(66.67 us at 0.943 ns), which leaves 5.9% spare. Each lane carries 256 finger-blocks a block period, so 128 users of
eight paths fit.

Memories
~~~~~~~~

========================  =====  ===================  ========================================
use                       count  macro                accesses per pass (260 cycles)
========================  =====  ===================  ========================================
sample buffer             4      fakeram7_256x256     about 66 reads per lane; one write per
                                                      antenna word every 1,104 cycles
tree memory               4      fakeregfile_128x64   one read and one write every cycle
finger context            4      fakeram_256x64       one read, one write-back, packets
combine buffer            1      fakeram_256x64       at most two accesses per cycle pair
user context              1      fakeram7_128x64      one read a pass, one write a user
========================  =====  ===================  ========================================

A sample buffer word holds 16 samples of one antenna, four chips, so 256 words are 1,024
chips, four blocks. The round for block ``n`` starts once word 0 of block ``n + 3`` is
written, which covers delays of 0 to 511.75 chips (slice specification, delay window). A lane
consumes one word every four cycles and gets a read slot every second cycle, so a write that
takes a slot costs nothing.

The tree memory keeps the delay lines of levels 7 and 8: 64 and 128 values of 32 bits, two
values a word, 96 of its 128 words.

Clocks and resets
-----------------

==========  ========  ======================================================
clock       period    role
==========  ========  ======================================================
core_clk    0.943 ns  every unit but the sample FIFO's write side
smp_clk     8.138 ns  the sample port and the FIFO's write side
==========  ========  ======================================================

The clocks are asynchronous. The crossings are the sample FIFO (Gray pointers through
two-flop synchronizers, data qualified by them) and the resets. Each reset is synchronized in
its own domain, asserts asynchronously and releases on the second edge. The FIFO's two sides
each have a synchronizer fed by both resets, so either reset clears both sides.

In ``scan_shift`` mode both clocks come from the tester at 10 ns in phase, and ``test_mode``
bypasses the reset synchronizers and opens the clock gates. Chains that cross from one
clock's tree to the other's get a lockup latch (see Scan).

Clock tree
~~~~~~~~~~

The tree of each clock is built from LVT buffers of the approved list (BUFx4, BUFx8 and
BUFx12f, with a BUFx16f root), no inverters, a skew bound of 20 ps and wires estimated on
M5. The tree's trunk nets get a double-spacing rule. The SRAMs' clock pins, 25 fF each, are
taken off the clock net while the tree is built, and each is then driven by a BUFx8 of its own
from the trunk net that feeds the nearest leaf buffer, so it sees the same single leaf stage
as the registers around it. Hung directly on leaf nets they came out about 100 ps late and
needed 6,618 hold buffers instead of 4,141 (run 01). At SS the core_clk insertion is about
230 ps with 22 ps spread, and the registers on port paths lie within 8 ps of the mean.

Scan
~~~~

The flip-flops are swapped for scan flip-flops after the floorplan and stitched by location
after a first global placement into eight chains of 2,729 or 2,730 flip-flops. ASAP7's scan
flip-flop has only an inverted output, so every stage inverts. The smp_clk flip-flops come
first in the order, so a chain changes clock at most once, from smp_clk to core_clk. That one
place has a DLLx1 lockup latch clocked by smp_clk, open while smp_clk is low, so the bit waits
half a period whichever clock's tree comes later. The reset
synchronizers are not on the chains, and no chain ends on a synchronizer's first stage.
``scan_en`` is buffered as a tree by the placement repair.

Timing budget
~~~~~~~~~~~~~

A stage has 943 ps. After 3% setup uncertainty (28 ps), the flop's clock-to-output and setup
(about 60 ps at SS) and 5% derate, about 800 ps remain for logic and wires. The SRAMs' outputs
arrive 240 ps after the clock edge (218 ps in their typical-only Liberty, derated by 10%), so
their data goes into a register before any logic, and their inputs come straight from
registers placed near them.

Floorplan
---------

The outline is 1.4 to 1 wide to high at a starting utilization of 50%, macros included.

::

   north: pkt_ rpt_     user ctx   finger ctx 2, 3
   +-----------------------------------------------------------------+
   | A1 (MY) |chan| B1 (R0) |  lane 3                       | tree 3 |
   |         |    |         |  lane 2                       | tree 2 |  combine
   |---------+----+---------|                               |        |  buffer
   |  ingress band                                          |        |  combiner  east: sym_
   | A0 (MY) |chan| B0 (R0) |  lane 1                       | tree 1 |
   |         |    |         |  lane 0                       | tree 0 |
   +-----------------------------------------------------------------+
   south: clocks, resets, scan     finger ctx 0, 1

Column A holds antenna 0's two copies and column B antenna 1's. Their pins, all on one edge in
M4, face each other across a 40 um channel that holds the lane pair's read registers and the
sample select, so the 256-bit buses stay in the channel and only the selected samples cross to
the lanes. The ingress band between the halves carries the write data to all four buffers.
The lanes run west to east toward the combiner, each lane's tree memory at its east end.

Pins
~~~~

The pins stay where release 1.2 placed them, because the top is routed to those positions.
``flow/pin_positions.tsv`` lists each signal pin's edge, layer, centre and size in DEF units,
and ``scripts/pin_table.py`` writes it from release 1.2's routed DEF (commit 513671c). The
pin script places every pin from this table alone and marks it fixed, so moving cells or
changing the RTL moves no pin. The script
stops when a port has no row or a row has no port, which means that a change of the ports
needs a new table agreed with the top. ``scripts/check_floorplan.py`` compares every signal
pin of a placed or routed DEF with the table and fails on any difference of layer, centre,
size or orientation. ``make check_flow_faults`` gives the pin script a table without one
port's row, one with a row for no port and one for another die, and requires each of them to
stop it.

=====  =====  ====  ====================  ======================================
edge   layer  pins  span (um)             ports
=====  =====  ====  ====================  ======================================
west   M4     36    y 96.588 to 99.948    ``smp_``
north  M5     102   x 168.876 to 178.572  ``pkt_`` and ``rpt_``
east   M4     67    y 66.636 to 72.972    ``sym_``
south  M5     22    x 138.156 to 140.172  clocks, resets, ``test_mode`` and scan
=====  =====  ====  ====================  ======================================

Every pin is 0.024 um wide and 0.084 um deep, and neighbours are 0.096 um apart. The table
was written with the command below, run on release 1.2's build. To take the pins of another
layout, run it on that layout's routed DEF with that layout's ``--layout`` text::

   python3 scripts/pin_table.py --def build/flow/final/rake_slice.def \
     --layout "release 1.2, commit 513671c" --out flow/pin_positions.tsv

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The specification's outline goal allows a die of at most 56,100 um2: the die that a 50%
starting utilization gives to the frozen netlist, with the core-to-die margin below. The
die is 273.888 x 196.830 um (53,909 um2, 1.391 to 1). The core inside it is 270.000 x
193.050 um (52,123.5 um2, 5,000 sites by 715 rows), and the margin of 1.944 um at the sides
and 1.890 um at the bottom and top holds the pins and keeps the core on the site and row
grid. The core was fixed on the estimate before synthesis, so the frozen netlist, whose
cells came out about 1,200 um2 larger than the estimate of 9,700 um2, starts 2.0 points
above 50%. Scan, taps and placement
then add to it:

=========================================================  ==========  ===========
content of the core                                        area (um2)  utilization
=========================================================  ==========  ===========
frozen netlist at the floorplan (69,130 cells, 14 macros)  27,082      52.0%
scan flops in place of the 21,841 plain flops              +1,597      +3.1
taps (7,081)                                               +206        +0.4
sizing and buffers of global placement                     +293        +0.6
placed layout                                              29,178      56.0%
=========================================================  ==========  ===========

The figures come from the floorplan and the placed DEF of the release run, with each
cell at its LEF size. ``scripts/check_floorplan.py`` holds the placed layout to 50%
utilization from 3 points below to 7 points above, so 47% to 57%. Above 50%, the 6.0 points
that the table explains are known from the netlist and the flow, and one more point
(520 um2, about 5% of the logic cells' area) is left for a change of the netlist that keeps
this outline. Below 47%, even the placed layout with its scan flops and taps would fill a
core more than 6% larger than a 50% outline of it needs, so the die should be redrawn. The
routed layout, with its clock tree, hold buffers and repairs, is held to 80% only, since
the router's congestion, not the outline, bounds it. The die must also be 1.4 to 1 within
0.02 (1.38 to 1.42). Whole rows and sites and the pin margin move the ratio by 0.009 here,
and 0.02 (1.4%) is about 2.8 um of height or 3.9 um of width at this size.
``make check_floorplan_mutations``, which CI runs after the placement, breaks each rule of
the check once on a copy of the placed layout and requires the check to fail: among them a
core 10% larger each way (46.3%), macros twice their size (87.0%) and a die 4% wider
(1.447 to 1).

Routing layers
~~~~~~~~~~~~~~

Signals use M1 to M7. Every third M7 track, counted from the die's west edge, is left to the
top level for its sector links: the block puts a routing obstruction over each, and its LEF
abstract leaves them open.

Supply is carried on every layer from M1 to M9 except M3 and M4 (the macros' own supply pins
are M4 stripes inside the macros). The cells' rails are followpins on M1 and M2. Straps on
M5 and M6 at a 5.4 um pitch, thin M7 straps between the reserved tracks and a mesh on M8 and
M9 carry the current from the bumps to the rails, and extra M5 straps at 2.16 um over each
macro reach its M4 pins. The straps take these shares of the signal tracks over the core
(``scripts/supply_tracks.py`` on the routed DEF of the release run):

=====  ==============================  ====================================================
layer  straps                          tracks taken
=====  ==============================  ====================================================
M5     0.12 um pairs at 5.4 um, and    10.0% (7.1% between the macros, where only the
       at 2.16 um over the macros      core's straps run)
M6     0.288 um pairs at 5.4 um        14.2%
M7     0.032 um, two in each 2.688 um  14.2% of the free tracks (4 of every 28), none of
                                       the reserved ones
=====  ==============================  ====================================================

The drop needed all of them. M8 has no via to M6, so the current passes M7, and the
reserved tracks leave room only for single 0.032 um wires there, two in every 14 gaps. M5
and M6 spread the current along the rows, and the first routed block, with M5, M8 and M9 at
10.8 um, dropped 3.4% on VDD and 5.3% on VSS (see `Power grid and IR drop`_). Halving those
pitches brought both rails near 2%, inside the 3% limit.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static drop limit is 3% per rail at the workload's power, with 5 mW for each 256x256,
1.5 mW for each 256x64 and 1 mW for each 128x64 on top of the cells. The SoC feeds each rail
from a bump array over the block at a 40 um pitch, VDD and VSS offset by half a pitch in both
directions, and the drop is judged from those feed points on the M9 straps
(``scripts/power_sources.py`` writes them for the sign-off configuration). The drop of the
package and the bumps themselves belongs to the SoC's budget.

The grid has M1 and M2 followpin rails, M5 and M6 straps at 5.4 um over the rows (the
macros' supply pins are on M4), M7 straps of 0.032 um between the reserved tracks at
2.688 um, and a mesh of 1.6 um straps on M8 and M9 at 5.4 um. Each M8 pair straddles an M6
pair, so the thin M7 straps only bridge 0.16 um gaps. A drop analysis of the first placement
(98 mW of cells, fed over all M9 straps) set the M6 and M7 pitches.

Fed at the bumps, the routed block first dropped 3.4% on VDD and 5.3% on VSS with M5, M8 and
M9 at 10.8 um, worst east of x = 200 um beside the tree memories. VSS has 24 bumps over the
block against VDD's 35, because its lattice's outer rows fall on the die's south and west
edges and beyond its north and east edges, and most of its drop was spread through the M8
and M9 mesh between them. Most of VDD's was in the rails at the row ends beside the tree
memories. Halving the M5, M8 and M9 pitches gave 2.0% on VDD and 2.1% on VSS on the same
placement, with the same bumps.

.. _sizing-cell-count:

Cell count
----------

The first synthesis of the whole slice at ``LANES = 4`` gave 67,951 cells with 21,515
registers (68,754 cells at RTL freeze, after the fixes that the bench and the sign-off
runs called for), about 10,450 um2 of cells beside 16,170 um2 of macros. A lane takes about 11,200
cells, of which about 1,650 are the registers of tree levels 1 to 6 and 512 the fetch's word
queue; the bank of a lane pair about 2,200; the shared units about 18,000. At 2 lanes the
slice would have about 43,000 cells and at 8 about 118,000 (estimates from the per-unit
counts), so 4 lanes is the value nearest
the specification's 51,000 instances. The design is 33% above that figure. Nothing was added
to reach a size, and no function was cut to meet it.

The core was sized at 50% of the estimated area before synthesis: 270 x 193 um. The
frozen netlist starts at 52.0% on it (see `Outline and utilization`_), and the core was
kept at that size.

Approved cell list
------------------

``scripts/cell_list.py`` builds the list from the installed Liberty at build time. It bars

- every cell below x1 drive (the ``xp`` drives, hold buffers included); x1p5 and up stay,
- the three-wide AND-OR and OR-AND compounds: a two-level compound with an input group of
  three or more, decided from each cell's function (AO31, AO32, AO322, AO33, AO331, AO332,
  AO333, OA31, OA33, OA331, OA332, OA333; the AOI and OAI three-wide cells are all ``xp``
  drives and already barred), and
- every SLVT sequential cell (flip-flops, latches and clock gates).

It bars 273 cells and allows 363. Synthesis and every layout step read its list, and the
routed netlist is checked against it, with SLVT at most 32% of instances.

Release 1.1: interval status counters
-------------------------------------

Release 1.1 added the interval status query (interface specification, Packets and Reports).
It was first made as a functional ECO on release 1.0's routed layout, with the RTL change as
a patch applied to a copy of the sources and a gate patch of 51 registers and 351 gates placed
over fill, and was signed off that way at commit d411b29 (run 12). That commit still rebuilds
it with ``make final eco eco1_layout``. The main line now carries the change in its RTL, bench
and cases, and release 1.2 is implemented from that RTL by the release scripts (run 13).

Power
-----

The slice's cells must draw at most 46.8 mW over the workload's rounds (from 34,400 ns to
the end of the workload run, at TT), which is 85% of release 1.1's 55.1 mW on its ECO layout.
The figure is the sign-off command's ``power_mw`` less its ``macro_power_mw``. The SRAMs'
figure is a fixed estimate plus their models' own energy at each clock edge, so a change at
an SRAM's clock or pins earns nothing toward the target. The SoC carries six slices, and the
clock stays at 943 ps.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run 13 implemented release 1.1's function from RTL with the release scripts. On the same
window its cells draw 53.2 mW: ``make power_breakdown`` sums the instances of the power report
by unit, and places synthesis's unnamed gates with the registers that they feed.

========================================  ======  =====================================
unit                                      mW      what draws it
========================================  ======  =====================================
tree delay lines, levels 1 to 6           14.1    6,600 flops clocked every cycle
clock tree buffers                        10.1    21,900 sinks, 31 of them behind gates
tree butterflies and outputs              7.1
fetch                                     6.0     2,048 queue flops with hold selects
combiner                                  3.0     864 slot and operand flops with selects
weights, correlators, code select         7.0
sample banks                              1.9     1,024 read hold flops with selects
other units, hold and port buffers        4.0
cells                                     53.2
========================================  ======  =====================================

A flop that holds is synthesized as a plain flop with a select in front (the library has no
enable flop and the approved list no mux), so every register of the slice is clocked on every
edge. Only 31 clock gates stood in the design, in the context, update, scheduler and ingress
units. The sequential cells draw 33.9 mW of the 53.2, and most of that is their clock pins.

Changes
~~~~~~~

The changes take clock edges away from registers that do not change. Each gate is a
``rake_clock_gate`` (an ICGx2 whose test enable is ``test_mode``). The gate is clocked one
stage earlier than its registers and its enable must meet setup there, so most enables come
straight from a flop. The combiner's slot, operation and beat queue gates take short cones of
flops instead (the operation gates' is the longest, 10 cells with 443 ps of slack in
synthesis). The estimates below scale each unit's power in run 13 by the share of its flops'
clock edges that remain.

Tree delay lines
   Level ``L`` delays its value by ``2^(L-1)`` cycles. Levels 3 to 6 keep that delay in
   storage that is written one word a cycle: the words are split into groups of 1 (level 3),
   2 (level 4) and 4 (levels 5 and 6), each group a short shift register behind its own
   clock gate, and only the group whose turn it is shifts. A rotating one-hot register gives
   the turn and drives the gates' enables. The tail of the group on turn is taken a cycle
   ahead, through an AND-OR select, into a pop register, so the butterfly reads a flop as
   before and no select lies in its path. Levels 4 to 6 also register the push value before
   the groups, so that the adders into it, the tree's worst paths, keep one load per bit.
   Level 3's adders drive its three group heads directly, which took about 21 ps from those
   paths in synthesis, away from the worst ones.
   Levels 1 and 2 stay shift registers (18 and 40 flops a lane), where grouping saves
   nothing. Per lane, 464 of levels 3 to 6's 1,592 bits are clocked in a cycle (29%), so the
   lines should fall from 14.1 to about 4.5 mW with their selects and gates.

Fetch word queue
   Each lane's four queue entries of 128 bits are written in 6.0% of the workload's cycles.
   Each entry gets a gate enabled by the read-data strobe and the write pointer. Saving about
   2 mW.

Sample bank read hold
   Each antenna's 256-bit hold register loads in 25.7% and 22.5% of the cycles. One gate
   each, enabled by its read strobe flop. Saving about 1 mW.

Tree memory words
   The pair and read word registers of levels 7 and 8 load on alternate cycles. An even and
   an odd gate, enabled by two copies of the cycle parity, halve the edges of 188 flops a
   lane. Saving about 0.5 mW.

Combiner
   The slot and operation entries, the write-back operands, the memory words, the DPCCH bank
   and the beat queue hold in most cycles (enable duty 0.4% to 12.3%). One gate for each
   group, 24 in all. Saving about 1.5 mW.

Clock tree
   About 11,000 of the 21,900 sinks move behind gates. Most of them are open in a quarter of
   the cycles or fewer, but the tree memory's words (752 flops) are open in half of them, and
   the groups of levels 3 to 5 (2,296 flops) in 29% to 33%. The leaf nets that toggle every
   cycle shrink by about half. Saving about 3 mW, to be confirmed by the layout, since the
   tree builder balances gated and free branches together.

The estimates add to about 17.5 mW, which would take the cells to about 36 mW, with 10 mW of
margin to the target. Operand isolation in the weights, correlators and butterflies, whose
inputs change every cycle while a pass runs, would save little on the workload. Leakage is
1.9 mW, so Vt recovery on paths with slack can give at most a few tenths of a milliwatt;
the repair stage keeps to the cells it has and adds no SLVT.

Cost
~~~~

The select that replaces a flop's hold costs more area than a gate for each group of 16 or
more flops. Synthesis of the changed RTL gives 26,085.8 um2 of cells and macros against
26,830.7 um2 (-745 um2, 2.8%): the delay lines add 72 gates, 92 registers and their selects
(+126 um2), and the other gates remove 5,047 AO22 selects (-871 um2). The outline therefore stays,
with the placed utilization expected about 1.4 points lower than release 1.1's 56.0%, and
the floorplan check's range of 47% to 57% unchanged.

The 104 new registers join the chains, which stay within 2% of each other after the stitch.
The gates are not on the chains, and every one is open in ``scan_shift``. The tree's butterfly paths still start
and end at flops with a single load, and the gates' enables come from flops, so the worst
paths are expected to stay the adders'. What the tree builder makes of 155 gates, whose
branches it balances coarsely against the free ones, is the main risk to hold and skew, and
is read at the clock tree stage of each run.

Measured
~~~~~~~~

Run 16 signed off the change with the release scripts. The cells draw 38.61 mW on the
window, 29.9% below release 1.1's 55.08 mW on its own layout and 8.19 mW under the target.
Release 1.1's column is the sign-off command's power check alone on release 1.1's routed
layout, with the locked window.

=====================================  ===========  ===========  ==========
unit (mW, rounds)                      release 1.1  release 1.2  estimate
=====================================  ===========  ===========  ==========
tree delay lines, four lanes           14.00        5.64         4.5
clock tree buffers                     11.78        9.05         7.1
tree, other                            7.24         6.69
fetch                                  5.99         3.80         4.0
combiner                               3.05         1.25         1.5
weights, correlators, code select      7.09         7.07
sample banks                           1.86         0.79         0.9
hold buffers                           0.69         0.62
clock gates                            0.02         0.35
other units and ports                  3.36         3.36
cells                                  55.08        38.61        36
=====================================  ===========  ===========  ==========

The delay lines kept 40% of their power, against the estimate's 32%: each line's pop register
and, at levels 4 to 6, its head register are clocked every cycle, and the selects switch. The
clock tree saved 2.7 mW against release 1.1's layout (1.0 mW against run 13's), less than
estimated, because the path from the root to the 155 gates toggles every cycle and the gates
themselves draw 0.35 mW. The first layout of the gates (run 14) needed 14,421 hold buffers
(8.6% of cell area), most on scan links between gated flops and their free neighbours, until
the scan stitch kept each gate's flops together: 6,287 (4.1%) in run 16. Setup slack at SS
is +23.4 ps and hold slack at FF +10.3 ps, against +24.9 and +9.6 ps in run 13. The placed
utilization is 54.5% and the routed cell area 12,958 um2, 651 um2 below run 13's.

Release 1.3: 1.2288 GHz speed grade
-----------------------------------

Release 1.3 adds a second speed grade, with ``core_clk`` at 813.8 ps (1.2288 GHz, ten times
the sample clock), on release 1.2's function, ports, pins and outline. One layout serves both
grades. It is closed against the faster clock and signed off twice: as ``rake_slice`` at
943 ps with every limit of release 1.2, the cells' power goal included, and as
``rake_slice_1228`` at 813.8 ps with the same limits, 24.4 ps (3%) of setup uncertainty and no
power goal. The sample clock stays at 8.138 ns in both.

The testbench takes the period from the design file, and each grade has its own:
``design.json`` and ``designs/rake_slice_1228.json``. The cases time packets and events in core
cycles while the samples pace the rounds, so the fast grade runs its own set, written by the
model at 813.8 ps into ``tests/cases_1228``. The fast grade's functional SDC and design file
are written from the 1.06 GHz ones by ``scripts/speed_grade.py``, so that only the period, its
uncertainty, the one-period bounds of the reset ports and crossings, and the scan ports'
budget differ. The scan ports keep half a period in the functional mode, 407 ps at 813.8 ps,
because the chains carry no mission data and the half period only keeps them timed.

Register path budget
~~~~~~~~~~~~~~~~~~~~

The figures are those of release 1.2's routed layout at SS, with the sign-off parasitics.

=================================================  ========  ========
item (ps)                                          943       813.8
=================================================  ========  ========
period                                             943       813.8
setup uncertainty                                  -28.3     -24.4
setup time of an SDFHx1 D pin                      -40       -40
clock-to-output of an SDFH flop                    -75       -75
skew bound of the tree                             -20       -20
OCV on the clock branches below the common buffer  -23       -23
left for logic and wires, derated                  757       631
left for logic and wires at the library's delays   721       601
=================================================  ========  ========

The clock branches part below the root's first buffers, so about 230 ps of insertion on each
side is derated by 5%, and pessimism removal gives back only the common 14 ps. A register
path therefore loses 120 ps of logic and wires, 17% of what it had at 943 ps.

Baseline
~~~~~~~~

Run 18 timed release 1.2's routed layout (commit 513671c, run 17) under the fast grade, with
the fast configuration's timing check alone. Setup at SS misses by 101.9 ps, on 627 of 45,894
endpoints, by 20.06 ns in all. Hold at FF holds with +10.3 ps, and the shift mode is unchanged.
The classes below come from ``make timing_classes`` on the same parasitics.

==============================================  =========  =========  ============================
class                                           worst ps   failing    cause
==============================================  =========  =========  ============================
input ``sym_tready``                            -100.5     69         two hold buffers (60 ps) on
                                                                      the shared input net, and a
                                                                      capture clock 47 ps early
lane weight unit                                -90.0      86         adder chains
lane tree, levels 3 to 6 and their outputs      -87.9      193        adder chains
update unit                                     -81.2      61         squares and sums
descrambler to weight unit                      -79.5      23         adder chains
scheduler to code select                        -76.6      13         selects over four buses
lane to descrambler                             -52.1      22
combiner                                        -44.9      73
input ``rpt_tready``                            -40.3      24         output register enables
input ``pkt_tvalid``                            -35.1      33         packet register enables
descrambler to correlators, correlators         -35.1      20
weight unit to tree                             -26.9      10
context unit                                    -10.1      2
output ``sym_tvalid``                           -0.7       1          the core reset's tree
macro paths, clock gate enables                 above +20  0
==============================================  =========  =========  ============================

Fixes
~~~~~

Synthesis builds every sum, difference and product as one tree of adders with one carry
network, and sizes the network to the clock that it is given. Built against 943 ps, the
networks were as narrow as that period allowed, which is where the long chains of full adders
in the record come from. Synthesis and layout therefore close against the fast grade's
constraints, whose period and port budgets bound the 1.06 GHz grade's. This is a change of the
build alone: the RTL, its registers and the scan chains stay as they are. Built so, the
netlist has 60,535 cells and 26,184.6 um2 (+99 um2, 0.4%) against 59,535 cells and 26,085.8
um2. In run 19, at global route with the layout's own repair, every class of the table meets
813.8 ps, ``sym_tready`` with +15.0 ps, and a single endpoint misses: the path from ``scan_in[0]``
to the head of its chain, a sample-side flop, by 18.6 ps.

The other candidates are held back, and each is taken up only if a class stops improving:

* SLVT on critical chains. The repair may swap Vt within the limit of 32% of instances.
  Release 1.2 has 3.2%. Each swap raises the cell's leakage about tenfold, which the 1.06 GHz
  grade's power goal bounds, with 8.2 mW of margin.
* A clock tree that gives related launch and capture registers a common branch. The worst
  register paths part at the root's first buffers, so a common branch would earn up to 20 ps
  of pessimism removal. It costs hold buffers where branches part elsewhere.
* A port stage for ``sym_tready``. A registered-ready skid stage would take the port off all
  but one flop, but it adds a register between the beat queue and the port, and the beat on
  the port after ``sym_tready`` falls then comes from the skid register. The port's behaviour
  in the interface specification stays the same, but the stage is a change of the
  microarchitecture and needs a design review.
* Port registers placed at their pins. The pins are now fixed at release 1.2's positions, so
  a region for each stream's registers beside its pins would shorten the port paths, at the
  cost of crowding the cells around them.

No register is added, so the 260-cycle finger block and the latency stay as release 1.2 has
them. Were a port stage needed, it would go between the combiner's beat queue and the ``sym_``
port, where a beat already waits in a queue of four, and the bench's ``FIGURE block_cycles``
and the latency check would decide it.

Placed area
~~~~~~~~~~~

The outline, the pins, the reserved M7 tracks and the supply feed points are those of
release 1.2. Release 1.2 places 54.5% of the core, and the floorplan check stops at 57%, which
leaves about 1,300 um2 (10% of the cell area) for faster adders, Vt swaps that change size,
upsizing and hold buffers. The check's range of 47% to 57% stays as derived.

Measured
~~~~~~~~

Runs 19 to 22 tried the fixes in scratch builds, and run 23 signed the layout off at both
grades (release run 24 rebuilt it byte for byte). Synthesis against 813.8 ps met every
register class at global route (run 19). At high effort for speed it also came out smaller
(run 20), and the release scripts take that setting. The repair round after routing then
brought up two classes that the plan had not named:

* The shift pass's hold buffers. In shift both clocks come from the tester in phase, and the
  sample tree was 115 ps shorter than the core tree at SS, so every sample-to-core crossing
  was padded. The buffers behind the sample FIFO's read select also lengthened the core path
  through it (-60.8 ps). The clock tree stage now delays the sample tree with buffers at its
  port until it is 40 to 60 ps ahead of the core tree (three BUFx4, 48.8 ps ahead in run 23).
  Level with the core tree, the tester's ``scan_in[0]`` needed hold buffers into the sample
  flop at its chain's head, and those broke its functional bound (run 21).
* The shift pass cannot see functional setup, and its padding on ``sym_tready``'s shared
  enable cost 28 ps (run 22). A third pass, functional again, recovers setup by sizing and Vt
  swaps alone, so that the shift pass's buffers stay.

==========================================  ===========  ==========
figure                                      release 1.2  release 1.3
==========================================  ===========  ==========
setup slack at SS, 943 ps                   +23.4 ps     +82.9 ps
setup slack at SS, 813.8 ps                 -101.9 ps    +11.1 ps
hold slack at FF                            +10.3 ps     +10.7 ps
cells after synthesis                       59,521       59,243
cell area after routing                     12,958 um2   13,013 um2
placed utilization (check: 47% to 57%)      54.5%        54.6%
SLVT instances                              3.2%         4.2%
hold buffers, share of cell area            4.1%         4.0%
cells' power at 1.06 GHz                    38.61 mW     39.20 mW
static drop at 1.06 GHz, 1.2288 GHz         1.97%        1.98%, 2.26%
==========================================  ===========  ==========

The fixes took 55 um2 of the 1,300 um2 that the outline left, and 0.59 mW of the power goal's
margin. No SLVT was asked for: the repair's Vt swaps added one point. The worst path at
813.8 ps is the ``sym_tready`` input, and the held-back candidates above are where to look
for more margin.

Release 1.4: spare cells
------------------------

Every change since release 1.0 has changed the base layers, so a late change of function has
meant new masks for all of them. Release 1.4 is release 1.3 with spare cells: clusters of
unused gates and one flop, spread over the standard-cell rows, that a later change can wire up
in the metal and via layers alone. The RTL, the function, the ports, the pins, the outline, the
supply grid, the reserved M7 tracks and both speed grades stay as release 1.3 has them, and so
does every limit, the cells' power goal of 46.8 mW at 1.06 GHz included.

Cluster contents
~~~~~~~~~~~~~~~~

A cluster holds the gates that small changes use. The wide gates let a 16-bit compare take
about six gates, and the buffer mends hold and load, since the approved list has no delay cell
at x1. Every cell is on the approved list, at x1 or larger and LVT, so none is SLVT. The tie
cells hold every spare input, split so that each drives about 20 pins.

======================  =====  ==========  =========  =============
cell                    count  inputs      tied to    width (um)
======================  =====  ==========  =========  =============
NAND2x1                 2      2           high       0.324
NOR2x1                  2      2           low        0.324
INVx1                   2      1           high       0.162
AND2x2                  1      2           high       0.324
OR2x2                   1      2           low        0.324
NAND3x1                 1      3           high       0.594
NOR3x1                  1      3           low        0.594
AND4x1                  1      4           high       0.378
OR4x1                   1      4           low        0.378
OR5x1                   1      5           low        0.432
XOR2x1                  1      2           high       0.648
AO22x1                  1      4           high       0.486
BUFx2                   1      1           low        0.270
DFFHQNx1                1      D           low        1.080
TIEHIx1                 1      output      21 pins    0.162
TIELOx1                 1      output      20 pins    0.162
======================  =====  ==========  =========  =============

That is 19 cells, 7.452 um of one row and 2.01 um2 a cluster. Spare outputs are left open. The
flop's clock pin joins the ``core_clk`` net before the clock tree is built, so it is a timed
sink that the tree balances like any other, and its D is tied low. A flop with its clock tied
would be an unclocked register pin in both modes at both grades. The spare flops stay out of
the scan chains, because the chains are stitched before the spares are placed and the spares
carry no state that a test needs.

Grid
~~~~

The core is cut into tiles of 25 x 25 um from its lower left corner, 11 columns by 8 rows, the
last column and row narrower. A tile gets one cluster when a row inside it has a free stretch
of 7.452 um: no fixed cell (tap, macro), no hard blockage (a macro and its 2 um keep-out) and no
soft one (the 4 um strip in front of a macro's pins, which the buses use). The cluster takes
the stretch nearest the tile's centre.

A tile gets a second cluster when it lies within 40 um of a stream interface's port registers,
where interface changes land. A port register is a flop that a ``tdata``, ``tvalid``,
``tready``, ``tlast`` or ``tuser`` port of the ``smp_``, ``pkt_``, ``rpt_`` or ``sym_`` stream
reaches through at most two cells (the port buffer and one gate), forward from an input and
back from an output. The second cluster keeps three rows away from the first where the tile has
room for it, and otherwise sits beside it. The rule is a general one: it is not drawn round
any one change.

On release 1.4's global placement, which is release 1.3's with the clusters in it, the rule
gives these figures:

================================================  ========
figure                                            count
================================================  ========
port registers of ``smp_``                        136
port registers of ``pkt_``                        72
port registers of ``rpt_``                        33
port registers of ``sym_``                        65
tiles with a cluster (of 88)                      70
tiles with a second cluster                       44
clusters                                          114
spare instances                                   2,166
spare area                                        229 um2
================================================  ========

More tiles lie near the interfaces than the first estimate of about 19, because the sample
FIFO's entries are port registers of ``smp_tdata`` and spread along the west side.

Stage and keeping
~~~~~~~~~~~~~~~~~

A stage script places the clusters after global placement and before the placement repair,
so after scan stitching and before the clock tree. It finds the tiles, rows, blockages and
port registers by query, names every spare instance ``spare_<column>_<row>_<cluster>_<cell>``
and its tie nets ``..._hi`` and ``..._lo``, fixes each instance in place, and marks the
instances and tie nets as not to be touched. Nothing in it is random, so a rebuild gives the
same placement. The stages after it leave the spares alone:

* Placement repair, timing repair after the tree and after routing, and hold repair never
  resize, buffer or remove an instance or net that is kept, and no spare is on a timed path.
* The detailed placer moves no fixed cell and legalizes the rest round the clusters.
* The tree builder must move each sink's clock pin onto a leaf net, so the spare flops are
  freed for it and kept again as soon as the tree stands.
* The filler fills only the free sites between cells.

Cost
~~~~

The spares take 229 um2, about 1.0 point of placed utilization on release 1.3's 54.6%, against
the floorplan check's cap of 57%, which leaves about 1,245 um2. Their power at 1.06 GHz is the
114 flops' clock pins and the tree's wires to them, and the leakage of 2,166 small LVT cells. Both
are estimated at 0.3 mW or less against the 7.6 mW left under the goal of 46.8 mW (release 1.3
draws 39.20 mW in its cells). The sign-off's structure check must list the spares' constant
outputs and unread pins by name with their reason, and the equivalence check must accept
registers that the synthesized netlist lacks. An early sign-off of the constraint and
equivalence checks on a trial layout decides whether the flops stay. If a check cannot accept
them, they are dropped and the spare set holds no state.

Measured
~~~~~~~~

The early constraint, equivalence and RTL checks on a trial layout accepted the spare flops
(run 25), so they stay. Run 25 and release run 26 give:

============================================  ============  ============
figure                                        estimate      measured
============================================  ============  ============
clusters, second ones                         113, 43       114, 44
spare instances, area                         2,147, 227    2,166, 229 um2
placed utilization (cap 57%)                  55.6%         55.1%
spares' power at 1.06 GHz                     0.3 mW        0.150 mW
cells' power at 1.06 GHz (goal 46.8 mW)       39.5 mW       39.04 mW
============================================  ============  ============

The second cluster of tile 06_06, whose free rows lie in a band three rows deep, came with
the stage's fallback to a place beside the first. Setup at 813.8 ps came out at +14.5 ps
against release 1.3's +11.1 ps, and the SLVT share at 6.6% against 4.2%, since the layout was
placed and routed again round the clusters.

ECO 2: symmetric soft symbols
-----------------------------

The decoder's soft-symbol format is symmetric, so from ECO 2 on a value of -32,768 in a
symbol beat leaves the slice as -32,767 (specification, Combining). ECO 2 is made in the metal
and via layers of release 1.4's routed layout with its spare cells, and becomes release 1.5.
Release 1.4's RTL, cases and scripts stay as they are, so that make still rebuilds release
1.4. The RTL change is a patch in ``eco/`` that make applies to a copy of ``rtl/``.

Place of the change
~~~~~~~~~~~~~~~~~~~

The change sits on the symbol arm of the beat queue's entry select,
``data <= commit ? header : symmetric(read_word)``. Header beats take the other arm, and
``read_word``, which also feeds the combine buffer's write-back, is unchanged, so the buffer
keeps -32,768 and a second pass adds to it. The RTL patch and the layout change the same
register boundary, the D pins of the four entries, so the equivalence checks compare like
registers.

Synthesis shares one gate a bit among the four entries. For bit 0 of each value (bits 0, 16,
32 and 48), the script follows the bit from its flop's QN through buffers and inverters,
with the polarity, into the fan-in of the entries' D pins. The gate input where it meets the
select is the arm. The script fails unless each arm gate reaches those four D pins and no
other register pin.

Gates
~~~~~

A value is -32,768 when bit 15 is set and bits 14 to 1 are clear, and the fix sets bit 0.
``read_word``'s flops give QN only, so the detector is built from the inverted bits n1 to n15:

==============  ==========================  ======================================
gate            cell                        inputs
==============  ==========================  ======================================
t1              AND4x1                      n1 to n4
u1              NAND3x1                     n5 to n7
u2, u3          NAND2x1                     n8 n9, n10 n11
t2              AND2x2                      n12 n13
t3              NOR3x1                      u1 u2 u3 (n5 to n11 all high)
z               AND4x1                      t1 t2 t3 n14 (bits 14 to 1 clear)
b15             INVx1                       n15
fix, true arm   AO22x1                      z b15, bit 0, and its fourth input tied high
fix, QN arm     NAND2x1 and AND2x2          ~(z b15), then with the inverted bit 0
==============  ==========================  ======================================

That is nine gates for a value whose arm takes bit 0 true and ten for one that takes QN. On
release 1.4's layout two arms are of each kind, so the change uses 38 spare gates. The first
seven of a value are taken nearest the midpoint between its bit 8 flop and its arm, and the
rest nearest the arm, each the nearest free spare of its cell by query. Tied inputs that a
gate uses leave their tie nets, and the rest stay tied.

Nets and routing
~~~~~~~~~~~~~~~~

The script removes the wires of every net whose pins changed, routes those nets again and
leaves every other wire. The nets are, for each value, the 15 nets of bits 1 to 15 (each gains
a load), the arm's net (it loses the arm pin), and the new nets of nine or ten gate outputs,
and the tie nets of each cluster that gives up a pin, two at most:

=============================================  =====
nets                                           count
=============================================  =====
bits 1 to 15 of four values                    60
arm nets                                       4
gate outputs (10 a value at most)              40
tie nets of the clusters used (2 a cluster)    24 at most (12 clusters)
sum                                            128
=============================================  =====

The router may also move a few neighbours while it clears its violations, so the goal is the
sum and a quarter, 160 nets. The trial on release 1.4's layout touched 114 nets (38 output
nets, 60 bit nets, 4 arm nets and 12 tie nets of 6 clusters), and the router ended with no
violation.

Timing
~~~~~~

The detector adds four gate levels between ``read_word`` and the entries. On release 1.4's
layout at 813.8 ps, with run 25's sign-off parasitics, the worst path through the four arm
gates keeps 220.4 ps at SS, and it comes from the commit select, not from ``read_word``. The
spares used lie within 22 um of the arm, and the trial's worst path through them kept 356 ps
at SS with the router's parasitics, so the detector does not become the arm's worst path. Each
bit of ``read_word`` gains one load, which also slows the write-back path through the
saturating adders by a few picoseconds. The arm's hold slack at FF is 44.7 ps, and the change
only lengthens paths, so no hold buffer is foreseen. Were one needed, a spare BUFx2 would be
wired in, since no cell may be added.

Measured in run 27: 38 spare gates from eight clusters within 22.0 um of the arms, 114 nets
rerouted, no cell added, moved, resized or removed, and the router clean. The worst path
through a spare keeps +333.1 ps at 813.8 ps (SS) and the least hold slack is +58.1 ps (FF),
so no spare buffer was used. The slice's worst setup and hold slack did not move.

Release 1.6: a two-lane derivative
----------------------------------

A second SoC, for small cells, carries 64 users per sector-carrier and needs a smaller slice.
The derivative is the same block at ``LANES = 2``, the low end of the sizing parameter's range,
with release 1.5's function (ECO 2's symmetric soft symbols included), the same ports, widths,
interfaces and packet formats, eight memories and its own outline. It is a hard block of its
own, with its own layout and hand-off, signed off at 1.06 GHz only under the level name
``rake_slice_l2``. The top module and the views keep the name ``rake_slice``, since the
locked testbench instantiates that name; the small-cell SoC uses the derivative alone.

The four-lane block stays as released. Its RTL, cases, floorplan settings, pin table and
layout scripts are not changed for the derivative, and releases 1.4 and 1.5 rebuild from the
head of the repository. A check compares the rebuilt release 1.4 routed DEF and ECO 2's with
the digests that the release runs recorded, since ECO 2's frozen check compares against
whatever make rebuilds.

This part of the release takes the derivative to a routed first pass, judged by the sign-off
command however many checks fail, and to its RTL freeze. Its closure, hand-off views and
release followed once its outline goal was among its locked limits (runs 33 to 38, release
1.6).

Sources
~~~~~~~

The locked testbench instantiates ``rake_slice`` with no parameter, so the derivative cannot
be the four-lane RTL with an override. Its sources are a copy of ``rtl/`` that make writes into
the build folder: ECO 2's patch from eco/ is applied, and the default of ``LANES`` in the top
module is set to 2. The bench, synthesis and the equivalence check all read that one copy
through the derivative's design file. The bench's configuration word carries the cases' lane
count to the bench alone and does not size the design, so an own check reads the elaborated
design and the synthesized netlist and requires two lanes and exactly the eight memories
below. Four-lane sources fail it.

Sizes
~~~~~

=============================  =================  ===========  ===========
figure                         formula            LANES = 4    LANES = 2
=============================  =================  ===========  ===========
users                          32 x LANES         128          64
passes per user, P             8 / LANES          2            4
passes per round               users x P          256          256
pass period                    fixed              260 cycles   260 cycles
round length                   256 x 260          66,560       66,560
spare of the block period      70,697 cycles      5.9%         5.9%
sample buffer copies           LANES / 2          2            1
finger context entries         users x P, a lane  256          256
user context entries used      users              128          64 of 128
memories                                          14           8
=============================  =================  ===========  ===========

A user's eight finger-paths run in four passes, lane ``l`` taking fingers ``l``, ``l + 2``,
``l + 4`` and ``l + 6``. The pass period, the lane pipeline and its latency bound of 290 cycles
do not change, so ``FIGURE block_cycles`` stays near 260 cycles. It must be measured over the
derivative's 256 passes: the four-lane design reads the workload's headers every 520 cycles and
would print 130.

A user claims its half of the combine buffer at its first pass, and user ``u + 2`` claims
user ``u``'s half five passes (1,300 cycles) after user ``u``'s last pass starts, against 780
cycles at ``LANES = 4``. A user's passes 2 to 4 each read, add and write back its sums, so the
streamer shares the port with three read-modify-write passes per user instead of one. The
specification works out the streamer's free cycles and the stalls that lose nothing or a block
at ``LANES = 2``.

Memories
~~~~~~~~

========================  =====  ===================  ========================================
use                       count  macro                accesses per pass (260 cycles)
========================  =====  ===================  ========================================
sample buffer             2      fakeram7_256x256     about 66 reads per lane, both lanes from
                                                      one copy; one write per antenna word
                                                      every 1,104 cycles
tree memory               2      fakeregfile_128x64   one read and one write every cycle
finger context            2      fakeram_256x64       one read, one write-back, packets;
                                                      64 users x 4 passes = 256 entries
combine buffer            1      fakeram_256x64       two halves of 128 words, user ``u`` in
                                                      half ``u mod 2``; passes 2 to 4 read
                                                      and write
user context              1      fakeram7_128x64      one read a pass, one write a user; users
                                                      0 to 63 in the lower half
========================  =====  ===================  ========================================

The macros take 2 x 2,793 + 3 x 702 + 2 x 281 + 361 = 8,615 um2, against 16,170 um2 for the
four-lane block. The user context stays a fakeram7_128x64, as the requirements give for user
contexts. A fakeregfile_64x64 would save 127 um2, but its views have two clocks, separate read
and write addresses and a write mask, which the single-port RTL does not drive.

The one sample-buffer copy serves the lane pair exactly as each copy of the four-lane block
does, so each lane keeps a read slot every second cycle.

Cell count
~~~~~~~~~~

The first synthesis of the four-lane block gave about 11,200 cells a lane, 2,200 for the bank
of a lane pair and 18,000 for the shared units. At ``LANES = 2`` that is
2 x 11,200 + 2,200 + 18,000 = 42,600, about 43,000 cells, against the requirements' estimate
of 2 x 10,000 + 11,000 = 31,000 instances. The shared units do not halve: the packet
receiver, report sender, scheduler, update unit, ingress, long-code generator and the
combiner's output side serve any number of lanes. The four-lane netlist has since shrunk from
68,754 to 59,257 cells (release 1.4's synthesis), mostly through release 1.2's clock gates in
the lanes' code trees, so the derivative's first synthesis may come in below 43,000. The sign-off
configuration's planned size is twice the requirements' estimate, 62,000 cells, and the
sign-off command allows 1.5 times it. At the first synthesis's 0.154 um2 a cell, 43,000 cells
take about 6,600 um2.

Outline
~~~~~~~

The outline is a rectangle of 1.4 to 1 that gives the netlist 50% starting utilization,
counting macros, cells and taps, with the four-lane block's core-to-die margins of 1.944 um at
the sides and 1.890 um at the bottom and top. From the estimate:

=========================================  ===========
content                                    area (um2)
=========================================  ===========
macros                                     8,615
cells (43,000 at 0.154 um2)                6,600
taps (as the four-lane core's 0.4%)        120
sum                                        15,335
core at 50%                                30,670
core at 1.4:1                              207.2 x 148.0 um
=========================================  ===========

Rounded to whole sites (0.054 um) and rows (0.270 um), such a core is 3,837 sites by 548 rows,
207.198 x 147.960 um, in a die of 211.086 x 151.740 um (32,030 um2, 1.391 to 1). The
outline used for the layout is worked out again in the same way from the derivative's own
first synthesis. At the RTL freeze, the frozen netlist's area at the floorplan and the die
that 50% gives it are recorded here, so that the outline goal can join the derivative's
limits. Later RTL changes then need a reason from a report, a review or a failing test.

The floorplan check holds the placed layout to 47% to 57% utilization and the die to 1.4 to 1
within 0.02, as for the four-lane block, and the derivative's memory list is part of it.

Floorplan
~~~~~~~~~

The data flow runs west to east, as in the four-lane block.

::

   north: pkt_ rpt_       finger ctx 1     user ctx
   +-----------------------------------------------------------------+
   |  open    | update unit,      | lane 1                 | tree 1 |  |
   |          | report sender     |                        |        |  |
   |  FIFO    |  ingress          |                        |        |  | combine  east:
   |------------------------------|                        |        |  | buffer   sym_
   | A (MY)  |  slots,   | B (R0)  |                        |        |  | combiner
   | 33.25   |  words    | 33.25   | lane 0                 | tree 0 |  |
   |         |  bank     |         |                        |        |  |
   +-----------------------------------------------------------------+
   south: clocks, resets, scan     finger ctx 0

The two sample buffers are 84 um tall, so they do not stack on a core of about 148 um. They
stand side by side on the west edge: antenna 0's copy mirrored (MY) with its pins facing east,
antenna 1's unturned (R0) with its pins facing west, with the 40 um channel between them that
holds the lane pair's read registers and sample select. A turned buffer would put its pin
column on a horizontal edge. The buffers and channel take about 106.5 um of the core's width.
They sit flush with the south edge. The sample FIFO lies in the lowest rows of the band above
them, facing the ``smp_`` pins, and the ingress's slot and word registers fill the channel's
upper half between the two buffers' pin columns (see "Where the ingress lies" below).

Lane 0 takes the south half east of the buffers and lane 1 the north half, each with its tree
memory at its east end. The combine buffer stands on the east edge, pins facing west toward
the combiner, by the ``sym_`` pins. Finger context 0 sits on the south edge next to lane 0,
finger context 1 and the user context on the north edge next to lane 1 and the ``pkt_`` and
``rpt_`` pins, where the packet receiver and report sender lie. The macros keep the four-lane
block's 2 um keep-out and the 4 um soft strip in front of their pins.

The derivative has its own floorplan settings, macro placement script and pin table. The
four-lane script finds its 14 macros by instance path and stops at ``g_copy[1]`` and lanes 2
and 3, and its pin table belongs to a die that is about 63 um wider and 45 um taller. A change
to those files could move a release 1.4 macro or pin, which the digest check would catch but
ECO 2's frozen check would not. The macro script places each macro by master and instance path
from the core's edges and the macros' sizes, by query, and requires each of the eight to be
found exactly once.

Pins
~~~~

The pins follow the four-lane block's side, layer and pitch rules: ``smp_`` on the west edge in
M4, ``pkt_`` and ``rpt_`` on the north edge in M5, ``sym_`` on the east edge in M4, and the
clocks, resets, ``test_mode`` and scan on the south edge in M5, each pin 0.024 um wide and
0.084 um deep with neighbours 0.096 um apart, in the same bus order. Each group is centred on
the logic that it feeds: the ``smp_`` pins on the sample FIFO, the north pins over the packet
receiver and user context, the ``sym_`` pins on the combine buffer, and the south pins at the
middle of the core's width. The derivative's table is written by a script from these rules and
the derivative's outline, once, and committed with its generator. The pin script places every
pin from the table, and the floorplan check compares each pin with it, as for the four-lane
block.

Grid, bumps and reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply grid follows the four-lane rules on the derivative's outline: M1 and M2 followpins,
M5 and M6 straps at 5.4 um, extra M5 straps at 2.16 um over the macros, thin M7 straps between
the reserved tracks and a mesh of 1.6 um straps on M8 and M9 at 5.4 um. Every third M7 track
from the die's west edge is left to the top. The bumps are the SoC's 40 um lattice, VDD and VSS
offset by half a pitch, and the feed points on the M9 straps are written from the derivative's
final DEF into its own power table by the same script as the four-lane block's. Macros and
cells shrink with the die, so the power density and the drop are expected near the four-lane
block's (1.85% in release 1.5).

Spare cells
~~~~~~~~~~~

Release 1.4's rules hold: a cluster of the same 19 cells in each 25 x 25 um tile that has a free
stretch of 7.452 um, and a second one in each tile within 40 um of a stream interface's port
registers, placed by query after global placement, fixed and kept from repair. On a core of
about 207 x 148 um that is 9 columns by 6 rows of tiles, of which the sample buffers cover
about 8, so about 46 tiles get a first cluster and about 25 a second, some 70 clusters,
1,350 instances and 140 um2. The spare check works the expected clusters out again from the
derivative's DEF.

Scan
~~~~

About 14,000 flip-flops (the four-lane block's 22,000 less two lanes' 7,400 and one bank's 550)
are stitched into eight chains within 2% of each other, about 1,750 each, with the ``smp_clk``
flops first and one lockup latch where a chain changes clock, as in the four-lane block. The
shift check, the four-state reset check and the latency check run on the derivative's layout
and sources.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The tree follows the four-lane rules: LVT buffers without inverters, a skew bound of 20 ps and
the SRAMs' clock pins driven from the trunk after the tree is built. The derivative is signed off
at 1.06 GHz only, so synthesis and layout close against the 943 ps constraints, with scan
flops, clock gates, OCV derates and uncertainty in from the first placement. A placed layout
whose worst slack at SS lies within about 5% of the period (47 ps) is taken on to the tree and
routing.

Sign-off and limits
~~~~~~~~~~~~~~~~~~~

The configuration ``rake_slice_l2`` includes its locked limits, which equal the four-lane 1.06
GHz grade's clocks, uncertainties, port budgets, drop, macro powers, layers and throughput
goal, with 62,000 planned cells and no power goal. Its outline goal, a die of at most 32,600
um2, has joined them since the RTL freeze, and the sign-off command found it met at 31,323 um2
(run 37 and release run 38).
Its power window starts at the derivative's workload's first round, worked out from its own
case. Its bench runs the model's cases at ``LANES = 2``, within the command's twelve runs, with
ECO 2's rail events among them, ``bad_packets`` refusing a packet for user 64, and stalls long
enough to lose a block. The own checks of the four-lane block run on the derivative: cell list
and SLVT, hold buffers, floorplan and pins, spare cells, scan shift, four-state reset and
latency.

A fault that the derivative's runs find in logic that the four-lane block shares is mended in
the shared sources, with cases that show it on every block, and each block is laid out again
(Mends in the shared RTL).

Measured
~~~~~~~~

Runs 29 and 30 took the derivative from its first synthesis to a routed first pass. The
outline was worked out again from that synthesis: 8,616 um2 of macros, 6,237 um2 of cells and
about 120 um2 of taps need a core of 29,945 um2 at 50%, which rounds to 3,792 sites by 542
rows, 204.768 x 146.340 um. The die is 208.656 x 150.120 um. This netlist is not the RTL
freeze, so the outline goal comes from the frozen one (RTL freeze, below).

===========================================  ======================  ======================
figure                                       estimate                measured
===========================================  ======================  ======================
cells after synthesis                        about 43,000            36,735
cells' area, area per cell                   6,600 um2, 0.154 um2    6,237 um2, 0.170 um2
die                                          32,030 um2, 1.391 to 1  31,323 um2, 1.390 to 1
placed utilization (check: 47% to 57%)                               54.2%
flops, chain lengths                         14,000, about 1,750     13,302, 1,662 to 1,663
spare clusters, second ones, instances       70, 25, 1,350           71, 32, 1,349
setup at SS, placed (bar: -47 ps)                                    +44.7 ps
setup at SS and hold at FF, routed                                   +36.5 ps, +7.3 ps
routed utilization, hold buffers                                     56.1%, 4.4%
feed points, VDD and VSS                                             20, 15
===========================================  ======================  ======================

The cell count is 14.6% below the estimate, which scaled the first four-lane synthesis.
Release 1.4's four-lane netlist is 13.8% smaller than that one, and the same ratio gives
37,060 cells. The routed setup and hold are the sign-off command's, from run 30's whole run,
which passed every check but the record of a new configuration; with the record written, the
command passed the same layout (runs 30 and 32). The cells draw 21.57 mW over the workload's
rounds at 1.06 GHz and the static drop is 1.36%, against the four-lane block's 39.05 mW and
1.85%.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen with run 30. Its sources are those that ``make l2_src`` writes
from release 1.4's ``rtl/``, ECO 2's patch and ``LANES`` at 2; the derivative has no change of
its own. Its bench, coverage, mutants, gate-level runs and every other check of the sign-off
command passed on them in run 30, and no fault was found that calls for a change. From here on
an RTL change of the derivative needs a reason from a report, a review or a failing test, and
it goes into the derivative's sources alone.

The frozen netlist is run 29's and run 30's synthesis (release 1.4's script against 943 ps).
Its area at the floorplan, each cell at its LEF size, and the die that 50% starting utilization
gives it at 1.4 to 1 with the four-lane block's core margins:

==========================================================  ============================
content                                                     area (um2)
==========================================================  ============================
memories, eight                                             8,615.7
cells of the synthesized netlist, 36,727                    6,237.1
taps, 4,175                                                 121.7
frozen netlist at the floorplan                             14,974.5
core at 50%                                                 29,949
core at 1.4 to 1                                            204.77 x 146.26 um
core in whole sites and rows (3,792 x 542)                  204.768 x 146.340 um, 29,965.7
die with margins of 1.944 um (sides) and 1.890 um (ends)    208.656 x 150.120 um, 31,323.4
==========================================================  ============================

The frozen netlist starts at 49.97% of that core, and the die is 1.390 to 1. The layout of
runs 29 and 30 has this outline. Scan flops, spare cells and the buffers of global placement
take the placed layout to 54.2% (check: 47% to 57%). The figure for the derivative's outline
goal is therefore a die of 31,323 um2 (208.656 x 150.120 um). The locked limits hold the goal
as a die of at most 32,600 um2, which adds the four-lane block's allowance of about 4%, and the
sign-off command found it met (run 37 and release run 38).

Where the ingress lies
~~~~~~~~~~~~~~~~~~~~~~

The plan first drew the whole ingress in the band above the sample buffers and centred the
``smp_`` pins on that band, 116 to 120 um up the west edge. Run 29's placement left the band's
north-west corner, about 30 x 50 um above the west buffer, without logic, and the pins about
47 um from the cells that they feed. The placement shows why. The ingress has 1,248 cells, and
almost all of them are registers:

============================================  =====  ===============================
registers                                     count  placed at (x, y in um, run 29)
============================================  =====  ===============================
FIFO entries, written from the ``smp_`` pins  136    22 to 32, 90 to 100
FIFO read registers and pointers              59     28 to 38, 88 to 104
slot registers, from the FIFO's read data     480    43 to 65, 47 to 87
word registers, to the buffers' data pins     512    38 to 47 and 62 to 68, 46 to 89
============================================  =====  ===============================

The 512 word registers drive the two buffers' 256 data pins each, which face each other across
the channel, so the placer puts them along those pin columns and the slot registers between
them. Only the 34 data, user and valid inputs pull the other way, and they reach the 136 FIFO
entries alone. The FIFO therefore sits in the band's lowest 15 um, at the channel's mouth, and
nothing else in the design has a connection into the corner above it. Holding the ingress in
the band by a region would move 512 data wires away from their pins to shorten 34, so the
layout is kept and the plan follows it.

The ``smp_`` pins are now centred 7.5 um above the band's lower edge, on the FIFO, at 93.8 to
97.1 um. Run 33 laid the derivative out again with that table alone changed (outline, macros
and every four-lane file as before):

==========================================  ====================  ====================
figure                                      run 30 (band centre)  run 33 (FIFO)
==========================================  ====================  ====================
``smp_`` pins on the west edge              116.4 to 119.8 um     93.8 to 97.1 um
routed wire from the 35 inputs to the FIFO  1,781 um, 50.9 a pin  1,146 um, 32.7 a pin
hold at FF, ``smp_tdata`` into the FIFO     +7.3 ps               +10.6 ps
setup at SS                                 +36.5 ps              +38.4 ps
global route: resources used, overflow      13.8%, 0              14.0%, 0
==========================================  ====================  ====================

The FIFO stayed where it was (entries at 22 to 37 um and 90 to 98 um), which confirms that the
data flow and not the pins decides its place. The hold slack at ``smp_tdata`` comes from the
skew between the FIFO entry that the input budget's reference pin names and the entry that
captures, on another leaf of the ``smp_clk`` tree, and not from the wire. The corner above the
west buffer keeps only spare cells, taps and the supply grid.

Release 1.7: the derivative under its own name
----------------------------------------------

Release 1.6 hands both blocks off under the cell name ``rake_slice``. A product library, a
netlist or a GDS that holds both blocks, as an SoC with large and small carriers would, or a
block catalogue, would then define two different cells under one name, and the renaming would
be left to integration without a check. Release 1.7 gives the derivative the name
``rake_slice_l2`` from its sources on, and signs off the layout that is handed off under that
name. Nothing is renamed after sign-off.

Name
~~~~

``make l2_src`` writes the derivative's top module as ``rake_slice_l2``; the module's name is
the one change to the derivative's sources. Every testbench that the derivative's checks build
is a copy in its source folder that instantiates ``rake_slice_l2`` and is otherwise its source
byte for byte: the locked testbench, for the sign-off command's bench and for the latency
check, and the project's four-state reset and scan shift benches. A check fails when a copy
differs from its source in anything but that one name.

The scripts that name the top (the derivative's structure check, the scan check's netlist
writer, the synthesis and layout settings, the constraint check, the hand-off rules and the
record) take it from the design file or from a make variable whose default is the four-lane
block's. Synthesis, layout, sign-off and hand-off then carry ``rake_slice_l2`` as the top
module, the DEF's design, the GDS's top structure, the LEF macro, the Liberty cell, the SPEF's
design and the SDCs' design. The level name, the locked limits, the function, the pins, the
outline, the floorplan, the grid and the repair rounds stay release 1.6's.

Layout
~~~~~~

The netlist differs from release 1.6's in the module's name alone, so the routed layout is
expected to do the same. A digest of release 1.6's routed DEF and GDS with the design name
masked is taken once from a build of its commit and committed beside the four-lane digests,
and release 1.7's layout is compared with it under the same mask. The mask covers the DEF's
``DESIGN`` statement, the GDS's dates and every GDS name equal to the design name. Any other
difference is recorded with its cause, and the layout is then closed again under the release
bars.

Outcome (runs 40 and 42): the library check found that release 1.6's derivative GDS defines
the grid via ``VIA_VIA56_1_2_66_58`` with another M6 shape than the four-lane block's. The
derivative's own flow therefore gives the 20 vias of its DEF its name as a prefix, before the
GDS is streamed. With the design name and that prefix masked, the routed DEF and GDS are
release 1.6's byte for byte, and the sign-off figures are release 1.6's.

The shared scripts change, so the four-lane block's hand-off views (LEF, timing views,
netlist, SPEF, SDCs and pin order) are compared by digest with those of a build of release
1.5's commit, and its GDS by content. After the release, the derivative's routed layout joins
the table of released digests.

Library check
~~~~~~~~~~~~~

An integrator reads both blocks' views together, and so does the project. A reader that meets
a name which two files define takes whichever it loaded first and gives no warning, so the
library check counts the definitions in the files themselves: LEF macros, the cells of each
Liberty library, netlist modules, SPEF designs and GDS structures. No cell of either block may
be defined in the other's views, and the two top cells must differ. Each mode and corner is
then read in an OpenROAD session of its own, with both blocks' views of the same mode and a
netlist that instantiates one of each, which must link. In the GDS, a structure that both files
define (the kit's cells, and the vias that the router and the grid generate) must have the same
geometry in both, a memory that both only reference must be one that the LEFs name, and a merge
of both under one top must rename nothing. The check is shown to fail once for each kind of
view: on release 1.6's derivative views beside the four-lane block's, and on planted faults.
Should a generated via of the derivative conflict with the four-lane block's, the derivative's
is renamed in its own flow and the released block's stays.

Scan shift in the hand-off check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off check's flat timing in the scan shift mode passes no rising clock edge through
the clock gates that ``test_mode`` opens. Eight of the derivative's scan ports and ten of the
four-lane block's are therefore compared with nothing, while the sign-off command's scan shift
timing clocks every register sink behind those gates (13,382 in the derivative, as in the
functional mode) and times those ports. The flat session stays an OpenROAD session on the
layout with the block's own scan shift SDC; the cause is found in that session, and the views
are not used to time themselves. The check then requires as many clocked register pins in scan
shift as in the functional mode, and fails on a port that the views time and the flat session
does not.

Outcome (run 41): the kit's clock gate has its rising edge only on an arc without a condition,
which OpenSTA turns off while the open gate's conditional arc holds, as it does with the test
enable at 1. The flat session reads the gates' libraries without that condition. The block
SDC's helper then picks other reference registers in scan shift, so the four-lane block's scan
shift top SDC moves by 5 to 6 ps; release 1.7's rules write it corrected, and the four-lane
block's other views stay release 1.5's.

Release
~~~~~~~

One clean clone of one commit, standing where the sign-off command finds the lock and with an
empty build folder, runs the derivative's sign-off under the release bars, its hand-off, the
library check, both ECO configurations' sign-off under the release bars with the digest checks
of releases 1.4 and 1.5, and the four-lane hand-off. Each must pass, with the lock judged in
each sign-off.

Release 1.8: an eight-lane derivative
-------------------------------------

A third SoC, for macro cells, carries 256 users per sector-carrier. The derivative
``rake_slice_l8`` is the same block at ``LANES = 8``, the top of the sizing parameter's range,
with release 1.5's function (ECO 2's symmetric soft symbols included), the same ports, widths,
interfaces and packet formats, 27 memories and its own outline. It is a hard block of its own,
signed off at 1.06 GHz only, and carries the name ``rake_slice_l8`` as its level name and its
cell name from its sources on, by release 1.7's procedure. It has its own settings, build
folder, floorplan, macro script and pin table.

The four-lane block and the two-lane derivative keep their settings, pin tables and layout
scripts. Their RTL changes only with the two mends of the shared sources below (Mends in the
shared RTL), which all three blocks take.

Sources
~~~~~~~

``make l8_src`` writes the derivative's sources into its build folder as a copy of ``rtl/``:
the default of ``LANES`` in the top module is set to 8, and the top module is named
``rake_slice_l8``. The derivative's own patches then follow in a fixed order, and each must
apply. The first makes the streamer read the combine buffer in the issue cycle of a plain
write (DR-52, see Sizes below and the slice specification), and the three timing patches that
placement called for follow it (see Measured). The pass-0 rule for setups that wait for a
round (DR-53) is in the shared sources. Every testbench
that the derivative's checks build is a copy in its source folder that instantiates
``rake_slice_l8`` and is otherwise its source byte for byte, and the copy check fails on any
other difference. An own check reads the elaborated design and the synthesized netlist and
requires eight lanes and exactly the 27 memories below.

Sizes
~~~~~

=============================  =================  ===========  ===========  ===========
figure                         formula            LANES = 4    LANES = 2    LANES = 8
=============================  =================  ===========  ===========  ===========
users                          32 x LANES         128          64           256
passes per user, P             8 / LANES          2            4            1
passes per round               users x P          256          256          256
pass period                    fixed              260 cycles   260 cycles   260 cycles
round length                   256 x 260          66,560       66,560       66,560
spare of the block period      70,697 cycles      5.9%         5.9%         5.9%
sample buffer copies           LANES / 2          2            1            4
finger context entries         users x P, a lane  256          256          256
user context entries used      users              128          64 of 128    2 x 128
memories                                          14           8            27
=============================  =================  ===========  ===========  ===========

A user's eight finger-paths run in one pass, lane ``l`` taking finger ``l``, so every pass is
its user's first and last. The pass period, the lane pipeline and its latency bound of 290
cycles do not change, and ``FIGURE block_cycles`` stays near 260 cycles over the 256 passes.

A user claims its half of the combine buffer at its pass, and user ``u + 2`` claims user
``u``'s half two passes (520 cycles) after user ``u``'s pass starts, against 780 cycles after
the last pass at ``LANES = 4``. A block is ready about 298 cycles after its pass starts, and
the combiner judges the claim about 35 cycles after the claiming pass starts, when that pass's
first outputs reach it, so the block has about 255 cycles to leave. The combine buffer takes
plain writes only, and the streamer shares the port with them. In the released RTL every word
operation keeps the streamer out of two cycles, its issue and its write. A node set 9
neighbour, whose pass writes 97 words, then leaves the streamer about 66 of those cycles for
98 beats, and at full load a block is dropped with ``sym_tready`` high. The derivative's first
patch lets the streamer read in the issue cycle of a plain write, which does not use the port,
so a write costs the streamer one cycle and the neighbour leaves it about 160. The slice
specification works out the free cycles and the stalls that lose nothing or a block at
``LANES = 8``.

The soft-symbol stream carries twice the four-lane rate. A user-block is at most 98 beats (a
header and 97 symbol beats at node set 9) and never more than a header and a half's 128 words,
so 256 users take at most half of a round's cycles on ``sym_``.

Memories
~~~~~~~~

========================  =====  ===================  ========================================
use                       count  macro                accesses per pass (260 cycles)
========================  =====  ===================  ========================================
sample buffer             8      fakeram7_256x256     about 66 reads per lane, copy ``k``
                                                      feeding lanes ``2k`` and ``2k + 1``; one
                                                      write per antenna word every 1,104
                                                      cycles, to all four copies
tree memory               8      fakeregfile_128x64   one read and one write every cycle
finger context            8      fakeram_256x64       one read, one write-back, packets;
                                                      256 users x 1 pass = 256 entries
combine buffer            1      fakeram_256x64       two halves of 128 words, user ``u`` in
                                                      half ``u mod 2``; plain writes (at most
                                                      97 a pass) and the streamer's reads
user context              2      fakeram7_128x64      one read and one write-back in the
                                                      memory of the pass's user, users 0 to
                                                      127 and 128 to 255
========================  =====  ===================  ========================================

The RTL builds the second user context memory at ``LANES = 8`` alone, as ``u_ctx.u_uctx.g_high``
beside ``u_ctx.u_uctx.u_ram``, and selects it with the top bit of the user. At the LEF sizes
the macros take 8 x 2,793.0 + 9 x 702.2 + 8 x 280.9 + 2 x 361.2 = 31,634 um2, against
16,170 um2 for the four-lane block, and at the requirements' powers they draw
8 x 5 + 9 x 1.5 + 10 x 1 = 63.5 mW, against 32.5 mW.

Cell count
~~~~~~~~~~

Release 1.4's four-lane netlist has 59,257 cells and the two-lane derivative's first synthesis
36,735 (run 29). They differ by two lanes with their share of a bank, 22,522 cells, so a lane
takes about 11,300 cells (11,261) and the parts that do not scale about 14,200 (14,213). The
per-lane parts of the combiner, context unit, update unit and scheduler fall in the lanes' share,
as run 29 found. At ``LANES = 8`` that gives 8 x 11,261 + 14,213 = 104,301, about 104,000
cells, against the requirements' estimate of 8 x 10,000 + 11,000 = 91,000 instances. The
sign-off configuration's planned size is twice the requirements' estimate, 182,000 cells, and
the sign-off command allows 1.5 times it. At the two-lane synthesis's 0.170 um2 a cell, 104,300
cells take about 17,700 um2.

The first synthesis's cell count is recorded under Measured below, beside this estimate.

Outline
~~~~~~~

The outline is a rectangle of 1.4 to 1 that gives the netlist 50% starting utilization,
counting macros, cells and taps, with the four-lane block's core-to-die margins of 1.944 um at
the sides and 1.890 um at the bottom and top. From the estimate:

=========================================  ================
content                                    area (um2)
=========================================  ================
macros, 27                                 31,634
cells (104,300 at 0.170 um2)               17,731
taps (0.4% of the core, as in both cores)  400
sum                                        49,765
core at 50%                                99,530
core at 1.4:1                              373.3 x 266.6 um
=========================================  ================

Rounded to whole sites (0.054 um) and rows (0.270 um), such a core is 6,913 sites by 988 rows,
373.302 x 266.760 um (99,582 um2), in a die of 377.190 x 270.540 um (102,045 um2, 1.394 to
1). The estimated netlist starts at 49.97% of it. These figures are an estimate. The outline
used for the layout is worked out again in the same way from the derivative's own first synthesis, and at the RTL
freeze the frozen netlist's area at the floorplan and the die that 50% gives it are recorded
here, so that the outline goal can join the derivative's locked limits. Later RTL changes then
need a reason from a report, a review or a failing test.

The floorplan check holds the placed layout to 47% to 57% utilization and the die to 1.4 to 1
within 0.02, as for the other two blocks, and the derivative's memory list is part of it.

Floorplan
~~~~~~~~~

Four copies per antenna do not stack in one column (4 x 84 um against a core of about 267 um).
Two column pairs side by side on the west edge would take 213 um of the core's width and leave
the eight lanes about 87 um between them and the tree memories, near 70% cell density where
the lanes converge. The floorplan is therefore mirrored about the core's vertical centre line.
Each half is the four-lane block's west end and lanes: a column pair on its outer edge and four
lanes running toward the centre, each with its tree memory at its inner end. The west half
holds copies 0 and 1 and lanes 0 to 3, the east half copies 2 and 3 and lanes 4 to 7.

::

   north:  finger ctx 2, 3        user ctx, pkt_ rpt_         finger ctx 6, 7
   +-------------------------------------------------------------------------------+
   | A1 |ch| B1 | lane 3        |t3| context unit, |t7|        lane 7 | B3 |ch| A3 |
   | MY |  | R0 | lane 2        |t2| packet units  |t6|        lane 6 | MY |  | R0 |
   |----+  +----|               |  |               |  |               |----+  +----|
   | band: smp_ |               |  | code select,  |  |               | band: east |
   | ingress    |               |  | combiner      |  |               | words      |
   |----+  +----|               |  |               |  |               |----+  +----|
   | A0 |ch| B0 | lane 1        |t1| combine       |t5|        lane 5 | B2 |ch| A2 |
   | MY |  | R0 | lane 0        |t0| buffer        |t4|        lane 4 | MY |  | R0 |
   |------------|               |  |               |  |               |------------|
   | open       |               |  |               |  |               | sym_ slice |  east:
   |            |               |  |               |  |               |            |  sym_
   +-------------------------------------------------------------------------------+
   south:  finger ctx 0, 1        clocks, resets, scan        finger ctx 4, 5

A column pair is the four-lane block's west end, 106.5 um wide (2 x 33.25 um buffers and the
40 um channel) and 193.05 um tall (two 84 um buffers and the 25 um band between them). Column A
holds antenna 0's copies and column B antenna 1's, one copy south and one north, and their pin
columns face each other across the channel, which holds the lane pair's read registers and
sample select. In the west pair column A is mirrored (MY) and column B unturned, as in the
four-lane block. The east pair is their mirror image, column A unturned on the east edge and
column B mirrored, so each pair's pins still face its channel. Both pairs stand flush with the
north edge and leave 266.76 - 193.05 = 73.7 um at the south end of the core.

The code select, combiner and combine buffer stand in the central strip, where the eight
lanes end, so the lanes' fan-in converges from both sides. The soft-symbol stream leaves the
combine buffer through registers to the ``sym_`` pins on the east edge, which lie in the gap
below the east pair, about 190 um from the core's centre. A register slice by the pins drives
``sym_tvalid`` and ``sym_tdata`` and registers ``sym_tready``, so that no port path crosses the
die. The slice is part of the derivative's sources. It keeps the ports' behaviour as the
interface specification gives it, and it lies after the last combine-buffer write, outside the
290-cycle latency.

The ``smp_`` pins and the ingress stay on the west edge in the west pair's band. The sample
words reach the east pair at one word per antenna about every 1,100 cycles, in one of two ways:

* the ingress sends the words through pipeline registers across the west lanes, or
* it sends the narrower sample stream, and a second word register in the east band assembles
  the words there.

The choice is made at the first placement, from the congestion across the west lanes.

The user contexts, the context unit, the packet receiver and the report sender lie by the
``pkt_`` and ``rpt_`` pins on the north edge near the centre. Each finger context stands on the
edge nearest its lane, as in the four-lane block: those of lanes 0, 1, 4 and 5 on the south
edge and those of lanes 2, 3, 6 and 7 on the north edge. Clock, reset and scan pins are on the
south edge. The gap below the west pair holds no macro. The macros keep the four-lane block's
2 um keep-out and the 4 um soft strip in front of their pins.

The macro script places each macro by master and instance path from the core's edges and the
macros' sizes, by query, and requires each of the 27 to be found exactly once. The four-lane
and two-lane scripts and tables are not used, for the reasons given in release 1.6.

Pins
~~~~

The pins follow the four-lane block's side, layer and pitch rules: ``smp_`` on the west edge in
M4, ``pkt_`` and ``rpt_`` on the north edge in M5, ``sym_`` on the east edge in M4, and the
clocks, resets, ``test_mode`` and scan on the south edge in M5, each pin 0.024 um wide and
0.084 um deep with neighbours 0.096 um apart, in the same bus order. Each group is centred on
the logic that it feeds: the ``smp_`` pins on the sample FIFO in the west band, the north pins
over the packet receiver and report sender, the ``sym_`` pins on the register slice, and the
south pins at the middle of the core's width. Release 1.6 found that the data flow, not the
pins, decides where the FIFO is placed, so the ``smp_`` pins are centred on the FIFO where the
first placement puts it. The derivative's table is written by a script from these rules and
its outline, once, and committed with its generator. The pin script places every pin from the
table, and the floorplan check compares each pin with it.

Grid, bumps and reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply grid follows the four-lane rules on the derivative's outline: M1 and M2 followpins,
M5 and M6 straps at 5.4 um, extra M5 straps at 2.16 um over the macros, thin M7 straps between
the reserved tracks and a mesh of 1.6 um straps on M8 and M9 at 5.4 um. Every third M7 track
from the die's west edge is left to the top. The bumps are the SoC's 40 um lattice, VDD and
VSS offset by half a pitch, and the feed points on the M9 straps are written from the
derivative's final DEF into its own power table by the same script as the four-lane block's.
The memories draw 0.64 mW per 1,000 um2 of core against the four-lane block's 0.62, so the
drop is expected near the four-lane block's (1.85% in release 1.5) and is held within 3% per
rail.

Spare cells
~~~~~~~~~~~

Release 1.4's rules hold: a cluster of the same 19 cells in each 25 x 25 um tile that has a free
stretch of 7.452 um, and a second one in each tile within 40 um of a stream interface's port
registers, placed by query after global placement, fixed and kept from repair. On a core of
about 373 x 267 um that is 15 columns by 11 rows of tiles, the last column and row narrower.
The spare check works the expected clusters out again from the derivative's DEF.

Scan
~~~~

The four-lane netlist has 22,002 registers and the two-lane one 13,308, so eight lanes give
about 22,002 + 2 x 8,694 = 39,400 flip-flops. They are stitched into eight chains within 2% of
each other, about 4,900 each, with the ``smp_clk`` flops first and one lockup latch where a
chain changes clock, as in the four-lane block. The shift check, the four-state reset check
and the latency check run on the derivative's layout and sources.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The tree follows the four-lane rules: LVT buffers without inverters, a skew bound of 20 ps and
the 27 SRAMs' clock pins driven from the trunk after the tree is built. The derivative is signed
off at 1.06 GHz only, so synthesis and layout close against the 943 ps constraints, with scan
flops, clock gates, OCV derates and uncertainty in from the first placement. A placed layout
whose worst slack at SS lies within about 5% of the period (47 ps) is taken on to the tree and
routing.

Risks
~~~~~

The lanes' regions and the central strip carry the known congestion risk, with a third of M7
left to the top. The withdrawn compact plan showed how density rises where lanes converge
(DR-49), so the floorplan is judged region by region at placement and global route, before
detailed routing: each lane's region, the channels, the central strip and the path of the
sample words to the east pair.

The combiner sums eight lanes where the four-lane block sums four. If placed timing shows the
fan-in failing, it is pipelined in the RTL at the first synthesis, within the 290-cycle
latency, of which the four-lane block uses 47 (run 26), and the change goes into the
derivative's sources alone.

Sign-off and limits
~~~~~~~~~~~~~~~~~~~

The configuration ``rake_slice_l8`` includes its locked limits, which equal the four-lane 1.06
GHz grade's clocks, uncertainties, port budgets, drop, macro powers, layers and throughput
goal, with 182,000 planned cells and no power goal. The outline goal joins them at the RTL
freeze. Every new locked file makes the sign-off command's lock check fail at older commits,
so the sign-off of releases 1.4 to 1.7 at their own commits stands on their release runs, and
the head rebuilds them and signs them off again.

The bench runs the model's cases at ``LANES = 8`` within the command's twelve runs, with ECO 2's
rail events among them. Among them are a full-load case with every user at node set 9 and
``sym_tready`` high, which must drop nothing and give ``FIGURE block_cycles`` 260, stall cases on
both sides of the new limit, and a case that sets up user 0 and its eight fingers for the block
of resumption after each reset. The own checks of the four-lane block run on the derivative:
cell list and SLVT, hold buffers, floorplan and pins, spare cells, scan shift, four-state reset
and latency. The hand-off is the four-lane block's views under ``rake_slice_l8``, and the library
check reads all three blocks' views together.

Measured
~~~~~~~~

The first synthesis, of the sources before the derivative's own patches (run 45), gave 103,929
cells, the 27 memories among them, with 39,324 registers and 18,030 um2 of cells at their LEF
size. That is within 0.1% of the plan's estimate of 104,000 and 14% over the requirements'
91,000. Its outline, worked out as above, was a core of 374.436 x 267.570 um and a die of
378.324 x 271.350 um (102,658 um2), which the first full pass used.

=====================================  ==================  ==================
figure                                 estimate            first synthesis
=====================================  ==================  ==================
cells                                  104,000 (plan),     103,929
                                       91,000 (req.)
cell area                              17,731 um2          18,030 um2
macros                                 31,634 um2          31,634 um2
die                                    102,045 um2         102,658 um2
=====================================  ==================  ==================

The two functional patches (DR-52, DR-53) followed, and placement then called for three more
patches of the derivative's own, applied after them: a register stage on the east pair's sample writes, the register slice on the
symbol port, and the weight unit's sum split over two of its stages (runs 45 and 46). None
of them changes the lane latency, which stays 38 to 44 cycles against 290. Through that
register stage the sample words crossed the west lanes and the central strip as full words,
until the stream below took its place (The east pair's sample stream). Synthesis takes the clock tree's latency as 0 and the balanced goal for
this block, because a tree of 40,000 registers counted against the port budgets made it aim
the whole clock 24 to 36 ps late.

RTL freeze
^^^^^^^^^^

The derivative's RTL was frozen at the five patches of commit e0e278f; since then its pass-0
patch has moved into the shared sources and the cell block mend has joined them (Mends in the
shared RTL). At the freeze its netlist took
50,491.9 um2 at the floorplan:

==============================  ==============
content                         area (um2)
==============================  ==============
macros, 27                      31,633.6
cells, 106,976                  18,479.0
taps, 13,006                    379.3
sum                             50,491.9
core at 50%                     100,984
==============================  ==============

At 1.4 to 1 that core is 376.00 x 268.57 um, and rounded to whole sites and rows it is 6,963
sites by 995 rows, 376.002 x 268.650 um. With the four-lane block's core margins the die is
379.890 x 272.430 um, 103,493 um2 (1.394 to 1). This is the outline that the derivative's
layout uses from run 46 on, and the figure from which its outline goal is to be set among its
locked limits. Any later change to the derivative's RTL needs a reason from a report, a
review or a failing test. The first is already known: the flow's own global route overflows
by 134 tracks where the sample words cross the band (run 46), and sending the narrower sample
stream to a word register in the east band would take about 500 wires out of that corridor.

Mends in the shared RTL
~~~~~~~~~~~~~~~~~~~~~~~

Two defects of the shared sources change all three blocks (design review DR-53 and DR-54):

* the fetch of pass 0 waits while the packet receiver holds a command for the round's block,
  with the patience and round lead of the slice specification (Contexts and packets), which
  the eight-lane derivative's sources already had as a patch of their own, and
* each block's cell block index is kept with its buffer quarter in a four-entry table written
  at each block marker and read with the round's quarter (slice specification, Time base).

Each block gets one new layout from the mended sources, by a new run of its own flow rather
than an ECO. The second mend adds 32 flops and their read multiplexer to the sample ingress, and
each flow rebuilds its block in minutes, so a new run is the plain way to one layout with both
mends. The four-lane block's RTL takes ECO 2's symmetric
symbols with the mends, so its layout is one flow run from its sources again, with the
repair rounds that every layout gets and no ECO in metal. ECO 2's scripts and patch stay in
``eco/``, outside the build, for the rebuild of releases 1.4 to 1.7 at their commit
(commands guide, The four-lane block).

Every block keeps its outline, floorplan, pin table and settings. Bench runs on the pre-mend
sources show each defect (verification guide), and the new layouts are signed off: the
four-lane block at both grades and the two-lane derivative under the release bars, the
eight-lane derivative as far as its release has come. The run records 49 to 52 give the
results.

The eight-lane layout of the mended sources broke the sign-off command's slew limit of 320 ps
at 13 pins of one ``test_mode`` net, which a BUFx2 drove to six clock gates' ``SE`` pins over
about 110 um (run 52). Both SDCs hold ``test_mode`` constant, so the repair rounds never timed
that net. The derivative's repairs therefore take a slew round between the shift and recovery
rounds, with the case analysis taken off and 10% margin, and the other blocks' repairs are
unchanged.

The east pair's sample stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own global route overflowed by 134 and then 139 tracks (runs 46 and 52), all on
horizontal edges of the band where the east pair's two 256-bit sample words and their address
crossed the die from the ingress. This is the reason for the second way that the floorplan
section allowed: the ingress now sends the east pair the sample stream, and a second word
register beside the east pair assembles the words (``l8/east_stream.patch``, in place of the
register stage on the words).

* The ingress passes on each beat that goes into a word: its 32 bits, its slot (0 to 14, or
  15 for the beat that ends the word) and the word's address, registered once, 45 wires in
  all where the words took 521.
* Beside the east pair, 15 slots of 32 bits take the beats, and the beat of slot 15 loads the
  word register with them. Its write reaches the east pair a cycle after the west pair's, as
  the register stage's did, so the banks see the same writes in the same cycles as before.
* The cost is 480 more flops and 16 clock gates. The lane latency, ``FIGURE block_cycles`` and
  the stall limits do not change, since no read or write moves by a cycle.

All 21 bench runs of the derivative pass on the new sources, and the bench fails when the
east word takes antenna 0's top sample in place of antenna 1's. Global routing of the new
layout ends with 1 track over on one gcell edge, at the pin face of the west pair's north
buffer, where the register stage's layout ended with 139 (run 54).

On that layout the derivative was signed off with its record (run 54) and then released from
a clean checkout under the release bars (run 55): setup +14.4 ps at SS, hold +10.2 ps at FF,
29 of 30 mutants, and views that pass the hand-off check (3,556 port checks, worst -7.13 ps)
and the library check with the other two blocks'. Its outline goal is still to join its
locked limits, from the frozen outline above.
