Layout runs
===========

Each run that decided something has a record here. The figures are from the flow's own
reports at the end of the stage that the run reached: timing from ``flow/report_corner.tcl``
(one corner a session, estimated wires before routing and extracted wires after it), the
clock tree from ``scripts/clock_report.tcl``, congestion from the global router, violations
from the detailed router and areas from ``scripts/check_cells.py``. Setup is read at SS and
hold at SS and FF, all in ps.

==============================  ==========  =========  ==========  ========  ========  ==========  ==========  ===========  ==============
Run                             Stage       WNS (SS)   TNS (SS)    Hold SS   Hold FF   Overflow    DRC         Cell area    Hold buffers
==============================  ==========  =========  ==========  ========  ========  ==========  ==========  ===========  ==============
`01_macro_clocks.rst`_ before   cts         +0.5       0           +10.0     +10.0     not run     not run     not counted  6,618
`01_macro_clocks.rst`_ after    cts         +20.5      0           +19.4     +4.5      not run     not run     not counted  4,141
`02_regfile_pins.rst`_ before   route       not read   not read    not read  not read  1 track     1,407       not counted  not counted
`02_regfile_pins.rst`_ after    final       +25.7      0           +11.3     +3.9      1 track     0           13,418 um2   5,216 (3.2%)
==============================  ==========  =========  ==========  ========  ========  ==========  ==========  ===========  ==============

The first try of run 01 was read only in the flow's own session, which times both corners
together. Overflow is the global router's count of tracks over capacity on gcell edges, and DRC the
detailed router's count of violations. Cell area leaves out the macros, fill, decap and tap
cells. The hold buffers' share is of that cell area, and must stay under 10%.

.. _01_macro_clocks.rst: 01_macro_clocks.rst
.. _02_regfile_pins.rst: 02_regfile_pins.rst
