Run 33: the derivative's sample pins moved onto the sample FIFO
================================================================

Run 29's placement of ``rake_slice_l2`` left the north-west corner of the band above the
sample buffers without logic, while the plan had drawn the ingress there and centred the
``smp_`` pins on that band (116.4 to 119.8 um up the west edge). The ``smp_`` inputs ran about
47 um to the cells that they feed. Run 33 finds where the ingress lies and why, changes the pin
table's rule to match, and lays the derivative out again. The outline, the macros' places and
every four-lane file are unchanged::

   make l2_place NUM_CORES=8
   make l2_picture
   make l2_layout NUM_CORES=8
   signoff run signoff/rake_slice_l2.toml --only slack,electrical,clocks --out build/signoff_l2_quick

Cause
-----

The placement of runs 29 and 30 puts the ingress's registers here (x and y in um, the tenth
to the ninetieth percentile):

============================================  =====  ================================
registers                                     count  placed at
============================================  =====  ================================
FIFO entries, written from the ``smp_`` pins  136    22 to 32, 90 to 100
FIFO read registers and pointers              59     28 to 38, 88 to 104
slot registers, from the FIFO's read data     480    43 to 65, 47 to 87
word registers, to the buffers' data pins     512    38 to 47 and 62 to 68, 46 to 89
============================================  =====  ================================

The west buffer's top edge is at 85.92 um and its keep-out ends at 87.92 um. The word
registers drive the 256 data pins of each buffer, in the two pin columns that face each other
across the channel, and the slot registers feed them 16 bits at a time. Those 992 registers
therefore sit in the channel's upper half. The FIFO's read side feeds all 480 slot registers,
while only the 34 data, user and valid inputs reach its entries, so the FIFO sits at the
channel's mouth in the band's lowest 15 um. No other unit connects into the corner above the
west buffer, which holds only spare cells, taps and the grid. In run 33's placement the 76
cells west of x = 20 um and above y = 100 um are all spare cells, and the strip from 20 to
30 um holds 48 cells of lane 1 and a few buffers.

A region that held the ingress in the band would have pulled 512 data wires away from the
buffers' pins to shorten 34, so it was not tried. The plan now draws the ingress where the data
flow puts it, and the pin table's rule centres the ``smp_`` group 7.5 um above the band's lower
edge, on the FIFO, instead of on the band's middle (``l2/flow/pin_table.py``, regenerated into
``l2/flow/pin_positions.tsv``).

Result
------

==============================================  ========================  ========================
figure                                          run 30                    run 33
==============================================  ========================  ========================
``smp_`` pins on the west edge                  116.4 to 119.8 um         93.8 to 97.1 um
routed wire from the 35 inputs to the FIFO      1,781 um (50.9 a pin)     1,146 um (32.7 a pin)
FIFO entries placed at                          22 to 32, 90 to 100       22 to 37, 90 to 98
setup at SS, placed (flow's report)             +44.7 ps                  +18.5 ps
global route: resources used, overflow, wire    13.8%, 0, 340,835 um      14.0%, 0, 345,026 um
detailed route: wire, violations                257,834 um, 0             261,327 um, 0
setup at SS, routed (sign-off command)          +36.5 ps                  +38.4 ps
hold at FF, ``smp_tdata`` (sign-off command)    +7.3 ps                   +10.6 ps
hold buffers, routed utilization                4.4%, 56.1%               4.4%, 56.1%
==============================================  ========================  ========================

The wire figure sums the routed length of every net from each ``smp_tdata``, ``smp_tuser`` and
``smp_tvalid`` port through its input buffer and any buffers behind it to the FIFO's flops, read
from the routed DEFs (run 30's is the sign-off command's copy, SHA-256 5b4598b6b0a6). The
FIFO did not move, which shows that its place follows the data flow and not the pins.

The placed setup fell from +44.7 to +18.5 ps on a path inside the update unit
(``u_update.s2_dot_q_low[13]``), which the global placer put elsewhere once the pins had moved.
After the tree and routing the worst path is +38.4 ps at SS in the sign-off command, 1.9 ps
better than run 30. The worst hold in the design is still ``smp_tdata`` into a FIFO entry, now
+10.6 ps (``smp_tdata[18]`` into ``entries[0][18]``). It is set by the skew between the entry
that the input budget's reference pin names and the capturing entry, on another leaf of the
``smp_clk`` tree, with 35 ps of cells and a few picoseconds of wire in the path, so the shorter
wire did not cost hold.

.. image:: rake_slice_l2_placed.png

Not checked here: the whole sign-off run, which follows under the release bars.
