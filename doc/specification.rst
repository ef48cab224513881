Marigold-RAKE slice specification
=================================

The slice despreads and combines the WCDMA uplink of up to 128 users of one sector-carrier.
Samples of two antennas are written into circular sample buffers. Four correlator lanes read
them at each finger's delay, descramble with the user's long code, weight by the conjugate
channel estimate and run the OVSF code tree from SF4 to SF256. A combiner sums the lanes,
accumulates a user's two passes and streams soft symbols to the decoder. The path searcher
configures users and fingers with in-band packets and receives reports. The ports, packets,
reports and symbol format are in the interface specification, and the
floorplan and clocking in the implementation plan.

This document fixes the behaviour bit-exactly. The reference model in ``model/`` follows it
line by line, and the testbench compares the RTL against the model. The model of release 1.1,
with the interval status query, is the one that ``eco/bench.patch`` makes of it.

Sizes
-----

``LANES`` is the one sizing parameter. It is 4 in the slice, 2 in the two-lane derivative
``rake_slice_l2`` and 8 in the eight-lane derivative ``rake_slice_l8``. The derivatives carry
the same function, ports and formats for up to 64 and 256 users, and each is signed off at
1.06 GHz only. The eight-lane derivative's sources also change the streamer's use of the
combine buffer's port (Streaming and back-pressure) and the fetch of pass 0 (Contexts and
packets).

============================  =======================  =============  =============  =============
figure                        formula                  at LANES = 4   at LANES = 2   at LANES = 8
============================  =======================  =============  =============  =============
users                         32 x LANES               128            64             256
finger-paths per user         8 (4 per antenna)        8              8              8
passes per user, P            8 / LANES                2              4              1
passes per round              users x P                256            256            256
pass period                   fixed                    260 cycles     260 cycles     260 cycles
round length                  256 x 260                66,560 cycles  66,560 cycles  66,560 cycles
block period                  256 chips at 3.84 Mcps   70,697 cycles  70,697 cycles  70,697 cycles
spare                         1 - 66,560 / 70,697      5.9%           5.9%           5.9%
sample buffer copies          LANES / 2 per antenna    2              1              4
finger context entries        users x P, per lane      256            256            256
user context entries          users                    128            64             256 (2 x 128)
============================  =======================  =============  =============  =============

Cycles are ``core_clk`` cycles at 0.943 ns. The slice also runs at a second speed grade,
with ``core_clk`` at 0.8138 ns (1.2288 GHz). Every figure in cycles stays the same there, and
the block period grows to 81,920 cycles, which leaves 18.75% spare.

Time base
---------

The sample stream marks the first sample of every cell block (``smp_tuser[0]``) and of every
radio frame (``smp_tuser[1]``). A block is 256 chips, 1,024 samples, and a frame is 150
blocks. A beat with ``smp_tuser[1]`` set is also a block marker, whatever ``smp_tuser[0]``
holds.

Each antenna's samples are assembled into 256-bit words of 16 samples (four chips). Sample
``k`` of a word occupies bits ``16k+15:16k`` as ``{Q[7:0], I[7:0]}``. A block marker beat
starts a new word at sample 0 and sets the word index to 0; a partly filled word is then
discarded. Other beats fill the next sample position, and the word is written to the
buffers when its 16th sample arrives. Word ``k`` of block ``m`` is written at address
``64 x (m mod 4) + k``, and the word index stops at 63 (later samples of an over-long block
are discarded). So sample ``s`` of the stream, counted from a block start at a multiple of
1,024, lies in word ``(s >> 4) mod 256`` at position ``s mod 16``.

The cell block index ``cbi`` of a block is 0 at a frame marker, else the previous block's
index plus 1, modulo 150. The block count ``m`` mod 4 comes from the markers. Each block's
``cbi`` is kept with its buffer quarter, so a round carries its own block's index and packets
are judged against it wherever the frame markers lie.

Samples after a reset before the first block marker are discarded. The core is *aligned*
from the first frame marker after either reset. Let ``W(m)`` be the cycle in which word 0 of
block ``m`` is written. If the core is aligned and block ``m`` is at least the third block
after the aligning frame marker, the round for block ``n = m - 3`` starts a fixed number of
cycles after ``W(m)``. So the first round after alignment processes the frame marker's block.
A round that would start while the previous one runs is skipped and counted as an overrun
(status report). A skipped round writes no context back, so every user then lags the cell
blocks by one block until it is set up again.

Finger delays and the delay window
----------------------------------

A finger's delay ``D`` is an 11-bit count of quarter chips, 0 to 2,047 (0 to 511.75
chips). For chip ``c`` (0 to 255) of block ``n`` the prompt sample is

    ``sP = 1024 n + 4 c + D``,

and the early and late samples are ``sP - 2`` and ``sP + 2`` (half a chip either side). All
three come from the finger's antenna. Because the round for block ``n`` starts once word 0
of block ``n + 3`` is written, every sample of the whole delay range is in the buffer when
the round starts, and the oldest one (the early sample of chip 0 at ``D < 2``, in block
``n - 1``) is overwritten only when word 63 of block ``n + 3`` arrives, about 69,550 cycles
later, after the last pass has read it. The first round after a reset is the exception: that
oldest sample lies in the block before the frame marker, and its value is unspecified unless
that block arrived whole after the reset. The supported delay window is therefore the whole
field, 0 to 511.75 chips, against the 10 km cell's round trip (about 256 chips), a
multipath spread of some tens of chips and a soft-handover leg's grid offset of up to 255
chips, which together can exceed it. A finger outside the window cannot be configured.

Schedule
--------

Pass ``p`` of a round (0 to 255) serves user ``u = p div P`` and pass index
``k = p mod P``. Lane ``l`` runs finger ``f = k x LANES + l`` of that user. With
``LANES = 4`` fingers 0 to 3 run in pass 0 and fingers 4 to 7 in pass 1. With ``LANES = 8``
all eight run in one pass, and pass ``p`` serves user ``p``. Passes start
exactly 260 cycles apart, so the lanes' output streams never overlap. Every pass runs, valid
or not; an invalid user or finger produces no output and no context update.

Finger context entry ``u x P + k`` of lane ``l`` holds finger ``f``. User context entry
``u`` holds user ``u``.

Long scrambling code
--------------------

The uplink long scrambling code follows 3GPP TS 25.213, section 4.3.2.2. The generator holds
two 25-bit registers. Bit ``i`` of ``x`` is ``x_n(t + i)`` and bit ``i`` of ``y`` is
``y(t + i)`` for the current chip ``t``. One step is

    ``x' = {x[3] ^ x[0], x[24:1]}``,
    ``y' = {y[3] ^ y[2] ^ y[1] ^ y[0], y[24:1]}``.

For chip ``t`` the code bits are

    ``z1 = x[0] ^ y[0]``,
    ``z2 = x[4] ^ x[7] ^ x[18] ^ y[4] ^ y[6] ^ y[17]``,

where ``z2`` is the sequence shifted by 16,777,232 chips (the masks were computed from the
recursions). A bit ``b`` stands for the value ``1 - 2b``. The complex code of chip ``t`` is
``c1(t) (1 + j s(t))`` with ``c1 = 1 - 2 z1(t)`` and
``s(t) = (-1)^t (1 - 2 z2(2 floor(t/2)))``, so odd chips reuse the ``z2`` of the chip before,
with its sign inverted.

At a frame start the registers hold ``x = {1, n[23:0]}`` for scrambling code ``n`` and
``y = all ones``. A user context holds the registers at chip 0 of the user's next block.
Each pass loads them, and after the user's last pass the state 256 steps on is written back.
When the block just processed was block 149 of the user's frame, ``y`` is written back as all
ones and ``x`` as ``J x``, where ``x`` is the state 256 steps on and ``J`` is the fixed
25 x 25 GF(2) matrix of 2^25 - 1 - 38,400 steps of the ``x`` recursion. That returns ``x``
to its frame start. The chip index ``t`` within the user's frame is ``256 b + c`` for the
user's block index ``b`` and chip ``c``; only its parity enters ``s``.

Descrambling
------------

For a sample ``x = xI + j xQ`` (8-bit signed components) of chip ``t`` the descrambled value
is ``y = x conj(c1 (1 + j s))``:

    ``yI = c1 (xI + s xQ)``,  ``yQ = c1 (xQ - s xI)``,

10-bit signed. The prompt, early and late samples of a chip use the same code.

Weighting
---------

The prompt value is weighted by the conjugate channel estimate ``h = hI + j hQ`` (8-bit
signed, from the finger context):

    ``zI = yI hI + yQ hQ``,  ``zQ = yQ hI - yI hQ``  (18-bit signed),

    ``w = sat8((z + 128) >>> 8)`` per component,

where ``>>>`` is an arithmetic shift and ``sat8`` clamps to -128 to 127. An invalid finger
has ``w = 0``.

Code tree
---------

The weighted chips ``w(0) .. w(255)`` of a finger-block enter a radix-2 single-path
delay-feedback tree of eight levels. Level ``L`` (1 to 8) values are complex with
``8 + L``-bit signed components and never overflow. With ``v0(t) = w(t)``, the node values
are

    ``vL(2j,   g) = v(L-1)(j, 2g) + v(L-1)(j, 2g+1)``,
    ``vL(2j+1, g) = v(L-1)(j, 2g) - v(L-1)(j, 2g+1)``,

for code ``j`` at spreading factor ``2^L`` and symbol ``g`` (0 to ``256 / 2^L - 1``). This
is the despread value of OVSF code ``C(2^L, j)`` over chips ``g 2^L`` to ``g 2^L + 2^L - 1``
in the tree ordering of TS 25.213, section 4.3.1.

Level ``L`` holds a delay line of ``2^(L-1)`` values and emits one value per cycle. Counted
from the cycle in which chip 0 enters level ``L``'s input (after the levels before it, see
below), the input position is ``i``, the group is ``g = i div 2^L`` and the phase is
``r = i mod 2^L``. In the first half of a group (``r < 2^(L-1)``) the input is stored and the
level emits the difference that it stored in the previous group; in the second half it emits
the sum of the stored value and the input, and stores their difference. So the output at
position ``r = 2^(L-1) + q`` of group ``g`` is the sum ``vL(j, g)`` whose code ``j`` has
position ``q`` in the bit-reversed order of the level (``q = bitrev_L(j)``, ``q`` below
``2^(L-1)``), and the output at position ``r = q - 2^(L-1)`` of group ``g + 1`` is the
difference for position ``q`` at or above ``2^(L-1)``. Outputs in the first half of group 0
carry the previous pass's differences, which no node uses.

The delay lines of levels 1 to 6 are registers. Levels 1 and 2 shift every cycle. Levels 3
to 6 hold their values in groups of registers behind clock gates, and only one group shifts
in a cycle, with the value leaving the line taken a cycle ahead into a register, so the delay
is exactly ``2^(L-1)`` cycles as above. Levels 7 and 8 (SF128 and SF256) keep theirs
in the lane's 128x64 tree memory, two entries of 16-bit I and Q a word, level 7 and level 8
on alternate cycles. The levels run every cycle, and each restarts its group count when
the pass's chip 0 reaches it, so the four idle cycles between passes need no special case.

Node sets and code select
-------------------------

A user's node set (4 bits) lists the nodes that are streamed, after TS 25.213, section
4.3.1.2:

========  ===================================================  ===========
node set  DPDCH codes                                          symbols
========  ===================================================  ===========
0         none                                                 1
1 to 7    one DPDCH on ``C(SF, SF/4)``, ``SF = 2^(set + 1)``    1 + 256/SF
8         ``C(4,1)`` (DPDCH 1 and 2)                            65
9         ``C(4,1)``, ``C(4,3)``, ``C(4,2)`` (DPDCH 1 to 6)        193
10 to 15  not valid, refused at the packet receiver             
========  ===================================================  ===========

DPCCH is always ``C(256,0)``. The symbols of a user-block are numbered: entry 0 is the DPCCH
value ``v8(0, 0)``, and entry ``1 + r x (256/SF) + g`` is symbol ``g`` of the ``r``-th DPDCH
code in the order of the table. Code select sits in each lane next to the tree and passes
only the selected values, tagged with their entry, to the combiner.

Exit cycles
-----------

Count cycles from the cycle ``T`` in which chip 0 enters level 1, with one output register
per level. Chip 0 then reaches level ``L`` at ``T + 2^(L-1) - 1 + (L - 1)``, since level
``L - 1`` emits its first sum of the pass at position ``2^(L-2)``. The sum at position
``2^(L-1) + q`` of the last group leaves level ``L`` at ``T + 255 + L + q``, and a
difference ``2^(L-1)`` positions later. For the nodes of the table this is at most ten
cycles after the last chip enters the tree: ``C(256,0)`` leaves at ``T + 263``,
``C(SF, SF/4)`` for SF 8 to 256 at ``T + 257 + L``, and the SF4 codes 1 and 3 (differences at
positions 2 and 3) and 2 (a sum at position 1) by ``T + 260``. The model prints every node's
exit cycle (``model/schedule.py``), and the latency check adds the fixed pipeline around the
tree from the RTL's stage counts. The plan's assumption that a node can drain the whole tree
(255 cycles) does not hold for the nodes that the node sets use.

Combining
---------

The combiner sums the selected values of the lanes in the cycle they arrive and keeps a
running value for each entry of the user-block:

    ``a(entry) = sat16(a_prev + sum over lanes of v)``,

with ``a_prev = 0`` in the user's first pass and the stored value after it, ``sat16``
clamping to -32,768 to 32,767 per component. Values of invalid fingers are 0. After the last
pass the entries are the user-block's soft symbols.

The soft symbols are symmetric (from release 1.5 on). The streamer sends an entry
component of -32,768 as -32,767, whether a sum saturated or came to -32,768 exactly, and in
either entry of a beat. The mapping applies to the symbol beats on ``sym_tdata`` alone. The
combine buffer keeps -32,768, so a later pass adds to -32,768, and the headers are sent as
formed.

The combine buffer (256x64) has two halves of 128 words, each word two 32-bit entries
(``{Q[15:0], I[15:0]}``, the even entry in bits 31:0). User ``u`` uses half ``u mod 2``.

Streaming and back-pressure
---------------------------

A user-block becomes ready after its last combine write and is streamed in order of
readiness, as one AXI4-Stream packet on ``sym_`` (format in the interface specification).
With the streamer idle, a block's header is on ``sym_`` two cycles after it becomes ready,
three in the eight-lane derivative behind its register slice.
A user claims its half when its first pass starts, and only a valid user claims one. If the
half still holds a block that has not been sent completely:

- a block that has not started is dropped whole, and
- a block that is being sent keeps the half, and the claiming user's block is dropped whole
  instead (nothing of it is written or sent).

Either way the drop is counted and flagged in the next header. No block is ever sent in
part. A block is being sent from the cycle in which the streamer presents its header,
whatever ``sym_tready`` does, and the streamer takes the next ready block as soon as it is
idle. In the eight-lane derivative a block is being sent once its header enters the
streamer's queue, up to two beats before it shows on ``sym_`` while the register slice holds
the end of the block before it.

The combine buffer has one port, which a user's later passes share with the streamer. The
passes' writes and read-modify-writes always take the port first, since the lanes cannot
pause, and the streamer reads only in cycles that they leave free. A stall therefore never
costs a combined value, only time to drain. At ``LANES = 4`` a block is ready at most 320
cycles after its last pass starts, and its half is next claimed 780 cycles after that start.
With ``sym_tready`` high otherwise, a stall of up to 140 cycles from the moment a block becomes
ready loses nothing, even when the next user has node set 9, whose second pass reads and writes
97 words. When the next user has node set 8 or lighter, its passes leave
the port free enough that a stall of up to 360 cycles loses nothing. A stall of 600 cycles
loses a block whenever the user two places after the stalled one is valid in the same round,
since that user claims the half 780 cycles after the stalled block's last pass starts.

At ``LANES = 2`` a user's passes 2 to 4 each read, add and write back its sums, so the streamer
shares the port with three read-modify-write passes per user instead of one. A block is again
ready at most 320 cycles after its last pass starts, and its half is next claimed 1,300 cycles
after that start, five passes on, so all four passes of the next user fall in between. Each
word operation keeps the streamer out of two cycles, its issue and its write. A node set 9 user
has 97 words a pass, so each of its passes leaves the streamer about 66 of its 260 cycles. A
stalled node set 9 block still needs 93 reads when the stall ends, since the beat queue holds
four words, and at that rate they take about 370 cycles. With ``sym_tready`` high otherwise, a
stall of up to 600 cycles from the moment a block becomes ready therefore loses nothing, even
when the next user has node set 9. A next user of node set 8 or lighter leaves about 194 cycles
of each pass free, and a stall of up to 850 cycles loses nothing. A stall of 1,100 cycles loses
a block whenever the user two places after the stalled one is valid in the same round, since
that user claims the half 1,300 cycles after the stalled block's last pass starts. A shorter
stall loses a block too when it ends just before that claim. A node set 9 block stalled from
its readiness still has its header and 97 symbol beats to send, at most one a cycle, so a stall
that ends 1,270 cycles after the block's last pass starts leaves it being sent until 1,368
cycles after that start at the earliest, and the claiming user's block is dropped.

The free cycles and the stalls above are derived from the port's priority, the words of
each node set and the latest readiness. Bench runs of the derivative's RTL on cases written by
the model measured them, with a probe on the combine buffer's port. Between a block's
readiness and the next claim of its half, about 1,037 cycles, a node set 9 user left 270 cycles
free and a node set 8 user 775. A node set 9 block, ready 298 cycles after its last pass
started, kept its half for stalls that ended up to 657 cycles after its readiness and lost it
from 662 cycles on when the next user had node set 9, and 897 and 902 cycles when it had node
set 8.

At ``LANES = 8`` every pass is its user's first and last, so the combine buffer takes plain
writes only, and user ``u + 2`` claims user ``u``'s half two passes (520 cycles) after user
``u``'s pass starts. The combiner judges a claim when the claiming pass's first outputs reach
it, about 35 cycles after that pass starts. The probe above shows that offset as the
difference between the cycles from readiness to the next claim and the passes' spacing: 516
against 482 at ``LANES = 4``, and 1,037 against 1,002 at ``LANES = 2``. A block that is ready
about 298 cycles after its pass starts therefore has about 255 cycles before its half is
claimed again, and the next user's pass writes its words in that time.

In the eight-lane derivative the streamer may read in the issue cycle of a plain write, which
does not use the port, so a plain write keeps the streamer out of one cycle, its write. A
stream read and a write-back never share the port, and read data never arrives in the cycle
that a read-modify-write takes its read word (RTL assertions). A node set 9 pass completes
its words three in every eight cycles, in three consecutive cycles, so its writes leave the
streamer five cycles in eight. The streamer's free cycles in a 260-cycle pass are then:

=================  ============  ========================  ========================
user of the pass   words a pass  free cycles, ``LANES``    free cycles, two a word
                                 ``= 8`` derivative        (released streamer)
=================  ============  ========================  ========================
node set 9         97            163                       66
node set 8         33            227                       194
node set 0         1             259                       258
not valid          0             260                       260
=================  ============  ========================  ========================

The streamer issues at most four reads in five cycles, since its beat queue and the reads in
flight, which take three cycles, hold at most four words. With ``sym_tready`` high, a node set
9 block (a header and 97 symbol beats) behind which a node set 9 user writes is sent in about
194 cycles from its readiness, about 60 cycles before the claim, so a full load of node set 9
users drops nothing and ``FIGURE block_cycles`` stays at 260. The released streamer would leave
it about 66 of the 255 cycles, and the block of user ``u + 2`` would be dropped.

The streamer presents a block's header as soon as the block is ready, so a stall that lasts
past the claim keeps the stalled block and drops the block of the user two places after it,
counted and flagged in the next header, when that user is valid in the same round. With
``sym_tready`` high otherwise, a node set 9 block stalled from the moment it becomes ready
fares as follows:

=============================  ===========================  ======================
next user                      stall that loses nothing     stall that loses the
                                                            next claimer's block
=============================  ===========================  ======================
node set 9                     up to 50 cycles              80 cycles
node set 8 or lighter          up to 110 cycles             150 cycles
not valid                      up to 110 cycles             150 cycles
=============================  ===========================  ======================

A user-block is at most 98 beats, and never more than a header and a half's 128 words, so the
256 user-blocks of a round need at most half of its cycles on ``sym_``, twice the four-lane
slice's rate. The eight-lane figures are worked cycle by cycle from the port's priority, the
streamer's queue and the words of each node set, with the readiness of 298 cycles and the
claim offset of 35 cycles measured at two and four lanes. Worked the same way, the four-lane
bound comes out at 148 cycles, between the 141 kept and the 151 lost that the probe measured.

Bench runs measured the eight-lane limits on the derivative's sources with all five of its
patches, moving the end of a single stall a cycle at a time. A node set 9 block there is ready
295 cycles after its pass starts, and the register slice on the symbol port delays its header
on ``sym_`` by one cycle. A stall ends in the cycle of the event that raises ``sym_tready``.
Counted from the block's readiness, the limits are:

=============================  ===========================  ======================
next user                      last stall end that loses    first stall end that
                               nothing                      loses a block
=============================  ===========================  ======================
node set 9                     69 cycles                    70 cycles
node set 1                     127 cycles                   128 cycles
not valid                      134 cycles                   135 cycles
=============================  ===========================  ======================

The worked bounds above hold. The register slice holds two beats of a stalled block, so the
limits lie later than on the sources without it, where the same runs kept the block up to 64,
125 and 132 cycles. The derivative's stall cases stall one cycle on each side of the node set 9
limit and at the node set 1 limit, and its full-load case runs every user at node set 9.

A user whose passes did not all run, because a sample reset stopped the round, leaves a half
that is never ready. It is discarded at the next claim of its half, without a count or flag.

Channel estimation
------------------

The lane's early, prompt and late correlators sum the descrambled (not weighted) samples of
the block, ``E``, ``P``, ``L`` with 18-bit signed components. Since ``C(256,0)`` is all
ones, ``P`` is the DPCCH despread value before weighting, and the DPDCH codes cancel in it.

The update unit runs for every valid finger of a valid user after each pass. The user's block
index ``b`` (from the user context, before its write-back) gives the DPCCH symbol's place in
the slot, ``b mod 10``. The finger's slot format (TS 25.211, uplink DPCCH fields) gives the
number of pilot bits:

=============  ====  ====  ====  ====  ====  ====  ====  ====
code           0     1     2     3     4     5     6     7
slot format    0     0A    0B    1     2     2A    2B    3
N_pilot        6     5     4     8     5     4     3     7
=============  ====  ====  ====  ====  ====  ====  ====  ====

When ``b mod 10 < N_pilot`` the symbol is a pilot and the estimate is updated:

    ``p = P >>> 8``  (10-bit components),
    ``r = (pQ, -pI)``  (``P`` turned by ``-j``, since DPCCH is on the Q branch),
    ``d = +1`` if ``rI hI + rQ hQ >= 0``, else ``-1``,
    ``m = sat8(d r)``,
    ``h' = h + ((m - h) >>> 2)``.

``h'`` lies between ``h`` and ``m`` and needs no clamp. The frame synchronisation words of
the pilot field are not stored; the sign of each pilot symbol is decided against the running
estimate instead, which makes the estimator independent of the pattern but lets it lock with
an inverted sign if the initial estimate from the searcher is wrong by more than 90 degrees.

Early-late timing
-----------------

For every valid finger of a valid user, after every pass:

    ``e = (EI >>> 8)^2 + (EQ >>> 8)^2``,  ``l = (LI >>> 8)^2 + (LQ >>> 8)^2``,
    ``a = sat16(acc + ((e - l) >>> 4))``.

If ``a >= 4096`` the delay decreases by one quarter chip (the early sample is stronger, so
the path arrived earlier) unless it is 0, and ``acc`` becomes 0. If ``a <= -4096`` the delay
increases by one unless it is 2,047, and ``acc`` becomes 0. Otherwise ``acc = a``. A delay
that would leave the window stays at its end, and ``acc`` is still cleared.

The new delay, estimate and ``acc`` are written back to the finger's context entry.

Update and context budget
-------------------------

The update unit takes a pass's correlations when they arrive after the pass's last chip. It
visits the lanes one a cycle, and each lane's update passes six register stages to its
write-back, so the write-backs come one a cycle in lane order. Each pass gives every finger
context and the user context of the pass's user one read and one write-back:

=========================  =================================  ===============================
unit or memory             work in each 260-cycle pass        cycles at ``LANES = 8``
=========================  =================================  ===============================
update unit                scan of the lanes, six stages,     8 + 6 = 14 (10 at ``LANES =
                           one write-back a lane              4``)
finger context, each lane  the fetch's read of the next       1 read, requested 24 cycles
                           pass's entry; the write-back of    before the next pass; 1 write in
                           the pass's entry                   the update's burst of 8
user context, the memory   the fetch's read; the user         1 read with the fetch; 1 write
of the pass's user         write-back once the long-code      when the generator has run 256
                           generator has run 256 chips        chips
packets                    one held packet, in its window     at most one access to its entry
=========================  =================================  ===============================

The next pass's correlations come 260 cycles after, so the unit is busy 14 cycles of each
pass and never holds two passes (RTL assertion). The pass fetch waits while a write-back is
in progress, at most the eight cycles of a burst, and a packet waits for the write-back of
its own entry. At ``LANES = 8`` users 0 to 127 are in one user context memory and users 128
to 255 in the other, so each pass reads and writes one of them and leaves the other to
packets.

Contexts and packets
--------------------

The formats are in the interface specification. Every context write goes through the context
unit: pass reads, update write-backs, user write-backs, packet writes and the reset sweep.

A packet names the cell block ``B`` (its ``cbi``) in which it takes effect. Its entry is the
finger context entry ``u x P + k`` of lane ``f mod LANES`` (``k = f div LANES``) for a finger
setup or query, and user context entry ``u`` for a user setup. Its window opens when that
entry's write-back in the round for block ``B - 1`` is done and closes when the entry is read
for the round for block ``B``. The context unit holds one packet at a time and applies it
(or answers the query) in its window, so both passes of a user see the same context and a
write-back never restores a field that a packet changed. Behind the held packet the receiver
keeps at most one more command and one further beat, with ``pkt_tready`` low.
Packets are applied in arrival order. The searcher therefore sends packets sorted by block,
user and finger.

Early and late are told apart by the latest round that has started since the last reset,
of either kind. Let ``d = (B - n) mod 150`` for that round's block ``n``:

- ``d = 0``: the packet is applied if the round has not read its entry yet, and is late once
  the round has read it, whether the round still runs or has ended;
- ``d = 1``: the packet is applied once the round has written its entry back, or at once if
  the round has ended;
- ``2 <= d <= 74``: the packet waits for the next round, and is judged again at its start;
- ``d >= 75``: the block has passed (it lies 1 to 75 blocks behind), and the packet is late.

A late packet is dropped and reported, and nothing of it is applied, so a setup that arrives
after its slot can never be applied to a later block with the state of an earlier one. A
packet waits at most 74 blocks (about 5 ms), and while it waits it holds the context unit.
Before the first round after a core reset, and from a sample reset until the next round
starts, there is no latest round and every packet waits; it is judged by the same rule at
the next round's start.

The window is the same whether the entry is valid or not: it opens where the entry's
write-back would be. The fetch of a pass waits while the context unit holds a packet in its
window or has a command to take from the receiver, and the fetch of pass 0 also waits while
the receiver holds a command for the round's block. It waits for up to 4 x (1 + ``LANES``)
cycles at pass 0 and 8 cycles at later passes. A packet still waiting when the fetch goes is
late.

Setups that wait for the first round after a reset are judged at its start one after another.
The held one is applied in the round's first cycle and a command held whole behind it two
cycles later, and each further two-beat setup follows about 4 cycles after the one before, as
the receiver takes its beats. User 0's user setup and its ``LANES`` finger setups come first
in the searcher's order, so they reach user 0's entries about 4 x (1 + ``LANES``) cycles after
the round start, which sets the patience at pass 0. The round's lead must exceed the patience
by six cycles: two from the round request to the fetch's first chance, three to the fetched
words and one to the launch. The RTL takes the lead as the patience plus 7:

========= ================== ======================================
``LANES`` patience at pass 0 pass 0 starts after the round request
========= ================== ======================================
2         12 cycles          20 cycles
4         20 cycles          28 cycles
8         36 cycles          44 cycles
========= ================== ======================================

The round keeps its 66,560 cycles, and the lead comes out of the block period's spare. Every
setup that waits for the first round after a reset and names its block is then applied before
pass 0 reads its entry, after either reset and in either order of the two resets' release,
unless it is queued behind a packet for a later block (see Resets).

A user setup loads the long-code registers for chip 0 of block ``B``, the user's block index
at ``B``, its node set and valid bit. The user write-back after the user's last pass stores
the registers 256 steps on and the block index plus one, 0 after 149. A finger setup loads delay, antenna, channel estimate,
slot format and valid, and clears ``acc``. A finger query returns the entry as it stands in
the window, that is after the update of block ``B - 1``.

Status counters
---------------

The slice counts four kinds of event: a dropped user-block (the combiner's drop rule), a
refused packet (every error report, late ones included), an overrun (a round request that
finds the previous round still running) and a late packet. Each kind has two counters with
the widths of the status report, both saturating. The total counters run from the core
reset and feed the status report, and the drop count also feeds the soft-symbol header. The
interval counters,
added in release 1.1, run from the core reset or the previous interval status report and
feed the interval status report.

The report sender forms a report in the cycle in which it takes the report's event, one
event a cycle, and the report holds the counter values of that cycle (the forming cycle
``S``). An interval report restarts the interval counters at the end of the forming cycle. Which
interval an event falls in depends on where it is counted:

==================  ==================================  ======================================
event               counted at                          in the interval report formed in ``S``
==================  ==================================  ======================================
refused packet      the sender, in the cycle it takes   if taken before ``S``; never taken in
                    the error or late report            ``S``, since the sender forms a status
                                                        or interval report only when no error
                                                        or late report waits
late packet         the same                            the same
overrun             the scheduler, registered once on   if the overrun is in ``S - 2`` or
                    its way to the sender               earlier, else in the next interval
dropped user-block  the combiner, registered once on    the same
                    its way to the sender
==================  ==================================  ======================================

So no event is lost or counted twice short of saturation, and an overrun or drop in ``S - 1``
or ``S`` counts in the next interval. A saturated count reads as that many events or more. The
totals count an overrun or drop of ``S - 1`` in a report formed in ``S``, since those counters
sit at the event. A status report formed just after an interval report can therefore be one
higher per kind than the sum of the interval reports, while the refused and late counts
agree exactly. A core reset clears both sets of counters and the pulse registers, and the
events since the last interval report are then in no interval report.

With ``rpt_`` idle, the first beat of a report is presented two cycles after ``S``. The
interval boundary of an overrun or drop is therefore not visible at the ports to the cycle,
and is checked in the report sender's unit testbench.

Resets
------

Each domain has an asynchronous active-low reset, synchronised in its own domain. The
synchroniser output closes the domain's ports (``tready`` and ``tvalid`` low) in the cycle
the reset is asserted, so no port accepts a transfer while the logic behind it is in reset.
Both resets must be asserted for at least three ``smp_clk`` cycles. Either reset then clears
both sides of the sample FIFO. Its write side is cleared on an ``smp_clk`` edge, so a shorter
core reset can leave the core reading stale entries.

- ``core_rst_n`` alone: the core logic, its counters and the alignment are reset. Then the
  context unit writes every finger and user context entry to zero (1 to 256 cycles), with
  ``pkt_tready`` low until the sweep ends. The packet receiver then discards beats up to and
  including the first beat with ``tlast``; a searcher that starts cleanly sends a one-beat
  no-op packet first. ``sym_`` and ``rpt_`` send nothing until new results exist, and a packet
  or report in transfer is cut after its transferred beats, without its ``tlast`` beat. Samples
  are refused while the core is in reset.
- ``smp_rst_n`` alone: ``smp_tready`` is low while it is asserted. The core finishes the
  running pass (its combine and streaming included), starts no other, and drops the blocks of
  users whose passes did not all run. The contexts then hold the long-code states and block
  indices of a block that will not be processed, while the core resumes at a frame start, so
  none of them can be used again. Once the sample reset is released in the core and the
  running pass is written back, the context unit therefore writes every finger and user context
  entry to zero (256 cycles, packets wait meanwhile) and sends a sample reset report. The core
  waits for the next frame marker and resumes three blocks after it. From the sample reset
  until the next round there is no latest round, so packets sent before the report keep their
  place in arrival order and are judged against the rounds after the resumption. A setup held
  through the sweep can therefore still be applied after the report. The setups sent after
  the report must name the block of resumption or later, and no block earlier than a packet
  still waiting from before it, because a packet behind one for a later block waits for it
  and can then be late. A sample reset asserted before an earlier one's sweep has started
  shares that sweep and its report, and a later one has its own. A sample reset still
  asserted when a core reset ends is a sample reset on its own.

Test mode
---------

``test_mode`` bypasses the reset synchronisers and enables every clock gate; ``scan_en``
selects the shift path of the scan flops. Neither changes function when low. While
``test_mode`` is high every gated register loads on every edge, so the tree's delay lines and
the registers that hold lose their contents. A core reset must follow any change of
``test_mode``.
