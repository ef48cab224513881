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
`Cell count`_).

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

ECO 1: interval status counters
-------------------------------

Release 1.1 adds the interval status query (interface specification, Packets and Reports) to
release 1.0 as a functional ECO on the released layout. The release's RTL, scripts and database
stay as they are, and ``make`` still builds release 1.0. The RTL change is ``eco/rtl.patch``,
which make applies to a copy of the sources in ``build/eco1/src``. The patched RTL is synthesized
with the release's script and serves as the reference netlist of the ECO's sign-off.

The layout change is a gate patch (``eco/patch/``), written as RTL against the released
registers and synthesized alone. Its inputs are the inverted outputs of released registers, the
nets on the D pins of the registers whose next state changes, and two ports. Its outputs drive
those D pins, so the old next-state logic stays and only a multiplexer follows it. The patch
holds the 51 new registers (four interval counters of 48 bits, the registered overrun and drop
pulses and the receiver's interval flag) and the logic around them. It is synthesized at
450 ps, because its paths start and end at released registers with the released clock tree,
wires and pins around them, and they have to fit the 943 ps period with room to spare.

``eco/make_edits.py`` turns the patch into an edit list. Each released object is found by
register name (``eco/eco1_ports.tsv``). Each new cell goes to the mean place of the cells that
it joins, then to the nearest free span of its row, where only fill and decap cells lie. The
fill under its box is removed and the gaps that are left are filled again. No released cell
moves. A new register joins the scan chain between two released registers of one chain that
share an ungated ``core_clk`` leaf net, and joins that net, so neither scan link gets skew and
the tree gains a sink but no buffer. A leaf net takes at most three new registers. The chains
then hold 2,730 to 2,751 registers, within the 2% rule. ``eco/eco1_layout.tcl`` applies the
list to the released routed database, routes the changed nets (global routing in an
incremental session, then detailed routing), fills the gaps and checks that no released cell
moved.

The ECO's own targets follow from the patch before the ECO runs:

========================  ========  ======================================================
figure                    target    derivation
========================  ========  ======================================================
cells moved               0         new cells go only where fill was
cells removed             0         the old next-state logic stays in front of the patch
cells added               402       the patch's 51 registers and 351 gates
nets rerouted             897       402 new nets and the 316 released nets that the edits
                                    join, plus a quarter for released nets that the router
                                    moves out of the way of new wires
========================  ========  ======================================================

Fill is counted apart. The patch's cells take 452 fill cells out (1,907 sites of decap among
them), and 286 fill cells, 240 sites of decap, go into the gaps left. The die keeps 99.7% of
the release's 538,129 sites of decap.
