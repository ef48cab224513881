Integration notes
=================

These notes are for the SoC team that places six slices, one per sector-carrier. The ports
and their protocols are in the interface specification, the function in the slice
specification, and sizes and the floorplan in the implementation plan.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from the final layout, the DEF and
GDS that ``make signoff`` leaves after its ECO round, and reads each view back. It does not
rebuild the layout itself.

=============================  ==================================================
view                           use
=============================  ==================================================
``rake_slice.gds``             layout with the kit's cells merged in; the memories
                               are empty cells of their own names
``rake_slice.def``             routed layout
``rake_slice.lef``             abstract; the reserved M7 tracks are left open
``rake_slice_ss.lib``,         timing views of the functional mode, one corner a
``rake_slice_ff.lib``          session, written without the SDC's driving cells
``rake_slice.v``               routed netlist
``rake_slice_ss.spef``,        parasitics; the kit has one set of extraction
``rake_slice_ff.spef``         rules, so both corners carry the same values
``rake_slice_func.sdc``,       constraints by mode
``rake_slice_scan_shift.sdc``
``pin_order.tcl``              signal pins by edge in order, with layer and centre
``cell_list.txt``              the approved cell list the block was built on
=============================  ==================================================

In the abstract each reserved track is open over a channel 0.096 um wide (the 0.032 um
wire and 0.032 um of spacing on each side), and the rest of M7 is obstructed. The timing
views leave out the driving cells because the model would otherwise count the clock
port's driver into every arc. Give the ports your own drivers at the top.

The timing views were read back and report setup and hold at the port registers, but read
in OpenROAD the checks at ``pkt_tvalid`` differ from the tables by about 220 ps (setup
404 ps against 183 ps, hold -113 ps against +113 ps), probably because the model's
clock-path arcs enter the checks. The top's use of these views has not been validated;
time the top flat with the routed netlist and its SPEF until it is. The views also leave
out the clock-to-clock exceptions, and there are no views of the scan shift mode.

Clocks and resets
-----------------

``core_clk`` and ``smp_clk`` are asynchronous. The slice synchronizes both resets itself, so
they can be driven directly from the SoC's reset controller, asserted asynchronously. Assert
``core_rst_n`` for at least three ``core_clk`` cycles and ``smp_rst_n`` for at least three
``smp_clk`` cycles. After a core reset the slice zeroes its contexts in at most 256 cycles
with ``pkt_tready`` low; the searcher then sends a one-beat no-op packet before its first
real packet.

Placement at the top
--------------------

The pins are in groups by edge: samples on the west, packets and reports on the north (the
searcher is adjacent), soft symbols on the east (the decoder is across the die), and clocks,
resets and scan on the south. Every third M7 track from the block's west edge is free for
the top's sector links.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, stitched by location, and shift at
100 MHz with ``test_mode`` and ``scan_en`` high. The reset synchronizers are not on the
chains; ``test_mode`` bypasses them.

Macro views
-----------

The layout uses a copy of the platform's ``fakeregfile_128x64`` abstract in which the M4
obstruction also covers the 0.1 um strip beside the pins, as the other memories' views do.
With the platform's view the router reached the pins through that strip and left 1,407
spacing and short markers at the four tree memories. Use the same copy
(``build/flow/macros/fakeregfile_128x64.lef``, written by ``make final``) wherever the top
level routes near the block's tree memories. The sizes and pins are the platform's.

Power
-----

The grid ends on M9 with 1.6 um straps at a 5.4 um pitch. The static drop of 3% per rail was
met with the block fed from bump points at 40 um per rail on those straps (see the plan),
so a top-level grid that feeds the block's M9 straps at least that densely keeps the block
within its limit. The drop of the package and the bumps is the SoC's.
