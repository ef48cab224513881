Design review
=============

Each row is a fault found by reading the plan against the requirements, shown with a concrete
case, with the change made and the test or run that covers it. Rows DR-13 to DR-17 come from a
second reading of the plan; where the design already handled a case, the row says so and names
the run that shows it. Rows DR-18 to DR-22 are the review of the ECO 1 change request (release
1.1), the second table the review of its specification change, and the last table the review
of the release 1.2 power request.

The bench runs are those of the top-level testbench (``+test=NAME``) on the main line, whose
RTL now carries release 1.1's function. The twelve runs of the sign-off command's bench check
are also its gate-level and mutant runs, and ``make ci`` runs that check, the mutants and every
unit testbench. Release 1.1 itself was signed off as an ECO on release 1.0's layout at commit
d411b29 (run 12). The rows about that layout and its configuration (DR-21 and DR-22) stand on
runs 11 and 12.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A finger packet for finger 6 of user 17 lands 100 cycles after the lane read the entry.
       The write-back of the old copy at about +270 loses the new delay and valid bit without
       a report.
     - serious
     - Every context write goes through the context unit. A packet names the cell block in
       which it takes effect and is applied in its entry's window, after the write-back and
       before the next read.
     - bench run ``packet_phases``: finger packets at every phase of a user's slot, checked
       by the following blocks and by finger queries.
   * - DR-2
     - A user setup lands between user 40's two passes, so the passes use different seeds; one
       landing before the write-back is overwritten by the old call's state.
     - serious
     - User setups name the block that their state refers to and are applied at the user's
       slot boundary, before the first pass reads the context.
     - bench run ``packet_phases``: setups between passes and inside the write-back window.
   * - DR-3
     - A 1 us sample reset shifts a counted time base by about 4 chips; a one-sided FIFO
       reset reads stale entries; after a core reset stale users stream as valid.
     - serious
     - The time base follows the block and frame markers. Either reset clears both FIFO
       sides. A core reset sweeps every context valid bit with ``pkt_tready`` low.
     - bench runs ``reset_core`` and ``reset_smp``: each reset alone in mid-traffic, an access
       in the first cycle after release, output checked against the model after realignment.
   * - DR-4
     - At eight lanes 256 users overflow a 128-entry user context; at two lanes a packet for
       user 100 aliases into user 36's fingers.
     - serious
     - The user context has 32 x LANES entries; a packet for a user at or above that is
       dropped and reported.
     - bench run ``bad_packets``; elaboration and lint at LANES = 2 and 8.
   * - DR-5
     - The decoder holds ``sym_tready`` low for 300 cycles at eight lanes; the user after next
       overwrites the half while it drains and 48 symbols are lost silently.
     - serious
     - A block that has not left when its half is claimed is dropped whole, flagged and
       counted; the specification states the longest stall that loses nothing.
     - bench run ``sym_stall``: stalls of 280 and 800 cycles.
   * - DR-6
     - Synchronous-only resets take two to three cycles to reach the ports, so ``pkt_tready``
       stays high in mid-packet while the reset is asserted.
     - minor
     - The synchronizers assert asynchronously and close their ports at once; the receiver
       discards beats up to the next ``tlast`` after reset.
     - bench run ``reset_core`` with the bench's port-rule checks in every run.
   * - DR-7
     - Pilot-aided estimation needs the block's place in the frame and the slot format, which
       did not fit the 64-bit user context.
     - minor
     - The user context keeps an 8-bit block index and the finger context the slot format.
     - bench run ``delay_window``: a user across its frame end (block 149 to 0).
   * - DR-8
     - A soft-handover leg up to 255 chips off the grid plus a 10 km round trip and multipath
       can exceed the delays that the buffer covers.
     - minor
     - The specification states the delay window, 0 to 511.75 chips.
     - bench run ``delay_window``: fingers at delays 0 and 2,047 quarter chips.
   * - DR-9
     - A 259-cycle pass puts two values on a lane's output in one cycle.
     - minor
     - Passes follow each other every 260 cycles exactly.
     - ``FIGURE block_cycles`` of the ``workload`` run, and the lane's assertion that output
       slots never collide.
   * - DR-10
     - Read per interface, the requirement gives ``pkt_tready`` 0.42 ns, and the plan gave it
       0.38 ns.
     - minor
     - ``pkt_tready`` is constrained at 0.42 ns, which passes under either reading.
     - the sign-off ``sdc`` check in func mode.
   * - DR-11
     - A 28 um channel holds the window registers, select multiplexers and hold buffers at
       about 70% density, with 1,024 macro pins ending in it.
     - minor
     - The channel is about 40 um wide.
     - ``scripts/channel_density.py`` on the routed layout: the cells cover 36.2% and 33.2%
       of the two channels (sign-off run 05), and global routing had one track over
       capacity on one gcell edge (run 02).
   * - DR-12
     - The latency table assumed that every node drains the whole tree.
     - note
     - The specification gives each node's exit cycle from the model's schedule. In the tree
       order used, every selectable node leaves within ten cycles of the last chip.
     - the project's latency check over every node set (``model/schedule.py``).
   * - DR-13
     - After a sample reset alone the users' contexts keep the code state and block index of
       a block that is never processed, while the core resumes at a frame start. Every user
       then descrambles with the wrong part of its long code, valid and unreported, for good.
     - serious
     - Once the sample reset is released and the running pass written back, the context unit
       clears every finger and user entry (256 cycles) and sends a sample reset report. A
       partly combined block is discarded as before, and packets held through the sweep are
       judged at the next round.
     - bench run ``reset_smp``: a finger query after the sweep reads zero, the report
       arrives, and all users are set up again; the run fails on the RTL before the change
       (report mismatch). Context unit bench: sweep, report and a setup held through it.
   * - DR-14
     - A user setup for block 40 accepted after block 40's round has read the entry, once that
       round has ended, waited a whole frame for block 40 again and held the context unit
       meanwhile; the rule for telling late from early across the frame wrap was not stated.
     - serious
     - A packet is judged against the latest round's block ``n`` by ``d = (B - n) mod 150``:
       late at ``d = 0`` once the entry is read, and at ``d`` of 75 or more; waiting at ``d``
       of 2 to 74. The specification states the rule and the packets that can be held.
     - bench run ``bad_packets``: setups for the ended round's block and for blocks 75 and
       80 ahead are late, with the late count; the run times out on the RTL before the
       change. Context unit bench: the same at ``d`` of 0 and 75, and a query held at 74.

   * - DR-15
     - A node set 9 block is stalled after 50 of its 98 beats until the user two places on
       claims its half. Stopping would leave the decoder a packet without ``tlast``, going on
       would send the claimer's partial sums, and ``sym_tvalid`` may not be withdrawn.
     - serious
     - Already handled by the fix of DR-5: a block being sent, from the cycle its header is
       presented, keeps its half until ``tlast`` is taken, and the claiming user's block is
       dropped whole, counted and flagged.
     - bench run ``stall_mid_packet``: stalls after 50 beats and at a presented header, each
       past the claim; both blocks end with ``tlast`` on beat 98, the claimers send nothing,
       and the next headers carry the drop. The stream checker's hold rule on ``sym_`` and
       ``rpt_`` fails when a plusarg changes a stalled beat.
   * - DR-16
     - A chain passing from the earlier clock tree to the later one races: a sample flop's new
       bit reaches a core flop that captures later and overwrites its old bit. Hold repair
       covers only the modelled skew, and a zero-delay shift simulation shows nothing.
     - serious
     - Already handled: the smp_clk flops come first in every chain, so a chain changes clock
       at most once, and there a DLLx1 latch, open while the launching flop's clock is low,
       holds the bit for half a period. Whichever tree comes later, the junction is safe for
       skews up to about half the shift period.
     - ``scripts/check_floorplan.py`` on the routed layout: every clock change has such a
       latch clocked from the launching flop's clock, and none stands elsewhere (five
       mutations fail). ``scripts/check_scan.sh`` with flop and latch clock-to-output in the
       models: every chain shifts with smp_clk 3 ns and 4 ns before or after core_clk, and
       with the latch bypassed the chain breaks once smp_clk leads by 80 ps.
   * - DR-17
     - A node set 9 block stalled for the next user's whole first pass drains during its
       second pass, which needs 291 accesses of the single-port combine buffer in 260 cycles.
       Whichever side loses, sums or symbols go missing.
     - serious
     - Already handled: the passes take the port first and the streamer reads only in free
       cycles, so no sum is ever lost. The specification derives the lossless stall from
       those free cycles (140 cycles from readiness, 360 behind a light user) and now states
       the priority.
     - bench run ``stall_drain``: a node set 9 block drains for 365 and 286 cycles against
       the next node set 9 user's passes, whose symbols all match the model. The bound of
       140 cycles was met with about 5 cycles to spare in runs that are not kept, since the
       model cannot decide a stall so close to the claim.
   * - DR-18
     - A plain query reports 12 refused packets, a clearing query 15, and the next plain query
       2, so a reader of totals since reset sees a wrap or a reset. The soft-symbol header's
       drop count falls from 7 to 0 with the drop flag set.
     - serious
     - The existing counters, the plain status query and the soft-symbol header stay as
       released. Four separate interval counters are reported, and only an interval query
       restarts them.
     - bench run ``bad_packets``: status and interval reports after 21 refusals (21 and 21)
       and after 9 more (30 and 9), and a status report of the totals (302 refused, 255
       late) after the saturated interval. ``overrun`` and ``sym_stall``: interval reports
       beside status reports of the same events. All three are among the twelve runs.
   * - DR-19
     - Header bits 40:0 are ignored by every type, so a searcher could send a plain status
       query with bit 40 set and clear the counters without meaning to.
     - serious
     - The interval query is a new type 5, which release 1.0 refuses with reason 1.
     - bench run ``bad_packets``: type 5 with two and three beats refused with reason 4, type
       6 refused with reason 1; ``smoke``: type 5 answered, type 6 refused. The packet
       receiver's testbench in ``make units``: type 5 and 6 at LANES 2, 4 and 8.
   * - DR-20
     - The bench has twelve runs, the sign-off command's limit, and extra runs do not count
       at a release, so new runs would leave the interval logic untested there and a
       stuck-at mutant surviving.
     - serious
     - The new cases are folded into smoke, bad_packets, sym_stall, overrun, reset_core and
       report_order. No run was merged.
     - the mutants check in ``make ci``. On the main line's RTL the default draw of run 13
       caught 28 of 30 and 20 of 20, with survivors 22 and 23, both listed in the
       verification guide (Mutants of release 1.1's RTL). Release 1.1's ECO configuration
       caught 29 of 30 and 20 of 20.
   * - DR-21
     - Fill and decap fill every gap of the routed database, so any new cell displaces
       start cells, and refilling the whole core renames every fill cell.
     - serious
     - Only the fill under each new cell's box is removed, and only the gaps left are
       filled, with new names. A trial with one buffer over one decap cell showed that the
       frozen check's placement item does not count fill, while its base-layers item does.
     - the frozen check of the ECO configuration: placement 0 changes, cells moved and
       removed 0 (run 11, and again in release run 12). The main line no longer builds the
       ECO layout, so no later run covers it.
   * - DR-22
     - A configuration must include the locked limits of its own name, and only
       rake_slice's were locked, so the ECO's lock check would fail on its first landing.
     - serious
     - The lock carries ``rake_slice_eco1.limits.toml`` with the same limits.
     - the lock check of the ECO configuration in runs 11 and 12. The main line has no ECO
       configuration, and its own lock check runs in ``make ci``.

Review of the ECO 1 specification change
----------------------------------------

The change to the slice specification (Status counters) and the interface specification
(Packets, Reports, Where requests meet) was reviewed against the requirements together with
the RTL change, independently of their writing. The cycle rules were found true of the RTL.
The unit testbenches named below run in ``make units``. The findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC-1
     - The specification compared a status report and an interval report formed in one
       cycle, which cannot happen because the sender takes one event a cycle. With an
       overrun in 15 and a drop in 16, an interval report formed in 16 holds neither and a
       status report formed in 17 holds both.
     - minor
     - The specification states that a status report just behind an interval report can be
       one higher per kind than the sum of the interval reports, and that the refused and
       late counts agree exactly.
     - the report sender's testbench: a status report between two interval reports.
   * - EC-2
     - Two rows of the interface table gave a looser boundary than the two-cycle rule: with
       reports formed in 16 and 17, an overrun in 15 lands in the second report.
     - minor
     - The rows give the rule of the overrun and drop row, and both documents restart the
       counters at the end of the forming cycle.
     - the report sender's testbench: pulses in ``S - 2``, ``S - 1``, ``S`` and ``S + 1``
       and reports formed back to back.
   * - EC-3
     - A core reset after the first beat of a report left the searcher holding a beat
       without ``tlast``, which the interface did not cover.
     - minor
     - The interface and the slice specification state that a report in transfer is cut
       after its transferred beats, so the searcher discards a partial report when it
       resets the core.
     - bench run ``reset_core``: a status report cut by the core reset after its first beat,
       with the reports queued behind it lost. The cut report is optional in the case,
       because the testbench drops a cut packet and expects it again, so a sender that
       presented nothing until the reset would also pass. A cut while ``rpt_tready`` is high
       is not covered (verification guide, Resets meeting reports).
   * - EC-4
     - "No event is lost or counted twice" ignored saturation and the core reset.
     - note
     - The specification adds both limits.
     - bench run ``bad_packets`` (263 late packets read as 255) and the report sender's
       testbench (all four counts saturated and restarted).
   * - EC-5
     - The RTL patch had no model or bench change, and the release's bad_packets failed on
       the patched RTL.
     - serious (for the ECO's sign-off)
     - The bench change adds the model's interval query and the new cases, written from the
       specification independently of the RTL. The main line carries it in its model and
       cases.
     - the twelve runs in the sign-off command's bench check (``make ci``). At release 1.1,
       the same runs of the patched copy in the ECO configuration (run 12).
   * - EC-6
     - The patched copy lost the hand-written smoke case and report_order, which is written
       only when named, and smoke expected type 5 to be refused.
     - serious (for the ECO's sign-off)
     - Every case folder is kept, the generator writes report_order by default, and smoke's
       type 5 is an interval query.
     - the main line's smoke and report_order in the sign-off command's bench check
       (``make ci``).
   * - EC-7
     - The interval boundary was given in internal cycles only, with no tie to the ports.
     - note
     - The specification states that the first beat is presented two cycles after the
       forming cycle when ``rpt_`` is idle, and that the boundary is checked in the report
       sender's testbench.
     - the report sender's testbench.
   * - EC-8
     - The new rows strung clauses together against the team's style, and the specification
       said that every total feeds the soft-symbol header, where only the drop count does.
     - note
     - Reworded.
     - none needed.

Release 1.2 power request
-------------------------

Release 1.2 is to cut the cells' power by 15%. These rows are the review of that request.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-23
     - Each SRAM model charges 1.345 pJ on either edge of every clock pin, and the sign-off
       command adds its fixed macro figures on top. The 18 SRAM clock pins draw about 51 mW,
       so the cells account for only about half of release 1.1's 137.0 mW. Clock gates on the
       clocks of the five context RAMs would meet a 10% cut of the whole figure with no cell
       drawing less.
     - serious
     - The target applies to the cells alone, as a locked goal on
       ``power_mw - macro_power_mw`` set from release 1.1's measured figure. A change at an
       SRAM's clock or pins earns nothing toward it. The breakdown by unit lists the macros
       apart.
     - the goals check of release run 17 (``cell_power_mw`` 38.61), and the baseline's
       breakdown by unit (run 13).
   * - DR-24
     - The lock now carries release 1.1's testbench, which neither release commit holds in
       ``tb/``, so ``make signoff SIGNOFF_FLAGS=--release`` at commit 8f32592 or d411b29 fails
       its lock check in this workspace.
     - serious
     - The earlier releases are not signed off again. The README gives each release's commit
       and rebuild command, and their sign-off stands on runs 10 and 12.
     - no new run. Runs 10 (release 1.0) and 12 (release 1.1) stand.
   * - DR-25
     - Storage written one entry a cycle needs a read select of about 6,000 two-input
       selects, 600 to 800 um2 since the library has no multiplexer cell. That is more than
       the one point of utilization (520 um2) left at 56.0% placed. An outline at 50% for the
       new content would be about 57,600 um2, above the die goal, and any new outline moves
       the bump points.
     - serious
     - The die stays within the locked goal of 56,100 um2 at 1.4:1. If the content no longer
       fits, the plan derives the new outline and utilization range, the static drop's feed
       points are written again by their script, and the integration notes tell the top. Each
       change's area is stated in the implementation plan, Power.
     - the floorplan check and the die goal (``die_area_um2``) in release run 17: the outline
       stays, at 54.5% placed.
   * - DR-26
     - The power goal stood in the project's own sign-off configuration, where it could be
       changed with every check still passing.
     - serious
     - The goal is among the locked limits.
     - the lock check in ``make ci``.
   * - DR-27
     - The whole workload run spends 23.7% of its time in setup before the first round,
       against about 6% idle in the field, so a saving made only while idle counts about four
       times its weight.
     - serious
     - The locked power window starts at the first round (cycle 36,479, 34,400 ns), and
       release 1.1's reference figure is taken on the same window.
     - the baseline record (run 13) and the goals check of release run 17.

Three smaller points stand as instructions for the change. ``make ci`` keeps running every
unit testbench. A mutant that survives needs a better case in one of the twelve runs, because
the unit testbenches are not among the runs that judge mutants. The delay lines' read is taken
a cycle ahead, since the tree's level 4 paths have only about 35 ps of slack, and latches are
not used, since the library has no scan latch.

Review of the release 1.2 power change
--------------------------------------

The change (the implementation plan, Power, and the RTL of the clock gates) was read against
the requirements and the slice specification by a reviewer who had no part in it. The
reviewer worked the delay lines' timing by hand and in simulation, ran the changed RTL beside
release 1.1's in lockstep through every bench case (no output differed in any cycle), and laid
out the change with the release scripts. No functional fault was found. The findings and what
followed:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - The first layout of the gates needed about twice the hold buffers of release 1.1
       (14,421 against 6,481), most on the scan inputs of gated flops whose chain neighbours
       sat on other branches of the tree. The plan's cost said nothing of hold.
     - minor
     - The scan stitch keeps each gate's flops together, so a chain crosses between a gate's
       branch and the rest only at the gate's first and last flop. The plan states the hold
       cost.
     - run 14 (before) and runs 15 and 16: 6,287 hold buffers, 4.1% of cell area, with the
       hold-buffer rule of the own cell check.
   * - PR-2
     - Two terms of the gates' enables are never active in any run: the operation queue's
       room guard and the beat queue's full guard. Removing either leaves all fourteen runs
       cycle for cycle the same, since the queues never hold more than 5 entries.
     - minor
     - The guards stay, since they keep a full queue from being overwritten if the
       schedule changes. A mutant that removes one survives, with this reason, in the
       verification guide.
     - none at the ports; the combiner's testbench at 2, 4 and 8 lanes reaches 5 entries at
       most.
   * - PR-3
     - The plan's estimate of 36 mW was optimistic: the reviewer's layout read 38.42 mW. The
       clock tree saved 1.5 mW, not 3, and the new gates (0.28 mW) and hold buffers were not
       in the estimate. About 3,000 gated flops are open more than a quarter of the cycles.
     - note
     - The plan gives the measured figures beside the estimates and says which gates are
       open more often.
     - the goals check of runs 15 and 16 and of release run 17 (``cell_power_mw``).
   * - PR-4
     - The plan's text differed from the RTL in four places: the combiner's enables are
       longer than one or two gates, the removed selects were 5,047 and not 3,824, the gates
       are not on the chains, and level 3's adders drive three group heads.
     - note
     - Reworded, with level 3's 21 ps stated.
     - the implementation plan, Power; setup slack in release run 17 (+23.4 ps).
   * - PR-5
     - A one-cycle pulse on ``test_mode`` in the middle of the workload now corrupts symbols
       86 cycles later, where release 1.1 failed 58,000 cycles later, since every gate opens
       while it is high.
     - note
     - ``test_mode`` is static in functional use (interface specification). The slice
       specification now states that a core reset must follow a change of ``test_mode``.
     - none needed.

Release 1.3 speed grade request
-------------------------------

Release 1.3 is to sign the same layout off at 1.2288 GHz beside 1.06 GHz. These rows are the
review of that request.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-28
     - Every bench run gets ``+period_ns`` from the design file's first clock, so a fast
       configuration on the same design file would only repeat the 1.06 GHz runs, and its
       power and static drop would come from 1.06 GHz activity. The cases time events in core
       cycles while the samples pace the rounds: at 0.8138 ns the first round starts at cycle
       42,250, not 36,479, and ``sym_stall``'s stall lifts before the first header, so its
       expected drop never comes.
     - serious
     - The fast configuration has its own design file at 0.8138 ns. The model takes the core
       period as a parameter and writes a second set of the twelve cases, which the locked
       testbench runs with ``+cases=DIR``. The fast set's workload joins the lock after the
       release.
     - the fast configuration's bench, coverage and mutant checks in ``make ci``, which also
       checks that both case sets are what the model writes; its power and drop checks in
       the release run.
   * - DR-29
     - The release bars allow nothing open, so with the fast grade's items pending a single
       ``make signoff SIGNOFF_FLAGS=--release`` would end SIGNOFF FAIL and might stop before
       ``rake_slice`` is judged. Release 1.2's worst path at 0.8138 ns was about -102 ps, so
       the fallback was likely.
     - serious
     - ``make signoff`` runs both configurations one after the other, whatever the first
       verdict. In the fallback ``SIGNOFF_FAST_FLAGS`` runs ``rake_slice_1228`` without
       ``--release``, and it must end SIGNOFF OPEN.
     - the release run.
   * - DR-30
     - The outline is frozen and the floorplan check stops at 57% placed, so about 1,300 um2
       is left over release 1.2's 54.5%. Faster adders and upsizing of 1,400 um2 would stay far
       under the power cap and still fail CI.
     - minor
     - The implementation plan costs each fix in placed area against that budget, and the
       check's range stays as derived.
     - the floorplan check in ``make ci`` and in the release run.
   * - DR-31
     - The draft took release 1.0's worst paths as the baseline, but release 1.2 rebuilt the
       tree's levels 3 to 6 behind clock gates, so the level 3 to level 4 class and its skew
       describe a tree that no longer exists.
     - minor
     - The baseline is release 1.2's layout timed at 0.8138 ns, and release 1.0's classes
       are hints.
     - the baseline record (run 18), on the routed DEF of release run 17.
   * - DR-32
     - The scan ports in the functional mode take half a period (470 ps) in the project's
       configuration, while the draft held every port budget in picoseconds. At 0.8138 ns,
       470 ps leaves ``scan_out[3]`` at about -86 ps, and half a period at about -23 ps.
     - minor
     - The scan ports take half a period at each grade (407 ps at 0.8138 ns), in the fast
       configuration with its reason, and in the fast grade's SDC, which
       ``scripts/speed_grade.py`` writes. The top's four interfaces keep their picosecond
       budgets.
     - the fast configuration's timing check.

Release 1.3 changes no RTL: the fast grade is met by synthesis against its constraints, a
delay on the sample clock's tree and a third pass of the repair round (the implementation
plan, Release 1.3). No register, port stage or adder of a unit changed, so no design review
of the microarchitecture was run.

Release 1.4 and ECO 2 request
-----------------------------

Release 1.4 is to put spare cells into release 1.3's layout, and ECO 2 is to use them for a
change of function in the metal and via layers alone. These rows are the review of that
request. A first plan, which would have moved the block into a die 15% smaller, was dropped
before it reached the project: release 1.3's cells and macros would start at 59.2% of the
smaller core, against the requirements' starting utilization of 50%.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-34
     - A detector on the path from the beat queue to ``sym_tdata`` would also see header beats.
       A node set 0 user (N = 1) in the round of cell block 128 has header bits 47:32 equal to
       0x8000, so bit 32 would be set and the header would say N = 17, and a drop count of
       32,768 would leave as 32,769. The workload has 23 node set 0 headers.
     - serious
     - The change sits on the symbol arm of the queue entries' select,
       ``commit ? header : fix(read_word)``, in the RTL patch and in the layout. ``read_word``,
       which also feeds the write-back, is unchanged.
     - ``overrun`` in ECO 2's cases of both grades sends that header (beat 18) and keeps a
       -32,768 in the combine buffer for a second pass (beat 17); a patch that also maps
       headers, and one that maps ``read_word``, each fail it (verification guide, ECO 2).
   * - DR-35
     - With two-input gates alone a 16-bit compare takes 15 gates, about 64 for the four
       values and 12 clusters, and few tiles lie near the ``sym_`` logic. A NAND2x1 driving
       55 um of wire at SS takes about 72 ps.
     - serious
     - Each cluster holds wide gates (AND4, OR4, OR5, NAND3, NOR3) beside the two-input ones,
       and tiles within 40 um of a stream interface's port registers get a second cluster
       (implementation plan, Release 1.4). Because the flops give QN only, the detector is
       built from the inverted bits: nine or ten gates a value, 38 in all.
     - the ECO record and the slack of every path through a spare gate at 813.8 ps (run 27).
   * - DR-36
     - A spare flop with its clock pin tied is an unclocked register pin in the constraint
       check, in both modes at both grades.
     - serious
     - Each spare flop's clock joins ``core_clk`` before the clock tree is built, with D tied
       low; the flops stay out of the chains. Had a check refused them, they would have been
       dropped.
     - the constraint, equivalence and RTL checks on the trial layout (run 25): every register
       clocked in both modes, both equivalence checks pass with the spare flops; then release
       1.4's sign-off.
   * - DR-37
     - A configuration must include the locked limits file of its own name, and the lock held
       only ``rake_slice`` and ``rake_slice_1228``.
     - medium
     - The lock adds ``rake_slice_eco2.limits.toml`` and ``rake_slice_eco2_1228.limits.toml``,
       equal to their grade's limits.
     - the lock check in ``make ci``.
   * - DR-38
     - With the RTL patch at ``sym_tdata``'s input and the gates between ``read_word`` and the
       queue, bit 0 of each value in all four entries would differ in next state whenever
       ``read_word`` holds 0x8000, and both equivalence checks would fail.
     - medium
     - One place is fixed before the patch is written: the RTL patch and the ECO change the
       same register boundary, the D pins of the queue entries. The ECO script checks that
       each gate it rewires reaches those D pins and nothing else.
     - the equivalence checks of both ECO configurations (run 27).

Release 1.6 two-lane derivative request
---------------------------------------

Release 1.6 is to build the slice at ``LANES = 2`` for a small-cell SoC, as a hard block of its
own under the level name ``rake_slice_l2``, while the four-lane block and its releases 1.4 and
1.5 stay as released. These rows are the review of that request's plan (implementation plan,
Release 1.6). The lesser points were taken into the plan: the die is near 32,000 um2 with the
four-lane core margins, the two sample buffers can only stand side by side, the views keep the
cell name ``rake_slice``, and the stall cases need stalls longer than the four-lane's 600
cycles, since a stalled block's half is next claimed 1,300 cycles after its last pass starts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-39
     - The locked testbench instantiates ``rake_slice`` with no parameter, so with ``LANES = 4``
       as the RTL's default every derivative run would elaborate four lanes against cases
       written for two. ``bad_packets`` would see user 64 accepted, and the workload's headers
       would come every 520 cycles, so the bench would print ``FIGURE block_cycles 130``
       without measuring the derivative. Rolling ECO 2's patch into ``rtl/`` would change
       release 1.4's netlist; leaving it out would fail ECO 2's cases.
     - serious
     - The derivative's sources are a copy of ``rtl/`` with ECO 2's patch applied and ``LANES``
       at 2, written by ``make l2_src`` and read alike by the bench, synthesis and the
       equivalence check through the derivative's design file. ``scripts/check_derivative.py``
       requires two lanes and the eight memories in the elaborated design and in the
       synthesized netlist.
     - ``make l2_design_check`` (fails on the four-lane sources and netlist); the derivative's
       bench with ``bad_packets`` refusing user 64 and ``FIGURE block_cycles`` over 256 passes.
   * - DR-40
     - A fakeregfile_64x64 for the user context has two clocks, separate read and write
       addresses and a 64-bit write mask in its LEF and Liberty; only the kit's Verilog model is
       single-port, so a wrapper to that model would not link to the cell's views. It saves
       127 um2.
     - serious
     - The user context stays one fakeram7_128x64, whose lower half holds users 0 to 63 with the
       existing RTL.
     - the derivative's memory list in its floorplan check and in ``make l2_design_check``.
   * - DR-41
     - The four-lane floorplan script requires one match for each of its 14 macros by path and
       stops at ``g_copy[1]`` and lanes 2 and 3, and its pin table belongs to a die about 63 um
       wider and 45 um taller. Changing those files for the derivative could move a release
       1.4 macro by a site, and ECO 2's frozen check, which compares with the rebuilt release
       1.4 layout, would still pass.
     - serious
     - The derivative has its own layout settings, macro script and pin table, derived by the
       four-lane side, layer and pitch rules. ``scripts/check_released.py`` compares the
       rebuilt release 1.4 routed DEF and ECO 2's with the digests that release runs 26 and 28
       recorded.
     - ``make check_released`` on a clean rebuild (run 31), ``make check_released_fault``
       (fails on an instance moved by one site); the derivative's floorplan check.

Release 1.7 derivative name request
-----------------------------------

Release 1.7 is to hand the derivative off under the cell name ``rake_slice_l2``, signed off
under that name, with both blocks' views read together as an integrator would, while the
derivative's RTL stays frozen and the four-lane block's releases and views stay as they are.
These rows are the review of that request's plan (implementation plan, Release 1.7). The
lesser points were taken into the plan: the four-lane notes gave 12 shift ports without a flat
path on release 1.3 where the release 1.5 check gives ten; a renamed GDS keeps the kit's cell
and memory names; and release 1.6's masked digest is taken once from a build of its commit and
committed, so that the release run builds one derivative layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-42
     - Linking stops at the first library that defines a cell and gives no error for a second.
       With the derivative's functional views renamed and its scan shift views still naming
       ``rake_slice``, one session a corner that reads both blocks' views links and passes. The
       four-lane block has three timing views a corner under one cell name, so a session that
       reads all of them either fails on correct views or never reads the shift views.
     - serious
     - The library check counts the definitions in the files (LEF macros, each Liberty
       library's cells, netlist modules, SPEF designs, GDS structures), then links one session
       for each mode and corner with the same mode of both blocks.
     - ``make library_check`` and ``make library_check_faults``: a planted fault for each kind
       of view, and release 1.6's derivative views beside the four-lane block's, each failing
       (run 40); the check passing on release 1.7's views (runs 42 and 43).
   * - DR-43
     - Release 1.6's derivative GDS defines 26 ``VIA_*`` structures generated by the grid and
       the router, which the four-lane GDS may share by name, so a rule that a block's own
       structures share no name fails on correct files. Both files only reference the
       memories, so comparing their content compares nothing, and KLayout adds a second file's
       cell to an existing one of the same name by default, which hides a conflict.
     - serious
     - A structure that both files define must have the same geometry; a referenced memory
       must be one that the LEFs name; the top cells must differ; a merge of both under one top
       must rename nothing.
     - the GDS part of ``make library_check``, failing once on a planted via conflict. On
       release 1.6's views it found a real one, ``VIA_VIA56_1_2_66_58``, and the derivative's
       own vias now carry its name (runs 40 and 42).
   * - DR-44
     - The latency check builds its probe from the derivative's sources and the locked
       testbench, which instantiates ``rake_slice``; the reset and scan shift benches and the
       structure check name ``rake_slice`` too. After the rename the 290-cycle latency check
       could not run and CI's structure check would fail, while the netlist writer's default
       name would keep the scan check green without seeing the new name.
     - serious
     - Every bench that the derivative's checks build is a copy that differs from its source in
       the top's name alone, and a check says so. Every script that names the top takes it from
       the design file or from a make variable whose default is the four-lane block's.
     - ``make signoff_l2`` with every own check; the copy check failing once on a copy with
       another change (``make l2_bench_copies_fault``; runs 42 and 43).
   * - DR-45
     - The top's name is written in files that both blocks use (the flow's make rules, the
       synthesis script and settings, the constraint check, the hand-off scripts), so the
       rename changes the four-lane flow, and only the routed DEFs of releases 1.4 and 1.5 are
       compared with digests. No digest of release 1.6's layout exists, and a plain digest
       differs in the DEF's design line anyway.
     - serious
     - A digest of release 1.6's routed DEF and GDS with the design name masked, from a build
       of its commit, is committed, and release 1.7's layout is compared with it under the
       mask. The four-lane hand-off views are compared with release 1.5's by digest, its GDS by
       content. The derivative's routed layout joins the digest table after the release.
     - ``make check_released_l2`` and ``make check_released_views`` in the release run, each
       with its fault target (runs 39, 42 and 43).
   * - DR-46
     - The views are written by the router's own timer and the flat session runs OpenROAD.
       Fixing the missing scan shift paths by moving the flat session to the views' timer, or
       by changing the case analysis on ``test_mode``, would compare the views with themselves
       or time another mode. The check still accepts any port without a flat path, so a
       regression would pass.
     - medium
     - The flat session stays OpenROAD with the block's scan shift SDC unchanged, must clock as
       many register pins in scan shift as in the functional mode, and fails on a port that the
       views time and the flat session does not.
     - the hand-off check of both blocks (``make l2_handoff``, ``make eco2_handoff``), failing
       once on a planted fault (``make l2_handoff_shift_fault``; runs 41 and 43).

Withdrawn release 1.8 plan: area recovery
-----------------------------------------

A first plan for release 1.8 would have shrunk the four-lane block into a compact revision at
60% starting utilization, in a die of at most 46,800 um2, under the cell name ``rake_slice``.
Its review found the first fault below, which ends the plan, so the plan was withdrawn before
any request was filed and the eight-lane derivative took its place. DR-49 and DR-50 carry over
to the eight-lane derivative's placement and to its library and copy checks, and DR-51 to the
sign-off of every released block.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-47
     - The requirements fix the outline at 50% starting utilization, and release 1.4's netlist
       already starts at about 50.6% on today's core. A die of 46,800 um2 holds 22,570 um2 at
       50%, about 3,800 um2 less than the netlist. The review of the release 1.4 request
       refused a smaller die for the same netlist on the same ground.
     - serious
     - The plan is withdrawn. Area can come back only through the netlist, within the 50%
       rule.
     - none, since no request was filed.
   * - DR-48
     - At 1.4:1 and 46,800 um2 the core is 665 rows (179.55 um) high. Two stacked 84 um sample
       buffers with their 2 um keep-outs leave 27 rows (7.3 um) for the ingress band, against 77
       today, and side by side the two column pairs take 213 of the core's 251 um.
     - serious
     - The plan is withdrawn. The eight-lane floorplan takes its column pairs' height from the
       stacked buffers and the four-lane band (193.05 um).
     - none, since no request was filed.
   * - DR-49
     - The east-edge combine buffer fixes the unused corners, so about 70% of the removed core
       would come out of the lanes' region. Its density would rise from about 44% to 61%,
       where release 1.3 had 3 tracks of overflow.
     - serious
     - The plan is withdrawn. The eight-lane floorplan, whose lanes converge on a central
       strip, is judged region by region at placement and global route, before detailed
       routing.
     - runs 45 and 46: cell density near 40% in the lanes and 36% in the central strip, mean
       routing use under 67% in every region; the flow's global route overflows by 134 tracks
       in the band, where the sample words cross the die, and stays open.
   * - DR-50
     - A second cell named ``rake_slice`` with another outline, pins and timing would be taken
       by whichever view a reader loads first, and a build under that name would overwrite
       release 1.4's routed database, which ECO 2's scripts read.
     - serious
     - Every derivative carries its own cell name from its sources on, with its own settings
       and build folder. The eight-lane one is ``rake_slice_l8``.
     - the copy check in ``make l8_src`` and its fault target ``make l8_bench_copies_fault``,
       both in CI; the library check over the three blocks' views at the derivative's hand-off
       (to come).
   * - DR-51
     - Each new locked limits file must exist in the project for the lock check to pass, so the
       README's rebuild commands for releases at older commits end ``SIGNOFF FAIL``. Releases
       1.4 and 1.5 already do since the two-lane limits were locked, and the eight-lane limits
       add releases 1.6 and 1.7.
     - serious
     - The sign-off of releases 1.4 to 1.7 at their own commits stands on their release runs
       (26, 28, 38 and 43). Commit dec65ea, the last one that builds their sources, rebuilds
       each of them byte for byte, and the README says so.
     - the README's release table; runs 44 and 48, which rebuilt releases 1.4, 1.5 and 1.7
       byte for byte, layouts and views, with the build files of dec65ea.

Release 1.8 eight-lane derivative request
-----------------------------------------

Release 1.8 is to build the slice at ``LANES = 8`` for a macro-cell SoC, as a hard block of its
own under the level and cell name ``rake_slice_l8``, while the four-lane block and the two-lane
derivative stay as released. These rows are the review of that request's plan (implementation
plan, Release 1.8), read against the built design's specification and RTL at ``LANES = 8``,
the memories' LEFs and the run records. The review found these budgets to hold: the
66,560-cycle round, the update unit's 8 scan cycles and 6 stages after each pass, one read and
one write-back per context memory a pass, about 48 cycles of latency, 27 memories of 31,634 um2
and 63.5 mW, about 49,700 um2 at the floorplan, and users 128 to 255 in the second user context
memory. The lesser point was taken into the plan: a register slice by the ``sym_`` pins keeps
``sym_tready`` from crossing the die to the combiner.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-52
     - At one pass a user a block is ready about 298 cycles after its pass starts, and its half
       is claimed two passes on. Each plain write keeps the released streamer out of two
       cycles, so a node set 9 neighbour (97 words) leaves it about 58 of the 222 cycles
       between for 98 beats, and with ``sym_tready`` high the block of user ``u + 2`` is
       dropped. Timed as the combiner judges the claim, about 35 cycles into the claiming
       pass, the neighbour leaves about 66 of 255 cycles, and the block is still dropped. With node sets drawn from 0 to 9, a pair of node set 9 users before a valid one
       comes about 2.5 times a round, and one drop makes ``FIGURE block_cycles`` 261.
     - serious
     - In the eight-lane sources alone the streamer reads in the issue cycle of a plain write,
       which does not use the port, so a write costs it one cycle, and read data and
       write-backs never meet. The slice specification states the new free cycles (163 in a
       node set 9 pass) and the stall limits, measured with all five derivative patches (69
       cycles after readiness kept behind a node set 9 user, 70 lost).
     - ``full_load`` (every user at node set 9, ``sym_tready`` high, no drop,
       ``block_cycles`` 260) and ``sym_stall`` among the twelve sign-off runs, ``stall_claim``,
       ``stall_mid_packet`` and ``stall_drain`` beside them, each stall one cycle from its
       limit; the unit test of the combiner at full load; run 47.
   * - DR-53
     - After a reset the held user setup is applied in cycle 1 and one finger setup by cycle 3,
       and the pass-0 fetch goes in cycle 4 with the context unit idle, so user 0's finger
       setups 1 to 7 are late, although the specification says that all of them are applied
       before pass 0 reads them. The four-lane block loses fingers 1 to 3 the same way, and the
       two-lane block finger 1 (releases 1.4 to 1.7).
     - serious
     - In the shared sources the pass-0 fetch waits while the receiver holds a command for the
       round's block, with a patience of 4 x (1 + ``LANES``) cycles and a round lead of the
       patience plus 7 (pass 0 at 20, 28 and 44 cycles after the round request at two, four
       and eight lanes), and the model follows.
     - ``first_round_setups``, ``first_round_smp_later``, ``first_round_reset_smp`` and
       ``first_round_reset_core`` beside the twelve sign-off runs of every block, which fail on
       the sources of releases 1.4 to 1.7; ``reset_core`` and ``reset_smp``; the round-start
       and scheduler unit tests; runs 49 to 52.
   * - DR-54
     - Frame markers come on stream blocks 1 and 5 with a user valid from cell block 1. The
       round for block ``n = m - 3`` took its cell block as block ``m``'s minus 3, so the
       rounds for stream blocks 2 to 4 carried cell blocks 147 to 149 instead of 1 to 3, and a
       setup naming cell block 1, sent in the round for cell block 3, was applied instead of
       being reported late (releases 1.4 to 1.7 and the eight-lane sources).
     - serious
     - Each block's cell block index is kept with its buffer quarter at its block marker, and
       the round request carries its quarter's index.
     - ``frame_markers`` beside the twelve sign-off runs of every block, which fails on the
       earlier sources; the sample ingress unit test; runs 49 to 52.
