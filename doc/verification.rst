Marigold-RAKE verification
==========================

The slice is verified at its ports against the bit-exact reference model in ``model/``. The
model turns a stimulus (samples, packets and port events) into the exact ``sym_`` and
``rpt_`` packets that the specification requires, and the testbench
``tb/rake_slice_tb.sv`` drives the RTL with the same stimulus and compares every packet. The
testbench never looks inside the design, so the same runs serve the RTL, the gate-level
netlists and the mutants of the sign-off command. Three checks of the project's own look
where the ports cannot: unknown values after reset, the lane latency and the scan chains of
the layout. The units also have testbenches of their own in ``tb/unit/``, for what the ports
cannot show to the cycle. ``make units`` runs those of the control, search and lane units (the
tree among them), and ``make ci`` runs it after the model's self-tests. The round-start
testbench runs in ``tb/unit/run_l8_units.sh``, which the eight-lane chain of ``make ci`` runs
(`Round start`_).

Testbench runs
--------------

Each run reads one folder of ``tests/cases/`` (format in ``tests/cases/README.rst``), which
``model/gen_cases.py`` writes from a fixed seed. You regenerate the cases after a change of
the model with ``python3 model/gen_cases.py`` and run the testbench with
``scripts/run_bench.sh [RUN ...]``. Besides the packet comparison the testbench checks the
port rules in every cycle: no ``tready`` or ``tvalid`` high while the reset behind the port
is asserted, no unknown ``tvalid`` or ``tlast`` after the first release, and a beat held
stable until it is taken.

======================  ==========  =======  ====================================================
run                     cycles      time     what it covers
======================  ==========  =======  ====================================================
workload                174,453     2.4 s    127 and then 128 users of eight fingers, node sets 0
                                             to 9, ``FIGURE block_cycles``
reset_core              172,329     2.8 s    core reset inside a pass, inside a packet and inside
                                             a status report after its first beat, resync, the
                                             next frame
reset_smp               176,497     2.4 s    sample resets at cycle 66,279 (user 57's first pass)
                                             and 160,120 (user 99's last pass), the context sweep
                                             and its report, interval queries around both, a
                                             query reading a cleared finger, every user set up
                                             again, resumption after the next frame marker
packet_phases           175,453     2.9 s    setups and queries before, between and after a
                                             user's passes, late packets, a query just after the
                                             fetch of pass 0
bad_packets             111,757     1.4 s    every refusal reason, late packets (also for an
                                             ended round's block and 75 and 80 blocks ahead),
                                             status counters
sym_stall               104,757     1.7 s    ``sym_tready`` low for 100, 300 and 600 cycles, one
                                             drop
delay_window            176,705     3.2 s    delays 0 and 2,047, a frame wrap, pilot fields, the
                                             early-late loop
smoke                   2,500       0.0 s    hand-written bring-up case around a core reset
test_mode               2,400       0.0 s    both resets asserted with ``test_mode`` set
overrun                 143,887     2.5 s    overrun count at 40, 100 and saturated at 255, then
                                             the round of cell block 128 at the rails
stream_rounds           175,453     2.4 s    throttled ``sym_tready``, a stall across two rounds
report_order            104,757     1.9 s    a refused packet and a status query behind a held
                                             query and a late packet, reported in arrival order
stall_mid_packet        104,757     2.0 s    node set 9 blocks stalled after 50 beats and at the
                                             header, past the claim of their half
stall_drain             175,453     2.9 s    a node set 9 block stalled 140 and 280 cycles past
                                             its readiness, drained against the next user's
                                             passes
frame_markers           387,541     6.1 s    frame markers four blocks apart, the cell block of
                                             each round's headers and a setup judged against it
first_round_setups      104,757     1.6 s    user 0's setups for the first round after power-on
first_round_smp_later   105,205     1.7 s    the same with ``smp_rst_n`` released 450 cycles
                                             after ``core_rst_n``
first_round_reset_smp   180,363     3.4 s    the same after a sample reset in operation
first_round_reset_core  180,061     3.2 s    the same after a core reset in operation
======================  ==========  =======  ====================================================

The nineteen runs took 45 s together on one core of a shared machine, against about 14 s for
the first fourteen on an idle one. The sign-off command runs the first twelve (its limit) and
allows them 40 s. ``make bench_extra`` runs the last seven, at both grades and in CI as well.

Three runs were added for mutants that the first eight missed, and report_order for a fault
that one of them showed (see `Open items`_):

- test_mode sets ``test_mode`` (event kind 14) and then asserts the core reset and the
  sample reset. The reset synchronizers are bypassed, so the port rules must hold in the
  cycle of the assertion. The status report after the core reset must read zero.
- overrun sends blocks of 16 beats once the core is aligned. Each block writes its word 0
  and requests a round, and every request during the first round counts as an overrun, so
  the count passes 64 and saturates within 48,000 cycles. The blocks whose word 0 shares an
  address with the running round's block are delayed until the write lands in the middle
  of a pass. Otherwise a lane can read that word while its write is pending, which trips
  an assertion of the sample bank (see `Open items`_).
- stream_rounds sends user 20's node set 9 block at one beat in eight with no claims or
  combining behind it, so the stream queue fills and drains in turn. It then stalls user
  126's block from the end of the first round into the second, so that user 127's block
  waits ready while the invalid users 0 and 1 of the next round pass the combiner. Its
  header must still name cell block 0.

Two runs check the combine buffer's halves under ``sym_`` back-pressure.
``scripts/run_bench.sh`` runs them with the others, but the sign-off command takes twelve runs
at most and ``design.json`` lists twelve already, so they are not among the gate-level and
mutant runs.

- stall_mid_packet stalls the node set 9 blocks of users 20 and 60 until 320 cycles after users
  22 and 62, also of node set 9, claim the same halves. User 20's block is stalled once its
  header and 49 symbol beats are taken, and user 60's in the cycle its header is first
  presented. Each stalled block must still end with ``tlast`` on its 98th beat, users 22 and 62
  send nothing, and the headers of users 21 and 61 carry the drop flag with the counts 1 and 2.
  The two events name the beat after which their stall must land, and the testbench checks it
  (see *Test cases*).
- stall_drain streams node set 9 users 122 to 127 in two rounds, and users 0 and 1 in the
  second. User 126's block is stalled from 270 cycles after its last pass starts until 140
  cycles (first round) and 280 cycles (second round) after the latest readiness that the
  specification allows, 320 cycles. Its 98 beats then leave while user 127's passes
  accumulate, in 365 and 286 cycles, and every symbol of user 127 must match the model. The
  next claim of user 126's half comes in the next round, so nothing is dropped.

The hold rule is checked on ``sym_`` and ``rpt_`` by ``tb/rake_stream_checker.sv``. Once
``tvalid`` is high and ``tready`` low, ``tvalid`` must stay high and ``tdata`` and ``tlast``
unchanged in the next cycle, unless the core reset is asserted. The plusarg
``+hold_fault=sym_`` (or ``rpt_``) flips data bit 0 as the checker sees it in the second
cycle of the port's first stall. You give it to the testbench that ``run_bench.sh`` builds,
for example ``build/bench/obj/rake_slice_tb +test=stall_mid_packet +hold_fault=sym_
+period_ns=0.943``. The stall position check was shown to fail on scratch copies of
stall_mid_packet with one event moved by a cycle.

=========================================  ======  ============================================
run                                        result  notes
=========================================  ======  ============================================
stall_mid_packet                           PASS    stalls land after 50 beats and at a header
stall_mid_packet ``+hold_fault=sym_``      FAIL    ``sym_ beat changed before it was taken`` at
                                                   cycle 47,558
report_order ``+hold_fault=rpt_``          FAIL    ``rpt_ beat changed before it was taken`` at
                                                   cycle 88,017
first stall a cycle late (scratch copy)    FAIL    ``sym_ stall missed its beat``, 51 beats
                                                   taken
second stall a cycle early (scratch copy)  FAIL    ``sym_ stall missed its beat``, no beat
                                                   presented
=========================================  ======  ============================================

Four-state reset check
----------------------

``scripts/check_reset_x.sh`` simulates ``tb/checks/reset_x_tb.sv`` in the four-state simulator,
where every register and memory starts unknown. Both resets are asserted from the start and
released at cycle 20. Four blocks of 16 beats then start a round that reads sample buffer words
that were never written, user 0 streams one block of node set 1, and a status query, an interval
status query and a refused packet get their reports. From cycle 3 to cycle 2,500 every
``tvalid``, ``tready``, ``tlast`` and ``scan_out`` must be 0 or 1 in every cycle of its clock.

==========================  ========  ===========================================================
command                     result    notes
==========================  ========  ===========================================================
``check_reset_x.sh``        PASS      2,497 cycles checked, 3 reports, 1 symbol packet, 33 of its
                                      34 beats carry unknown data (unwritten samples)
``--fault no_reset``        FAIL      the resets are never asserted, all outputs unknown from
                                      cycle 3
``--fault x_input``         FAIL      ``pkt_tvalid`` unknown after the last packet,
                                      ``pkt_tready`` unknown two cycles later
==========================  ========  ===========================================================

Unknown symbol data is expected here, because the round reads words that were never
written. Only the control outputs are judged.

Latency check
-------------

``scripts/check_latency.sh`` runs the workload case inside ``tb/checks/latency_tb.sv``, a
probe around the testbench that follows every finger-block from its last sample buffer
read to its last combine buffer write, both counted at the macro pins. A write is traced
to its pass through the combiner's operation queue by the pass tag. The check fails above
290 cycles, and ``--limit N`` sets another limit (``--limit 40`` fails).

=========  =================  =========================
node set   RTL (cycles)       ``model/schedule.py``
=========  =================  =========================
0 to 4     37 to 42           24
5          38 to 42           24
6          38 to 42           25
7          39 to 43           26
8          37 to 41           24
9          38 to 47           24
=========  =================  =========================

The worst case is 47 cycles at node set 9, far below the limit of 290, which assumed that a
node drains the whole tree. The model's figure is 13 to 23 cycles lower for two reasons:

- The model counts from the read of the last chip's word with three cycles of read
  latency. The lane fetch reads ahead into its four-word queue, so its last read comes 15
  to 19 cycles before the last chip leaves the fetch.
- At node set 9 the combine buffer port is shared by three read-modify-writes in flight
  and the queued operations, so the last write waits up to 6 cycles more than in the
  lighter sets.

Scan shift check
----------------

The layout stitches eight chains after global placement and lists them in
``build/flow/scan/chains.tsv`` (chain, position, flop or lockup latch, instance, clock).
``scripts/check_scan.sh`` writes a Verilog netlist from the layout's DEF
(``scripts/def_netlist.py``, the routed DEF if it exists), models its cells from the SS
Liberty (``scripts/cell_models.py``) and runs ``tb/checks/scan_shift_tb.sv`` in the
four-state simulator. The models give every flop and latch its smallest clock-to-output
from the SS Liberty (SDFHx4 67.7 ps, SDFHx1 70.9 ps, DLLx1 31.3 ps), and clock buffers and
gates no delay. Both clocks come from a 10 ns tester clock, and ``--skew PS`` delays
``smp_clk`` (positive) or ``core_clk`` (negative) by up to 4 ns at the ports. ``test_mode``
and ``scan_en`` are high and the resets stay released. The testbench flushes every chain with
zeros, shifts a one followed by a pseudo-random pattern long enough to pass twice the
longest chain, and requires for each chain:

- the output known after the flush,
- the one at the output after exactly the listed number of flops,
- the output inverted when the flop count is odd, since every ASAP7 scan flop drives only
  QN, and
- every later bit equal to the input that many shifts before, with that inversion.

The table is from the four-lane layout of runs 50 and 53 (routed DEF e5376354e567…), and
each row was run on it.

=====================================  ========  =================================================
command                                result    notes
=====================================  ========  =================================================
``check_scan.sh`` (routed DEF)         PASS      chains of 2,753 and 2,754 flops, one lockup
                                                 latch in chain 0, about 2,820 bits compared
                                                 a chain
``check_scan.sh --def`` (placed DEF)   PASS      the same lengths
``--wrong-length 3``                   FAIL      chain 3 listed as 2,755 flops, measured 2,754
``--skew 3000``, ``--skew -3000``      PASS      every chain, either clock 3 ns later (also at
                                                 4 ns)
``--bypass-lockup --skew -3000``       FAIL      the latch's input drives the next flop:
                                                 chain 0 measures 2,752 flops, 1,407 bits
                                                 wrong
``--bypass-lockup --skew -60``         PASS      smp_clk leads by less than the clock-to-output
``--bypass-lockup --skew -80``         FAIL      the same fault as at -3,000 ps
=====================================  ========  =================================================

``make own_scripts`` runs the plain and the two skewed shifts and requires the bypassed run to
fail with wrong bits. The floorplan check (``scripts/check_floorplan.py --chains``) requires a
DLLx1 latch at every change of clock in a chain, clocked from the same clock port and phase as
the flop before it, and no latch elsewhere; ``make check_layout_mutations`` shows each of its
lockup rules failing on a mutated copy (``lockup-clock``, ``lockup-master``, ``lockup-spare``,
``clock-label``, ``chain``).

Spare cell check (release 1.4)
------------------------------

Release 1.4 places clusters of spare cells on a grid of 25 um tiles over the core (the
implementation plan, Release 1.4: spare cells). ``scripts/check_spares.py`` works the
placement rule out again from a DEF and compares it with the clusters that it finds there, so
it never reads the stage's own record. It takes the cluster table ``flow/spare_cells.tsv``,
the cell and macro LEFs and the core area from ``flow/config.mk``. You run it on the placed
layout with ``make check_spares``, and ``make check_layout`` runs it on the routed one. It
prints a line for each tile (the longest free stretch, the distance to the nearest port
register, the clusters expected and found, the cells of each) and a PASS or FAIL line for
each rule:

====  ========================================================================================
rule  requires
====  ========================================================================================
1     One cluster in every tile where a row that lies wholly inside the tile has a free
      stretch as wide as a cluster (7.452 um), a second one where the tile also lies within
      40 um of a port register, and every cluster inside its own tile.
2     Each cluster holds exactly the table's cells and one TIEHIx1 and one TIELOx1, named
      after its tile and letter and all FIXED. No other ``spare_`` instance exists.
3     Every spare input is on its own cluster's tie net of the level that the table gives,
      except the flop's CLK, which must be on the net of port ``core_clk`` or on a net that
      buffers alone drive from it (the clock tree). Every output is open except the ties'.
====  ========================================================================================

A stretch is free when no placement blockage (hard or soft) and no fixed cell other than a
spare or fill covers it. A port register is a flop (a master starting with SDF or DFF) that a
port of the ``smp_``, ``pkt_``, ``rpt_`` or ``sym_`` stream reaches through at most two
standard cells, forward from an input and back from an output. The stage judges the reach on
the placed layout, and the placed DEF is written right after it, so there the distances are the
ones that the stage measured. After placement the repairs put hold buffers behind the ``smp_``
and ``pkt_`` inputs and inverter pairs on long nets, so a routed DEF no longer shows the
registers within two cells of their ports, and legalization moves them (305 of 306 by 1.46 um
or less, one stray FIFO entry by 9.25 um). ``check_layout`` therefore gives the check the
placed DEF with ``--registers-from``, which takes both the set of port registers and their
places from it, as the stage saw them. Without it the check fails on a routed DEF with no port
registers for ``smp_`` and ``pkt_``. A tile between 37 and 43 um from the nearest port register
passes with one cluster or two (``--tolerance``, 3 um). Spares that an ECO has wired up are
listed in a file given with ``--used`` (``SPARES_USED=`` for make). They skip rule 3 and still
count in rules 1 and 2.

``make check_spares_mutations`` breaks one rule at a time on the parsed layout and requires
each mutation to fail. A mutation counts only when it adds a fault that the layout as read
does not have. On the placed DEF of release 1.4 (114 clusters, 44 of them second ones, 2,166
instances):

=========================================  ======  =================================================
run                                        result  fault reported
=========================================  ======  =================================================
placed DEF as read                         PASS    rules 1, 2 and 3
``missing-cluster``                        FAIL    tile 01_00 has 0 clusters, expected 1
``floating-input``                         FAIL    spare_00_03_a_nand2x1_0/A is on no net
``connected-output``                       FAIL    spare_00_03_a_nand2x1_0/Y drives a net
``moved-cluster``                          FAIL    spare_00_03_a lies outside its tile
``extra-cell``                             FAIL    spare_00_03_a holds nand2x1_2, off the table
``unfixed``                                FAIL    spare_00_03_a_dffhqnx1_0 is PLACED
``wrong-tie``                              FAIL    an input of the high level is on the low tie net
=========================================  ======  =================================================

The check first ran on a layout whose stage kept a second cluster three rows from the first
without exception, and failed rule 1 in tile 06_06. That tile lies on port registers, but only
its three lowest rows have a free stretch, because a macro and the soft blockage in front of
its pins cover the rest. The stage now puts the second cluster beside the first where no
stretch three rows away is free. It also failed tile 07_01 on the routed DEF while the check
took the registers' places from that DEF, since the stray FIFO entry moved from 45.4 to 36.3 um
of the tile. The check finds the same port registers as the plan (136, 72, 33 and 65) and 70
tiles with room for a cluster of 7.452 um, the sum of the table's widths from the LEFs. It
does not check that a cluster takes the stretch nearest the tile's centre, the three rows
between two clusters, or what else a tie net drives.

Mutants
-------

``signoff run signoff/rake_slice.toml --only mutants`` draws 30 mutants over all modules and
20 in control logic. In release run 10 (commit 8f32592, with the RTL of commit 56c8a1b), the
twelve runs caught 29 of the 30 (the bar is 26; numbers 11 and 23 were proved equivalent) and
all 20 control mutants (number 100 was proved equivalent). Number 11, ``~err_valid`` stuck at
1 in ``late_ready`` of the report sender, survived earlier runs; it is proved equivalent
because a packet behind a held one waits, so an error event and a late event never meet.
Number 23 was left undecided in run 09 and survived there. The proof is cut off after about a
minute, so it can come back as a survivor. Neither 22 nor 23 can be caught at the ports:

======  ==============================================  ===============================================
number  mutant                                          reason
======  ==============================================  ===============================================
22      ``rake_combine_ram.sv:11``, ``we`` stuck at 1   Every read of the combine buffer then also
                                                        writes the last write's data to the word read.
                                                        The read returns the old word, and the word is
                                                        always written again before its next read: a
                                                        read-modify-write is followed by its own
                                                        write-back, and a streamed word is next written
                                                        by the first pass of the half's next claim.
23      ``rake_clock_gate.sv:9``, ``test_mode``         The gate of the update unit's correlation
        inverted at ``SE`` of ``u_update.u_corr_gate``  registers stays open in functional mode. The
                                                        lanes hold their correlations from one
                                                        ``corr_valid`` to the next, so the registers
                                                        load the same value every cycle and only power
                                                        changes.
======  ==============================================  ===============================================

The draw depends on the RTL, so the numbers move when it changes; the same two mutants were
numbers 21 and 22 in run 08. Survivor 22 rests on the combine buffer model reading before it
writes, as the project's own SRAM model does; a macro that returned the written data on a
write cycle would make it visible. No test was found that reaches either of them.

In the draw of an earlier RTL, before test_mode, overrun and stream_rounds were added, the runs
left 25 of 30 and 17 of 20. In that draw's numbering test_mode caught 23 (the
reset bypass), stream_rounds caught 27 (a stream queue count that misses one stage, which
overflows the queue under throttling) and 90 (a cell block tag loaded without a claim), and
overrun caught 96 and 109 (the saturation and bit 6 of the overrun counter).

Second mutant draw
------------------

``--seed 2`` draws another 30 mutants and 20 control mutants from the same RTL. On commit
56c8a1b the twelve runs caught 26 of the 30 and 17 of the 20 (two more control mutants were
proved equivalent), so seven survived. packet_phases now catches one of them, 104. The other
six change nothing at the ports.

Mutant 104 inverts bit 0 of ``PACKET_HOLD`` in ``fetch_yield`` of the context unit
(``rake_context_unit.sv:286``). The fetch of a pass then waits while the context unit is idle
and the fields of its last packet still lie in their window, instead of while it holds a packet.
The term that the mutant loses is redundant. A held packet in its window stops the fetch anyway
through its own grant or its target's write-back, and a held query that waits for staged words
has no fetch pending behind it. The term that the mutant gains made a fetch wait up to 16 cycles
at pass 0 on that RTL (8 later) with nothing to wait for, and a packet for that pass's entry
arriving meanwhile was applied instead of late. packet_phases therefore sends a query for user
0, finger 1, block 1 that reaches the context unit 9 cycles after the second round's first fetch
request (cycle 107,199), right behind the tail queries that name block 1. The design has read
the entry by then and reports the query late (``0x26300010``). The mutant answers it with a
finger report and fails with ``rpt_ header mismatch at cycle 107214``.

The model cannot call a packet this close to the read, so the generator gives this query its
verdict itself (``Case.measured``). Its cycle is measured on the RTL, like the stall events
of stall_mid_packet. Both outcomes stay apart with the query placed up to 7 cycles earlier or
later, and you move it when the timing of the round start changes.

The six survivors that no run can catch:

======  ============================================  ===============================================
number  mutant                                        reason
======  ============================================  ===============================================
0       ``rake_combiner.sv:455``, pairing slot 7      A half is parked in slot 7 only when slots 0 to
        never chosen in ``u_comb.slot_alloc``         6 are all taken. The entries of a pass reach the
                                                      pairing stage in an order that depends on the
                                                      node set alone, and the halves of two passes
                                                      never meet there. At most six halves are parked
                                                      at once (node set 9), so slot 7 is never needed.
20      ``rake_descramble.sv:52``, core reset stuck   While the reset is asserted, ``first_out``
        inactive for ``first_out`` of lane 1's        follows ``chip_first``, which the same reset
        descrambler                                   clears at its first edge. It can differ for one
                                                      cycle, and the weight stage behind it is still
                                                      in reset then, since the synchronized reset
                                                      lasts two edges or more. A one-edge reset in
                                                      test mode could start lane 1's tree, but the
                                                      combiner and the update unit take their strobes
                                                      and tags from lane 0 only.
21      ``rake_lane.sv:113``, bit 1 of                Only stage 0's ``c1`` bit resets to 1. The first
        ``code_pipe``'s reset value inverted          edge after the reset overwrites it, and it has
        (lane 2)                                      left the four stages four edges later. No pass
                                                      starts within the 256-cycle context sweep after
                                                      a core reset, so no chip is descrambled with it.
24      ``rake_finger_context_ram.sv:11``, ``ce``     The memory also reads in idle cycles. Writes are
        of finger context 3 stuck at 1                unchanged, since ``we`` is never high without
                                                      ``ce``. The word register takes the memory
                                                      output only in the cycle after a requested read,
                                                      when both designs hold the same word. Only
                                                      ``test_mode``, which opens every clock gate,
                                                      lets the idle reads through, and the
                                                      specification gives no function then.
91      ``rake_lane.sv:263``, ``tags_load``           The register follows the pass bus in every cycle
        inverted as the load condition of lane 0's    except the one in which it should load. The bus
        ``out_cell_block``                            changes only with ``pass_start``, 28 cycles
                                                      before ``tags_load``, and passes start 260 cycles
                                                      apart. The register therefore holds the right
                                                      cell block whenever the combiner takes it for a
                                                      claim, two cycles after ``tags_load``, and no
                                                      stimulus moves these distances.
108     ``rake_tree_level.sv:46``,                    ``first_group`` toggles every cycle instead of
        ``in_first_group && !midpoint`` inverted in   marking the first half group. Chip 0 sets the
        lane 1's tree level 7                         phase to 0, so the toggling runs in step with the
                                                      phase, high at even phases up to the midpoint
                                                      (phase 64) and at odd phases after it. The
                                                      midpoint, and with it ``start_out``, is found
                                                      after each chip 0 exactly as in the design and
                                                      never elsewhere. No other output of the level
                                                      uses ``first_group``. A k-induction proof of
                                                      the level alone against the mutant, from reset
                                                      with free inputs, found every output equal. It
                                                      ran in a scratch folder and is not kept.
======  ============================================  ===============================================

Survivors 91 and 108 looked like gaps in the stimulus (the cell block in the header and the
deepest tree levels), but both follow from fixed timing that no stimulus changes. Survivor 0
was measured with the pairing slots counted in a scratch copy of the RTL over every run.

You get the figures below from
``signoff run signoff/rake_slice.toml --only design,bench,coverage,mutants -j 4`` and from
the same command with ``--seed 2``. Both come from release 1.0's RTL (commit 56c8a1b) with
its twelve runs of ``design.json``. The draws of the main line's RTL are under `Mutants of
release 1.1's RTL`_.

=========  ============  ============  ==================  ===========================
draw       all modules   control       proved equivalent   survivors
=========  ============  ============  ==================  ===========================
default    29 of 30      20 of 20      11, 23, 100         22
seed 2     26 of 30      18 of 20      97, 109             0, 20, 21, 24, 91, 108
=========  ============  ============  ==================  ===========================

The bars are 26 of 30 and 14 of 20, so the second draw meets the first bar with nothing to
spare. Survivor 23 of the default draw was proved equivalent this time, where run 09 left it
undecided. Its proof is cut off after about a minute, so it can come back as a survivor, and
the reason given for it above still holds.

Interval status counters (release 1.1)
--------------------------------------

Release 1.1 adds packet type 5, the interval status query. Its report carries the four counts of
the status report since the previous interval report or the core reset (slice specification,
Status counters). The main line's RTL, model, testbenches and cases carry the change, so every
run and unit testbench in this guide checks it. Release 1.1 itself was signed off as an ECO on
release 1.0's layout at commit d411b29 (run 12), with the change applied as patches to a copy
of the sources. The testbench reads its cases from another folder with ``+cases=DIR``,
``model/gen_cases.py`` writes smoke and report_order with the other runs, and the list of
twelve runs in ``design.json`` is unchanged.

The model answers type 5 with an interval report and refuses types above 5. It counts refused
and late packets in packet order and drops and overruns by time, and it restarts every count at
each interval report and at a core reset. A report that waits behind a low ``rpt_tready`` until
a core reset is lost. The model calls a drop or an overrun against an interval report only when
the two lie 20 cycles or more apart, so the cycles around the forming cycle ``S`` are checked
in the report sender's unit testbench.

Runs that the change alters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With release 1.0's testbench and cases on release 1.1's RTL, every run passes except these two:

===========  ==================================  ==========================================
run          release 1.0 expects                 release 1.1 sends
===========  ==================================  ==========================================
bad_packets  ``0x215232d0``, type 5 with three   ``0x245232d0``, the same packet refused
             beats refused as a bad type         with ``tlast`` late (reason 4)
smoke        ``0x21512340``, type 5 refused as   ``0x50000000 0x00000000``, an interval
             a bad type                          report, so that the status report after
                                                 it counts one refusal fewer
===========  ==================================  ==========================================

The unit testbenches of the scheduler, the combiner, the packet receiver and the report sender
declare the new ports, so release 1.0's versions of them do not build on this RTL.

New cases
~~~~~~~~~

==================  ======================================================================
run                 interval cases
==================  ======================================================================
smoke               an interval query before any traffic (all zero), type 6 refused with
                    reason 1, an interval query in the first cycle after the core reset,
                    which the receiver discards, and an interval report of zero after the
                    reset where three refusals were counted before it
bad_packets         an interval query before any traffic, status and interval reports after
                    21 refusals (both 21) and after 9 more (30 against 9), type 5 with two
                    and with three beats refused with reason 4, type 6 refused with reason 1,
                    an interval query behind a finger query held for the round's write-back,
                    263 late packets in one interval (late 255, refused 263), then three
                    more (3 and 3), two interval queries back to back (the second all zero)
                    and a status report with the totals (refused 302, late 255)
sym_stall           interval reports of 0, 1 and 0 drops around the one drop, status
                    reports of 1
overrun             an interval report of 40 beside the status report at 40, and one of 255
                    (260 overruns) beside the saturated status report
reset_core          an interval report of one refusal, a status report cut by the core reset
                    after its first beat (optional in the case, see `Resets meeting reports
                    (release 1.2)`_), a refusal and an interval report queued behind it and
                    lost with ``rpt_tready`` low from 600 cycles before the core reset to 100
                    cycles after its release but for one cycle, an interval query in the
                    first cycle after the reset, answered with zero counts, and one refusal
                    counted after the reset
reset_smp           interval queries before, during and after two sample resets, answered in
                    order with the sample reset report and counting across it
report_order        an interval query behind a late packet and a refused packet that wait
                    for a full report queue (refused 3, late 1)
stall_mid_packet    interval reports with one drop on each side (outside the twelve runs)
==================  ======================================================================

In reset_core the core reset cuts a finger setup, and the receiver's discard after the reset
takes the rest of that packet. The interval query in the first cycle after the reset is
therefore answered, while in smoke, where no packet is in transfer, it is discarded.

The unit testbenches check what the ports cannot show to the cycle, and CI runs every one of
them, with ``make units`` and, for the round-start testbench, ``tb/unit/run_l8_units.sh``. These
and the four-state reset check test the interval counters:

=======================  ===================================================================
testbench                cases
=======================  ===================================================================
``rake_report_tx_tb``    random traffic with interval queries and overrun and drop pulses,
                         compared with a model of the interval counts, a drop or overrun
                         pulse in ``S - 2``, ``S - 1``, ``S`` and ``S + 1`` (an event one
                         cycle earlier), which counts in the report formed in ``S`` for the
                         first two and in the next for the others, reports formed back to
                         back, a late report in the cycle of an interval query, a status
                         report between two interval reports, and all four counts saturated
                         (65,535, 65,535, 255 and 255) with the restart after them
``rake_packet_rx_tb``    type 5 raised as an interval status event with its fields ignored,
                         type 5 with two and three beats refused with reason 4, type 6 with
                         one and three beats refused with reason 1, at LANES 2, 4 and 8
``rake_scheduler_tb``    ``overrun_pulse`` high exactly in the cycle after the overrun count
                         steps, and two pulses for two overruns
``rake_combiner_tb``     ``drop_pulse`` likewise, one pulse a drop (1 at LANES 4, 3 at 8)
``reset_x_tb``           an interval query after the status query, three reports, and every
                         control output known
=======================  ===================================================================

Run times
~~~~~~~~~

The twelve runs of ``design.json``, run on one core each. The release columns are the median
of three. The main line's is the median of five calls of ``scripts/run_bench.sh`` that name the
twelve runs, with four cores allowed.

=============  ==============  ==============  ==============
run            release 1.0     release 1.1     main line
=============  ==============  ==============  ==============
workload       1.37 s          1.32 s          1.33 s
reset_core     1.46 s          1.22 s          1.56 s
reset_smp      1.51 s          1.54 s          1.65 s
packet_phases  1.42 s          1.03 s          1.45 s
bad_packets    0.98 s          0.87 s          1.06 s
sym_stall      0.76 s          0.86 s          0.90 s
delay_window   1.26 s          1.24 s          1.52 s
smoke          0.02 s          0.02 s          0.02 s
test_mode      0.03 s          0.02 s          0.02 s
overrun        0.41 s          0.47 s          0.47 s
stream_rounds  1.45 s          1.44 s          1.24 s
report_order   0.74 s          0.94 s          0.75 s
total          11.4 s          11.0 s          12.0 s
=============  ==============  ==============  ==============

The machine was shared, so the differences between the columns are mostly noise. Two runs of
one case on the main line differed by up to 1.0 s (reset_core, 0.92 s and 1.95 s). Against
release 1.0, bad_packets ran 6,000 cycles longer (111,754 in all), and in the main line's
column reset_smp ran 3,866 cycles longer (177,400). Run as a pair, with
``scripts/run_bench.sh reset_smp reset_core`` (median of five), reset_smp took 1.20 s and
reset_core 1.29 s.

Faults shown
~~~~~~~~~~~~

Every new check was seen to fail once. The RTL faults were made in scratch copies only.

=========================================  ==================================================
fault                                      caught by
=========================================  ==================================================
release 1.0 RTL with release 1.1's bench   reset_core, bad_packets, sym_stall, smoke, overrun,
                                           report_order and stall_mid_packet (``rpt_ header
                                           mismatch``, ``0x21500000`` for ``0x50000000``),
                                           the report sender, scheduler and combiner
                                           testbenches, and the packet receiver testbench,
                                           which does not build
pulse rule moved a cycle in the report     ``tx: FAIL, drop pulse in S, report formed in S``
sender testbench
type 6 expected as an interval query in    ``rx: FAIL at event 8``
the packet receiver testbench
drop count restarted at zero, losing the   report sender testbench only
pulse of ``S``                             (``got 50000037, expected 50000038``)
interval late count without saturation     bad_packets (``010700ff`` expected, ``01070007``
                                           received) and the report sender testbench
refused count not restarted                bad_packets, report_order, report sender testbench
type 5 still refused                       seven runs and the packet receiver testbench
every status query flagged as an interval  twelve of the fourteen runs and the packet
query                                      receiver testbench
overrun pulse stopped at a saturated       overrun only (``0000ff00`` expected, ``0000d700``
total                                      received)
drop pulse for unstarted blocks only       sym_stall, stall_mid_packet, combiner testbench
a changed hand-written smoke report        ``model/gen_cases.py`` stops
reports lost at a reset not modelled       ``model/test_model.py`` and reset_core
``+cases`` naming an empty folder          ``BENCH FAIL: case file missing``
=========================================  ==================================================

What is not covered
~~~~~~~~~~~~~~~~~~~

- No run checks the overrun or drop path at the cycle from the scheduler or combiner to the
  report. The report sender testbench drives the pulses, and the scheduler and combiner
  testbenches check only that each pulse follows its count by one register. The scheduler
  testbench never saturates the count, so a pulse that stops at 255 is caught by overrun alone.
- The 16-bit drop and refused counts saturate in the report sender testbench only. A run would
  need 65,535 drops or refusals, and the testbench takes 16,384 packet beats.
- A report cut in transfer by a core reset is covered by reset_core only with ``rpt_tready``
  low around the cut, and the cut report is optional there, because the testbench drops a cut
  packet and expects it again. A sender that presented nothing until the reset would therefore
  pass as well. No run cuts a report while ``rpt_tready`` is high, because the model cannot
  place such a cut to the cycle.
- The twelve runs hold one drop (sym_stall). Drops on both sides of an interval report are in
  stall_mid_packet, which the sign-off command does not run, so no gate-level or mutant run
  sees them.
- The held query in bad_packets waits through no drop or overrun, so the events counted up to
  the forming of a query behind a held packet are refusals and late packets only.
- No interval query meets ``test_mode`` or arrives during the context sweep after a sample
  reset. The specification does not order the report of such a query against the sample reset
  report, and the RTL sends it after.
- The four-state reset check passes on release 1.0 as well, since it judges unknown values
  only.
- No run sends a packet that a core reset cuts and then a query in the first cycle after the
  reset without the cut packet's last beat. reset_core shows the case that the interface
  specification names as the exception, and smoke the case with no packet in transfer.

Mutants of release 1.1's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` draws the default mutants of the main line's RTL with the sign-off command's
mutants check. In run 13 the twelve runs caught 28 of 30 and 20 of 20, with survivors 22 and
23. Number 23 is the inverted test enable at ``SE`` of ``u_update.u_corr_gate``, which costs
only power and is listed above. Release 1.1's draw proved it equivalent, but its proof is cut
off after about a minute, so it can survive a draw, and the reason above still holds. The second
draw (``--seed 2``) was not run on the RTL of run 13.

For release 1.1 the sign-off command drew the mutants from the patched copy in its ECO
configuration:

=========  ============  ============  ==================  ===========================
draw       all           control       proved equivalent   survivors
=========  ============  ============  ==================  ===========================
default    29 of 30      20 of 20      11, 23, 100         22
seed 2     26 of 30      18 of 20      98, 110             0, 20, 21, 24, 91, 109
=========  ============  ============  ==================  ===========================

The survivors are release 1.0's, with the reasons given above. Number 109 of the second draw
is the ``first_group`` mutant of ``rake_tree_level.sv:46`` that release 1.0's draw numbered
108, since the patch moved the numbering. No mutant of the default draw falls in the new
logic. The second draw has two there, both caught: bit 6 of the constant in the interval
overrun count's saturation test (14) and the status type stuck out of ``type_status`` (92).

Resets meeting reports (release 1.2)
------------------------------------

Release 1.2 folds both reset gaps of release 1.1 into existing runs. In release 1.2's reset_core
``rpt_tready`` was high for one cycle inside the stall across the core reset, so the first beat
of a status report was taken at cycle 62,797. The reset at cycle 62,896 cut that report and lost
the refusal and interval reports queued behind it. The cut report is optional in the case, since
the testbench drops a cut packet and expects it again, so a sender that presented nothing until
the reset would also pass. In release 1.2's reset_smp the sample reset at cycle 67,316 stopped
user 59 after its first pass, and a second one at cycle 161,023 landed in user 99's last pass.
Interval reports before, during and after the first read 1, 2 (one late) and 1 refusals in order
with the sample reset report, one in the resumed round read no drop after user 9's claim
discarded user 59's half, and one during the second read 1. Still open are a query that arrives
during the context sweep after a sample reset, whose report the specification does not order
against the sample reset report (the RTL sends it after), and a core reset that cuts a report
while ``rpt_tready`` is high, which the model cannot place to the cycle.

Clock gates (release 1.2)
-------------------------

Release 1.2 adds 124 clock gates: the gated delay lines of tree levels 3 to 6 and the gates on
the fetch queue, the sample banks' read hold, the tree memory's words and the combiner's
registers (implementation plan, Power). The ports see the same function, so the twelve runs
and their cases of release 1.2 were those of release 1.1. They passed on the RTL and, in the
sign-off command's gate-level check, on the netlists of run 15, and the workload still printed
``FIGURE block_cycles 260``. The latency check gave 47 cycles at node set 9, as before.

The delay line has a unit testbench of its own, ``tb/unit/rake_delay_line_tb.sv``, which the
lane runner includes. It compares the line with a plain shift register on random data at the
tree's four sizes and six others, over 40,000 cycles with random resets and ``test_mode``
phases, and checks that every group is clocked while ``test_mode`` is high. It was shown to
fail on five broken lines: the last group taken as full, the select removed, ``test_mode``
cut, a gate tied open and the tail taken from the head. The tree, lane, sample bank and
combiner testbenches gained the ``test_mode`` port, tied low.

The scan shift check passes through the eight chains with every gate opened by
``test_mode``, plain and with either clock 3 ns late (run 15).

In run 15 the sign-off command's default draw caught 29 of 30 mutants and 20 of 20 control
mutants, with survivor 22 as in release 1.0. Some mutants of the new logic cannot be caught at
the ports at all, because they cost only power: a gate tied open on the banks' read hold or on
the combiner's write-back operands, memory words and read word, the combiner's slot, operation
and beat queue enables widened further or their room guards removed, and ``test_mode`` tied
low at a tree line's gates, which only the scan shift check of a layout would show. A scratch
sweep of these against the fourteen runs left each of them alive. A test enable inverted at
one of the new gates, like survivor 23 of the earlier gates, was not in the sweep and is
expected to survive for the same reason. A draw that lands on one of these gets this reason. The tree memory's even gate tied open is caught by
reset_core and reset_smp alone.

The second draw (``--seed 2``) on release 1.2's RTL caught 25 of 30 and 18 of 20, one below
the bar of 26 that release 1.0's draw met. Its survivors are release 1.0's six, renumbered 0,
21, 23, 25, 91 and 109 (the same mutants as 0, 20, 21, 24, 91 and 108 above, with the same
reasons), and 19: ``test_mode`` stuck at 0 at the test enable of the gate of a level 5 group
in lane 2. That group then shifts only on its turn in the shift mode, which breaks its chain
but not the function, and the specification gives no function with ``test_mode`` high, so no
run at the ports can catch it. The scan shift check of a layout would.

The delay lines' registers have no reset, like the shift registers before them, so a line
gives its exact delay for values pushed after a core reset. The outputs that come from older
values are the first half of a pass's group 0, which no node uses (slice specification, Code
tree).

Speed grade (release 1.3)
-------------------------

The 1.2288 GHz grade runs the locked testbench with ``core_clk`` at 0.8138 ns and its own
cases. ``designs/rake_slice_1228.json`` is written by ``scripts/speed_grade.py`` from
``design.json`` and differs only in the period and in ``+cases=tests/cases_1228`` on each of
the twelve runs. The model takes the core period as ``--core-ns`` and writes the set, which
``tests/cases_1228/README.rst`` describes. The testbench draws the clock on whole
picoseconds, so the runs go at 814 ps, and the model places every event for that clock. The
samples pace the rounds in time while packets, events and passes count cycles, so the model's
pass 0 of the first round comes at cycle 42,282 instead of 36,510, and the nineteen runs take
2,981,916 cycles in all instead of 2,759,085.

Every case keeps its purpose at 0.8138 ns. Every run expects the same report beats as at 0.943
ns, and all but reset_core and reset_smp the same symbol beats: reset_core's core reset falls in
user 49's last pass, so 49 ``sym_`` packets are expected instead of 48, and reset_smp's sample
reset falls in pass 118 (user 59) rather than 114 (user 57). The events that must land on an
exact cycle (packet_phases' late query and stall_mid_packet's two stalls) are counted from the
RTL's round request, which the generator derives from the period. ``make model_check`` writes
both sets again and fails if a committed file differs (shown on an edited copy of sym_stall's
events).

====================================  ================  ================
check (release run 24 and ``make``)   0.943 ns          0.8138 ns
====================================  ================  ================
twelve runs on the RTL                pass              pass
twelve runs on both netlists          pass              pass
stall_mid_packet, stall_drain         pass              pass
``FIGURE block_cycles``               260               260
latency, worst node set               47 (set 9)        47 (set 9)
line and branch coverage              99.6%, 99.1%      99.6%, 99.1%
mutants, all and control              29/30, 20/20      29/30, 20/20
====================================  ================  ================

The survivor is 22 at both grades, as in release 1.2. Release 1.3's RTL was release 1.2's, so
the second draw's survivors (``--seed 2``) stand as listed above; that draw was not run on the
fast cases.

ECO 2, symmetric soft symbols (release 1.5)
-------------------------------------------

From release 1.5 on, an I or Q value of -32,768 in a symbol beat leaves on ``sym_tdata`` as
-32,767 (slice specification, Combining). ``rtl/rake_combiner.sv`` maps the word on the symbol
arm of the beat queue's entry select and leaves ``read_word``, the header arm and the combine
buffer's write-back alone. Release 1.5 carried the change as ``eco/rtl.patch`` on a copy of
release 1.4's sources. The make files and scripts that built and checked that copy stay in
``eco/``, which no make file includes, and run at commit dec65ea.

Model and cases
~~~~~~~~~~~~~~~

``rtl/`` holds the rule, so the model and the generator always apply it. The model's streamer
maps the symbol beats it sends, while the model's combine values keep -32,768 and every pass
adds to them. ``model/test_model.py`` checks the rule by hand on a header with
``16'h8000`` in bits 47:32, a -32,768 in each place and a +32,767, and runs a small round in
which one user reaches -32,768 in one pass and another keeps -32,768 in the buffer for its
second pass to add +36,000. The test failed as it should on a scratch copy of the model that
mapped the buffer's value after each pass.

Every case set is written with the rule, and ``tests/cases`` and ``tests/cases_1228`` hold
the runs that ``tests/cases_eco2`` and ``tests/cases_eco2_1228`` held while the rule was a
patch. The runs keep their stimulus, workload's included, except overrun, which goes on after
its reports into a round of cell block 128. In that round ten users have samples chosen chip by
chip, so that their sums reach the rails as planned. The README of ``tests/cases`` gives the
round's users and the events of every beat.

=======================================  ================================================
event                                    reached in (run, beat)
=======================================  ================================================
-32,768 exact, one pass                  overrun 1 (even I, odd Q), 3 (even Q, odd I)
-32,768 saturated, one pass              overrun 5 (even I, odd Q), 7 (even Q, odd I)
-32,768 exact, two passes                overrun 9 (even I, odd Q), 11 (even Q, odd I)
-32,768 saturated, two passes            overrun 13 (even I, odd Q), 15 (even Q, odd I),
                                         delay_window 1 (even Q)
+32,767 saturated                        overrun 1, 5 and 13, delay_window 140
-32,768 kept in the buffer, pass 2 adds  overrun 17 (all four places, 3,232 expected)
header with ``16'h8000`` in bits 47:32   overrun 18
=======================================  ================================================

The beats are the same at both grades. Only overrun and delay_window expect other beats than
they would without the rule.

The event check ``model/eco2_events.py`` reads a case folder with the model's record
``eco2.tsv`` of each run. It checks every recorded value against ``expect_sym.hex``, fails if
a symbol beat holds ``16'h8000``, prints a table of run, beat, place and event, and fails
unless every one of the 19 events (the first four rows in each of the four places, then one
each of the last three rows) is reached. ``make cases_check`` (part of ``make ci``) writes both
sets again into ``build/cases_check``, compares them with the committed ones and runs the event
check on both. It was seen to fail three ways:

=============================================  ================================================
bad input                                      result
=============================================  ================================================
``tests/cases`` copied without overrun         17 of the 19 events missing, ``FAIL``
overrun's beat 1 edited back to ``16'h8000``   ``beat 1 even_i leaves as -32768`` and three
in even I and odd Q                            more errors, two events missing, ``FAIL``
``make cases_check`` with ``CASES_DIR``        ``Only in build/cases_check/cases: overrun``,
naming the first copy                          make stops
=============================================  ================================================

Bench on both RTLs
~~~~~~~~~~~~~~~~~~

For release 1.5 the fourteen runs of ECO 2's own case sets, ``tests/cases_eco2`` and
``tests/cases_eco2_1228``, ran at both grades on release 1.4's RTL and on a copy patched with
``eco/rtl.patch``. On release 1.4's RTL delay_window and overrun failed at both grades, each at
the first beat that the rule changes (``sym_ data mismatch`` at cycles 47,486 and 137,661 at
0.943 ns), and the other twelve runs passed. On the patched copy all fourteen passed, and
workload printed ``FIGURE block_cycles 260`` on both RTLs. Two wrong versions of the patch
failed overrun alone, which is what the last two events are for: the mapping on both arms of
the entry select at beat 18, user 9's header, and the mapping on ``read_word``, which the
write-back reads as well, at beat 17, user 8's data.

Sign-off
~~~~~~~~

For release 1.5 the ECO's configurations, ``signoff/rake_slice_eco2.toml`` and
``signoff/rake_slice_eco2_1228.toml``, pointed the design file at the patched copy of the RTL
and at ECO 2's cases of their grade, in ``build/eco2/``. In run 27 both configurations passed:
every bench run on the patched RTL, the gate-level runs of the synthesized and the routed
netlists from three random starts and from all ones, coverage of 99.6% of lines and 99.1% of
branches, and 29 of 30 mutants and 20 of 20 in control logic caught (survivor 22 as in every
release). No mutant of the default draw fell in the patch's function. Only the make files in
``eco/`` write ``build/eco2/``, and ``make ci`` runs neither configuration.

Weaknesses
~~~~~~~~~~

- The testbench stops at the first mismatch, so on release 1.4's RTL each failing run shows
  only its first changed beat. That the later beats of overrun fail as well was not seen.
- Every event but delay_window's two comes from one round of one run, built from chosen
  samples. Each user's four lanes read the same samples with the same estimate, so a pass's
  sums are multiples of 4. No run expects -32,767 to -32,761 from a sum, and the nearest
  values below the rail are -32,760 and -32,752, so a rule that also mapped ``16'h8002`` to
  ``16'h8007`` would pass the cases.
- The rails are reached in node set 7, whose symbols fill one beat, and in delay_window's
  first beat. No run has a mapped value later in a long packet or in a packet that a stall
  holds in the beat queue.
- The second mutant draw (``--seed 2``) was not run on the patched RTL.
- The overruns that the extended overrun run adds come after its last report, so no report
  counts them.

Two-lane derivative (release 1.6)
---------------------------------

The derivative ``rake_slice_l2`` is the slice of ``rtl/`` at ``LANES = 2``. ``make l2_src``
writes its sources into ``build/l2/src``, a copy of ``rtl/`` with the default of ``LANES`` set
to 2 and the top named ``rake_slice_l2`` (`Top name and testbench copies (release 1.7)`_), and
``make l2_design`` writes ``build/l2/design.json`` from ``design.json`` with those sources and
``tests/cases_l2`` on each of the twelve runs. The sign-off configuration
``signoff/rake_slice_l2.toml`` reads that design file, so its bench, coverage and mutants run
the derivative's cases on the derivative's RTL. The locked testbench takes the lane count from
word 10 of each case's ``config.hex``. It uses the count for ``FIGURE block_cycles`` alone and
never checks the design's lanes, so a separate check does (`Structure check`_).

Cases
~~~~~

``python3 model/gen_cases.py --lanes 2`` writes ``tests/cases_l2``, the nineteen runs of
``tests/cases`` at ``LANES = 2``, and stall_claim, a run that only the derivative has (`Stall
near a claim`_). The option defaults to 4. The runs keep
their stimulus and purpose, and the folder's README lists what each one does differently: the
users above 63 that it replaces, packets placed against their own user's passes, the stalls
and the rail round of overrun. Three runs concern the derivative most:

- bad_packets starts its refusals with a finger setup for user 64, which is in range at
  ``LANES = 4``.
- workload runs all 64 users with eight fingers, and the testbench measures
  ``FIGURE block_cycles`` over the 256 passes of a round, 65,522 cycles for 64 user-blocks at
  four passes a user.
- sym_stall, stall_mid_packet and stall_drain each stall a block past the claim of its half,
  1,300 cycles after its last pass starts, so that a block is dropped and the next header
  carries the drop.

``make l2_cases_check`` writes the set again into ``build/l2_cases_check``, compares it with
the committed one and runs the event check. The event check ``model/eco2_events.py`` reads the
lane count from ``config.hex``. At four passes a user it requires -32,768 exact and saturated
from the first pass alone and from all four passes in each of the four places, and once each
+32,767 saturated, -32,768 kept for a later pass, and the header with ``16'h8000``, 19 events
in all. tests/cases_l2 reaches every one. At two passes the check prints what it printed
before. It was seen to fail on three bad inputs:

=================================================  ============================================
bad input                                          result
=================================================  ============================================
``tests/cases_l2`` copied without overrun          17 of the 19 events missing, ``FAIL``
that copy with overrun of ``tests/cases``          ``the runs are written for LANES = 2 and 4``
                                                   and 23 errors such as ``beat 1 even_i has 2
                                                   pass sums, expected 4``, ``FAIL``
``make l2_cases_check`` with ``L2_CASES_DIR``      ``Only in ...cases_l2: overrun``, make stops
naming the first copy
=================================================  ============================================

Stall bounds
~~~~~~~~~~~~

The slice specification (Streaming and back-pressure) derives the stalls that lose nothing
at ``LANES = 2``. They were measured in scratch runs that are not kept. A probe around the
testbench printed the cycles in which the combine buffer's port was free for the streamer, each
block's readiness and each claim. The model wrote cases of users 20, 21 and 22, with its claim
margin switched off, that stalled user 20's node set 9 block from 240 cycles after its last
pass started until a cycle stepped by 5 or 10. The block was ready 298 cycles after its last
pass started. The four-lane RTL ran the same sweep.

==========================  ================  ====================  ==========  ==========
design, next user           derived bound     free cycles, ready    kept up to  lost from
                            (from readiness)  to next claim
==========================  ================  ====================  ==========  ==========
``LANES = 2``, node set 9   600               270 of 1,037          657         662
``LANES = 2``, node set 8   850               775 of 1,038          897         902
``LANES = 4``, node set 9   140               138 of 516            141         151
==========================  ================  ====================  ==========  ==========

The model cannot call a claim within 100 cycles of a block's end. sym_stall's stalls of 600
and 800 cycles fall on blocks of node sets 0 and 4, and stall_drain's stalls of 280 and 600
cycles past the latest readiness meet no claim in their round. Only stall_claim stalls a node
set 9 block that far, and the generator gives its two claims their verdicts.

Stall near a claim
~~~~~~~~~~~~~~~~~~

stall_claim stalls two node set 9 blocks, each with a node set 9 user behind it and a valid
user two places on, so that the stalled block drains against the next user's passes and ends
within the model's margin of the claim of its half. Both stalls start 270 cycles after the
stalled user's last pass starts, counted from the RTL's round request, and their outcomes
follow from the slice specification (Streaming and back-pressure):

==========================  =========================  ==========================================
stalled block               stall ends (after its      expected outcome
                            last pass starts)
==========================  =========================  ==========================================
user 20, user 21 behind     920 cycles, 600 after the  kept: user 22 claims the half, its block
                            latest readiness           is sent, no drop is flagged
user 40, user 41 behind     1,270 cycles, 30 before    lost: the block is still being sent at
                            the claim                  user 42's claim, so user 42's block is
                                                       dropped and user 41's header flags it
==========================  =========================  ==========================================

The first stall is the specification's bound for a node set 9 user behind the block, taken
from the latest readiness as in stall_drain. The second leaves the whole block, its header and
97 symbol beats, to be sent after the stall, which takes until 1,368 cycles after the last
pass starts at the earliest, past the claim. Users 23 and 43 are invalid, so nothing queued
behind either stall meets a claim. Status queries after each stall read the drop count (0,
then 1).

The model cannot call either claim, since its window for the stalled block's last beat
reaches within 100 cycles of it. The generator therefore passes the verdicts with the case
(``Case.claims``, keyed by round and claiming user, as ``Case.measured`` passes a packet's
verdict), and it stops with an error if the model could call the claim itself, so the run
cannot drift out of that window unnoticed. Every symbol and report beat is compared with the
model's as in the other runs. The run passes on the derivative's RTL, and it fails when either
verdict is turned round in a scratch copy of the generator:

=====================================  ======  ==================================================
case                                   result  notes
=====================================  ======  ==================================================
``tests/cases_l2/stall_claim``         PASS    user 41's header at cycle 80,348 with the drop
                                               flag and count 1
user 22 expected dropped               FAIL    ``sym_ header mismatch at cycle 59447``, user 21's
                                               header expected with the drop flag
user 42 expected kept                  FAIL    ``sym_ header mismatch at cycle 80348``, user 41's
                                               header received with the drop flag
=====================================  ======  ==================================================

Scratch copies of the case with the first stall made longer kept the block for stalls that
ended up to 635 cycles after the latest readiness (657 after the RTL's readiness, 298 cycles) and
lost it from 640 cycles on, which is the boundary of `Stall bounds`_ again. The kept stall
therefore has 35 cycles to spare on the RTL. The run takes 104,754 cycles and about 1 s, and
``make l2_bench_extra`` runs it with stall_mid_packet and stall_drain.

Bench and own checks
~~~~~~~~~~~~~~~~~~~~

``scripts/run_bench.sh --design build/l2/design.json`` builds the testbench on the design
file's sources into ``build/bench/build_l2_design`` and runs ``tests/cases_l2``.
``make l2_bench_extra`` runs stall_mid_packet, stall_drain, stall_claim and the five runs of
`Cell block index and first-round setups`_ there, since the sign-off command takes twelve runs.
At commit f6dac31 the first fourteen runs passed, and
stall_claim passed when it was added:

================  ==========  ==============================================================
run               cycles      notes
================  ==========  ==============================================================
workload          174,450     ``FIGURE block_cycles 260``
reset_core        194,617     core reset in pass 195
reset_smp         177,400     sample resets in pass 118 and in user 51's last pass
packet_phases     175,450     the late query still late when placed 7 cycles earlier or later,
                              reported otherwise from 8 cycles earlier on (scratch copies)
bad_packets       111,754     user 64 refused with reason 2
sym_stall         104,754     user 12's block dropped, user 13's header flags it
delay_window      176,702
smoke             2,500
test_mode         2,400
overrun           150,107     the round of cell block 128 with eleven users
stream_rounds     175,450
report_order      104,754
stall_mid_packet  104,754     stalls after 50 beats and at a header, users 22 and 42 dropped
stall_drain       175,450     user 60 dropped in the first round, user 62 drained twice
stall_claim       104,754     user 20's block kept, user 42's dropped at claims that the model
                              cannot call
================  ==========  ==============================================================

The two stalls of stall_mid_packet land a cycle earlier than at ``LANES = 4``, since the lane
sum has one adder stage less, so the generator places them at 369 and 300 cycles after the
RTL's start of the stalled user's last pass. At 370, the four-lane offset, the first stall
failed with ``sym_ stall missed its beat`` and 51 beats taken.

Release 1.4's RTL, which ``rtl/`` held then, failed nine of the fourteen runs of
``tests/cases_l2`` of that time (``scripts/run_bench.sh --cases tests/cases_l2``). workload
passed there with ``FIGURE block_cycles 130``, which the throughput goal of 260 cycles does not
catch, and so did report_order, stream_rounds, smoke and test_mode.

``make l2_four_lane_bench`` runs the four-lane sources in ``rtl/`` on ``tests/cases_l2`` under
the sign-off command's bench alone. It writes ``build/l2/four_lane/design.json`` with
``scripts/design_json.py`` and a copy of the derivative's configuration that reads it, and runs
``signoff run build/l2/four_lane/rake_slice_l2_four_lane.toml --only bench``. The cases are
written for two lanes, so the command is expected to fail, and the target fails with it. Run 35
ran the four-lane sources of release 1.5 (release 1.4's ``rtl/`` with ECO 2's patch) this way:
six of the twelve runs failed and the command ended ``SIGNOFF FAIL``. The three runs beyond the
twelve failed as well under ``scripts/run_bench.sh``:

================  ======  ===============================================================
run               result  first mismatch and its cause at ``LANES = 4``
================  ======  ===============================================================
workload          PASS    ``bench_block_cycles=130``, printed and not judged by the bench
reset_core        FAIL    header at cycle 62,043: user 48's block, which the core reset cuts
                          at two lanes, is complete at four and is sent
reset_smp         FAIL    header at cycle 52,162: the sample reset falls on other users'
                          passes, so user 29's block is sent
packet_phases     FAIL    header at cycle 47,483: packets placed against user 20's passes
                          at two lanes fall elsewhere against its two passes at four, and
                          its block carries node set 2 instead of 5
bad_packets       FAIL    report at cycle 36,509: user 64's finger setup is accepted, so the
                          first refusal is the next one, for user 255
sym_stall         FAIL    header at cycle 43,322: the stall meets no claim, so user 12's
                          block is sent instead of dropped
delay_window      PASS
smoke             PASS
test_mode         PASS
overrun           FAIL    data at cycle 141,821: fingers 0 to 3 add in one pass at four
                          lanes, so user 8's -34,000 and +34,000 cancel before any
                          saturation and leave 0 instead of 1,232
stream_rounds     PASS
report_order      PASS
stall_mid_packet  FAIL    header at cycle 48,003: no drop flag, the stall meets no claim
stall_drain       FAIL    header at cycle 67,768: no drop flag, as above
stall_claim       FAIL    header at cycle 59,027: no drop flag, as above
================  ======  ===============================================================

In run 35 the sign-off command's bench therefore rejected the four-lane sources, but only
through stimulus that depends on the lane count (the user range, the places of packets, resets
and stalls, and the rail round's sums). Six runs passed unchanged, and none measures the lanes.

``make l2_own_sources`` runs the latency check with ``--design build/l2/design.json`` and the
four-state reset check with ``--design build/l2/src/design.json``. The latency probe takes its
lane count from the case. It fails with ``the probe is built for 2 lanes, the design has 4``
when the four-lane RTL runs the derivative's cases, and does not build on the derivative's RTL
with the four-lane cases.

=========  =======================  =======================
node set   ``LANES = 2`` (cycles)   ``LANES = 4`` (cycles)
=========  =======================  =======================
0 to 4     36 to 41                 37 to 42
5, 6       37 to 41                 38 to 42
7          39 to 42                 39 to 43
8          36 to 40                 37 to 41
9          38 to 46                 38 to 47
=========  =======================  =======================

The reset check passed on the derivative (2,497 cycles, three reports, one symbol packet with
33 of its 34 beats unknown), and failed with ``--fault no_reset`` and ``--fault x_input``
(``pkt_tready unknown in 1895 cycles``).

Structure check
~~~~~~~~~~~~~~~

``scripts/check_derivative.py`` (``make l2_design_check``) elaborates the RTL of a design file
with Yosys and ``read_slang``, the memory and clock gate models read as black boxes, and reads
a flat synthesized netlist given with ``--netlist`` (``L2_NETLIST`` for make, by default the
derivative's own synthesis). It counts the instances of ``rake_lane`` in the elaborated design,
the lane indices in the netlist's instance names, and the memories by master in both, and
requires two lanes and exactly two fakeram7_256x256, three fakeram_256x64, two
fakeregfile_128x64 and one fakeram7_128x64. It passed on ``build/l2/design.json`` with a first
synthesis of the derivative by the layout flow (36,735 instances). It failed on the four-lane
sources and on the four-lane block's netlist, release 1.4's synthesis in the four-lane build
(some lines left out)::

    $ scripts/check_derivative.py --design design.json
    derivative: elaborated RTL: 4 lanes
    derivative: elaborated RTL: 1 x fakeram7_128x64
    derivative: elaborated RTL: 4 x fakeram7_256x256  (expected 2)
    derivative: elaborated RTL: 5 x fakeram_256x64  (expected 3)
    derivative: elaborated RTL: 4 x fakeregfile_128x64  (expected 2)
    derivative: FAIL: elaborated RTL has 14 memories, expected 8
    derivative: FAIL: elaborated RTL has 4 lanes, expected 2
    derivative: FAIL

    $ scripts/check_derivative.py --design build/l2/design.json \
        --netlist build/flow/synth/rake_slice.v
    derivative: elaborated RTL: 2 lanes
    derivative: 59257 instances in build/flow/synth/rake_slice.v, lanes [0, 1, 2, 3]
    derivative: netlist: 4 x fakeram7_256x256  (expected 2)
    derivative: FAIL: netlist has 14 memories, expected 8
    derivative: FAIL: netlist has 4 lanes, expected 2
    derivative: FAIL

Top name and testbench copies (release 1.7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since release 1.7 ``make l2_src`` names the derivative's top module ``rake_slice_l2`` in the
copied ``rake_slice.sv`` and in the copied design file, and copies the testbenches that its
checks build into ``build/l2/src/tb``: the locked testbench and its stream checker, for the
sign-off command's bench and the latency check, and the four-state reset and scan shift
benches. The three that instantiate the top name it ``rake_slice_l2``.
``scripts/check_bench_copies.py`` then holds each copy to its source but for that one name and
fails otherwise; ``make l2_bench_copies_fault`` changes the sample clock's period in a copy of
the locked testbench as well, and the check fails (``copies: FAIL tb/rake_slice_tb.sv: line 11
differs from the source``; run 42). The structure check takes the top from the design file and
fails when the netlist defines any other module, so release 1.6's netlist fails it (``netlist
defines rake_slice, expected rake_slice_l2 alone``). The latency, reset and scan checks take
their testbenches from beside the design file that they are given.

Sign-off
~~~~~~~~

``signoff run signoff/rake_slice_l2.toml --only lock,design,bench,coverage,mutants --out
build/signoff_l2_v`` ran at commit f6dac31, after ``make l2_src l2_design``, and passed every
check that it ran:

==========================  =================================================================
check                       result
==========================  =================================================================
bench                       the twelve runs pass, ``bench_block_cycles`` 260, 11.8 s simulated
coverage                    99.6% of lines (1,578 of 1,584), 99.1% of branches (678 of 684)
mutants, all                29 of 30 caught (bar 26), number 11 proved equivalent and 25 set
                            aside, both redrawn
mutants, control            20 of 20 caught (bar 14)
==========================  =================================================================

The six uncovered points are those of ECO 2's patched RTL: an answer that the report sender does
not take at once and the default of the context unit's packet state machine, the saturation of
the early-late sum in both directions, and a delay held at 0 or 2,047 when the loop pushes it
out of the window. Mutant 25, bit 3 of finger context 1's address inverted at the macro, was set
aside by the command's rule for a RAM's address bit inverted at every access.

The survivor is number 21, ``rake_combine_ram.sv:11``, ``we`` stuck at 1 at the combine
buffer, the mutant that the four-lane draws number 22. It cannot be caught at the ports at
``LANES = 2`` either. A read-modify-write of passes 2 to 4 reads a word and writes the stale
word into it, but the read returns the old word, and the pass's own write-back follows before
any other access reads that word. A streamed word is next written by the first pass of the
half's next claim. No better case was found.

The second draw ran on the same sources and runs, as
``signoff run signoff/rake_slice_l2.toml --only mutants --seed 2 -j 4 --out
build/signoff_l2_seed2``, at commit b138ce0 (4 minutes on four cores), and again at commit
3568853 after stall_claim was added, with the same verdict for every mutant (run 34). Both
draws meet the bars:

===============  ============  ============  ================================  ================
draw             all           control       replaced                          survivors
===============  ============  ============  ================================  ================
default, run 30  29 of 30      20 of 20      11 proved equivalent, 25 set      21
                                             aside
``--seed 2``     28 of 30      18 of 20      95 proved equivalent              0, 17, 91, 102
===============  ============  ============  ================================  ================

Control mutant 104, ``PACKET_HOLD`` in ``fetch_yield`` of the context unit, is drawn again and
packet_phases catches it, as at four lanes. Each survivor is a mutant that the four-lane block's
second draw leaves alive as well (`Second mutant draw`_), and each reason given there holds at
``LANES = 2``:

======  ==============================================  ===========  ==================================
number  mutant                                          four-lane    why no port sees it at
                                                        number       ``LANES = 2``
======  ==============================================  ===========  ==================================
0       ``rake_combiner.sv:474``, pairing slot 7        0            The order in which a pass's
        never chosen in ``u_comb.slot_alloc``                        entries reach the pairing stage
                                                                     depends on the node set alone,
                                                                     so at most six halves are parked
                                                                     at once (node set 9).
17      ``rake_descramble.sv:52``, core reset stuck     20           ``first_out`` can differ only
        inactive for ``first_out`` of lane 1's                       while the reset is asserted, and
        descrambler                                                  the combiner and the update unit
                                                                     take their strobes and tags from
                                                                     lane 0.
91      ``rake_lane.sv:266``, ``tags_load`` inverted    91           The pass bus changes only with
        as the load condition of lane 0's                            ``pass_start``, 28 cycles before
        ``out_cell_block``                                           ``tags_load``, and passes start
                                                                     260 cycles apart at both lane
                                                                     counts.
102     ``rake_tree_level.sv:46``,                      108          The midpoint and ``start_out``
        ``in_first_group && !midpoint`` inverted in                  are found after each chip 0
        lane 1's tree level 7                                        exactly as in the design.
======  ==============================================  ===========  ==================================

Number 0's mutation was read in the command's mutated netlist, where it clears the select of
slot 7 alone. Run with the mutant testbench that the command built, each survivor also passed
stall_mid_packet, stall_drain and stall_claim. There is no new survivor, so no case was
changed for the draw, and the twelve sign-off runs of ``tests/cases_l2`` stayed as they were.

Weaknesses
~~~~~~~~~~

- The stall bounds rest on scratch runs and a probe that are not kept. stall_claim holds one
  stall at the 600-cycle bound and one that ends just before a claim, but the model does not
  decide either claim. Their verdicts are derived by hand in the specification and passed by
  the generator, so a change of the RTL's stream rate needs them derived again.
- The twelve runs hold one drop (sym_stall). The drops of stall_mid_packet, stall_drain and
  stall_claim are outside the sign-off command, so no mutant run sees them.
- A four-lane design passes workload with ``FIGURE block_cycles 130``, within the goal of 260
  cycles. Release 1.4's RTL passed five of the fourteen runs of that time, and release 1.5's
  four-lane sources six of the twelve sign-off runs (run 35). The bench fails such a design only
  through stimulus placed for two lanes, and the structure check (``make l2_design_check``),
  which runs outside the sign-off command, is the one check that counts the lanes.
- The structure check finds lanes in a netlist by the instance names ``g_lane[N].u_lane.``. A
  synthesis that renamed them would show no lanes and fail.
- No user reaches -32,768 in all four places from one pass, since a lane's two entry sums
  cannot differ by more than about 32,500 per part. Two users keep -32,768 for pass 2, and none
  keeps it for pass 3 or 4.
- The second mutant draw (``--seed 2``) leaves four survivors that no port can see, against
  one in the default draw, and no other draw was run on the derivative.

Eight-lane derivative (release 1.8)
-----------------------------------

The derivative ``rake_slice_l8`` is the slice of ``rtl/`` at ``LANES = 8``, one pass a user,
with one change of its own: the streamer reads beside a plain write (DR-52). ``make l8_src``
writes its sources into ``build/l8/src``: a copy of ``rtl/`` with ``LANES`` at 8, the top named
``rake_slice_l8``, and the four patches of ``L8_PATCHES`` in ``l8/l8.mk``. The first is that
change (``l8/stream_beside_write.patch``), and the last three are the layout's (the sample
stream to a second word register beside the east pair, a register slice on the symbol port,
the weight sum split over two stages). ``make l8_design`` writes ``build/l8/design.json`` with those sources and
``tests/cases_l8`` on the twelve runs of ``l8/bench.mk``, and
``signoff/rake_slice_l8.toml`` reads it.

Cases
~~~~~

``python3 model/gen_cases.py --lanes 8`` writes ``tests/cases_l8``, the nineteen runs of the
slice at eight lanes and two of the derivative's own: full_load and stall_claim. The
folder's README says what each run does at eight lanes. ``make l8_cases_check`` writes the set
again, compares it with the committed one and runs the event check, which requires each
-32,768 case in the four places at one pass a user, +32,767 saturated and the header with
``16'h8000``. It passed (10 events reached in 21 runs).

================  ==============================================================================
run               what it shows at ``LANES = 8``
================  ==============================================================================
workload          users of node sets 0 to 9 with user 0 in the first round, ``FIGURE
                  block_cycles 260`` over the second round's 256 passes
full_load         every user at node set 9 with ``sym_tready`` high: 254 user-blocks in the
                  first round and 256 in the second, no drop, ``FIGURE block_cycles 260``,
                  the second round starting pass 0 on the other parity of the core cycle
reset_core        a core reset in pass 209, after which the users, user 0 first, are set up
                  again for the block of resumption
reset_smp         sample resets in two rounds, with user 0's setups ahead of a query that reads
                  a cleared finger
sym_stall         node set 9 blocks stalled on both sides of the limits below, user 12's block
                  dropped and user 11's header flagging it
stall_mid_packet  stalls after 49 beats and at a header, users 22 and 62 dropped
stall_drain       user 254's block stalled twice past the latest readiness and drained
stall_claim       user 20's block kept at the node set 9 limit, user 42's dropped by a stall
                  that ends 30 cycles before its claim
packet_phases     packets placed against the passes of users 140 to 220
bad_packets       refusals that name a block past the frame, since no 8-bit user is out of range
overrun           a round of ten users, then the round of cell block 128 in one pass a user
stream_rounds     users 254 and 255, and user 28's claim after user 20's throttled block
delay_window      the users of ``tests/cases``
test_mode         the stimulus and reports of ``tests/cases``
report_order      the users of ``tests/cases``
smoke             a finger setup for user 200 refused for its field
================  ==============================================================================

Stall limits
~~~~~~~~~~~~

The model cannot call a claim this close to a block's end, so the limits were measured on the
RTL and the generator gives the verdicts of sym_stall and stall_claim (``Case.claims``).
Scratch cases with one node set 9 block stalled from 270 cycles after its pass started moved
the end of the stall a cycle at a time, with the verdict given both ways. A stall ends in the
cycle of the event that raises ``sym_tready``, and the block is ready 295 cycles after its pass
starts.

=================  ======================  ======================  =========================
user behind it     with all its patches    all but the symbol      without the layout's
                   (kept, lost)            register slice          patches (kept, lost)
=================  ======================  ======================  =========================
node set 9         364, 365                359, 360                359, 360
node set 1         422, 423                420, 421                420, 421
not valid          429, 430                427, 428                427, 428
=================  ======================  ======================  =========================

Cycles are counted from the start of the stalled user's pass, so the node set 9 block is kept
for stalls that end up to 69 cycles after its readiness. The register slice moves every limit
on its own, since it holds the stalled block's header and first symbol beat. The same slice
delays each beat on ``sym_`` by a cycle, so stall_mid_packet stalls 364 and 298 cycles after
the pass starts (363 and 297 before the slice). sym_stall and stall_claim end their stalls at
364, 422 and 365 cycles. Each of these was moved one cycle across its limit in a scratch copy
of the generator, and the run failed at the first header whose drop flag changed:

===========================================  ======  =======================================
case                                         result  notes
===========================================  ======  =======================================
``tests/cases_l8/sym_stall``                 PASS    user 11's header at cycle 39,704 flags
                                                     the drop
sym_stall, user 40's stall ends at 365       FAIL    ``sym_ header mismatch at cycle 47504``
sym_stall, user 60's stall ends at 423       FAIL    ``sym_ header mismatch at cycle 52703``
sym_stall, user 10's stall ends at 364       FAIL    ``sym_ header mismatch at cycle 39704``
stall_claim, user 20's stall ends at 365     FAIL    ``sym_ header mismatch at cycle 42304``
===========================================  ======  =======================================

Round start
~~~~~~~~~~~

workload, reset_core and reset_smp set user 0 up for the block that its first pass reads, up to
nine setups held at the round start (DR-53), and every beat matched the model.
``tb/unit/run_l8_units.sh`` runs the pass-0 fetch behind the held setups in
``rake_round_start_tb``, and the combiner, scheduler, context unit and receiver testbenches, at
two, four and eight lanes on the derivative's sources in ``build/l8/src``. It then undoes three
changes in copies of those sources (the streamer beside a plain write, the pass-0 fetch's wait
for the held setups and the round lead), and each must be caught. At commit a25979d it reported
24 passed, the three faults among them. The pass-0 rule is in ``rtl/`` and holds at every lane
count, and the runs of `Cell block index and first-round setups`_ set user 0 up for the first
round after each kind of reset at eight lanes too.

Bench and own checks
~~~~~~~~~~~~~~~~~~~~

``make l8_bench_extra`` runs smoke, stall_mid_packet, stall_drain, stall_claim and the five
runs of `Cell block index and first-round setups`_, which the sign-off command's twelve leave
out, and all nine passed. Every run passes the symbol beats
through the register slice, and the stream checker held ``sym_`` to the hold rule in each.
``make l8_own_sources`` runs the latency check (511 finger-block passes, 38 to 44 cycles
against the limit of 290) and the four-state reset check (2,497 cycles, three reports, one
symbol packet), and both passed.

The structure check counts eight lanes and 27 memories (eight fakeram7_256x256, eight
fakeregfile_128x64, nine fakeram_256x64, two fakeram7_128x64). Its elaborated part passed on
``build/l8/design.json`` (``scripts/check_derivative.py`` with the target's counts and no
netlist), and ``make l8_design_check_fault`` found the four-lane sources short on the lanes, on
every memory count that differs and on the total of 14. The netlist part was not run then, since
no synthesis of these sources had been built; in run 47 it passed on the derivative's synthesis
(eight lanes, 27 memories). ``make l8_src`` holds the five testbench copies to their sources but
for the top's name (three instantiations renamed), and ``make l8_bench_copies_fault`` fails the
copy check on a changed sample period (``copies: FAIL tb/rake_slice_tb.sv: line 11 differs from
the source``).

Sign-off
~~~~~~~~

``signoff run --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_l8_bench2``
ran at commit 273f3e2 on a copy of ``signoff/rake_slice_l8.toml`` without the power include,
which the branch did not have. Every check that it ran passed:

==========================  =================================================================
check                       result
==========================  =================================================================
bench                       the twelve runs pass, ``bench_block_cycles`` 260
coverage                    99.1% of lines (1,612 of 1,626), 98.6% of branches (696 of 706)
mutants, all                28 of 30 caught (bar 85%), two others proved equivalent
mutants, control            20 of 20 caught (bar 70%)
==========================  =================================================================

The two survivors also passed the four extra runs with the command's mutant testbench. The
next section gives the cause of each.

Survivors 8 and 24
~~~~~~~~~~~~~~~~~~

Each mutant was applied by hand to its own copy of ``build/l8/src``, with a design file that
names the copy, and all 21 runs ran on it with ``scripts/run_bench.sh --no-assert``, because
the command runs its mutants without assertions.

Mutant 8 inverts bit 7 at the output of the ``if (setup)`` multiplexer of ``rd_addr`` in lane
7's fetch. Yosys reads the register as a flip-flop without an enable, fed by that multiplexer,
so the bit is inverted at every edge and not only at a load. The address therefore flips
between its own quarter and the quarter two blocks away in every cycle after the setup. Lane 7
is the odd lane of its sample bank, which grants it in alternate cycles only. A read granted an
even number of cycles after the setup cycle takes the right word, and one granted an odd number
of cycles after it takes the word 128 places away. Passes start 260 cycles apart, so within a
round finger 7 reads every word of every pass right, or every word from the other block.

A counter of the first grant's distance from the setup, in a copy of the fetch, showed that
every round with a valid user in the twelve runs falls on the right side. Most runs start pass 0
at cycle 36,545 and, where they have a second round, at 107,241, and the rounds resumed after the
resets of reset_core and reset_smp fall the same way. Only overrun's round for cell block 11,
which has no valid user, starts on the other parity (68,830). Rounds of the other kind come in
frame_markers (cell blocks 2 and 3, from cycle 177,938), first_round_smp_later and
first_round_reset_core, which catch the mutant but are outside the twelve. With an enable on
the register, only the first word of each pass would move. A copy built that way fails 19 of the
21 runs, as does a copy that inverts only the loaded start address, so neither is the mutant
that survived. Yosys's own ``mutate`` command, applied to the fetch module after
``proc`` and written back as Verilog for lane 7 alone, gave the same verdict as the copy
written by hand in every run. On the new cases 17 of the 21 runs pass with it.

full_load now starts block 5 one ``smp_clk`` edge late, so its second round's pass 0 starts at
cycle 107,250, on the other parity from the first round's. The symbols do not change, and the
generator stops if the two rounds start pass 0 on the same parity (tried once with the edge
taken out).

=========================  ==================  ==============================================
full_load                  unmutated sources   mutant 8 (Yosys's mutant, no assertions)
=========================  ==================  ==============================================
second round at 107,241    PASS                PASS
second round at 107,250    PASS                FAIL, ``sym_ data mismatch at cycle 107553``
=========================  ==================  ==============================================

The failure is at user 0's first symbol beat in the second round. No other run of the twelve
changed its verdict. The command's mutant check in run 54, on the new case and the sources
with the sample stream, caught mutant 8 and left mutant 24 alone (29 of 30, and 20 of 20 in
control logic).

Mutant 24 holds the combine buffer's write enable at 1, so every read cycle also writes
``ram_wdata``, the word of the last write-back, into the word being read. The memory reads
before it writes, so the read returns the old word and only the stored word changes. At one
pass a user this cannot reach an output, for any input in functional mode:

- Every pass is its user's first and last (the scheduler ties ``pass_first`` to 1 when
  ``LANES`` is 8), so no operation reads before it writes and every read is the streamer's.
- The streamer reads each word of a block once, while its half is in ``HALF_SEND``. The half
  leaves that state at the block's last beat or at a core reset, and a claim of a half in
  ``HALF_SEND`` drops the claimer and writes nothing.
- A half is streamed again only after a claim whose pass has delivered every entry, so every
  word of the next block is written before it is read. A half that a reset leaves in
  accumulation is claimed again before it is streamed.

Every word that the mutant changes is therefore written again before its next read, and
``rd_out`` is the same as in the unmutated design in every cycle. A copy with a shadow of the
buffer counted over the 21 runs:

==================================================  ==========
count                                               21 runs
==================================================  ==========
read-modify-write reads                             0
stream reads, each also a write with the mutant     68,893
words that the extra write changed                  67,588
reads of a changed word before its next write       0
==================================================  ==========

While ``test_mode`` is high every gated register loads on every edge, so the operation queue
no longer holds what the passes pushed, and the specification gives that mode no function. A
core reset must follow any change of ``test_mode``, and after it the argument above holds
again. No run sends traffic in test mode, and none was tried for this mutant.

Weaknesses
~~~~~~~~~~

- The stall limits are tied to the RTL's exact timing. Any change of the symbol port or the
  streamer needs them measured again, and the scratch cases of the scan are not kept.
- The twelve runs hold one drop (sym_stall). stall_claim and stall_mid_packet, which stall at
  the other limits, are outside the sign-off command, so no mutant run sees them.
- Mutant 24 of the default draw (the combine buffer's write enable stuck at 1) cannot be
  caught at the ports at one pass a user, for the reason given in `Survivors 8 and 24`_, so
  it stays a survivor of every draw that picks it.
- Only full_load catches mutant 8 among the twelve runs, through the parity of its second
  round's start. Any change of the round timing needs that parity checked again, which the
  generator does from the RTL's round request.
- The second mutant draw (``--seed 2``) was not run on these sources.

Cell block index and first-round setups
---------------------------------------

Two repairs of the shared sources change all three blocks. A round now takes the cell block
index that was kept for its block's buffer quarter at the block's marker, so a frame marker off
the 150-block grid no longer shifts the headers and the packet window of the rounds before it.
The pass-0 fetch waits while the packet receiver holds a command for the round's block, with a
patience of 4 x (1 + ``LANES``) cycles, and pass 0 starts 4 x (1 + ``LANES``) + 8 cycles after
the round request: 28 at four lanes, 20 at two and 44 at eight (DR-53). The model follows the
fetch rule and the round start at every lane count, and it already took a round's cell block
from the round's own block. Every case set was written again, and ``tests/cases_errata`` and the
generator's ``--errata`` option are gone.

Cases
~~~~~

Five runs were added to every set. They run in ``make bench_extra`` (both grades),
``make l2_bench_extra`` and ``make l8_bench_extra``, and so in CI, while the design files keep
their twelve runs.

======================  ======================================================================
run                     what it checks
======================  ======================================================================
frame_markers           Frame markers on stream blocks 1 and 5, and user 20 (node set 3) set
                        up for cell block 1. Its headers must name cell blocks 1, 2, 3 and 0.
                        A finger setup for cell block 1, sent in the round for cell block 3,
                        lies 148 blocks ahead and must be late, and a query after the last
                        round must read the entry as that round wrote it back.
first_round_setups      Users 0, 5, 40 and 100 (50 at two lanes) set up for the first round
                        after power-on, both resets released together (the former errata
                        case).
first_round_smp_later   ``smp_rst_n`` released 450 cycles after ``core_rst_n``, which is a
                        sample reset on its own with its sweep and report, and the no-op and
                        the setups of users 0, 1 and 2 sent 100 cycles after the release,
                        during the sweep.
first_round_reset_smp   Users 5 and 40 in a first round, a sample reset in a pass of an
                        invalid user, and users 0, 1 and 2 set up for the block of resumption
                        right after the sample reset report.
first_round_reset_core  The same with a core reset, and the no-op and the setups sent as the
                        reset ends.
======================  ======================================================================

At eight lanes user 3 takes user 1's place, since user 1's setups would be applied too close to
its read. The testbench needed no change for first_round_smp_later: a sample reset low event in
the cycle of the first release keeps ``smp_rst_n`` asserted from power-on while ``core_rst_n``
is released. The model takes a command that reaches the context unit during a sample reset's
sweep as waiting for the next round (slice specification, Resets), and only one within 20
cycles of the reset itself is too close to call.

Failures on the pre-mend sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Copies of the sources before both repairs were built in ``build/premend``: commit dec65ea's
``rtl/`` with ECO 2's patch, for two lanes with ``LANES`` and the top renamed as ``l2/l2.mk``
does, and for eight lanes the output of ``make l8_src`` in a scratch clone at dec65ea. Each ran
the new cases through a design file written by ``scripts/design_json.py``, with the testbench
renamed for the derivatives. Each run stops at its first mismatch:

======================  ===============  ===============  ===============  ===============
run                     four lanes,      four lanes,      two lanes        eight lanes
                        0.943 ns         0.8138 ns
======================  ===============  ===============  ===============  ===============
frame_markers           ``sym_`` header  ``sym_`` header  ``sym_`` header  ``sym_`` header
                        at 118,178       at 135,156       at 129,097       at 112,739
first_round_setups      ``rpt_`` header  ``rpt_`` header  ``rpt_`` header  pass
                        at 36,513        at 42,287        at 36,513
first_round_smp_later   at 36,962        at 42,737        at 36,962        pass
first_round_reset_smp   at 112,120       at 124,827       at 120,758       pass
first_round_reset_core  at 111,818       at 124,527       at 120,456       pass
======================  ===============  ===============  ===============  ===============

frame_markers fails at user 20's first header, which names cell block 147 where 1 is expected.
Every first_round failure is the report ``26200000``, a late finger setup for user 0 and block
0, received where the status report (``30000000``) was expected, after the sample reset report
in the two runs that have one. The eight-lane sources had the fetch rule already, so the four
first_round runs pass there. A scratch copy of frame_markers without user 20's setups, which
leaves the late finger setup and the query alone, passes on the mended sources and fails on the
pre-mend four-lane copy with ``rpt_ header mismatch at cycle 386951``: the query's answer
arrives where the late report was expected.

Bench and sign-off
~~~~~~~~~~~~~~~~~~

On the mended sources every set passes: 19 runs at 0.943 ns and 19 at 0.8138 ns
(``scripts/run_bench.sh``, with ``--period 0.8138 --cases tests/cases_1228``), 20 on
``build/l2/design.json`` and 21 on ``build/l8/design.json``, with ``FIGURE block_cycles 260``
from workload and full_load. ``make model_check``, ``l2_cases_check`` and ``l8_cases_check``
find the sets current. ``signoff run CONFIG --only design,bench,coverage,mutants -j 5`` passed
on all three configurations:

========================  ==============  ================  ==========  =========  ===========
configuration             lines           branches          mutants     control    survivors
========================  ==============  ================  ==========  =========  ===========
``rake_slice.toml``       99.6% (1,580    99.1% (680 of     29 of 30    20 of 20   22
                          of 1,586)       686)
``rake_slice_l2.toml``    99.6% (1,580    99.1% (680 of     29 of 30    20 of 20   21
                          of 1,586)       686)
``rake_slice_l8.toml``    99.1% (1,613    98.6% (696 of     28 of 30    20 of 20   8, 24
                          of 1,627)       706)
========================  ==============  ================  ==========  =========  ===========

Every survivor is the one of earlier draws: the combine buffer's write enable stuck at 1 (22, 21
and 24) and the eight-lane survivor 8. Mutant 30 of each draw holds the receiver's new
``hold_valid`` output high, and packet_phases catches it.

Run 54 signed the eight-lane derivative off with the sample stream to the east pair and the
new full_load: 99.1% of lines (1,628 of 1,642), 98.6% of branches (700 of 710), 29 of 30
mutants with survivor 24 alone, and 20 of 20 in control logic.

Weaknesses
~~~~~~~~~~

- The five runs are outside the twelve, so no mutant run sees them. The fetch rule acts in
  every run whose setups wait for the first round, but at four and two lanes none of the twelve
  sets user 0 up for it, so no mutant run there sees a pass-0 setup that the rule saves.
- The model applies every setup that waits for a first round before pass 0 reads, whatever the
  receiver holds. That the receiver holds only the next header after the order of
  first_round_smp_later is timed on the RTL alone.

Open items
----------

- Report order (fixed). A one-beat packet (a refused packet or a status query) that
  followed a finger query or a late packet within a cycle was reported before it: the
  packet receiver raised the second packet's event as soon as it had handed the first to
  the context unit. The receiver now waits until the context unit holds no packet, and the
  run ``report_order`` passes. Survivor 10 above rested on this fault, so it can no longer
  be caught at the ports at all.
- Sample bank assertion. A stream with blocks much shorter than 1,024 samples during a
  round makes a lane read a word whose write is pending, and the sample bank's assertion
  fires. The samples read are those of a block that no longer exists, so no result is
  wrong, but a testbench must not send such a stream without timing it as the overrun run
  does.
- Stall bounds against a claim. The model lets a node set 9 block with node set 9 users behind
  it take 1 to 3.3 cycles a beat and keeps 100 cycles of margin at a claim. When the half is
  next claimed 780 cycles after the block's last pass starts, it therefore cannot call a stall
  that ends between about 10 and 490 cycles after the latest readiness. Neither the 140-cycle
  bound nor a stall just past it can be a run, and stall_drain stalls user 126 instead. In
  scratch runs of stall_mid_packet with user 21 of node set 9 and user 20's block stalled from
  its readiness, user 22 kept its block for stalls of up to 144 cycles and lost it from 148
  cycles on. The bound holds with about 5 cycles to spare.
- Stream rate at node set 9. An unstalled node set 9 block with node set 9 users behind it
  takes 376 cycles in the RTL (3.9 cycles a beat), and its last beat comes up to 50 cycles
  after the model's latest estimate. The 100-cycle margin has absorbed the difference so far.
  With the model's rate raised to 4.0 cycles a beat, the model can no longer decide the claims
  of sym_stall and stall_drain (a claim against a block's end within the margin), so the rate
  stays at 3.3 and the gap stands.
- The four-state reset check and the scan check run outside the sign-off command. The
  scan check judges shifting only (no capture cycle), with an ideal clock tree inside each
  domain and one clock-to-output a cell, so skew within a domain, wire delays and the
  latch and its launching flop on different tree leaves are left to static timing in the
  scan_shift mode. A latch and its launching flop behind different clock gates of one clock
  would fail the floorplan check's lockup rule although the design would work.
- Fast grade's cases. The model transfers the sample stream one ``smp_clk`` edge ahead of
  the RTL, which its windows absorb. Between the grades that edge moves the RTL's passes by a
  cycle against the model, so events placed from the model's rounds (stall_drain's stall,
  for one) land about a cycle apart at the two grades. Only the events that must hit an exact
  cycle are counted from the RTL's round request, and that prediction holds only for rounds
  that no reset disturbs.
