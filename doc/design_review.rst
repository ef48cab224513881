Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it. Each row
is a fault shown with a concrete case, the change made, and the test or run that covers it.
The bench runs are those of the top-level testbench (``+test=NAME``).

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
