Design review
=============

Each row is a fault found by reading the plan against the requirements, shown with a concrete
case, with the change made and the test or run that covers it. Rows DR-13 to DR-17 come from a
second reading of the plan; where the design already handled a case, the row says so and names
the run that shows it. Rows DR-18 to DR-22 are the review of the ECO 1 change request, and the
last table the review of its specification change. The bench runs are those of the top-level
testbench (``+test=NAME``); for release 1.1 they are the runs of the patched copy.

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
       beside status reports of the same events.
   * - DR-19
     - Header bits 40:0 are ignored by every type, so a searcher could send a plain status
       query with bit 40 set and clear the counters without meaning to.
     - serious
     - The interval query is a new type 5, which release 1.0 refuses with reason 1.
     - bench run ``bad_packets``: type 5 with two and three beats refused with reason 4, type
       6 refused with reason 1; ``smoke``: type 5 answered, type 6 refused. The packet
       receiver's testbench: type 5 and 6 at LANES 2, 4 and 8.
   * - DR-20
     - The bench has twelve runs, the sign-off command's limit, and extra runs do not count
       at a release, so new runs would leave the interval logic untested there and a
       stuck-at mutant surviving.
     - serious
     - The new cases are folded into the patched copies of smoke, bad_packets, sym_stall,
       overrun, reset_core and report_order. No run was merged.
     - mutants of the patched RTL in the ECO configuration: 29 of 30 and 20 of 20 in the
       default draw, the survivor being release 1.0's number 22 (verification guide).
   * - DR-21
     - Fill and decap fill every gap of the routed database, so any new cell displaces
       start cells, and refilling the whole core renames every fill cell.
     - serious
     - Only the fill under each new cell's box is removed, and only the gaps left are
       filled, with new names. A trial with one buffer over one decap cell showed that the
       frozen check's placement item does not count fill, while its base-layers item does.
     - the frozen check of the ECO configuration: placement 0 changes, cells moved and
       removed 0 (run 11).
   * - DR-22
     - A configuration must include the locked limits of its own name, and only
       rake_slice's were locked, so the ECO's lock check would fail on its first landing.
     - serious
     - The lock carries ``rake_slice_eco1.limits.toml`` with the same limits.
     - CI's lock check of the ECO configuration (``make ci``).

Review of the ECO 1 specification change
----------------------------------------

The change to the slice specification (Status counters) and the interface specification
(Packets, Reports, Where requests meet) was reviewed against the requirements, with the RTL
patch, by a reviewer who had no part in it. The cycle rules were found true of the patch. The
findings and what followed:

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
     - not covered by a run: the model cannot place a report within 10 cycles of a core
       reset (verification guide, what is not covered).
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
     - ``eco/bench.patch`` adds the model's interval query and the new cases, written from
       the specification by someone other than the RTL's author.
     - the twelve runs of the patched copy in the ECO configuration's bench check.
   * - EC-6
     - The patched copy lost the hand-written smoke case and report_order, which is written
       only when named, and smoke expected type 5 to be refused.
     - serious (for the ECO's sign-off)
     - The copy keeps every case folder, writes report_order by default, and the bench
       patch changes smoke's type 5 into an interval query.
     - CI's bench check of the ECO configuration.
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
