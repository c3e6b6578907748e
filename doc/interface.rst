Yarmouth-PUU interface specification
====================================

The PUU (phase extraction and unwrapping unit) takes stacks of phase-step samples from the frame-store
reader on a 128-bit AXI4-Stream, computes a wrapped phase and an 8-bit quality for every pixel, unwraps
32 x 32 pixel tiles with four quality-guided engines, and sends the unwrapped tiles to the host fabric on a
64-bit AXI4-Stream in another clock domain. This document defines everything that can be seen at the ports,
exactly enough to verify the block from it. The arithmetic is given to the bit, and the project's
reference model follows it.

Two revisions share this interface. The base revision computes the quality from the fringe modulation. The
final revision adds the phase-derivative-variance (PDV) quality, chosen per configuration. Where the two
differ, this document says so.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 150 MHz (6.666 ns)
   * - ``host_clk``
     - in
     - 1
     -
     - host clock, 100 MHz (10 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``host_rst_n``
     - in
     - 1
     - async
     - host domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - core_clk
     - eight 16-bit words, word 0 in bits 15:0
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     -
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - driven from a register
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - last beat of a tile or of a configuration packet
   * - ``s_axis_tuser``
     - in
     - 1
     - core_clk
     - high on every beat of a configuration packet
   * - ``m_axis_tdata``
     - out
     - 64
     - host_clk
     - two pixel words, pixel 2k in bits 31:0 and pixel 2k+1 in bits 63:32
   * - ``m_axis_tvalid``
     - out
     - 1
     - host_clk
     -
   * - ``m_axis_tready``
     - in
     - 1
     - host_clk
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - host_clk
     - last beat of a tile
   * - ``m_axis_tuser``
     - out
     - 1
     - host_clk
     - high on every beat of a tile with an error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan modes: bypasses the reset synchronizers and release registers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, chains 0 to 6 on ``core_clk``, chain 7 on ``host_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Both streams follow AXI4-Stream. A transfer happens on a rising edge of the stream's clock where TVALID
and TREADY are both high. The PUU never waits for ``m_axis_tready`` before it raises ``m_axis_tvalid``,
and once ``m_axis_tvalid`` is high it holds it and the beat's contents until the transfer. In the same way
``s_axis_tready`` never waits for ``s_axis_tvalid``.

``scan_en`` and ``test_mode`` are 0 in functional operation. In the RTL ``scan_out`` is driven low and
``scan_in`` is unused; the chains are inserted during implementation.

Input stream
------------

The input stream carries two kinds of packet: configuration packets, whose beats have TUSER high, and
tiles, whose beats have TUSER low. A packet ends with TLAST.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet has exactly three beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 3:0
     - step count N, valid from 3 to 8
   * - 0
     - 31:16
     - modulation threshold T, unsigned
   * - 0
     - 47:32
     - quality scale G, unsigned
   * - 0
     - 48
     - quality select Q (0 modulation, 1 PDV; the base revision reads it as 0)
   * - 1
     - 16k+15:16k
     - sine weight ``ws[k]`` of step k, signed, k = 0 to 7
   * - 2
     - 16k+15:16k
     - cosine weight ``wc[k]`` of step k, signed, k = 0 to 7

All other bits of beat 0 are ignored. Weights of steps at or above N are ignored.

After a core reset the configuration is the standard four-step one: N = 4, ``ws`` = (0, -16384, 0, 16384),
``wc`` = (16384, 0, -16384, 0), the other weights 0, T = 0, G = 1024 and Q = 0.

A packet is accepted when it has exactly three beats and 3 <= N <= 8. It then becomes the newest
configuration, and every tile whose first beat arrives after the packet's last beat uses it. A tile in
flight keeps the configuration it started with to the end (every pixel carries a bank tag, see below).

A packet is discarded when it is shorter than three beats (TLAST on beat 0 or 1), longer than three beats
(no TLAST on beat 2; its further beats are taken and dropped up to and including its TLAST), cut by a beat
with TUSER low before its TLAST (that beat then starts a tile), or has N outside 3 to 8. A discarded packet
leaves the newest configuration as it was, and sets the error flag of the next tile that starts.

Configuration banks. The PUU holds two configurations. A packet is written into the bank that the newest
configuration does not occupy, and only once no pixel tagged with that bank is still ahead of the dispatch
stage. Until then the packet waits in the ingest's input buffer, which takes at most two beats, and
``s_axis_tready`` is low. In practice a packet waits only when two packets arrive within one pipeline
length of a tile boundary.

Tiles
~~~~~

A tile is 1,024 pixels in raster order (pixel index i = 32 y + x, x the column from 0 to 31). Each pixel is a
stack of N samples, samples of step 0 first. The samples of a tile are packed eight per beat without gaps,
so sample n of the tile (n = N i + k for step k of pixel i) is word n mod 8 of beat n div 8, and a tile has
exactly 128 N beats (640 at five steps). Samples are unsigned 16-bit intensities.

The PUU counts the beats of each tile.

* TLAST on beat 128 N - 1: a correct tile.
* TLAST on an earlier beat (early TLAST): pixels whose stack is complete are processed normally. The
  rest of the tile, including a pixel whose stack was cut, is padded with pixels whose samples are all 0
  and which are masked. The tile is flagged.
* No TLAST on beat 128 N - 1 (late TLAST): the tile ends there. The beats that follow, up to and including
  the next beat with TLAST, are taken and dropped, and the tile is flagged. A beat with TUSER high ends the
  dropping and starts a configuration packet.
* A beat with TUSER high inside a tile ends the tile as an early TLAST would (padded and flagged), and
  starts a configuration packet. The tile ends once that beat is taken, even while the packet then waits
  for its bank.

A flagged tile leaves with ``m_axis_tuser`` high on all its beats. So does a tile that follows a discarded
configuration packet.

Back-pressure. ``s_axis_tready`` is low while the core domain is in reset, while a configuration packet
waits for its bank, and while the pipeline is stalled. The pipeline stalls while the engine that the next
tile goes to is still busy. In the final revision it also stalls for up to 71 core cycles when a tile of
either quality select follows a tile with Q = 1, while the PDV quality finishes the earlier tile.

Phase extraction
----------------

For each pixel with samples ``I[k]`` (unsigned, zero-extended to 17 bits) the lanes form

* S = sum over k < N of ``I[k] * ws[k]``
* C = sum over k < N of ``I[k] * wc[k]``

as exact signed integers (36 bits are enough).

Normalization. Let M = max(abs(S), abs(C)) and L the bit length of M (L = 0 for M = 0). With r = L - 16,
x0 = C and y0 = S are shifted right arithmetically by r when r >= 0 (rounding toward minus infinity), or left
by -r when r < 0. Both then lie in [-65536, 65535].

CORDIC. If x0 < 0 then x = -x0, y = -y0, z = 32768, else x = x0, y = y0, z = 0. Sixteen iterations follow,
for i = 0 to 15:

* if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
* else: x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

where ``>>>`` is an arithmetic right shift, the right-hand sides use the old x and y, z is taken modulo
65536, and A = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0), which is
round(65536 atan(2^-i) / (2 pi)). The wrapped phase P is the final z (unsigned 16 bits, units of
2 pi / 65536), and the final x is the scaled magnitude X (0 <= X < 2^18).

Modulation. With t = L - 32, the modulation is D = min(65535, X << t) when t >= 0, else
min(65535, X >> -t). D rescales the CORDIC's output by the normalization shift, so the same fringe at
twice the intensity gives twice the modulation.

Mask. A pixel is masked when D < T, and every padding pixel is masked.

Modulation quality. Km = min(255, (D * G) >> 16).

PDV quality (final revision, Q = 1). With wrap16(v) the value v modulo 65536 read as a signed 16-bit
number, define for the tile's wrapped phases P(x, y)

* h(x, y) = wrap16(P(x + 1, y) - P(x, y)) >>> 4 for x <= 30
* v(x, y) = wrap16(P(x, y + 1) - P(x, y)) >>> 4 for y <= 30

The window of a pixel is the 3 x 3 block around it, clipped at the tile's edges. Over the window positions
where h is defined, let n be their count, Sh the sum and Qh the sum of squares of h, and
Vh = ((n Qh - Sh^2) * R[n]) >> 16. Vv is formed the same way from v. R[2] = 16384, R[3] = 7282, R[4] = 4096,
R[6] = 1820 and R[9] = 809 (round(65536 / n^2)); no other n occurs. The PDV quality is
Kp = 255 - min(255, ((Vh + Vv) * G) >> 16), so a smooth pixel ranks high. Padding pixels take part with the
phase they compute (samples of 0).

The key. The key K of a pixel is Kp when Q = 1 in the final revision, else Km. Its bucket is K >> 4.

Unwrapping
----------

Tiles go to the four engines in turn: the n-th tile after reset to engine n mod 4. An engine unwraps its
tile as follows, and its result must equal this sequential description exactly.

1. Every masked pixel is marked visited. Every wrap count is 0.
2. If no pixel is unmasked, the tile is not unwrapped. Otherwise the start pixel is the unmasked pixel with
   the highest key, the first in raster order among equal keys. It is marked visited, keeps wrap count 0,
   and is processed as below.
3. While some bucket is not empty, the pixel p at the head of the highest non-empty bucket is removed from
   it and processed.

Processing pixel p visits its neighbours q in this order, skipping those outside the tile: the horizontal
neighbour in p's own 2 x 2 block (x xor 1), the vertical neighbour in p's own block (y xor 1), the other
horizontal neighbour (x - 1 for even x, x + 1 for odd x), and the other vertical neighbour (y - 1 for even y,
y + 1 for odd y). Each q that is not yet visited is marked visited, gets the wrap count below, and is pushed
on the head of bucket K(q) >> 4. Buckets are stacks: the most recent push is popped first.

Wrap count. With d = wrap16(P(q) - P(p)) and s = P(p) + d, the wrap count of q is that of p plus 1 when
s >= 65536, minus 1 when s < 0, and plus 0 otherwise, modulo 256 (an 8-bit two's complement value). The
unwrapped phase of q is thus that of p plus d. At an exact half wave (d = -32768) q is placed half a wave
below p. A tile whose unwrapped range exceeds 128 waves aliases modulo 256 waves.

An engine pops at most one pixel every four core cycles. The pushes of one pop are visible to the next.

Output stream
-------------

Tiles leave in the order in which they arrived. A tile is 512 beats in raster order, two pixels a beat,
with TLAST on beat 511. A pixel word is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - wrapped phase P
   * - 23:16
     - wrap count (signed); bits 23:0 together are the unwrapped phase in units of 2 pi / 65536
   * - 24
     - mask flag: the pixel was masked, or the flood never reached it
   * - 31:25
     - quality: the upper seven bits of the pixel's key (K >> 1), 0 when bit 24 is set. Release 1.0
       sends 0 here for every pixel (see below)

A flagged pixel (bit 24 set) carries its wrapped phase, wrap count 0 and quality 0. A pixel that the flood
never reaches (an unmasked pixel cut off from the start pixel by masked ones) is flagged in the same way. A
tile's error flag (TUSER) does not flag its pixels: a reached pixel of a tile with TUSER high carries its
quality like any other.

The quality field lets the host weigh the pixels along a seam between two tiles when it stitches them,
which it cannot do from the wrapped phase alone. It holds the upper seven bits of the key that ranked the
pixel in its tile: Km, or Kp in the final revision when the configuration's quality select Q is 1. For example, an unmasked pixel
of key 0xB7 that the flood reached leaves with 0x5B in bits 31:25, so its word is 0xB6xx_xxxx with the mask
flag clear.

This specification describes ``base_eco1`` and ``final_spare``. ``base`` and ``final`` (release 1.0) send 0
in bits 31:25, and ``base``, ``final``, ``final_eco1`` and ``final_lp`` lack ECO 2 (integration notes,
section ECO 2: tile flushing and host reset).

Throughput
----------

With eight lanes and five steps the PUU sustains one tile per at most 1,450 core cycles or 512
``host_clk`` cycles, whichever is longer, measured at the output in steady state with the host always
ready. Each lane takes one sample per cycle, so a pixel of N steps takes ceil(N / LANES) cycles.

A tile needs no later input. Once its last beat is taken it is unwrapped and sent whatever the input does
next. With the host ready its first beat leaves within four core cycles a pop plus 1,440 core cycles and
five ``host_clk`` cycles (the crossing into the host domain) after its last input beat or after the last
beat of the tile before it leaves, whichever is later.

Clock domains and resets
------------------------

The two clocks may run at any ratio up to their rated frequencies. Each reset is asserted asynchronously
and released through a two-flop synchronizer in its own domain. It is also synchronized into the other
domain, where it acts on the output FIFO. In the core domain every unit then takes the reset from a release
register of its own, one ``core_clk`` edge after the synchronizer, so all core units leave reset on the
same edge. When ``test_mode`` is 1 the synchronizers and the release registers are bypassed.

Minimum length. Each reset must be held low for at least 16 cycles of the slower running clock, which is
160 ns in functional operation and 640 ns in the scan modes. Both clocks must run while either reset is
held, because the other domain's copy of the reset empties the FIFO and, after a core reset, sends the
closing beat. Outside resets either clock may stop and restart, and nothing is lost. The 16 cycles cover
both synchronizers, the FIFO flush in the other domain and the skid buffers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core reset alone
     - The core domain returns to its reset state: every tile in the pipeline and the engines is lost, and
       the configuration returns to the standard four-step one. ``s_axis_tready`` is low from the assertion
       until after the release. In the host domain the FIFO is emptied. The host side completes the beat
       that it is presenting. A tile is open when at least one of its beats has been presented since the
       last host reset and its TLAST beat has not been transferred. If a tile is still open once that beat
       is transferred, the host side sends one closing beat with both pixel words 0x0100_0000 (masked),
       TLAST and TUSER high, so that the host sees the cut tile end. Otherwise no closing beat is sent.
       Beats still in the FIFO are lost.
   * - host reset alone
     - The host domain returns to its reset state and ``m_axis_tvalid`` is low. The FIFO is emptied. The core
       side drops the rest of the tile that it was sending, and starts no further tile until the reset's
       copy in the core domain is released. Tiles, or parts of tiles, that were in the FIFO are lost. The
       FIFO and the output register hold up to 17 beats, and the core side up to two more. The host stream
       restarts at the first beat of the next tile in arrival order after the cut one (after the last tile
       written whole into the FIFO, when no tile was being sent). A tile is being sent from the cycle the
       core side takes its first beat until its last beat is written into the FIFO. Unwrapping goes on
       meanwhile, and the input stalls once all engines hold finished tiles.
   * - both resets
     - Both domains return to their reset states.

After a core reset alone, the cut tile is closed within three ``host_clk`` edges unless the host holds a
beat. Edges are counted from the assertion of ``core_rst_n``, and the first edge after it is edge 1. From
edge 1 on the host side loads no further beat of the cut tile. If a tile is open, the closing beat is
loaded on edge 3 and presented from then on. When the beat presented at the assertion is held by
``m_axis_tready`` past edge 3, the closing beat is loaded instead on the edge that transfers it. The host
therefore sees at most the one beat that it was already offered, and then the closing beat. For example,
a core reset that falls while beat 200 of a tile is presented and ``m_axis_tready`` is high ends that tile
with beat 200 and the closing beat.

The closing beat follows the held beat however long the host holds it, also when the beat is transferred
well after ``core_rst_n`` is released. The core domain can take input and produce tiles meanwhile, but no
beat of a later tile is loaded before the closing beat. For example, a host that holds beat 101 of a tile
from before the assertion until 40 ``host_clk`` cycles after the release takes that beat on the 41st edge
after the release, and the closing beat is loaded on the same edge.

No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` is low during core
reset, and ``m_axis_tvalid`` is low during host reset. After a core reset ``s_axis_tready`` rises on the
fourth ``core_clk`` edge after the release, or the fifth when the release falls close to the first, so the
first beat is accepted on the fifth or sixth. After a host reset ``m_axis_tvalid`` rises no earlier than the
third ``host_clk`` edge after the release. These bounds hold in the functional mode.

With ``test_mode`` high, the resets and ``scan_en`` must change only while both clocks are stopped,
because each reset pin then clears every register of its domain directly and no constrained mode times
such a release or a change of ``scan_en``. With ``test_mode`` high and ``scan_en`` low the block works as in
functional operation, but its resets act directly, and the first beat after a core reset is accepted on the
second ``core_clk`` edge after the release.

Where requests meet
-------------------

The result of every case below is defined by the sequential descriptions above. The list says which
conflicts exist so that a testbench can aim at them.

.. list-table::
   :header-rows: 1

   * - Resource
     - Conflict
     - Outcome
   * - configuration bank
     - a packet against a tile still in the pipeline with the same bank
     - the packet waits with ``s_axis_tready`` low; the tile finishes with its own configuration
   * - engine memories
     - load of tile n + 4 against unload of tile n in the same engine
     - unload of every word comes first; tile n leaves intact
   * - bucket heads
     - a push into the bucket that the next pop selects
     - the pop takes the pushed pixel (stack order)
   * - wrap-count write queue
     - a read of a word with a write still queued or in flight
     - the read returns the newest written value
   * - link memory
     - a pop of a pixel whose link write is still pending
     - the pop takes the pending link
   * - output mux
     - several engines with finished tiles
     - tiles leave in arrival order
   * - dispatch
     - the next tile's engine is still unwrapping or unloading its previous tile
     - the input stalls; no pixel is lost

Errors and limits
-----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - step count outside 3 to 8
     - packet discarded, next tile flagged
   * - packet of two or four beats
     - packet discarded, next tile flagged
   * - early TLAST, configuration beat inside a tile
     - tile padded with masked pixels and flagged
   * - late TLAST
     - beats dropped up to TLAST, tile flagged
   * - all pixels masked
     - tile is not unwrapped, every pixel leaves flagged
   * - pixels the flood never reaches
     - those pixels leave flagged
   * - wrap count beyond -128 to 127
     - wraps modulo 256
