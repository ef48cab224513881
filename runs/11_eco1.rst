Run 11: ECO 1 on the release 1.0 layout
=======================================

ECO 1 adds the interval status counters of release 1.1 to release 1.0's routed layout, as
the implementation plan (ECO 1) describes. ``make eco1_layout`` built the layout below with
the ECO scripts of commit 05e3273, from release 1.0's database as ``make`` builds it, after
its repair stage. The sign-off command then ran once on the whole ECO configuration with
``--record`` (``signoff run signoff/rake_slice_eco1.toml --record``), which wrote the ECO's
rows of ``runs/signoff.csv`` (commit d411b29). The figures are from that run unless a line
says otherwise.

Frozen check on a one-cell trial
--------------------------------

Before the ECO, a copy of the released database had one DECAPx10 fill cell replaced by a
BUFx2 with no connections, and the frozen check ran on it twice. With ``placement`` kept,
the check passed, and with ``base_layers`` kept it counted the fill::

   pass placement: 0 changes
   fail base_layers: 2 changes: FILLER_0_2014 (DECAPx10_ASAP7_75t_R gone from 110.7 1.89 R0),
        eco1_trial_buffer (BUFx2_ASAP7_75t_R new at 110.7 1.89 R0)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

So the placement item and the cell figures leave fill out, and a cell without connections
is not counted as added. The ECO therefore keeps ``placement`` and leaves out
``base_layers``, and counts fill apart in the plan.

Failed tries and their fixes
----------------------------

Each of these was read at global routing or in a sign-off run of part of the checks, and
fixed before the next.

- The gate patch synthesized at the 943 ps clock missed setup by 289.9 ps at global
  routing. The path ran from ``interval_refused[1]`` through 17 gates of the saturating
  increment (INVx1 driving four loads, AND5 and OR4 in a row), and its launch clock came
  45 ps late from a leaf net that had taken 20 new registers. The patch is now synthesized
  at 450 ps, which gave 402 cells against 414, and a leaf net takes at most three new
  registers.
- A scan link between two new registers on different leaf nets missed hold by 14.6 ps
  (``interval_refused[2]`` to ``interval_refused[3]``). Each new register now sits between
  two released registers of one chain on one ungated leaf net, and joins that net.
- The first full try started from a database whose route stage had been run again without
  the release's repair stage. Its shift-mode hold missed by 80 ps at the FIFO's Gray-code
  synchronizers (23 to 37 endpoints a corner), as the unrepaired release layout does too.
  The edit step now refuses a start without the repair stage.
- ``core_rst_n`` joined the patch at the port, and the electrical check failed
  (``port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n``). Ports
  are now joined behind their input buffers.
- The equivalence check of the routed netlist against the patched RTL, with the release's
  synthesis as hints, ended without a verdict (``INCONCLUSIVE (exit 2): no relation between
  the registers was found``). With the patched synthesis as hints it ended ``EQUIVALENT``.
- In the record run, gate-level simulation failed one run (``synth/test=smoke: BENCH FAIL:
  case file missing``), because an edit of ``eco/eco1.mk`` during the run rebuilt the patched
  copy of the sources. The copy came back identical, and gate-level simulation alone then
  passed, 24 of 24 (``--only gatesim``, a separate output folder).

Change list
-----------

==========================  =========  ====================================================
item                        count      notes
==========================  =========  ====================================================
cells added                 402        51 registers (SDFHx1) and 351 gates of the patch
cells removed               0          the old next-state logic stays in front of the patch
cells moved                 0
fill removed                452        1,907 sites of decap among them
fill added                  286        240 sites of decap, in the gaps left
new nets                    402
released nets joined        316        register outputs, D pins, scan links, clock and
                                       scan enable leaves, two ports
nets rerouted               737        sign-off's count; the ECO script routed 655 whose pins
                                       changed, the router moved the rest out of the way
chains                      8          2,730 to 2,751 registers (release 2,730 to 2,731)
==========================  =========  ====================================================

Layers touched, wire length in um from sign-off's figures:

=======  ============  ============
layer    release 1.0   ECO 1
=======  ============  ============
M2       77,623        78,166
M3       148,629       150,499
M4       87,809        89,428
M5       97,891        99,197
M6       37,427        38,248
M7       35,095        35,513
total    484,474       491,050
=======  ============  ============

No wire lies on M1, M8 or M9, and the reserved M7 tracks stay obstructed (floorplan check).

Timing
------

Worst slack in ns from sign-off, release 1.0 (its run in the same build) and the ECO:

===========  ============  ============  ============  ============
mode         setup SS      setup SS      hold FF       hold FF
             release       ECO           release       ECO
===========  ============  ============  ============  ============
func         0.029851      0.029851      0.009669      0.009669
scan_shift   4.550102      4.550132      0.010161      0.010161
===========  ============  ============  ============  ============

The worst paths are the release's. The new paths, timed with the ECO run's parasitics by
``make eco1_paths`` (worst path to each group of endpoints, ps)::

   SS max overrun pulse, from the scheduler and context unit    343.7  u_ctx.wb_count[1] to u_sched.overrun_pulse
   SS max drop pulse, from the combiner                         424.9  u_core_reset.stage2_n to u_comb.drop_pulse
   SS max interval counters                                     182.7  u_rpt_tx.interval_refused[0] to interval_refused[2]
   SS max interval flag of the packet receiver                  476.3  u_pkt_rx.beat_count[1] to u_pkt_rx.event_interval
   SS max report queue entries, fields taken over               130.8  u_ctx.packet_state[2] to u_rpt_tx.queue_rest[1][22]
   SS max receiver status and reason, taken over                112.1  u_pkt_rx.head_data[63] to u_pkt_rx.err_reason[1]
   FF min overrun pulse                                          32.5
   FF min drop pulse                                             75.1
   FF min interval counters                                      47.8
   FF min interval flag                                          36.7
   FF min report queue entries                                   26.2
   FF min receiver status and reason                             39.2

No repair was needed, so no hold buffer was added.

Sign-off
--------

The frozen check's lines::

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass placement: 0 changes
   pass clock_tree: 0 changes
   pass listed: 0 frozen.except names that match no change
   note: clock_tree: frozen.except allows 51 changes

The goals::

   pass cells_moved 0 (at most 0)
   pass cells_removed 0 (at most 0)
   pass cells_added 402 (at most 402)
   pass nets_rerouted 737 (at most 897)
   pass die_area_um2 53909 (at most 56100)
   pass bench_block_cycles 260 (at most 260)

Static drop 2.07% VDD and 2.13% VSS, power 137.0 mW (release 136.9), coverage 99.6% of lines
and 99.1% of branches of the patched RTL, mutants 29 of 30 and 20 of 20, equivalence with the
patched synthesis 21,898 of 21,898 registers, DRC, LVS and routing clean. The verdict::

   SIGNOFF FAIL rake_slice_eco1 (not signed off): 28 passed; failed: gatesim; not applicable:
   antenna, rebuilt, levels, faults, record

with gate-level simulation then passing alone, as above. The whole configuration passes in
one run in run 12.

Own checks on the ECO's layout (``make eco1_checks``): cell list and hold buffers (0 off the
list, SLVT 3.7%, hold buffers 3.5%), floorplan rules with the chains, the scan shift through
every chain plain and with either clock 3 ns late, the bypassed lockup latch caught (1,418 of
2,837 bits wrong), and the four-state reset check on the patched RTL and on the ECO's netlist.
``make eco1_equiv`` proved the routed netlist equal to the patched RTL.

Each of the ECO's own scripts was seen to fail once: the edit list on a ports table that names
a register the layout lacks (``make_edits: ERROR: no released register u_pkt_rx.head_final``),
the layout script on an edit that names a pin the cell lacks (``eco1: no net on
u_pkt_rx.event_valid$_DFFE_PP_/QX``), and the path report without the sign-off run's
parasitics (``eco1_paths: ERROR no parasitics``).
