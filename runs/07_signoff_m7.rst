07: fifth sign-off, M7 straps to the die's edges and the receiver fix
=====================================================================

What ran
--------

The RTL of commit efdd3b5 (the packet receiver lets a command queue behind a held one), the
M7 straps run to the die's edges, the layout rebuilt from synthesis with ``make final`` and
``make eco``, the feed points written again, and the whole
``signoff run signoff/rake_slice.toml --record``.

Result
------

::

    PASS  drc          3 of 3 items passed
    PASS  ir           drop/VDD: 2.057 % (at most 3); drop/VSS: 2.0817 % (at most 3)
    FAIL  electrical   12 of 13 items passed
      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    figures: synth_cells=69205 cell_area_um2=13545 power_mw=136.29
             setup_slack_ns=0.034879 hold_slack_ns=0.010166
    SIGNOFF FAIL rake_slice (not signed off): 27 passed; failed: electrical

========================  ==============  ==============
figure (sign-off's own)   run 06          run 07
========================  ==============  ==============
V7.M7.EN.1 markers        7               0
drop VDD / VSS            2.05 / 2.10%    2.06 / 2.08%
setup slack, worst        +29.7 ps        +34.9 ps
hold slack, worst         +8.7 ps         +10.2 ps
cells after synthesis     68,754          69,205
========================  ==============  ==============

Diagnosis and fix
-----------------

The M7 straps that now reach the die's edges cleared the seven enclosure markers, and the
drop stayed near 2.1%. The one failure is new: ``scan_in[0]`` drives its first scan flop
directly. Placement buffers every port, but the repair after the clock tree may take a
buffer out, and on this layout it took that one. ``flow/eco.tcl`` now puts a BUFx2 behind
every signal port whose net reaches anything but buffers, after its repairs. The receiver
change added 451 cells after synthesis.
