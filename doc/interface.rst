Marigold-RAKE interface specification
=====================================

The slice has four AXI4-Stream interfaces, two clocks with their resets, and the test controls.
This specification describes release 1.8. Release 1.1 added the interval status query (packet
type 5), which release 1.0 refuses with reason 1, and release 1.5 (ECO 2) sends symmetric soft
symbols (see Soft symbols). Release 1.8 mends two defects of the slice's behaviour behind these
ports: setups that wait for the first round after a reset are applied before pass 0 reads them
(unless queued behind a packet for a later block, slice specification, Resets),
and the header's cell block is right wherever the frame markers lie (release notes). The
releases are otherwise the same at every port. The two-lane derivative (release 1.6) has
release 1.5's ports, widths, formats and timing, and serves 64 users instead of 128 (see
Packets). The eight-lane derivative ``rake_slice_l8`` (release 1.8) has them too, and serves
256 users. All streams follow AXI4-Stream: a beat transfers in a cycle where ``tvalid`` and
``tready`` are both high, and a source holds its beat until it transfers. The behaviour behind
the ports is in the slice specification.

Ports
-----

=============  ====  =====  =========  ====  ==========================================
port           dir   width  clock      edge  function
=============  ====  =====  =========  ====  ==========================================
core_clk       in    1                 S     core clock, 1.06 or 1.2288 GHz
smp_clk        in    1                 S     sample clock, 122.88 MHz, asynchronous
core_rst_n     in    1      async      S     core reset, active low
smp_rst_n      in    1      async      S     sample reset, active low
test_mode      in    1      static     S     scan and test: bypass resets, open gates
scan_en        in    1      core_clk   S     scan shift enable
scan_in        in    8      core_clk   S     scan chain inputs
scan_out       out   8      core_clk   S     scan chain outputs
smp_tdata      in    32     smp_clk    W     samples, see below
smp_tuser      in    2      smp_clk    W     bit 0 block start, bit 1 frame start
smp_tvalid     in    1      smp_clk    W
smp_tready     out   1      smp_clk    W
pkt_tdata      in    64     core_clk   N     packets from the searcher
pkt_tvalid     in    1      core_clk   N
pkt_tlast      in    1      core_clk   N
pkt_tready     out   1      core_clk   N
rpt_tdata      out   32     core_clk   N     reports to the searcher
rpt_tvalid     out   1      core_clk   N
rpt_tlast      out   1      core_clk   N
rpt_tready     in    1      core_clk   N
sym_tdata      out   64     core_clk   E     soft symbols to the decoder
sym_tvalid     out   1      core_clk   E
sym_tlast      out   1      core_clk   E
sym_tready     in    1      core_clk   E
=============  ====  =====  =========  ====  ==========================================

In scan_shift mode both clocks come from the tester at 10 ns in phase, with ``test_mode``
and ``scan_en`` high. Eight chains of near-equal length run from ``scan_in[i]`` to
``scan_out[i]``.

Samples
-------

One beat carries one sample of each antenna, at four samples per chip (15.36 Msample/s). The
source never sends faster than one beat every eight ``smp_clk`` cycles. It may pause, but does
not catch up faster. The time base comes from the markers, not from the beat rate.

=========  =======================
bits       field
=========  =======================
7:0        antenna 0, I
15:8       antenna 0, Q
23:16      antenna 1, I
31:24      antenna 1, Q
=========  =======================

``smp_tuser[0]`` marks the first sample of a cell block (1,024 samples) and
``smp_tuser[1]`` the first sample of a radio frame (150 blocks); a frame marker is also a
block marker.

Packets
-------

A packet is one or two 64-bit beats, the last with ``tlast``. The first beat is the header:

=======  =========================================================
bits     field
=======  =========================================================
63:60    type: 0 no-op, 1 user setup, 2 finger setup, 3 finger query,
         4 status query, 5 interval status query
59:52    user ``u``
51:49    finger ``f`` (finger setup and query, else ignored)
48:41    cell block ``B``, 0 to 149 (types 1 to 3, else ignored)
40:0     ignored
=======  =========================================================

Types 0, 3, 4 and 5 are one beat; types 1 and 2 carry a second beat.

User setup, second beat:

=======  ===============================================
bits     field
=======  ===============================================
24:0     ``x`` register at chip 0 of block ``B``
49:25    ``y`` register at chip 0 of block ``B``
57:50    the user's block index at ``B``, 0 to 149
61:58    node set, 0 to 9
62       valid
63       ignored
=======  ===============================================

Finger setup, second beat:

=======  ===============================================
bits     field
=======  ===============================================
10:0     delay in quarter chips
11       antenna
19:12    channel estimate, I (signed)
27:20    channel estimate, Q (signed)
30:28    slot format code
31       valid
63:32    ignored
=======  ===============================================

A packet is refused, dropped up to its ``tlast`` and reported if its type is above 5, its
user is ``32 x LANES`` or more (types 1 to 3), its ``B`` or block index is above 149, its
node set is above 9, or its ``tlast`` comes early or late. A late packet (one whose entry
the round for its block has read, or whose block lies 1 to 75 blocks behind the latest round;
see the slice specification) is reported as well. A no-op is dropped silently. The reason reported is that of the first fault in beat order,
and within one beat the lowest reason number; a one-beat type without ``tlast`` on its
header is reason 4. Packets are handled strictly in arrival order, so a query or a bad
packet behind a held packet waits too.

In the two-lane derivative ``32 x LANES`` is 64: a packet of type 1 to 3 for user 64 to 255 is
refused with reason 2, dropped up to its ``tlast`` and reported, as a packet for user 128 or
above is in the four-lane slice. Its refused-packet counters and the status report count it in
the same way. Nothing else changes at the ports.

In the eight-lane derivative ``32 x LANES`` is 256, so packets of type 1 to 3 for users 128 to
255, which the four-lane slice refuses, are accepted and applied like those for users 0 to 127.
Every value of the 8-bit user field is then in range, and reason 2 is never reported. Each
round gives up to 256 soft-symbol packets on ``sym_``, one for each valid user, which is twice
the four-lane slice's rate. The header's user field carries users 128 to 255 in the same 8
bits. Nothing else changes at the ports.

Context words
-------------

The finger context word, as a finger query returns it:

=======  ===============================================
bits     field
=======  ===============================================
10:0     delay
11       antenna
19:12    channel estimate, I
27:20    channel estimate, Q
43:28    timing accumulator ``acc`` (signed)
46:44    slot format code
47       valid
63:48    zero
=======  ===============================================

The user context word has the user setup's second-beat layout.

Reports
-------

Reports are 32-bit beats, the last with ``tlast``, sent in the order of their events.

Finger report, the answer to a finger query, three beats:

=====  ==========================================================
beat   content
=====  ==========================================================
0      ``{4'h1, u[7:0], f[2:0], B[7:0], 9'b0}``
1      context word bits 31:0
2      context word bits 63:32
=====  ==========================================================

Error report, one beat:
``{4'h2, reason[3:0], type[3:0], u[7:0], B[7:0], 4'b0}`` with reason 1 bad type, 2 user out of
range, 3 ``tlast`` early, 4 ``tlast`` late, 5 field out of range, 6 late packet. The fields
are those of the refused header.

Sample reset report, one beat, sent when the context sweep after a sample reset ends:
``{4'h4, 28'b0}``. The sweep leaves every context zero. Packets sent before the report keep
their place in arrival order and are judged against the rounds after the resumption, so a
setup among them can still be applied after the report (slice specification, Resets).

Status report, the answer to a status query, two beats:

=====  ==========================================================
beat   content
=====  ==========================================================
0      ``{4'h3, 12'b0, dropped user-blocks[15:0]}``
1      ``{refused packets[15:0], overruns[7:0], late packets[7:0]}``
=====  ==========================================================

The counters saturate and are cleared by the core reset only. Refused packets count every
error report, late ones included.

Interval status report, the answer to an interval status query, two beats:

=====  ==========================================================
beat   content
=====  ==========================================================
0      ``{4'h5, 12'b0, dropped user-blocks[15:0]}``
1      ``{refused packets[15:0], overruns[7:0], late packets[7:0]}``
=====  ==========================================================

The interval counters count the same events as the status report's counters, with the same
widths and saturation, but since the previous interval status report, or since the core
reset if there was none. Each restarts from zero at the end of the forming cycle of an
interval report, the cycle in which the report takes the counts. The status report's
counters and the soft-symbol header's count are not changed by it. The slice specification (Status counters) gives the interval of an event
that falls near that cycle. Status and interval status queries are answered in arrival
order, each with the counts of the cycle in which its report is formed.

Soft symbols
------------

Each valid user of each round gives one packet on ``sym_``: a header beat and
``ceil(N / 2)`` symbol beats for its ``N`` symbols.

=======  =========================================================
bits     header field
=======  =========================================================
63:56    user ``u``
55:48    the user's block index of the block sent
47:40    cell block of the round
39:36    node set
35:28    symbol count ``N``
27       a block was dropped since the previous header
26:16    zero
15:0     dropped user-blocks since reset (saturating)
=======  =========================================================

Symbol beat ``i`` carries entries ``2i`` (bits 31:0) and ``2i + 1`` (bits 63:32), each
``{Q[15:0], I[15:0]}``; the odd half of a last beat with no entry is zero. Entry numbering is
in the slice specification.

From release 1.5 on, every I and Q value of a symbol beat lies in -32,767 to 32,767. A
combined value of -32,768 is sent as -32,767 (``16'h8001``), and +32,767 is sent as it is.
Header beats are sent unchanged, so a header of node set 0 in the round of cell block 128
carries ``16'h8000`` in bits 47:32. Releases 1.0 to 1.4 send -32,768 as ``16'h8000``.

Where requests meet
-------------------

==============================================  =============================================
requests                                        outcome
==============================================  =============================================
packet write and update write-back,             the write-back of block ``B - 1`` first, the
one context entry                               packet after it, before the read for ``B``
packet write and pass read, one entry           a packet inside its window goes first; after
                                                the read of block ``B`` it is late
two packets for one entry and block             applied in arrival order, the later wins
finger query and write-back, one entry          the query sees the write-back of ``B - 1``
sample word write and lane read, one buffer     the write takes the even lane's slot; the
                                                lane reads later; no sample is lost
tree memory read and write, one word            never in one cycle (RTL assertion)
``sym_`` back-pressure and a half's claim       see Streaming: a block not started is
                                                dropped, one in transfer keeps its half
status query and counter increments             order free: the report holds the counts of
                                                the cycle in which it is formed
interval query and a refused or late packet     never in one cycle, because the sender forms
                                                an interval report only when no error or late
                                                report waits, so a refusal reported before it
                                                is in its interval and one after it in the next
interval query and an overrun or a dropped      in the report if the event lies two or more
user-block                                      cycles before the forming cycle, else in the
                                                next interval
two interval queries                            the second holds the refusals taken after the
                                                first forming cycle, and the overruns and drops
                                                from one cycle before the first forming cycle to
                                                two cycles before the second, so none is counted
                                                twice
interval query and status query                 answered in arrival order, and the status
                                                report keeps the totals since the core reset,
                                                which the interval query does not clear
interval query behind a held packet             waits with every packet behind the held one,
                                                and its forming cycle sets its interval as above
interval query and core reset                   the interval counters are zero after the reset,
                                                and a report not yet sent is lost. A report in
                                                transfer is cut after its transferred beats,
                                                without its ``tlast`` beat, so the searcher
                                                discards a partial report when it resets the
                                                core. The receiver then discards beats up to
                                                the first ``tlast``, so a one-beat query in the
                                                first cycle after the reset is discarded,
                                                unless the reset cut a packet whose last beat
                                                comes first
==============================================  =============================================
