.. ============================================================================
.. interface.rst : cps_interp ports, packets and ordering rules
.. ============================================================================

=====================================
cps_interp Interface Specification
=====================================

1 Overview
==========

``cps_interp`` is the coarse-pixel shading interpolator of one raster engine.
It takes 8x8-pixel tiles on the tile link, setup packets on the setup stream,
and sends coarse quads with perspective-correct barycentrics on the quad link.
All three links use a valid/ready handshake on the rising edge of ``clk``. A
transfer takes place in every cycle in which valid and ready are both 1 at the
edge. A sender must hold valid and data until the transfer. Every ready and
``quad_valid`` is driven directly from a flip-flop. Out of reset and with
``bist_en`` at 0, an idle block holds ``tile_ready`` and ``setup_ready`` at 1.

This document gives everything that can be seen at the ports. The arithmetic
that produces the quad link's numbers is defined in the block specification
(*cps_interp Block Specification*, section 4), and is bit-exact.

2 Ports
=======

The ports are listed in the table below. Directions are seen from the block.

==================  =====  =====  ===========================================
Port                Dir    Width  Function
==================  =====  =====  ===========================================
``clk``             in     1      Core clock, 943 ps, rising edge
``rst_n``           in     1      Reset, asserted low, asynchronous to ``clk``
``tile_valid``      in     1      Tile link valid
``tile_ready``      out    1      Tile link ready
``tile_data``       in     288    Tile word (section 3)
``setup_valid``     in     1      Setup stream valid
``setup_ready``     out    1      Setup stream ready
``setup_data``      in     128    Setup beat (section 4)
``quad_valid``      out    1      Quad link valid
``quad_ready``      in     1      Quad link ready
``quad_data``       out    384    Quad beat (section 5)
``test_mode``       in     1      Test mode, 1 in scan shift and capture
``scan_en``         in     1      Scan shift enable
``scan_in``         in     16     Scan chain inputs
``scan_out``        out    16     Scan chain outputs
``bist_en``         in     1      Memory BIST enable (section 8)
``bist_done``       out    1      All three BIST controllers have finished
``bist_fail``       out    3      BIST failure per controller (west, north, east)
==================  =====  =====  ===========================================

In functional operation ``test_mode``, ``scan_en`` and ``bist_en`` are 0.

3 Tile Link
===========

3.1 Tile word
-------------

One transfer carries one 8x8-pixel tile. The fields of ``tile_data`` are
given in the table below.

=========  ==========  =======================================================
Bits       Field       Meaning
=========  ==========  =======================================================
255:0      coverage    Bit 4*(8*py + px) + s is sample s of pixel (px, py)
264:256    tile_x      Tile column in tiles, 0 to 479
273:265    tile_y      Tile row in tiles, 0 to 269
281:274    slot        Primitive slot, 0 to 255
282        last        Last tile of the primitive
287:283    reserved    Must be 0, ignored
=========  ==========  =======================================================

Pixel (px, py) is column px and row py of the tile, counted from its upper
left pixel, with y growing downward. The tile's origin on the screen is the
pixel (8 * tile_x, 8 * tile_y). Values of tile_x and tile_y above the screen's
range are accepted, and the rate-map index then uses the low 12 bits of the
formula in section 6.2.

3.2 Sample positions
--------------------

The four samples of a pixel lie at the positions below, in 1/16-pixel units
from the pixel's upper left corner.

======  ======  ======
Sample  x       y
======  ======  ======
0       6       2
1       14      6
2       2       10
3       10      14
======  ======  ======

3.3 Tile order
--------------

Tiles arrive in primitive order, which is the order of the primitives' plane
packets on the setup stream. Each primitive ends with exactly one tile whose
``last`` bit is 1. A primitive that covers nothing still sends one tile, with
no coverage and ``last`` set. Tiles of a primitive may be sent before its
plane packet; they wait in the block as section 7 states.

4 Setup Stream
==============

4.1 Beats and packets
---------------------

The setup stream carries packets of 128-bit beats. Bit 127 of every beat is
the start-of-packet bit. The first beat of a packet has bit 127 set and holds
the packet kind in bits 126:124. Every other beat of a packet has bit 127
clear. Bits that the tables below do not name are ignored.

==========  =====  =====================
Kind        Beats  Packet
==========  =====  =====================
0           3      Primitive planes
1           1      Draw state
2           1      Rate-map write
3 to 7      any    Reserved, discarded
==========  =====  =====================

4.2 Primitive planes
--------------------

A plane packet carries one primitive's three planes, each as coefficients
(a, b, c) in FP32, so that a plane's value at screen position (x, y) in
pixels is a x + b y + c. The pixel (px, py) of the screen has its centre at
(px + 0.5, py + 0.5).

====  =======  ==========================================================
Beat  Bits     Field
====  =======  ==========================================================
0     127      Start of packet, 1
0     126:124  Kind, 0
0     119:112  Slot
0     111:108  Primitive rate (rate code, section 6.1)
0     31:0     a of the 1/w plane
0     63:32    b of the 1/w plane
0     95:64    c of the 1/w plane
1     127      0
1     95:0     a, b, c of the i/w plane, as in beat 0
2     127      0
2     95:0     a, b, c of the j/w plane, as in beat 0
====  =======  ==========================================================

The block writes the planes to the slot after beat 2 is taken, together with
the primitive rate and the draw state that is current at that moment.

4.3 Draw state
--------------

A draw-state packet replaces the draw state for every plane packet that
follows it. The draw state after reset is all zeros (rate 1x1, both combiners
passthrough, half 0, override and cap clear). Its fields are listed below.

=======  ========================================================
Bits     Field
=======  ========================================================
126:124  Kind, 1
3:0      Draw rate (rate code)
6:4      Combiner 1 operation (section 6.1)
9:7      Combiner 2 operation
10       Rate-map half for the primitives that follow
11       Sample-rate override (release 1.1), 1 for a draw whose
         pixel shader runs once per sample
12       Rate cap (release 1.4), 1 for a draw whose tiles are
         shaded at most 2 pixels apart on each axis
=======  ========================================================

A plane packet takes the draw state set by the last draw-state packet ahead
of it on the setup stream. The state is copied into the plane word when beat
2 of the plane packet leaves the decoder's input buffer, and is written to the
slot with the planes, so a draw-state packet that follows the plane packet
never changes that primitive, even when it is decoded while the plane word
waits for its slot or in the cycle of the plane write itself. Section 7.2
lists these cases.

While a primitive's recorded override is 1, every tile of that primitive has
the combined rate 1x1 (section 6.1). While its recorded cap is 1, each axis of
its tiles' combined rate is limited to 2 pixels (section 6.1). The cap is
copied and written with the planes exactly as the override is. Note that the
reset values of the override and the cap cannot be seen at the ports: the
rest of the reset draw state gives 1x1, which neither changes, and the first
draw-state packet after reset replaces both with the other fields. Release
1.0 ignores bit 11 and releases 1.0 to 1.3 ignore bit 12, like every bit the
table does not name, and record no override or cap. Bits 123:13 remain
reserved and ignored in every release.

4.4 Rate-map write
------------------

A rate-map write stores one 32-bit word of eight 4-bit rate codes.

=======  ===========================================================
Bits     Field
=======  ===========================================================
126:124  Kind, 2
31:0     Word; code k of the word is bits 4k+3:4k
40:32    Word address in the half (rate-map index bits 11:3)
41       Half
=======  ===========================================================

4.5 Malformed packets
---------------------

The decoder resolves malformed input as follows.

* A beat with bit 127 set always starts a new packet. A plane packet that had
  taken fewer than three beats is then discarded without a write.
* A beat with bit 127 clear that is not expected by an open plane packet is
  discarded. This covers a fourth beat of a plane packet, a second beat of a
  one-beat packet, and every beat after reset up to the first start of packet.
* A packet of a reserved kind is discarded with all its beats.

Discarded beats are still taken (``setup_ready`` behaves as for any beat).

5 Quad Link
===========

5.1 Coarse pixels and quads
---------------------------

The combined rate of a tile (section 6) gives the coarse pixel size, w by h
fine pixels with w and h in {1, 2, 4}. The tile is divided into (8/w) x (8/h)
coarse pixels, and these are grouped into coarse quads of 2 x 2 coarse
pixels. A tile therefore holds (4/w) x (4/h) quads, from 16 at 1x1 to 1 at 4x4.
Quad (qx, qy) has its upper left pixel at (2 qx w, 2 qy h) within the tile.

The four coarse pixels of a quad are numbered 0 (upper left), 1 (upper
right), 2 (lower left) and 3 (lower right). A coarse pixel is covered if any
sample of any of its fine pixels is covered. A quad is non-empty if any of
its coarse pixels is covered. Empty quads are dropped. A coarse pixel that is
not covered, in a non-empty quad, is a helper pixel: it is evaluated at its
unclamped centre and sent with no coverage.

Each non-empty quad leaves as two beats, beat 0 with pixels 0 and 1 and beat
1 with pixels 2 and 3. Quads of a tile leave in raster order (qy, then qx),
tiles in the order in which they were taken, and beat 0 before beat 1.

5.2 Quad beat
-------------

The fields of ``quad_data`` are listed in the table below. Pixel A is pixel 0
in beat 0 and pixel 2 in beat 1. Pixel B is pixel 1 in beat 0 and pixel 3 in
beat 1.

=========  ==============  =====================================================
Bits       Field           Meaning
=========  ==============  =====================================================
31:0       i_a             Barycentric i of pixel A, FP32
63:32      j_a             Barycentric j of pixel A, FP32
127:64     coverage_a      Coverage of pixel A (section 5.3)
159:128    i_b             Barycentric i of pixel B, FP32
191:160    j_b             Barycentric j of pixel B, FP32
255:192    coverage_b      Coverage of pixel B
287:256    di              Beat 0: di/dx. Beat 1: di/dy. FP32
319:288    dj              Beat 0: dj/dx. Beat 1: dj/dy. FP32
331:320    quad_x          Screen x of the quad's upper left pixel, in pixels
343:332    quad_y          Screen y of the quad's upper left pixel, in pixels
351:344    slot            Primitive slot of the tile
355:352    rate            Combined rate code of the tile
356        beat            Beat index, 0 or 1
357        helper_a        Pixel A is a helper pixel
358        helper_b        Pixel B is a helper pixel
359        last_quad       Last quad of the tile
360        last_prim       Last quad of the primitive
361        no_pixels       End-only beat (section 5.4)
383:362    reserved        0
=========  ==============  =====================================================

quad_x is 8 tile_x + 2 qx w and quad_y is 8 tile_y + 2 qy h, each taken
modulo 4096. Both beats of a quad carry the same header, apart from
``beat``, ``helper_a`` and ``helper_b``. The derivatives are given at the
coarse spacing: di/dx is the change of i from one coarse pixel to the next in
x, so it is w times the per-pixel derivative.

5.3 Coarse pixel coverage
-------------------------

The 64 coverage bits of a coarse pixel hold up to 4 x 4 fine pixels of 4
samples. Bit 4 (4 fy + fx) + s is sample s of the fine pixel at column fx and
row fy of the coarse pixel, for fx < w and fy < h. Every other bit is 0.

5.4 End-only beat pair
----------------------

A last tile that yields no quad sends one end-only beat pair, so that the
wave launcher sees the end of every primitive. Both beats have ``no_pixels``,
``last_quad`` and ``last_prim`` set, the tile's origin as quad_x and quad_y,
its slot and combined rate, and the beat index. Every other field is 0. A
non-last tile that yields no quad sends nothing.

``last_quad`` is set on both beats of the last quad that a tile sends.
``last_prim`` is set as well when that tile is its primitive's last.

6 Rates and the Rate Map
========================

6.1 Rate codes and combiners
----------------------------

A rate code holds the base-2 logarithm of the coarse width in bits 3:2 and of
the coarse height in bits 1:0. Before any operation, a field value of 3 is
read as 2. The combined rate is clamped to the seven supported rates as the
table below states.

=====  ===========  =====================
Code   Rate         After the clamp
=====  ===========  =====================
0x0    1x1          1x1
0x1    1x2          1x2
0x2    1x4          1x2
0x4    2x1          2x1
0x5    2x2          2x2
0x6    2x4          2x4
0x8    4x1          2x1
0x9    4x2          4x2
0xA    4x4          4x4
=====  ===========  =====================

A combiner takes a first rate r and a second rate s, and works on each axis
field separately. The operations are listed below.

=========  ==============  ====================================================
Operation  Name            Result per axis
=========  ==============  ====================================================
0          Passthrough     r
1          Override        s
2          Min             min(r, s)
3          Max             max(r, s)
4          Sum             min(r + s, 2)
5 to 7     Reserved        r (as passthrough)
=========  ==============  ====================================================

The combined rate of a tile is clamp(C2(C1(draw rate, primitive rate), screen
rate)), where C1 and C2 are the draw's combiners 1 and 2, the draw rate and
operations are those recorded with the primitive's planes, and the screen
rate is the tile's code from the rate map.

In release 1.1 the combined rate of every tile of a primitive recorded with
the sample-rate override set (section 4.3) is 1x1, code 0x0, whatever the
rates and operations give. The rate-map read for such a tile is still made,
and its quads, end-only beats and ``rate`` field follow from the rate 1x1 as
for any other tile. Release 1.0 has no override and always uses the formula
above.

In release 1.4 each axis of the combined rate of a tile whose primitive was
recorded with the rate cap set (section 4.3) is limited to 2 pixels after the
clamp, as the table below gives. The override still takes precedence, so a
primitive recorded with both gives 1x1. The rate-map read is still made, and
the tile's quads, end-only beats and ``rate`` field follow from the capped
rate. Releases 1.0 to 1.3 have no cap.

===================  ====================
After the clamp      With the cap
===================  ====================
1x1, 1x2, 2x1, 2x2   Unchanged
2x4 (0x6)            2x2 (0x5)
4x2 (0x9)            2x2 (0x5)
4x4 (0xA)            2x2 (0x5)
===================  ====================

6.2 Rate-map ownership and index
--------------------------------

The screen is divided into regions of 16 x 16 pixels, region (rx, ry) with rx
= tile_x >> 1 and ry = tile_y >> 1. The eight engines own the regions in a
4 x 2 interleave, and this engine's local index of a region is

   index = ((ry >> 1) * 60 + (rx >> 2)) mod 4096

which is at most 4,079 on a 3840 x 2160 target. The rate map has two halves
of 4,096 codes. Within a half, index bits 11:3 are the word address and bits
2:0 the code in the word. The engine does not check that a tile's region is
its own.

7 Ordering Rules
================

7.1 Primitive slots
-------------------

Each of the 256 slots is free or live. Every slot is free after reset.

* A plane write makes its slot live and records the primitive rate, and the
  draw state with its rate-map half as copied at the packet's beat 2 (4.3),
  with it. A plane packet
  whose slot is live waits, with ``setup_ready`` low, until the slot is free.
  Behind it the block goes on taking draw-state packets and discarded beats,
  and takes at most two beats of the next plane packet or rate-map write on.
* A tile is admitted (its coefficients and rate code are read) only while its
  slot is live. A tile whose slot is free waits at the head of the tile queue,
  and the tiles behind it wait too.
* Admitting a tile whose ``last`` bit is set frees its slot. The next plane
  write to that slot takes effect no earlier than the cycle after that tile's
  coefficient read, so the tile always reads its own primitive's planes. This
  holds for every last tile, empty or not.

A plane packet for a slot whose previous primitive's last tile has not arrived
therefore holds the setup stream until that tile is admitted. The tile stream
must not depend on setup packets that follow such a plane packet.

7.2 Meeting on a resource
-------------------------

The table below gives the outcome wherever two requests can meet.

=================================  ============================================
Case                               Outcome
=================================  ============================================
Plane write and tile read on the   The plane write goes first. The tile read
coefficient memories, one cycle    waits one cycle. A plane write never waits
                                   for a tile read, and a tile read waits at
                                   most one cycle for each plane packet.
Plane write to a live slot         Waits until the slot is free (7.1).
Rate-map write and a lookup of     Cannot meet. A rate-map write waits while
the same half                      any live slot refers to its half, and a
                                   lookup is made only for a live slot.
Rate-map write and a lookup of     Independent. The halves are separate
the other half                     memories; the order is free.
Half swap (draw state changes      Primitives already written keep the half
the current half)                  recorded with them. Later plane writes use
                                   the new half.
Empty last tile                    Frees the slot (7.1) and sends an end-only
                                   beat pair (5.4).
Tile whose slot has not been       Waits until the plane write.
written since reset
Draw-state packet and a plane      The plane write stores the draw state that
write, one cycle                   was copied at its beat 2 (4.3), override
                                   and cap included. The packet applies from
                                   the next plane packet on.
Draw-state packet just after the   Decoded one cycle after beat 2 at the
last beat of a plane packet        earliest, so it does not reach that
                                   primitive, however long the plane word then
                                   waits for its slot.
Rate-map write that follows a      Takes effect after that plane write, so
plane packet on the stream         it never reaches that primitive's tiles,
                                   even while the plane word waits for its
                                   slot.
Draw-state packet between a plane  The tiles keep the override and cap
packet and its primitive's tiles   recorded with the planes. Tiles of earlier
                                   primitives are never changed by a
                                   draw-state packet.
Rate-map write and a tile with     The lookup is still made, and the slot
the override or the cap set        holds its half live as any slot does, so
                                   the rows above apply unchanged. The tile's
                                   combined rate is 1x1 with the override, and
                                   capped (6.1) with the cap alone, whatever
                                   code is read.
Reset                              Clears the current override and cap to 0
                                   with the rest of the draw state. Every slot
                                   is free, so a tile after reset uses a plane
                                   write made after reset (7.1).
=================================  ============================================

In release 1.0 the rows on draw-state packets hold for bits 10:0, and bit 11
has no effect. In releases 1.0 to 1.3 bit 12 has no effect.

7.3 Throughput
--------------

With two evaluation lanes the block sends one quad, two beats, every two
cycles while ``quad_ready`` is 1 and input is available. The block takes at
most one plane packet every three cycles, so a stream of primitives of one
quad each leaves at most two beats every three cycles. A tile taken while the
block is idle has its first quad in the first lane stage within nine cycles,
and its quads then follow at one every two cycles. With one lane the quad
rate halves.

8 Test Modes
============

While ``bist_en`` is 1 the three BIST controllers own all twenty memories.
``tile_ready`` and ``setup_ready`` are held low and ``quad_valid`` is held low,
so no transfer takes place. ``bist_en`` rises only while ``rst_n`` is low or
while the block is idle, with ``tile_valid`` and ``setup_valid`` at 0 and
every quad beat taken. The controllers start at the later of the fourth
rising edge after ``rst_n`` rises and the first edge that samples ``bist_en``
at 1. They run March C- with two data backgrounds on their memories, and
finish within 12,000 cycles of that start. ``bist_done`` then rises and stays
at 1 while ``bist_en`` stays at 1. ``bist_fail[k]`` is 1 if controller k (0
west, 1 north, 2 east) has read a wrong word, and is valid once
``bist_done`` is 1. Dropping ``bist_en`` clears the controllers as a reset
does, so ``bist_done`` falls at the first edge that samples ``bist_en`` at 0,
and a later rise of ``bist_en`` runs the whole test again. The memories'
contents are lost. After ``bist_en`` falls a reset must be applied before
traffic, and the rate map must be loaded again.

In scan shift ``test_mode`` and ``scan_en`` are 1 and ``scan_in`` and
``scan_out`` carry the sixteen chains. The chain map is delivered with the
layout.

9 Reset
=======

``rst_n`` may change at any time. It passes a two-flop synchronizer, and a
registered distribution stage takes the synchronized reset to every unit. The
units' reset is therefore asserted from the third rising edge after ``rst_n``
falls until the third rising edge after it rises, and the registers that it
clears hold their reset values from the fourth edge after the fall until the
fourth edge after the rise.

``tile_ready`` and ``setup_ready`` are 0 from the third rising edge after
``rst_n`` falls until the fourth edge after it rises, and ``quad_valid`` is 0
from the fourth edge after the fall until the fourth edge after the rise. No
tile or setup beat is therefore taken at an edge that samples the units'
reset.
Reset clears every valid bit, pointer, counter, slot and
the draw state (the sample-rate override and the rate cap among it), and stops the BIST
controllers. The contents of the memories,
the rate map among them, are kept. A beat pair in flight on the quad link is
lost.

``rst_n`` must be held low for at least 6 cycles of ``clk``. This covers the
two synchronizer stages, the distribution stage, one cycle in which every
clock gate opens, one cycle for the synchronous clear, and one cycle of margin
for the asynchronous edge.

After reset the neighbours must restart each link at a boundary: the setup
source at a start of packet, the rasterizer at the first tile of a primitive
whose planes follow, and the wave launcher with no beat pair pending. The
decoder discards setup beats up to the next start of packet, and a tile whose
slot has not been written since reset waits for its planes.

10 Releases
===========

The releases of the block are listed below. Each later release keeps every
port, packet and rule of the one before it, except as the table states.

=======  =================================================================
Release  Change
=======  =================================================================
1.0      First release. Draw-state bits 123:11 are reserved and ignored.
1.1      Draw-state bit 11 is the sample-rate override (sections 4.3, 6.1
         and 7.2). Bits 123:12 stay reserved.
1.2      No change to the interface (a faster grade of release 1.1).
1.3      No change to the interface (release 1.1 with the macro clocks
         gated).
1.4      Draw-state bit 12 is the rate cap (sections 4.3, 6.1, 7.2 and 9).
         Bits 123:13 stay reserved.
=======  =================================================================
