Release notes
=============

Every release of the four-lane ``rake_slice`` is one flat ASAP7 layout in the outline of
53,909 um2 (273.9 x 196.8 um). The releases are listed newest first. Each one names the release run that signed it
off from a clean checkout, and the README gives the commit and the command that rebuilds it.
The SRAMs' timing and power rest on typical-only views in every release, so those figures are
estimates.

Open items of the four-lane block
---------------------------------

These items stand for releases 1.4 and 1.5 and for release 1.8's four-lane layout, except
where an item names a release. The verification guide and integration notes give the reasons.

- Mutant 22 survives the default draw in every release, and 23 can come back when its proof is
  cut off. The second draw (``--seed 2``) on release 1.2's RTL, which releases 1.3 and 1.4 keep,
  caught 25 of 30, one below the bar of 26 (run 17), leaving release 1.0's six and 19
  (``test_mode`` stuck at 0 at a delay line gate's test enable, seen only in shift). It was not
  run on ECO 2's patched RTL.
- Clock gate mutants that cost only power (a gate tied open, an enable widened, the operation
  and beat queue guards removed, ``test_mode`` tied low at a gate) cannot be caught at the
  ports, so a draw that lands on one leaves it alive.
- ECO 2's cases reach the rails in one crafted round of ``overrun`` and in ``delay_window``'s first
  beat. A pass's sums are multiples of 4, so a rule that also mapped ``16'h8002`` would pass
  them, and no mapped value comes late in a long packet or while a stall holds the queue.
- The sign-off command's structure check finds no constant output or unread input among the
  spare cells, and fails an ``[[allow]]`` that names them, so the configurations list none
  (run 25). The spare check does not judge which free stretch a cluster takes, the three rows
  between two clusters, or what else a tie net drives.
- The scan checks simulate shifting only, with an ideal tree per clock domain.
- The hand-off views and top-level SDCs are checked against flat timing at every signal port,
  not at a real top. The reset ports and ``scan_in[0]`` end on bounds that ignore clock latency,
  so the views read them up to 282.1 ps optimistic (``core_rst_n`` at SS, hand-off of
  release runs 28 and 38), and the check only bounds them. In shift, 10 scan ports had no flat
  path until release 1.7's rules (12 on release 1.3's layout), and release 1.5's scan shift
  top SDC is 5.1 to 6.1 ps off the block's constraints (erratum under release 1.7). There are
  no TT views, and the top SDCs' outputs are optimistic at the corner where they do not bind.
- The 1.2288 GHz grade has +16.5 ps of setup at SS on release 1.8's layout, at the
  ``pkt_tvalid`` input into the packet receiver (releases 1.4 and 1.5: +14.5 ps, on the
  ``scan_in[0]`` bound into the sample FIFO's entry at the head of chain 0).
- One of 68,209 equivalence compare points (``g_lane[3].u_lane.u_weight.z_i[16]``) rests on
  20,000 random cycles instead of a proof.
- A stall bound holds with about 5 cycles to spare and cannot be a bench run, and the model
  streams slower than the RTL at node set 9.
- No run checks an overrun or drop at the exact cycle from source to report (the report
  sender's unit testbench covers the cycle rule), and the 16-bit interval counts saturate only
  in that testbench.
- The report that reset_core's core reset cuts is optional, since the locked testbench drops a
  cut packet, so a sender that presented nothing until the reset would pass too. A core reset
  that cuts a report while ``rpt_tready`` is high, and a query during the context sweep after a
  sample reset, are not covered.
- The four-state reset check on a layout netlist does not judge ``scan_out``, which follows
  chain flops without reset there.
- A DRC draw checks 112 of the die's 560 windows. Release runs 26 and 28 ran the default DRC
  and mutant draws only.

Release 1.8: two mends of the shared RTL and the eight-lane derivative
----------------------------------------------------------------------

Release 1.8 mends two defects of the RTL that all three blocks share, and adds the eight-lane
derivative ``rake_slice_l8`` (implementation plan, Release 1.8). The four-lane block and the
two-lane derivative get new layouts from the mended sources, in their released outlines and
with their released pins, and release run 53 signed both off under the release bars from a
clean checkout of commit d04be97. The eight-lane derivative is released from a clean checkout
of commit 2b39aaf (release run 55), whose clone built the layout at 7accc00 first; the two
commits differ only in the recorded figures and pictures.

- The fetch of pass 0 waits while the packet receiver holds a command for the round's block,
  with a patience of 4 x (1 + ``LANES``) cycles, and pass 0 starts 28 cycles after the round
  request at four lanes and 20 at two (slice specification, Contexts and packets). Every
  setup that waits for the first round after a reset and names its block is applied before
  pass 0 reads it, after either reset and in either order of the two resets' release, unless
  it is queued behind a packet for a later block. After a sample reset the setups sent after
  the report therefore name no block earlier than a packet still waiting from before it
  (slice specification, Resets). In releases 1.4 to 1.7 user 0's later finger setups for that
  round were reported late (reason 6) and dropped (design review DR-53).
- Each block's cell block index is kept with its buffer quarter, so a round carries its own
  block's index in bits 47:40 of the soft-symbol headers and judges packets against it
  wherever the frame markers lie. In releases 1.4 to 1.7 a frame marker off the 150-block
  grid gave the three rounds before it the wrong index (DR-54).

ECO 2's symmetric soft symbols are part of the four-lane RTL now, so the four-lane block is
one layout from its sources again, with no ECO. Nothing else changes at the ports. Both
layouts pass the sign-off command under the release bars at every grade, with every own
check, and their hand-off views pass the library check together (runs 50 and 51, and again
in release run 53 with the same layouts):

=====================================  ================  ================  ================
figure                                 four-lane,        four-lane,        two-lane
                                       1.06 GHz          1.2288 GHz
=====================================  ================  ================  ================
sign-off command, release bars         pass, 29 checks   pass, 29 checks   pass, 29 checks
setup at SS                            +94.9 ps          +16.5 ps          +49.7 ps
hold at FF                             +10.3 ps          +10.3 ps          +6.8 ps
power on the workload, TT (cells)      125.06 mW         138.08 mW         68.59 mW
                                       (39.23 mW)        (44.10 mW)        (21.44 mW)
static IR drop                         1.96%             2.24%             1.46%
cells after synthesis                  58,743            58,743            36,878
``FIGURE block_cycles``, latency       260, 47 cycles    260, 47 cycles    260, 46 cycles
coverage; mutants, all and control     99.6%, 99.1%;     the same          99.6%, 99.1%;
                                       29 of 30, 20 of                     29 of 30, 20 of
                                       20                                  20
SLVT, hold buffers                     4.8%, 3.9%        the same layout   2.2%, 4.5%
hand-off port checks, worst            5,328, -4.15 ps   the same views    3,556, -4.46 ps
=====================================  ================  ================  ================

The eight-lane derivative is the shared RTL at ``LANES = 8`` with four patches of its own: the
streamer reads beside a plain write (DR-52), the ingress sends the east pair the sample stream
and a word register beside it assembles the words, a register slice drives the symbol port,
and the weight sum is split over two stages. It has release 1.5's ports, widths, formats and
timing and serves users 0 to 255 (interface specification). Its views carry its own name, and
``make library_check`` reads them with the other two blocks' (runs 54 and 55):

=====================================  ================================================
figure                                 eight-lane, 1.06 GHz
=====================================  ================================================
sign-off command, release bars         pass, 29 checks
setup at SS, hold at FF                +14.4 ps, +10.2 ps
power on the workload, TT (cells)      243.90 mW (76.70 mW)
static IR drop                         1.59%
cells after synthesis                  108,242 and 27 SRAMs
die, utilization                       103,493 um2 (379.890 x 272.430 um), 55.8%
``FIGURE block_cycles``, latency       260, 44 cycles
coverage; mutants, all and control     99.1%, 98.6%; 29 of 30, 20 of 20
SLVT, hold buffers                     6.5%, 3.6%
hand-off port checks, worst            3,556, -7.13 ps
=====================================  ================================================

Open items of the eight-lane derivative:

- Its locked limits hold no outline or power goal. The plan gives the frozen outline of
  103,493 um2 from which the outline goal is to be set.
- Its flow's global route ends 1 track over on one gcell edge, at the pin face of the west
  pair's north antenna-0 buffer; detailed routing clears it (run 54).
- Mutant 24 (the combine buffer's write enable stuck at 1) cannot reach a port at one pass a
  user, and only full_load catches mutant 8 among the twelve sign-off runs, through the parity
  of its second round's start (verification guide, Survivors 8 and 24).
- The stall limits of the slice specification were measured on the sources with the register
  stage on the east pair's words. The sample stream writes the east pair in the same cycles,
  and the stall runs one cycle on each side of the limits pass, but the limits were not
  measured again cycle by cycle.
- Its hand-off views' worst difference from flat timing, -7.13 ps, is the nearest of the
  three blocks to the 10 ps bound.

Release 1.7 (the derivative under its own name)
-----------------------------------------------

Release 1.7 hands the two-lane derivative off as ``rake_slice_l2``: its top module, the DEF's
design, the GDS's top structure, the LEF macro, the timing views' cell and libraries, the
SPEFs' design and its SDCs carry that name from its sources on, and the layout that is handed
off is the one that was signed off under it. The 20 vias that its DEF defines for the grid
and the router carry the name as a prefix, because release 1.6's GDS defined
``VIA_VIA56_1_2_66_58`` with another M6 shape than the four-lane block's. With the design name
and that prefix masked, the routed DEF and GDS are release 1.6's byte for byte, and every
figure is release 1.6's. The derivative's RTL is unchanged but for its module's name. Release
run 43 built it from a clean checkout, signed it off under the release bars, wrote its views,
read both blocks' views together, and in the same checkout rebuilt releases 1.4 and 1.5 byte
for byte and signed both ECO configurations off again under the release bars.

``make library_check`` reads both blocks' hand-off views as an integrator would: it counts
the definitions in the files, links one instance of each block in an OpenROAD session for each
paired mode and corner, and compares and merges the two GDS files (run 40). Release 1.6's
views fail it; release 1.7's pass.

The hand-off check's flat timing in scan shift now clocks the registers behind the clock gates
(run 41), so every scan port is compared, and the check fails on fewer clocked registers than
in the functional mode and on a port that the views time and flat timing does not. The
four-lane block's scan shift top SDC changes with it: release 1.5's counts its port delays from
``core_clk`` 288.7 ps late at SS and 150.0 ps early at FF, at reference registers that the
block SDC's helper picked while the gated registers were unclocked, and is 5.1 to 6.1 ps off the
block's constraints as the sign-off command reads them. Release 1.7's rules write it from 282.6
and 155.1 ps. This is an erratum of release 1.5's scan shift top SDC; its other 19 views are
unchanged.

=============================================  ======================  ======================
figure                                         limit or goal           release 1.7
=============================================  ======================  ======================
sign-off command, release bars                 ``SIGNOFF PASS``        pass, 29 checks
routed layout against release 1.6's            name and vias masked    equal, DEF and GDS
hand-off port checks against flat timing       within 10 ps            3,556, worst -5.21 ps
library check, both blocks' views              pass                    pass, 4 sessions
four-lane views against release 1.5's          unchanged               19 of 20, scan shift top SDC corrected
=============================================  ======================  ======================

Release 1.6's table below holds for every other figure.

These items stand open for the derivative beside release 1.6's list, less the shared cell name:

- The library check pairs the functional and scan shift modes; the four-lane block's 1.2288
  GHz views are counted and paired with nothing. It does not compare the DEFs' via sections,
  or the kit's cells in the GDS files with the kit's own GDS.
- The flat session reads the kit's clock gate libraries from a run-time copy without the open
  gate's condition, found by its text; a library whose condition reads otherwise stops the
  session. It counts 13,389 clocked register pins in the derivative, where the sign-off command
  reports 13,382 register sinks, and the difference of seven was not traced.
- The views still bound ``core_rst_n``, ``smp_rst_n`` and ``scan_in[0]`` only, up to 228.7 ps
  optimistic at SS, and there are no TT views.

Release 1.6 (two-lane derivative)
---------------------------------

Release 1.6 adds ``rake_slice_l2``, the slice at ``LANES = 2`` for a small-cell SoC, as a hard
block of its own. It has release 1.5's function, ports and 1.06 GHz budgets with two lanes, 64
users and eight SRAMs, in a die of 31,323 um2 (208.656 x 150.120 um), and is signed off at 1.06
GHz only. Its sources are release 1.4's RTL with ECO 2's patch and ``LANES`` at 2, frozen since
run 30. Release run 38 built it from a clean checkout, signed it off under the release bars,
wrote its hand-off views, and in the same checkout rebuilt releases 1.4 and 1.5 and signed both
ECO configurations off again under the release bars. The four-lane releases are unchanged:
their rebuilt routed DEFs equal the released ones byte for byte. The derivative's runs found no
fault in the logic that it shares with the four-lane block, so releases 1.4 and 1.5 have no
erratum from them.

Since the first full pass (run 30), the derivative's ``smp_`` pins face the sample FIFO, in the
ingress band's lowest rows, instead of the band's middle (run 33). The placement showed that
the FIFO is the only logic that those pins reach, and that the slot and word registers, which
make up most of the ingress, sit between the two sample buffers' pin columns. The ``smp_`` wires
fell from 1,781 to 1,146 um and the hold slack at ``smp_tdata`` rose from +7.3 to +10.6 ps. The
bench gained stall_claim beside the twelve sign-off runs, the second mutant draw ran on the
derivative's sources (run 34), and ``make l2_handoff`` writes its views (runs 36 and 37).

=============================================  ======================  ======================
figure                                         limit or goal           release 1.6
=============================================  ======================  ======================
sign-off command, release bars                 ``SIGNOFF PASS``        pass, 29 checks
setup at SS, 943 ps                            slack >= 0              +38.4 ps
hold at FF                                     slack >= 0              +10.6 ps
power on the workload's rounds, TT             none set                68.82 mW, cells 21.67
static drop, worse rail                        3%                      1.45%
die                                            at most 32,600 um2      31,323 um2
``FIGURE block_cycles``                        260                     260
latency, worst                                 290 cycles              46 cycles
coverage, lines and branches                   90%                     99.6%, 99.1%
mutants, default draw, all and control         26 of 30, 14 of 20      29 of 30, 20 of 20
mutants, ``--seed 2``, all and control         26 of 30, 14 of 20      28 of 30, 18 of 20
cells after synthesis                          planned 62,000          36,727 and 8 SRAMs
SLVT, hold buffers                             32%, 10%                2.8%, 4.4%
spare clusters, instances                                              73, 1,387
scan chains                                    within 2%               1,662 to 1,663 flops
hand-off port checks against flat timing       within 10 ps            3,492, worst -5.21 ps
=============================================  ======================  ======================

The SRAMs' 47.15 mW and every figure that rests on it, and the timing of paths through the
memories, are estimates from typical-only views.

These items stand open for the derivative. The verification guide and integration notes give
the reasons.

- Its worst hold slack is +10.6 ps, on ``smp_tdata`` into the sample FIFO, set by the skew
  between two leaves of the ``smp_clk`` tree.
- The sign-off command's bench on the four-lane sources with the derivative's cases fails six
  of the twelve runs, each through stimulus placed for two lanes, and does not judge
  ``block_cycles`` (130 there). Only ``make l2_design_check``, outside the command, counts the
  lanes (run 35).
- Its stall drops in ``stall_mid_packet``, ``stall_drain`` and ``stall_claim`` lie outside the
  twelve sign-off runs, so no mutant run sees them, and stall_claim's two verdicts are derived
  in the specification rather than by the model.
- Mutant 21 of the default draw (the four-lane draws' 22) and mutants 0, 17, 91 and 102 of the
  second draw survive, since no port sees them (run 34).
- The hand-off views bound ``core_rst_n``, ``smp_rst_n`` and ``scan_in[0]`` only, up to 228.7
  ps optimistic at SS, and eight shift scan ports have no flat path. There are no TT views.
  Every view names the cell ``rake_slice``, as the four-lane block's do, and the project has no
  renaming step for an SoC that holds both blocks. (Release 1.7 closes the last three points
  but the TT views.)
- The pin table check writes the table again and compares it, and does not judge where each
  group is centred. The tree memories are not centred in their lanes' bands, and the corner
  above the west sample buffer holds no logic, since nothing in the data flow needs it there.
- A DRC draw checks 68 of its 336 windows.

Release 1.5 (ECO 2, symmetric soft symbols)
-------------------------------------------

Release 1.5 is release 1.4's layout with ECO 2, made in the metal and via layers alone. An I or
Q value of -32,768 in a symbol beat leaves the slice on ``sym_tdata`` as -32,767, because the
decoder's soft-symbol format is symmetric. Header beats, the combine buffer's contents and
every other output are unchanged (slice specification, Combining). The ECO wires 38 of release
1.4's spare gates, in eight clusters within 22 um of the beat queue's entry select, and routes
114 nets again. No cell is added, moved, resized or removed, fill included (implementation
plan, ECO 2). The RTL change is ``eco/rtl.patch``, which make applies to a copy, and
``rtl/`` stays release 1.4's.

The release is signed off under ``signoff/rake_slice_eco2.toml`` (1.06 GHz) and
``signoff/rake_slice_eco2_1228.toml`` (1.2288 GHz). Each includes its locked limits, which
equal its grade's, and holds a ``[frozen]`` table that keeps the base layers, ports, pins, pin
order, outline and clock tree of release 1.4's routed layout, with goals of no cell added,
moved or removed and at most 160 rerouted nets. Release run 28 rebuilt release 1.4's layout
from a clean checkout of commit 85e1eeb, applied the ECO and signed off both configurations
under the release bars:

.. code-block:: text

   SIGNOFF PASS rake_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rake_slice_eco2_1228: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================================  ==============  ==============
figure                                         1.06 GHz        1.2288 GHz
=============================================  ==============  ==============
cells added, moved, removed, resized           0, 0, 0, 0      0, 0, 0, 0
nets rerouted (goal at most 160)               114             114
setup slack at SS, both modes                  +80.7 ps        +14.5 ps
worst path through a spare gate, SS            +458.4 ps       +333.1 ps
hold slack at FF, both modes                   +9.8 ps         +9.8 ps
cells' power, workload's rounds (goal 46.8)    39.05 mW        43.89 mW
total power, SRAMs' share (mW)                 124.89, 85.84   137.88, 94.00
static drop, worst rail                        1.85%           2.08%
``FIGURE block_cycles``, latency               260, 47         260, 47
coverage, mutants (patched RTL)                99.6%, 99.1%,   the same
                                               29/30, 20/20
=============================================  ==============  ==============

The bench, coverage, mutant and gate-level checks ran ECO 2's cases of each grade
(``tests/cases_eco2`` and ``tests/cases_eco2_1228``), which reach -32,768 by exact sum and by
saturation over one and two passes in each place of a beat, +32,767 by saturation, and a
header with ``16'h8000`` in bits 47:32 (verification guide, ECO 2). Release 1.5 is **signed
off** at both grades.

Release 1.4 (spare cells)
-------------------------

Release 1.4 is release 1.3 with 114 clusters of spare cells over the standard-cell rows, so
that a later change of function can be made in the metal and via layers alone (implementation
plan, Release 1.4: spare cells). Each cluster holds 19 cells of the approved list (two each of
NAND2x1, NOR2x1 and INVx1, one each of AND2x2, OR2x2, NAND3x1, NOR3x1, AND4x1, OR4x1, OR5x1,
XOR2x1, AO22x1, BUFx2 and DFFHQNx1, and a TIEHIx1 and a TIELOx1 that hold every input). One
cluster stands in each of the 70 tiles of 25 um that have a free stretch of row, and a second in
each of the 44 tiles within 40 um of a stream interface's port registers: 2,166 instances and
229 um2. The spare flops are sinks of the ``core_clk`` tree and stay off the scan chains. The
RTL, function, ports, pins, outline, supply grid and reserved M7 tracks are release 1.3's.

The figures come from release run 26, one clean-checkout ``make signoff
SIGNOFF_FLAGS=--release`` of commit 867dd31, which rebuilt run 25's layout and signed off both
grades:

.. code-block:: text

   SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rake_slice_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================================  ==============  ==============
figure                                         1.06 GHz        1.2288 GHz
=============================================  ==============  ==============
setup slack at SS, both modes                  +80.7 ps        +14.5 ps
hold slack at FF, both modes                   +9.8 ps         +9.8 ps
cells' power, workload's rounds (goal 46.8)    39.04 mW        43.88 mW
total power, SRAMs' share (mW)                 124.89, 85.84   137.88, 94.00
static drop, worst rail                        1.85%           2.08%
SLVT instances, hold buffers                   6.6%, 3.4%      the same layout
placed utilization (check 47% to 57%)          55.1%           55.1%
cell area after routing                        13,186 um2      13,186 um2
``FIGURE block_cycles``, latency               260, 47         260, 47
coverage, mutants                              99.6%, 99.1%,   the same
                                               29/30, 20/20
=============================================  ==============  ==============

The spare cells draw 0.150 mW at 1.06 GHz, almost all of it the flops' clock pins. The sign-off
command's structure check finds no constant output or unread input among them, so the
configurations list none (run 25). Release 1.4 is **signed off** at both grades.

Release 1.3 (1.2288 GHz speed grade)
------------------------------------

Release 1.3 has release 1.2's RTL, ports, pins, outline, reserved M7 tracks and supply feed
points, and changed no RTL. Its layout is closed against the faster clock (implementation
plan, Release 1.3). Synthesis builds the adders' carry networks for 813.8 ps, the sample
clock's tree is delayed to 49 ps ahead of the core clock's, and the repair round after routing
recovers the setup that its shift-mode hold pass costs.

The one layout is signed off under two configurations. ``signoff/rake_slice.toml`` runs at 943
ps with every limit of release 1.2, the cells' power goal included, and
``signoff/rake_slice_1228.toml`` at 813.8 ps with its own design file and bench cases. Release
run 24 ran the fast grade with its own bench cases (``tests/cases_1228``, written by the model
at 0.8138 ns), and the 1.06 GHz grade with the locked ones.

The figures below come from release run 24, one clean-checkout ``make signoff
SIGNOFF_FLAGS=--release`` of commit e9850b7 (44 minutes at 8 threads, then ``make handoff`` in
the same clone), which signed off both configurations:

.. code-block:: text

   SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rake_slice_1228: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports have ``release: true``, ``signoff/pending`` is empty, every check of the
project's own passes, and the routed DEF is byte for byte that of run 23, whose sign-off wrote
the record.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 8

   * - target
     - limit
     - 1.06 GHz (0.943 ns)
     - 1.2288 GHz (0.8138 ns)
     - status
   * - setup at SS 0.63 V 100 C, both modes
     - slack >= 0
     - +82.9 ps
     - +11.1 ps
     - met
   * - hold at FF (and SS), 8 ps uncertainty
     - slack >= 0
     - +10.7 ps
     - +10.7 ps
     - met
   * - cells' power on the workload's rounds (``power_mw - macro_power_mw`` from 34,400 ns,
       TT)
     - at most 46.8 mW at 1.06 GHz, no goal at 1.2288 GHz
     - 39.20 mW
     - 44.07 mW
     - met
   * - total power, SRAMs' share
     - estimate
     - 125.04 mW, SRAMs 85.85 mW
     - 138.07 mW, SRAMs 94.00 mW
     -
   * - SLVT share
     - at most 32% of instances
     - 4.2%
     - 4.2% (the same layout)
     - met
   * - hold buffers
     - under 10% of cell area
     - 4.0% (6,236)
     - 4.0%
     - met
   * - static IR drop, worst rail, at each grade's own power
     - 3%
     - 1.98%
     - 2.26%
     - met
   * - port budgets
     - the top's, in ps, at both grades, scan ports half a period
     - 470 ps scan ports
     - 407 ps scan ports
     - met
   * - port registers round the mean arrival
     - 5% of the period
     - 6.8 ps
     - 6.8 ps
     - met
   * - finger-block throughput, latency
     - 260 cycles, 290 cycles
     - ``FIGURE block_cycles 260``, 47 cycles
     - ``FIGURE block_cycles 260``, 47 cycles
     - met
   * - coverage and mutants
     - 90%, 26 of 30, 14 of 20
     - 99.6%, 99.1%, 29 of 30, 20 of 20
     - 99.6%, 99.1%, 29 of 30, 20 of 20
     - met

Both grades share the rest: the die of 53,909 um2 in release 1.2's outline, 56.4% routed
utilization, pins equal to release 1.2's (the floorplan check compares each with
``flow/pin_positions.tsv``), no instance off the approved list, signals on M1 to M7 with the
reserved M7 tracks free, 59,243 cells after synthesis (22,002 registers), clean DRC, LVS and
routing, and scan chains of 2,749 to 2,750 flops that shift in the project's own check.

For the top, release 1.3 adds the 1.2288 GHz timing views and top SDC, and the sample clock's
insertion is longer (integration notes, Release 1.3). Release 1.3 is **signed off** at both
grades.

Release 1.2 (power)
-------------------

Release 1.2 has release 1.1's function and ports. Its RTL puts the code tree's delay lines of
levels 3 to 6 into register groups behind clock gates, with only one group shifting in a
cycle, and gates the fetch queue, the sample banks' read hold, the tree memory's words and the
combiner's registers, which hold in most cycles (implementation plan, Power). It is laid out
from RTL by the release scripts in the same outline. Its 124 new clock gates cut the cells'
power by 30%. The RTL changes are ECO 1's function rolled into the RTL (8ac8adc) and the clock
gates (the merge 6620acf, with the plan's Power section).

The figures below come from release run 17, one clean-checkout ``make signoff
SIGNOFF_FLAGS=--release`` of commit 513671c (22 minutes at 8 threads, then ``make handoff`` in
the same clone), which ended

.. code-block:: text

   SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``release: true``, ``signoff/pending`` empty and every check of the project's own
passing.

.. list-table::
   :header-rows: 1
   :widths: 24 24 36 16

   * - target
     - limit
     - release 1.2
     - status
   * - cells' power on the workload's rounds (``power_mw - macro_power_mw`` from 34,400 ns)
     - at most 46.8 mW (85% of release 1.1's 55.1)
     - 38.61 mW (total 124.45 mW, SRAMs 85.84 mW)
     - met
   * - core clock, setup at SS 0.63 V 100 C
     - 1.06 GHz (0.943 ns)
     - worst setup slack +23.4 ps over both modes
     - met
   * - hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - +10.3 ps worst (FF)
     - met
   * - sample clock, asynchronous
     - 122.88 MHz
     - met, crossings listed and checked
     - met
   * - scan shift, eight chains
     - 100 MHz, lengths within 2%
     - 2,749 to 2,750 flops, one lockup latch, shift through every chain passes, also with
       either clock 3 ns late
     - met
   * - new clock gates
     - behind the wrapper, opened by ``test_mode``, enables timed at both corners in both
       modes
     - 124 gates (155 in all), each a ``rake_clock_gate``, the sign-off command times every
       enable
     - met
   * - port budgets and skew at port registers
     - per interface
     - sdc and clocks checks pass, port registers within 11.1 ps of the mean
     - met
   * - outline: die area
     - at most 56,100 um2 (goal)
     - 53,909 um2 (273.9 x 196.8 um), release 1.1's outline
     - met
   * - outline: shape and starting utilization
     - 1.4:1, 50%
     - 1.391:1, 54.5% placed (check: 47 to 57%), 56.3% routed
     - met
   * - signal layers, reserved M7 tracks
     - M1 to M7, every third M7 track free
     - no net above M7, 1,426 of 1,426 reserved tracks obstructed
     - met
   * - static IR drop per rail, from the bump points
     - 3%
     - 1.97% worst rail
     - met
   * - hold buffers
     - < 10% of cell area
     - 4.1% (6,287)
     - met
   * - latency, last sample read to last combine write
     - 290 cycles
     - 47 cycles (RTL, node set 9)
     - met
   * - finger-block throughput
     - 260 cycles
     - ``FIGURE block_cycles 260``
     - met
   * - approved cell list, SLVT share
     - no instance off the list, SLVT <= 32%
     - 0 off the list, SLVT 3.2% of logic cells
     - met
   * - size
     - 51,000 instances planned
     - 59,521 cells after synthesis, 22,002 of them registers
     - above the plan, as in every release
   * - DRC, LVS, routing, antennas
     - clean
     - clean (ASAP7 has no antenna rules, the DRC deck's default draw of 112 of 560 windows)
     - met
   * - coverage and mutants
     - 90% lines and branches, 26 of 30, 14 of 20
     - 99.6% and 99.1%, 29 of 30, 20 of 20
     - met

The cells' power by unit on the same window, from ``make power_breakdown``. Release 1.1's
column is the sign-off command's power check alone on release 1.1's routed layout, with the
locked window (run 16). Release 1.2's is run 16, whose layout run 17 rebuilt.

========================================================================  ================  ================
unit                                                                      release 1.1 (mW)  release 1.2 (mW)
========================================================================  ================  ================
tree delay lines, four lanes                                              14.00             5.64
clock tree buffers                                                        11.78             9.05
tree butterflies and outputs                                              7.24              6.69
fetch                                                                     5.99              3.80
weights, correlators, code select                                         7.09              7.07
combiner                                                                  3.05              1.25
sample banks                                                              1.86              0.79
hold buffers                                                              0.69              0.62
clock gates                                                               0.02              0.35
other units and ports                                                     3.36              3.36
cells                                                                     55.08             38.61
SRAMs (``macro_power_mw``, fixed figures and their models' clock energy)  85.85             85.84
========================================================================  ================  ================

For the top, the ports and outline are release 1.1's, but the south edge's pins lie 36.0 um
further west and the ``sym_`` pins 2.112 um further north, and the timing views and top SDCs
are new (integration notes, Release 1.2). Release 1.2 is **signed off**.

Release 1.1 (ECO 1)
-------------------

Release 1.1 answers a new packet type 5, the interval status query, with the four status
counts since the previous interval report (interface specification, Reports). It was made as a
functional ECO on release 1.0's routed layout and signed off in release run 12, a
clean-checkout ``make signoff SIGNOFF_FLAGS=--release`` of commit d411b29:

.. code-block:: text

   SIGNOFF PASS rake_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rake_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO added 402 cells and moved none, with setup +29.9 ps at SS, hold +9.7 ps at FF and a
static drop of 2.13%. Run 11 gives its change list and its own targets. The main line now
carries its function in the RTL, bench and cases. Release 1.1 is **signed off**, for both its
configurations.

Release 1.0
-----------

Release 1.0 is commit 8f32592, the slice as first signed off. Its figures come from release
run 10. A clean checkout of that commit with an empty build folder and an empty ``HOME`` ran
``make signoff SIGNOFF_FLAGS=--release`` in one pass of 19 minutes at 8 threads, then ``make
handoff`` and ``make timing_record``. The sign-off command ended ``SIGNOFF PASS`` under its
release bars, with ``signoff/pending`` empty, and every check of the project's own passed on
the same layout. Run 12 built the same layout again from release 1.1's commit and passed it
again.

The RTL was frozen at commit 0df6c02. The changes after the freeze that release 1.0 carries
each name their reason in the commit: efdd3b5 (a failing bench check) and 56c8a1b (design
review DR-13 and DR-14).

.. list-table::
   :header-rows: 1
   :widths: 24 24 38 14

   * - target
     - limit
     - measured
     - status
   * - core clock, setup at SS 0.63 V 100 C
     - 1.06 GHz (0.943 ns)
     - worst setup slack +29.9 ps over both modes and corners
     - met
   * - hold at SS and FF, 8 ps uncertainty
     - slack >= 0
     - +9.7 ps worst (FF)
     - met
   * - sample clock, asynchronous
     - 122.88 MHz
     - met, crossings listed and checked
     - met
   * - scan shift, eight chains
     - 100 MHz, lengths within 2%
     - 2,730 to 2,731 flops, one lockup latch, shift through every chain passes, also with
       either clock 3 ns late
     - met
   * - port budgets and skew at port registers
     - per interface
     - sdc and clocks checks pass, port registers within 7.7 ps of the mean
     - met
   * - a buffer at every port
     - sign-off's electrical check
     - every signal port buffered
     - met
   * - outline: die area
     - at most 56,100 um2 (goal)
     - 53,909 um2 (273.9 x 196.8 um)
     - met
   * - outline: shape and starting utilization
     - 1.4:1, 50%
     - 1.391:1, 52.0% at the floorplan, 56.0% placed (check: 47 to 57%), 57.4% routed
     - met
   * - signal layers, reserved M7 tracks
     - M1 to M7, every third M7 track free
     - no net above M7, 1,426 of 1,426 reserved tracks obstructed
     - met
   * - supply layers
     - as the implementation plan gives
     - M1 and M2 rails, M5 and M6 straps (10.0% and 14.2% of their tracks), thin M7 straps
       (14.2% of the free M7 tracks), M8 and M9 mesh
     - met
   * - static IR drop per rail, from the bump points
     - 3%
     - 2.07% VDD, 2.13% VSS
     - met
   * - hold buffers
     - < 10% of cell area
     - 3.5% (5,870, none on an SRAM output)
     - met
   * - latency, last sample read to last combine write
     - 290 cycles
     - 47 cycles (measured on the RTL, node set 9)
     - met
   * - finger-block throughput
     - 260 cycles
     - ``FIGURE block_cycles 260``
     - met
   * - approved cell list, SLVT share
     - no instance off the list, SLVT <= 32%
     - 0 off the list, SLVT 3.7% of logic cells
     - met
   * - size
     - 51,000 instances planned, 102,000 cells ceiling
     - 69,130 cells after synthesis (36% above the plan)
     - within the ceiling
   * - DRC, LVS, routing, antennas
     - clean
     - clean (ASAP7 has no antenna rules), DRC see below
     - met
   * - coverage and mutants
     - 90% lines and branches, 26 of 30, 14 of 20
     - 99.6% and 99.1%, 29 of 30, 20 of 20 (a second draw: 26 of 30, 18 of 20)
     - met

On ASAP7 the sign-off command's DRC deck checks 112 of the die's 560 windows of 10 um in each
draw, a fifth of the die. The release run used the default draw. Draws 2, 3, 4 and 5
(``signoff run signoff/rake_slice.toml --only drc --seed N``) ran on the same layout and each
passed. How many distinct windows the five draws covered together was not counted.

The worst setup paths are ripple-carry adder chains in the update unit, the weight units and
the tree (24 cell stages, 843 ps of the period). Release run 10 gives the worst paths of each
group, the hold endpoints and the clock tree, with what to try first for margin. Release 1.0
is **signed off**.
