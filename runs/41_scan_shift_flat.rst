Run 41: scan shift in the hand-off check
========================================

The hand-off check compares each port through the timing views with a flat OpenROAD session
on the layout with the block's own SDC. In scan shift that session clocked no register behind
the clock gates, so eight of the derivative's scan ports and ten of the four-lane block's had
no flat path and were compared with nothing.

Cause, from a flat session on the derivative's layout with its scan shift SDC at SS, at the
gate ``g_copy[0].u_bank.g_hold[0].u_gate.u_icg``::

   SE case=X sim=1   ENA sim=X
   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 27.21:30.16
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 25.81:28.83
   GCLK: (core_clk v) r ---:--- f 5160.08:5188.33

The kit's clock gate gives its rising edge from CLK to GCLK on an arc without a condition,
and its falling edge on an arc with the condition ``(ENA) + (!ENA * SE)``. OpenSTA turns off
the arc without a condition while another arc between the same pins has a condition that
holds. ``test_mode`` holds SE at 1 in scan shift, the condition holds, and no rising edge
passes. ``sta_cond_default_arcs_enabled`` was already 1. The flat session clocked 5,325 of
the derivative's 13,389 register clock pins at SS and 8,787 of the four-lane block's 22,130.

Fix, in ``flow/handoff/flat_timing.tcl``: the session reads each library with clock gates from
a copy without that condition on the open gate's arc. The closed gate's arc keeps its own
condition, so a gate held shut still stops the clock. The block's scan shift SDC, the case
analysis on ``test_mode`` and the functional mode's session are unchanged (the functional
port times and arrivals compare equal with ``cmp``), and the views are written as before.
The check (``scripts/check_handoff.py``) now fails when a mode clocks fewer register pins flat
than the functional mode at the same corner, and on a port that the views time and the flat
session does not.

===========  ==========  ===================================  ===============  ====================
block        mode        clocked register pins, SS and FF     port checks      ports without a path
===========  ==========  ===================================  ===============  ====================
four-lane    scan_shift  22,130 of 22,130 (was 8,787 at SS)   446 (was 426)    none (was 10)
derivative   scan_shift  13,389 of 13,389 (was 5,325 at SS)   446 (was 430)    none (was 8)
===========  ==========  ===================================  ===============  ====================

The read-back then compared 5,328 port checks of the four-lane block (5,248 before) and 3,556
of the derivative (3,492). At the former open ports the views and flat timing differ by at
most -0.55 ps. ``make l2_handoff_shift_fault`` runs the scan shift SS session with the
libraries as read into a copy of the work folder, and the check fails with 37 faults, among
them::

   check_handoff: FAIL flat scan_shift ss: 5325 register clock pins clocked, 13389 in the functional mode
   check_handoff: FAIL top scan_shift ss: setup at scan_out[0] has no path flat and slack 7475.37 ps through the view

One four-lane view changes. The block SDC's helper picks each clock's reference register, at
the mean arrival, while the SDC is read, and with the gated registers clocked it picks other
registers in scan shift. The four-lane block's scan shift top SDC therefore counts from
``core_clk`` 282.6 ps late at SS and 155.1 ps early at FF, where release 1.5's counts from
288.7 and 150.0 ps (at a spare flop, one of the few registers clocked before): four delay
lines move by 5.1 to 6.1 ps, and two comment lines name the new registers. Checked against the
corrected flat session, release 1.5's file fails::

   FAIL top scan_shift ss: 223 -max port delays differ from the block's constraints by more than 0.5 ps,
   first core_rst_n on core_clk: block 2282.570 ps, top 2288.700 ps

The sign-off command's scan shift timing clocks every register behind the gates, so the
corrected file is the one that agrees with the block's signed-off constraints. Release 1.7's
rules write it, and ``flow/released_views.tsv`` holds its digest as a row of release 1.7
(``make released_views_change``); the other 19 four-lane views equal release 1.5's. The
derivative's scan shift top SDC moves by -0.4 ps at SS and +1.6 ps at FF, to the functional
mode's reference registers.

The count of 13,389 clock pins is every edge-triggered register pin that the session finds;
the sign-off command reports 13,382 register sinks for the derivative, and the difference of
seven was not traced.
