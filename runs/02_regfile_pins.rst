02: the tree memories' pins
===========================

What ran
--------

``make final`` from the clock tree of run 01: global routing with repair on its wires,
detailed routing, fill, the final report and the GDS. Global routing was clean (one track
over on one gcell edge, 0.0% of the die over capacity, the tightest gcell at 98%). Detailed
routing stopped at 1,407 violations, and the final report's extraction then refused the
layout::

    Violations left: 690 Metal Spacing on M4, 310 Short on M4, 205 Lef58EolKeepOut on M4,
      102 Lef58EolKeepOut on M5, 30 Short on M5, ...
      30 at ( 232.37 73.58 ) - ( 232.52 74.78 ): an obstruction takes the tracks
    [ERROR RCX-0577] 324 faults of the layout; no parasitics are kept.

Diagnosis
---------

Every marker lay at x = 232.4 um, the west edge of the four tree memories
(fakeregfile_128x64), where their M4 pins are. The router reached those pins through one M5
track along the edge and shorted them there. A first guess, that no M3 track crossed the
pins at that x, was tried by moving the memories one site (232.470 to 232.416 um): the count
stayed at 1,407, so that guess was wrong. The platform's fakeregfile view differs from the
other memories' views in one point: its M4 obstruction starts 0.1 um inside the macro and
leaves a strip beside the pins open, while the supply stripes start at 0.048 um. A scratch
route of the same global routes with that strip obstructed in the database
(``build/layout_scratch/obs_test.tcl``) reached 0 violations in five rounds.

Fix
---

The layout reads a build copy of the view whose M4 obstruction covers the whole macro, as
the other memories' views do (``flow/flow.mk`` makes it, ``flow/config.mk`` names it, and
``signoff/rake_slice.toml`` gives it to sign-off under the macro's entry). Pins and size
are the platform's. The clock trunks' non-default rule was also cut to double spacing at the
default width: the router had tapered 11,865 um of the double-width trunks back to the
default, because the platform's vias are no wider. The one-site move of the memories stays,
since it costs nothing and keeps a track on each pin.

=======================================  ============  ==========
Figure                                   Before        After
=======================================  ============  ==========
Detailed-routing violations              1,407         0
Extraction faults                        324           0
Trunk wire written as taper              11,865 um     53 um
Setup WNS, SS, extracted                 not read      +25.7 ps
Hold WNS, SS and FF, extracted           not read      +11.3, +3.9 ps
Port registers from the mean, SS and FF  not read      7.1, 8.1 ps
Worst clock pin slew, SS                 not read      44.7 ps
Hold buffers                             not counted   5,216 (428 um2, 3.2%)
=======================================  ============  ==========

Open: the sign-off run on this layout is recorded in ``03_signoff.rst``.
