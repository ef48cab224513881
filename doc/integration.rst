Integration notes
=================

These notes are for the SoC team that places six slices, one per sector-carrier. The ports
and their protocols are in the interface specification, the function in the slice
specification, and sizes and the floorplan in the implementation plan.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into ``build/handoff/``:

=============================  ==================================================
view                           use
=============================  ==================================================
``rake_slice.gds``             layout, merged with the kit's cells and macros
``rake_slice.lef``             abstract; the reserved M7 tracks are left open
``rake_slice_ss.lib``,         timing views, one corner a session
``rake_slice_ff.lib``
``rake_slice.v``               routed netlist
``rake_slice_ss.spef``,        parasitics
``rake_slice_ff.spef``
``rake_slice_func.sdc``,       constraints by mode
``rake_slice_scan_shift.sdc``
``pin_order.tcl``              pin order by edge
``cell_list.txt``              the approved cell list the block was built on
=============================  ==================================================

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
