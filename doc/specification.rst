.. ============================================================================
.. specification.rst : cps_interp block specification
.. ============================================================================

=================================
cps_interp Block Specification
=================================

1 Design
========

``cps_interp`` is the coarse-pixel shading interpolator of one raster engine
of the GPU's pixel front end. It takes 8x8-pixel tiles from the rasterizer,
looks up the tile's screen-space shading rate, combines it with the draw's and
the primitive's rates, folds the tile's coverage into coarse pixels and coarse
quads, and evaluates perspective-correct barycentrics (i, j) and their
derivatives for every coarse pixel. The results go to the wave launcher as
384-bit beats, two coarse pixels a beat. The GPU places eight copies.

The block is one flat level in ASAP7 with one clock ``clk`` at 943 ps. It
holds twenty SRAM macros, three memory BIST controllers and sixteen scan
chains. Its ports, packets and ordering rules are given in *cps_interp
Interface Specification*, which is part of this specification.

The parameter ``LANES`` sets the number of evaluation lanes. It is 2, which
gives one quad every two cycles. The RTL also builds with one lane, which
halves the rate. That setting was placed once, for the size decision of
section 10.3, and the flow builds only the two-lane block.

2 Targets
=========

The targets of the block are listed below. Timing is signed off at the SS
corner (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% on-chip
variation, extracted parasitics and the macros' typical views derated by 10%.

=================================  ==========================================
Item                               Target
=================================  ==========================================
Core clock, func and bist modes    943 ps (1.06 GHz)
Scan shift clock                   4.0 ns (250 MHz)
Clock uncertainty                  30 ps setup, 8 ps hold
Tile link budget (west edge)       380 ps in and out
Setup stream budget (north edge)   470 ps in and out
Quad link budget (east edge)       425 ps in and out
Other ports, every port in shift   half the mode's period
Port driver and load               BUFx4_ASAP7_75t_L, 5 fF
Throughput                         950 beats or more per 1,000 cycles
Tile to first quad in a lane       9 cycles or fewer, from idle
Utilization of the routed design   53%
Outline aspect ratio               about 1.5:1
Monitor keep-out                   10 x 10 um plus 2 um halo, cells and M1-M7
Signal layers                      M1 to M7; M8 and M9 for power only
Static IR drop                     2% per rail, macros all active
SLVT share                         at most 28% of cells
Scan                               16 chains, balanced within 2%
Memory BIST                        20 macros, 3 controllers, 12,000 cycles
Macro input setup slack            40 ps with the test collar in
Cells as placed                    at most 106,000 (plan: about 53,000)
=================================  ==========================================

3 Data Flow
===========

3.1 Units
---------

Every unit is one module in one file. The top ``cps_interp`` holds the units,
the twenty memory wrappers and the three BIST controllers, and no logic but the
AND of the controllers' done flags.

=====================  ========================  ===============================
Unit                   Module                    Work
=====================  ========================  ===============================
Packet decoder         ``cps_packet_decoder``    Setup beats, plane and rate-map
                                                 writes, draw state, slot
                                                 scoreboard, coefficient port
Tile queue             ``cps_tile_queue``        Tile input register, 64-tile
                                                 FIFO, head, admission
Rate combiner          ``cps_rate_combiner``     Rate-map port, code select,
                                                 combiners and clamp
Tile setup             ``cps_tile_setup``        Rebase of the three planes
Coverage merge         ``cps_coverage_merge``    Fold, quad list, centre clamp,
                                                 quad issue to the lanes
Evaluation lane        ``cps_eval_lane``         One coarse pixel a cycle
Derivative unit        ``cps_derivative``        Analytic derivatives and beat
                                                 assembly
Output stage           ``cps_output_stage``      Staging FIFO, prefetch buffer,
                                                 output register, credits
BIST controller        ``cps_mbist``             March C- on one memory group
Memory wrappers        ``cps_sram_ratemap``,     Macro with its test collar
                       ``cps_sram_coeff``,
                       ``cps_sram_tileq``,
                       ``cps_sram_staging``
Clock gate             ``cps_clock_gate``        ICG cell
Reset synchronizer     ``cps_reset_sync``        Two-flop synchronizer and
                                                 distribution flops
FP32 multiplier        ``cps_fp_mul``            Section 4.2
Three-term adder       ``cps_fp_sum3``           Section 4.3
Reciprocal             ``cps_fp_recip``          Section 4.4
=====================  ========================  ===============================

3.2 Tile path
-------------

The tile path is planned so that a tile taken at rising edge t, with the block
idle, has its first quad in the first register of lane 0 at edge t + 9. The
table counts cycles from that edge.

=====  ==================  ================================================
Cycle  Unit                Work
=====  ==================  ================================================
1      Tile queue          Input register, empty bypass to the head,
                           slot check, rate-map and coefficient addresses
2      Rate combiner       Macro read, bank and code select, registered;
                           coefficients registered
3      Rate combiner       Both combiners and clamp, cap, override, combined
                           rate registered; rebase products start
4-5    Coverage merge      Fold, quad occupancy, first quad, centre clamp
3-6    Tile setup          Three-term sums, rounded once
9      Lanes               First quad in lane stage 1
=====  ==================  ================================================

No macro output reaches a handshake or a macro input in the same cycle. From
the admission to the merge, the tile path is a fixed pipeline without stalls,
and admission is held back by a credit count so that the merge always has room
for the tiles in flight. The merge holds the current tile and prefetches the
next, so that at 4x4, one quad a tile, a tile of the same primitive is taken
every two cycles.

3.3 Quad path
-------------

The merge issues a quad only when the output stage has credit for every beat
already in flight plus the quad's own two. It sends pixels 0 and 1 to lanes 0
and 1 in one cycle and pixels 2 and 3 in the next (with one lane, one pixel a
cycle in the order 0 to 3). An end-only beat pair is issued as a quad with no
pixels. The lanes have a fixed latency and keep order. The derivative unit
takes pixel 0's w, i and j from lane 0 and the quad's plane gradients,
computes the x derivatives for beat 0 and the y derivatives for beat 1. Each
beat is written to the staging FIFO in two parts. Its body (quad beat bits
383:320 and 255:0) is written in the cycle after the lanes give it, and its
two derivatives (bits 319:256) follow ten cycles later into staging macro 4 at
the same entry, through that macro's own write port. The output stage reads an
entry only after both parts are written.
A prefetch buffer of two beats, refilled by reads issued from its registered
occupancy, sits between the staging memories and the output register.
``quad_ready`` drives only the output register's enable, and the prefetch
entries count in the credit.

4 Arithmetic
============

4.1 Number format
-----------------

All values are FP32 (IEEE 754 binary32) with these rules, which the RTL and
the reference model follow bit for bit.

* An operand with biased exponent 0 is zero with its sign, whatever its
  fraction. Denormals are flushed.
* An operand with biased exponent 255 (infinity or NaN) is special. Any
  operation with a special operand returns the canonical NaN 0x7FC00000.
* Rounding is to nearest, ties to even, once per operation.
* A result whose biased exponent after rounding would be below 1 is zero with
  the result's sign. One above 254 is infinity with the result's sign.

4.2 Multiply
------------

``fmul(x, y)``: if either operand is special the result is NaN. If either is
zero the result is zero with the sign x_s XOR y_s. Otherwise the 48-bit
product P of the two 24-bit significands (hidden bit included) is formed
exactly. With the leading one of P at bit 47, the significand is P[47:24],
the guard bit P[23] and the sticky bit the OR of P[22:0], and the biased
exponent is x_e + y_e - 126. With the leading one at bit 46, they are
P[46:23], P[22], the OR of P[21:0], and x_e + y_e - 127. Rounding adds 1 to
the significand when guard AND (sticky OR significand bit 0). A carry out of
the significand shifts it right by one and adds one to the exponent.

4.3 Three-term sum
------------------

``sum3(A1, K1, A2, K2, C; n, s)`` adds two scaled products and a constant,

   A1 K1 2^-s + A2 K2 2^-s + C

where A1, A2 and C are FP32 values and K1, K2 unsigned integers of n bits.
The sum is formed in a window and rounded once.

#. If any of A1, A2, C is special, the result is NaN.
#. Each product term k has the magnitude P_k = M_k K_k, where M_k is the
   24-bit significand of A_k, and the top exponent E_k = e_k - 127 + n - s.
   The constant has P_3 = M_3 * 2^n and E_3 = e_3 - 127. A term whose A_k is
   zero, or whose K_k is zero, is zero. Each nonzero term equals
   P_k 2^(E_k - 23 - n) with P_k below 2^(24+n).
#. If every term is zero the result is +0. Otherwise E is the largest E_k of
   the nonzero terms.
#. With G = 8 guard bits, each nonzero term is aligned as
   Q_k = floor(P_k 2^G / 2^(E - E_k)), which is 0 when E - E_k is 24 + n + G
   or more. Bits shifted out are dropped and do not reach the sticky bit.
#. S is the sum of the Q_k with their signs. If S is 0 the result is +0.
#. Let p be the position of the leading one of ``|S|``. If p is 24 or more the
   significand is ``|S| >> (p - 23)``, the guard bit is bit p - 24 and the sticky
   bit the OR of the bits below it. Otherwise the significand is
   ``|S| << (23 - p)`` and guard and sticky are 0. Rounding is as in 4.2.
#. The biased exponent is E - 23 - n - G + p + 127, plus one on a rounding
   carry, and the sign is that of S. Section 4.1 then applies.

The block uses three settings. The table gives them.

==================  ====  ====  =====================================
Use                 n     s     Terms
==================  ====  ====  =====================================
Rebase              12    0     A1 = a, K1 = X0; A2 = b, K2 = Y0; C = c
Plane evaluation    7     4     A1 = a, K1 = ox; A2 = b, K2 = oy; C = c'
Derivative          3     0     A1 = gradient, K1 = spacing; A2 = -t,
                                K2 = spacing; C = 0
==================  ====  ====  =====================================

4.4 Reciprocal
--------------

``recip(x)``: if x is special the result is NaN. If x is zero the result is
infinity with x's sign. Otherwise let M be the 24-bit significand of x, f its
23 fraction bits and e its biased exponent. All quantities below are integers;
a right shift of a negative value rounds toward minus infinity.

#. Seed: k = f[22:16] and T = T[k], where T[k] = round(131072 / (257 + 2k)),
   a 9-bit value from 257 to 510 (1/m with 9 fraction bits).
#. First step: m1 = M >> 8 (16 bits); d1 = 2^24 - m1 T (signed, 18 bits);
   y1 = (T << 9) + ((T d1) >> 15) (18 bits, 1/m with 18 fraction bits).
#. Second step: d2 = 2^41 - M y1 (signed, 27 bits);
   y2 = (y1 << 12) + ((y1 d2) >> 29) (31 bits, 1/m with 30 fraction bits).
#. If y2 is 2^30 or more, the significand is y2[30:7], guard y2[6], sticky
   the OR of y2[5:0], and the biased exponent 254 - e. Otherwise they are
   y2[29:6], y2[5], the OR of y2[4:0], and 253 - e. Rounding and section 4.1
   then apply, and the sign is x's.

An exhaustive run over all 2^23 significands gives at most 0.53 ulp of error
against the exact reciprocal, within the bound of 1 ulp.

4.5 Rebase
----------

Tile setup rebases each plane (a, b, c) to the tile's origin (X0, Y0) =
(8 tile_x, 8 tile_y) in pixels, with a and b unchanged and

   c' = sum3(a, X0, b, Y0, c; 12, 0).

4.6 Plane evaluation
--------------------

A coarse pixel is evaluated at its centre offset (ox, oy) from the tile's
origin, in 1/16-pixel units (7 bits each, section 5). For each plane
P in {1/w, i/w, j/w}

   v_P = sum3(a_P, ox, b_P, oy, c'_P; 7, 4),

and then w = recip(v_1/w), i = fmul(v_i/w, w) and j = fmul(v_j/w, w).

4.7 Derivatives
---------------

The derivatives are analytic. Each plane's difference between neighbouring
coarse pixels is its gradient times the coarse spacing (w in x, h in y), and
it is carried through the perspective divide at pixel 0 of the quad, with
that pixel's w0, i0 and j0 from the lane:

   t = fmul(i0, a_1/w),  di/dx = fmul(w0, sum3(a_i/w, w, -t, w, 0; 3, 0))

and the same for j (with j0 and a_j/w) and for y (with b and h). This is
d(i)/dx = w (dx(i/w) - i dx(1/w)). Differences of clamped centres are not
used, because clamping moves a centre in both axes and would mix the other
axis's gradient into every edge quad. End-only beats carry zero.

4.8 Accuracy
------------

The reference model checks its results against a double-precision evaluation
of the same formulas from the same FP32 coefficients. For i and j the error is
at most ``2^-16 max(1, |ref|)``. For a derivative the error is at most
``2^-14 (|w0 s a_i/w| + (|i0| + 2^-4) |w0 s a_1/w|)``, with s the spacing.
The bounds hold wherever ``|v_1/w| >= 2^-6 max(|c'_1/w|, |c'_i/w|, |c'_j/w|)``,
inside the primitive and beyond it (helper pixels and clamped centres).
Nearer to where 1/w crosses zero, as on steep perspective, the rounding of
c' to FP32 in the rebase (4.5) dominates the error.

5 Coverage Merge
================

5.1 Fold and drop
-----------------

The merge folds the tile's 256 coverage bits into coarse pixels at the
combined rate (*cps_interp Interface Specification*, section 5), marks each
coarse pixel covered or not, and lists the non-empty quads in raster order.
A last tile with no non-empty quad gives one end-only quad.

5.2 Centre and clamp
--------------------

The unclamped centre of coarse pixel (cx, cy) of size w x h, in 1/16-pixel
units from the tile's origin, is

   ox_u = 16 w cx + 8 w,   oy_u = 16 h cy + 8 h.

For a covered coarse pixel, let x_min and x_max be the smallest and largest x
of its covered samples, and y_min and y_max the same for y, each as
16 px + sample offset (*cps_interp Interface Specification*, section 3.2).
The centre is clamped on each axis separately:

   ox = min(max(ox_u, x_min), x_max),   oy = min(max(oy_u, y_min), y_max).

A helper pixel keeps its unclamped centre. Every value lies in 2 to 126 and
fits 7 bits.

6 Unit Interfaces
=================

6.1 Conventions
---------------

Every unit has ``clk`` and an active-high synchronous ``reset`` from its own
distribution flop in ``cps_reset_sync``. Units with a port of the block also
have ``bist_en``, which holds their readies and ``quad_valid`` low. All twenty
memory wrappers sit in the top, so each unit has a functional memory port,
listed below, and the BIST controllers reach the wrappers directly.

6.2 Memory words
----------------

A coefficient word is 320 bits over five macros, macro k holding bits
64k+63:64k. Its fields are listed below.

=========  ============================================
Bits       Field
=========  ============================================
95:0       a, b, c of the 1/w plane (a in 31:0)
191:96     a, b, c of the i/w plane
287:192    a, b, c of the j/w plane
291:288    Primitive rate
295:292    Draw rate
298:296    Combiner 1 operation
301:299    Combiner 2 operation
302        Rate-map half
303        Sample-rate override (release 1.1; 0 in 1.0)
304        Rate cap (release 1.4; 0 before)
319:305    0
=========  ============================================

A tile-queue entry is 320 bits over five macros: the tile word in bits 287:0
and the rate-map index in bits 299:288. A staging entry is one 384-bit beat
over six macros. The rate map holds half h in macros 2h and 2h+1, and index bit
11 selects the macro of the half.

6.3 Unit ports
--------------

The ports of each unit are listed below, apart from ``clk`` and ``reset``.
The packet decoder, tile queue, coverage merge, lanes, derivative unit and
output stage also take ``scan_en``, ``test_mode`` and ``bist_en`` for their
clock gates. A signal
marked "cycle 1" is combinational from the tile-queue head in the admission
cycle, which is the cycle whose closing edge captures the macro addresses.

The packet decoder's ports are these.

==========================  =====  ============================================
Port                        Dir    Function
==========================  =====  ============================================
``bist_en``                 in     Holds ``setup_ready`` low
``reset_pending``           in     Clears ``setup_ready`` a cycle ahead of
                                   ``reset`` (8.2)
``setup_valid/ready/data``  both   Setup stream
``slot_live[255:0]``        out    Slot is live (registered)
``slot_half[255:0]``        out    Rate-map half recorded with the slot
``admit_valid``             in     Cycle 1: a tile is admitted; it is also the
                                   coefficient read request
``admit_slot[7:0]``         in     Cycle 1: its slot
``admit_last``              in     Cycle 1: it is a last tile (frees the slot)
``coef_write_busy``         out    Registered: the decoder writes the
                                   coefficient memories in this cycle, so no
                                   tile may be admitted
``coef_ce, coef_we``        out    Coefficient memory enable and write
``coef_addr[7:0]``          out    Coefficient memory address
``coef_wdata[319:0]``       out    Coefficient word to write
``rm_write_en``             out    Rate-map write, one cycle
``rm_write_half``           out    Its half
``rm_write_addr[8:0]``      out    Its word address in the half
``rm_write_data[31:0]``     out    Its word
==========================  =====  ============================================

The tile queue's ports are these.

===========================  =====  ===========================================
Port                         Dir    Function
===========================  =====  ===========================================
``bist_en``                  in     Holds ``tile_ready`` low
``reset_pending``            in     Clears ``tile_ready`` a cycle ahead of
                                    ``reset`` (8.2)
``tile_valid/ready/data``    both   Tile link
``tq_read_en``               out    Tile-queue memory read
``tq_read_addr[5:0]``        out    Its entry
``tq_write_en``              out    Tile-queue memory write
``tq_write_addr[5:0]``       out    Its entry
``tq_wdata[319:0]``          out    Entry to write
``tq_rdata[319:0]``          in     Entry read, the cycle after the request
``slot_live, slot_half``     in     From the decoder
``coef_write_busy``          in     From the decoder
``admit_valid/slot/last``    out    Cycle 1: admission
``rm_read_en``               out    Cycle 1: rate-map lookup
``rm_read_half``             out    Cycle 1: half of the admitted tile's slot
``rm_read_addr[8:0]``        out    Cycle 1: index bits 11:3
``out_valid``                out    Cycle 1: admitted tile, same as admit
``out_tile[287:0]``          out    Cycle 1: the tile word
``out_code_sel[2:0]``        out    Cycle 1: index bits 2:0
``tile_credit_return``       in     Merge has freed one tile buffer
===========================  =====  ===========================================

The rate combiner's ports are these. Its output is registered at the end of
cycle 3.

==========================  =====  ============================================
Port                        Dir    Function
==========================  =====  ============================================
``rm_write_*``              in     From the decoder
``rm_read_*``               in     From the tile queue
``in_valid``                in     Cycle 1: admitted tile
``in_tile[287:0]``          in     Cycle 1: its word
``in_code_sel[2:0]``        in     Cycle 1: code within the rate-map word
``rm_ce[3:0], rm_we[3:0]``  out    Rate-map memory enables, one per macro
``rm_addr[31:0]``           out    Rate-map addresses, 8 bits per macro
``rm_wdata[31:0]``          out    Rate-map word to write
``rm_rdata[127:0]``         in     Rate-map words read, 32 bits per macro
``coef_state[31:0]``        in     Coefficient word bits 319:288, cycle 2
``out_valid``               out    Tile with its combined rate
``out_tile[287:0]``         out    The tile word
``out_rate[3:0]``           out    Combined, clamped rate
==========================  =====  ============================================

In release 1.1 the decoder holds the sample-rate override (draw-state bit 11,
*cps_interp Interface Specification*, section 4.3) with the other draw-state
registers, clears it on reset, copies it into the plane word at beat 2 and
writes it to coefficient word bit 303, which the 1.0 word leaves at 0. The
rate combiner registers coef_state bit 15 in cycle 2 beside the other
recorded fields, and in cycle 3 forces the registered rate to 0x0 when the
bit is set. The rate code's path through the rate-map read, from the
tile-queue head through the macro's address in cycle 1 to the screen-rate
register in cycle 2, is the block's tightest control path (macro input setup
slack 102.9 ps at ``u_ratemap0`` on the release run's timing of 1.0), so the
override adds no logic to it. Cycle 3 starts from registers, and in the
same run its worst path into the rate register had 237.7 ps of setup slack
in func mode at SS, which leaves room for the one gate per bit that the
override adds.

In release 1.4 the decoder holds the rate cap (draw-state bit 12) beside the
override, clears it on reset, and writes it to coefficient word bit 304.
Unlike the plane word's other fields the cap's copy is not clocked by the
beat 2 clock gate. It runs on ``clk`` and keeps its value unless that gate's
enable is set, which gives the same cycle behaviour, because the release is
made from spare flops of the ungated tree (section 10.8). The rate combiner
registers coef_state bit 16 in cycle 2 and, in cycle 3, turns each axis of
the clamped rate that is 4 pixels into 2 when the bit is set, ahead of the
override. The cap adds two gates to each bit of cycle 3, whose worst path
into the rate register has 76.1 ps of setup slack at SS at sign-off on the
spare build (run R17), and nothing to the rate code's path through the
rate-map read.

Tile setup takes ``in_valid``, ``in_tile_x[8:0]`` and ``in_tile_y[8:0]`` in
cycle 1 and ``coef_planes[287:0]`` (coefficient word bits 287:0) in cycle 2,
and gives ``out_valid`` and ``out_planes[287:0]`` (a, b and c' of each plane,
in the order of the coefficient word) after a fixed latency, in tile order,
without stalls.

The coverage merge's ports are these.

============================  =====  ==========================================
Port                          Dir    Function
============================  =====  ==========================================
``tile_valid``                in     From the rate combiner
``tile_data[287:0]``          in     Tile word
``tile_rate[3:0]``            in     Combined rate
``planes_valid``              in     From tile setup
``planes[287:0]``             in     Rebased planes
``tile_credit_return``        out    One tile buffer freed
``quad_credit_ok``            in     Output stage can take one more quad
``quad_issued``               out    A quad (two beats) was issued
``lane_valid[LANES-1:0]``     out    Lane record valid
``lane_planes[287:0]``        out    Rebased planes, shared by the lanes
``lane_ox[7*LANES-1:0]``      out    Centre x offsets, 1/16 pixel
``lane_oy[7*LANES-1:0]``      out    Centre y offsets, 1/16 pixel
``lane_side[106*LANES-1:0]``  out    Sideband per lane (below)
``grad_valid``                out    With pixel 0 of a quad
``grad_data[191:0]``          out    a and b of the three planes
============================  =====  ==========================================

``grad_data`` holds a and b of the 1/w, i/w and j/w planes in that order,
each a in the lower 32 bits of its pair. The 106-bit sideband is laid out as
below. The merge sets quad_x, quad_y, slot, rate and the flags alike on all
four pixels of a quad.

=======  ===========  =================================================
Bits     Field        Meaning
=======  ===========  =================================================
63:0     coverage     Coarse pixel coverage (interface section 5.3)
64       helper       Helper pixel
66:65    pixel        Position in the quad, 0 to 3
78:67    quad_x       As in the quad beat
90:79    quad_y       As in the quad beat
98:91    slot         Slot
102:99   rate         Combined rate
103      last_quad    Last quad of the tile
104      last_prim    Last quad of the primitive
105      no_pixels    End-only quad
=======  ===========  =================================================

The evaluation lane takes ``in_valid``, ``in_planes[287:0]``, ``in_ox[6:0]``,
``in_oy[6:0]`` and ``in_side[SIDE_WIDTH-1:0]``, and gives ``out_valid``,
``out_w``, ``out_i``, ``out_j`` (FP32) and ``out_side`` after a fixed latency
of 13 cycles. Lane 0 carries a sideband of 103 bits (104 with one lane),
without quad_x and quad_y bit 0 and, with two lanes, pixel bit 0, which are
always 0. Lane 1 carries 65 bits (coverage and helper). The top sets the
missing bits to 0 at the derivative unit's input.

The derivative unit takes the lanes' outputs (``lane_valid[LANES-1:0]``,
``lane_w``, ``lane_i``, ``lane_j`` at 32 bits and ``lane_side`` at 106 bits per
lane) and ``grad_valid`` and ``grad_data``, which it queues until pixel 0
of that quad leaves lane 0. It gives ``body_valid`` and ``body_data[319:0]``
(quad beat bits 383:320 above bits 255:0) in the cycle after the lanes give a
beat, and ``derivative_valid`` and ``derivative_data[63:0]`` (dj above di) ten
cycles later, in beat order.

The tile queue holds a credit count that starts at 4, the number of tile
buffers in the merge. Admission takes one credit and ``tile_credit_return``
gives one back, so the fixed pipeline between them never overruns the merge.

The clock gate ``cps_clock_gate`` has ``clk``, ``enable``, ``test_enable`` and
``gated_clk``, and holds one ``ICGx1_ASAP7_75t_R`` cell. A unit drives
``enable`` with its stage's load condition OR ``reset`` OR ``bist_en``, and
``test_enable`` with ``scan_en`` OR ``test_mode``. Valid bits stay on the free
clock. ``cps_reset_sync`` has ``clk``, ``rst_n``, ``reset[OUTPUTS-1:0]``, one
registered copy for each unit, and ``reset_pending``, the second
synchronizer stage.

The output stage takes ``body_valid``, ``body_data``, ``derivative_valid``
and ``derivative_data``, and has ``quad_credit_ok``, ``quad_issued``, the quad
link and the staging memory port: ``st_read_en``, ``st_read_addr[6:0]``,
``st_body_write_en`` and ``st_body_write_addr[6:0]`` (macros 0 to 3 and 5),
``st_derivative_write_en`` and ``st_derivative_write_addr[6:0]`` (macro 4),
``st_wdata[383:0]`` and ``st_rdata[383:0]``.

7 Memories
==========

The twenty macros are listed below. Each sits behind a wrapper that holds its
BIST collar, a multiplexer on the address, data and enable pins selected by
``bist_en``.

==================  ======================  =====  =======  =======================
Memory              Macro                   Count  Ports    Use
==================  ======================  =====  =======  =======================
Rate map            ``fakeram7_256x32``     4      1RW      Two halves of two macros
Plane coefficients  ``fakeram_256x64``      5      1RW      One primitive a word
Tile queue          ``fakeregfile_64x64``   5      1R1W     One tile an entry
Output staging      ``fakeregfile_128x64``  6      1R1W     One beat an entry
==================  ======================  =====  =======  =======================

The register files' shipped models have the wrong ports, so the project has
its own model of each of the four macros. A read returns the word at the
rising edge after the request. A read and a write of the same register-file
entry in one cycle return the old word; the block never makes such a pair
unless it bypasses the read. The macros have typical views only, so every
figure that rests on them is an estimate, and timing derates them by 10%.

8 Clock, Reset and Test
=======================

8.1 Clock
---------

``clk`` enters on the south edge and drives one tree. The macros' clock pins
hang on the register tree and never behind a functional clock gate. Clock
gates sit on every lane pipeline stage, the derivative unit's stages and
gradient queue, and the output stage's registers. Wide registers that load
seldom are gated too, in place of enable multiplexers: the merge's tile and
plane buffers, the tile queue's head and prefetch entries, and the decoder's
input entries, plane word and rate-map write register.
Each gate's test enable is ``scan_en`` OR ``test_mode``, and its enable is
forced on while the unit's reset is asserted and while ``bist_en`` is 1, so
the synchronous reset reaches every gated register.

8.2 Reset
---------

``rst_n`` passes a two-flop synchronizer, then one distribution flop per
unit. Every register has a synchronous reset where it needs one, since no
ASAP7 scan flop has an asynchronous reset. The minimum length of 6 cycles is
derived in *cps_interp Interface Specification*, section 9.

The ready flops of the packet decoder and the tile queue clear on
``reset_pending`` OR ``reset``. ``reset_pending`` is 1 one edge before the
distribution flops, so both readies are already 0 at the first edge that
clears the registers behind them, and no tile or setup beat is taken then.
At the release the distribution flop holds them at 0 as before, so they can
rise from the fourth edge after ``rst_n`` rises.

8.3 Scan
--------

Scan is full. Flip-flops are replaced by scan flops after the floorplan, and
sixteen chains are stitched by location after global placement, balanced
within 2% and never ending on a synchronizer's first stage. ``SDFH`` flops
have only QN, so the chains invert between flops. In shift mode ``scan_en``
and ``test_mode`` are 1.

8.4 Memory BIST
---------------

In bist mode ``bist_en`` is 1 and the three controllers run in parallel. Each
runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0),
ten operations an address, with two data backgrounds (all zeros and
0x5555...), over all macros of its group at once. A memory shallower than the
controller's address range ignores the addresses beyond it.

=============  =========================  ===============================
Controller     Macros                     Length
=============  =========================  ===============================
West (0)       Rate map 4, tile queue 5   2 x 10 x 256 = 5,120 cycles
North (1)      Coefficients 5             2 x 10 x 256 = 5,120 cycles
East (2)       Output staging 6           2 x 10 x 128 = 2,560 cycles
=============  =========================  ===============================

With its start-up and read latency each controller ends within about 5,200
cycles, against the limit of 12,000.

9 Floorplan
===========

9.1 Outline
-----------

Utilization counts standard cells with every buffer and tap, and the
macros, over the core area, on the routed design. The plan's first outline
of 207 x 138 um assumed 15,200 um2 of cells and macros, but the complete RTL
needs far more, so the outline was derived twice.

The working outline of the first full pass came from the first synthesis
(15,008 um2 of cells, about 25% added for scan, taps, repair and the clock
tree, 7,772 um2 of macros, all over 0.53), and gave a core of 274.05 x
182.79 um. After the storage cut the routed design filled only 48.1% of it.

At RTL freeze the outline is set from the first full pass's routed area, as
the table below derives. It is the outline of the block from then on.

=========================================  =====================
Item                                       Figure
=========================================  =====================
Standard cells, routed (run R4)            16,077 um2
Macros                                     7,771 um2
Core area at 53%                           44,997 um2
Core, 4,811 sites by 641 rows              259.794 x 173.07 um
Core area                                  44,963 um2 (1.501:1)
Die, with a 1.08 um margin                 261.954 x 175.23 um
Die area                                   45,902 um2
=========================================  =====================

9.2 Regions
-----------

Every macro's signal pins lie on M4 on its west edge. In orientation N or FS a
macro faces west, and in FN or S it faces east. Macros stand in face-to-face
pairs across shared channels that hold their collars, hold buffers and first
flops.

=====================  ========================================================
Region                 Content
=====================  ========================================================
North row              Rate map (two pairs) in the west, coefficients (pairs)
                       to the east, along the north edge
Under the north row    Tile setup and coverage merge below the coefficients;
                       packet decoder and rate combiner west of them
West band              Tile queue in two columns face to face, with the tile
                       input register in their channel
Lower half             Lane 0 west of the keep-out, lane 1 east of it
East band              Staging macros in two columns around the output stage;
                       the derivative unit west of them
=====================  ========================================================

The monitor keep-out (10 x 10 um plus a 2 um halo) is centred at 60% of the
width and 40% of the height. It is a placement blockage and a routing
blockage on M1 to M7. The coefficient bus and the BIST wiring route around it.

9.3 Pins
--------

Tile link pins are on the west edge, setup stream pins on the north edge,
quad link pins on the east edge, and clock, reset, scan and BIST pins on the
south edge.

9.4 Power grid
--------------

The grid has M1 rails, straps up to M7, and a mesh on M8 and M9 with the
block's supply pins on M9. M8 and M9 may cross the keep-out. Macro supply
pins on M4 are joined by M5 straps across each macro. The grid is sized for
about 180 mW (section 10.4) and a drop within 2% (14 mV) on each rail.

The core M5 straps of the 1.0 layout stand every 2.7 um from 1.0 um (VSS)
and 1.192 um (VDD) into the core. A strap whose centre lies within
0.132 um of a macro's 1 um halo is cut along the whole macro, so the rows
of a channel between two macros are fed only by the straps well inside
it. The macros are therefore placed by whole sites so that the edges of
every channel, and the open edge of each column, lie close to a strap of
each rail, as set below in die coordinates. In the north row each pair's
back stays under 2 um from the last pair's, so that no row lies between
two backs.

=====================  ============================================  ==========
Group                  Placement                                     Worst gap
=====================  ============================================  ==========
North row              From x 4.752 um; channels of 14.644, 14.806,  1.67 um
                       14.654 and 14.654 um; backs 1.036, 0.604,
                       0.506 and 0.506 um apart
Tile queue             Columns at x 4.752 and 29.052 um, channel     1.67 um
                       15.94 um
Staging columns        Columns at x 226.152 and 249.318 um, channel  1.67 um
                       14.806 um
=====================  ============================================  ==========

The worst gap is the largest distance from a channel's edge, or from the
open edge of a column, to the nearest strap of either rail that is not
cut. A column of 8.36 um has rows on both sides, 10.36 um apart, which
the two rails' straps at 2.7 um cannot both meet closer than 1.67 um. The
1.2 GHz grade and the low-power build, and the spare build and release
1.4 made from it, keep the M5 pitch of 5.4 um and the unaligned places
with which they were signed off, where the gaps reach 4.86 um. The
portrait build has M5 straps at 5.4 um and aligns its floorplan by the
straps' centres alone (section 10.9).

10 Budgets
==========

10.1 Timing
-----------

The cycle budget is set below.

=========================================  ==========
Item                                       Figure
=========================================  ==========
Period                                     943 ps
Setup uncertainty                          30 ps
Macro clock to output (218 ps, plus 10%)   240 ps
Logic after a macro read                   about 600 ps
Functional macro input paths               40 ps slack or more
Tile input to first flop                   about 500 ps
Output flop to quad_data                   about 480 ps
=========================================  ==========

The block is one flat level with no hardened partition inside it, so there
is no timing across a hierarchy to judge. All of its paths are timed in one
session with extracted parasitics.

10.2 Port budgets
-----------------

A port budget is the external delay counted from the mean clock arrival at the
registers. The tile link's 380 ps leaves 943 - 380 - 30 = 533 ps for the input
path to its first flop, and the quad link's 425 ps leaves 488 ps from the
output flop to the pin.

10.3 Size
---------

The first synthesis replaced the plan's estimate of 63,000 cells with
101,882, most of the difference in the floating-point units and in flops. The
storage cut brought it to 90,548. Both lane settings were synthesized and
placed once, at commit 1cc2374 (run R2), as the table below gives.

==================  ==============  ==============
Figure              LANES = 2       LANES = 1
==================  ==============  ==============
Cells synthesized   90,548          72,201
Cells placed        96,360          77,549
==================  ==============  ==============

``LANES`` stays at 2, because one lane halves the quad rate and cannot meet
the throughput target, while two lanes fit under the cell ceiling of
106,000.

10.4 Power
----------

Power is taken at the typical corner. The specification's macro power (2.5 mW
per 256x64 macro and 1.5 mW per other macro, 35 mW in all) comes on top of
the Liberty figure, which charges about 2.85 mW per macro clock pin at
1.06 GHz. The IR check therefore sees about 126 mW of macro power and an
estimated 40 to 60 mW of logic, about 180 mW in all.

10.5 The 1.2 GHz grade
----------------------

The 1.2 GHz grade carries the function of release 1.1 at a period of
833 ps. It is laid out anew from synthesis on the outline, pins, regions
and supply pins of 1.0, with core M5 straps at 5.4 um and the macros at
their unaligned places (section 9.4), so the top can take either grade
without a change to its floorplan. The corners, uncertainty, derates and the other targets of
section 2 are those of 1.0. The grade's cycle budget is set below.

=========================================  ==========
Item                                       Figure
=========================================  ==========
Period                                     833 ps
Setup uncertainty                          30 ps
Macro clock to output (218 ps, plus 10%)   240 ps
Logic after a macro read                   about 500 ps
Launch to a functional macro input         713 ps or less
Tile input to first flop                   423 ps
Setup stream input to first flop           333 ps
Output flop to quad_data                   378 ps
Hold at FF, every mode                     10 ps or more
=========================================  ==========

The link budgets stay at 380, 470 and 425 ps, because the neighbours and the
setup stream's route across the engine do not shrink with the clock. The
block therefore keeps 833 - 380 - 30 = 423 ps on the tile link, 333 ps on
the setup stream and 378 ps on the quad link, against 533, 443 and 488 ps at
943 ps. Other ports keep half the period.

A functional macro input must keep 40 ps of setup slack with the collar in.
With the macro's setup time of 50 ps, a path from its launching flop to the
macro pin may take 833 - 30 - 40 - 50 = 713 ps, less the lead of the macro's
clock over that flop's. The tightest of these paths is the rate-map enable
and address, which the tile-queue head forms through the bank and word
select in the cycle of the read (section 3.2). That logic has no register
of its own to move beside the macro. The tile-queue head sits in the west
band and the rate-map pairs in the north-west corner, so the path crosses
about a third of the core's height.

Hold is padded in the routed repair with a margin of 13 ps, as in 1.0,
which leaves at least 10 ps at FF in every mode for a top that times the
block flat. The grade's clock tree is built with the 1.0 settings, and its
skew at FF is within 2 ps of 1.0's (36.6 against 38.0 ps in the flow's
final timing), so the margin is kept. Sign-off read 10.4 ps at FF on the
grade (run R10).

The macro access power of the specification scales with the clock, to
2.84 mW per 256x64 macro and 1.70 mW per other macro (943/833 of the
1.06 GHz figures, rounded up), 39.7 mW in all. The drop of each rail
grows with the current, and the share of the 2% left to the top is smaller
than for 1.0 (*cps_interp Integration Notes*, section 3).

10.6 The low-power build
------------------------

The low-power build carries the function of release 1.1 at 943 ps with at
most 150 mW on the sustained workload at the typical corner, the
specification's macro access power included. It is laid out anew from
synthesis on the outline, pins, regions and supply pins of 1.0, with core
M5 straps at 5.4 um and the macros at their unaligned places (section
9.4), so the top can place it in place of 1.1 without a change. Every other target of
section 2 is that of 1.0.

Release 1.1 draws 177.9 mW on the workload (run R12). Its parts are set
below against the estimate.

=======================================  ========  ========
Part                                     Estimate  1.1
=======================================  ========  ========
Macro clock pins in the Liberty models   88 mW     88.6 mW
Macro access power                       35 mW     35.0 mW
Clock tree, flops, logic, leakage        55 mW     54.3 mW
=======================================  ========  ========

The Liberty models charge 1.345 pJ for every edge at a macro clock pin,
whether or not the macro is enabled. On the workload a tile is admitted
about every 11 cycles, so the 19 clock pins of the rate-map, coefficient
and tile-queue macros are used in about 9% of cycles, while the 12 staging
pins are used in nearly every cycle.

Each of the 31 macro clock pins therefore has a clock gate of its own in
the macro's wrapper (``cps_macro_clock_gate``), which passes an edge only in
a cycle in which that port reads or writes. Its enable is the macro pin that
names the access, after the BIST collar, ANDed with the inverse of the
owning unit's reset. The gates are listed below.

===============  =====  ===========  =====================================  =========================
Wrapper          Gates  Clock pin    Enable                                 Reset of
===============  =====  ===========  =====================================  =========================
Rate map         4      ``clk``      ``ce_in`` (read or rate-map write)     Rate combiner
Coefficients     5      ``clk``      ``ce_in`` (tile read or plane write)   Packet decoder
Tile queue       5 + 5  ``rclk``,    ``ren_in``, ``wen_in``                 Tile queue
                        ``wclk``
Output staging   6 + 6  ``rclk``,    ``ren_in``, ``wen_in``                 Output stage
                        ``wclk``
===============  =====  ===========  =====================================  =========================

In bist mode the collar passes the controller's own enables, so the gates
open for the march's accesses alone, and the BIST length stays 5,126 cycles.
``scan_en`` or ``test_mode`` opens every gate through its test enable, so
scan shift and capture clock the macros as before. While a unit's reset is
asserted its macros get no clock edge, which matches the rule that no port
accepts a transfer then.

Every gate is ``ICGx5_ASAP7_75t_SL``. The net from a gate to its macro pin
has one sink, so the gate must be able to drive the pin's 25 fF and its wire
alone. It was chosen from Liberty for 31 fF, as set below.

============================  ==========  ==========  ==========  ==========
Cell                          Delay, SS   Slew, SS    Slew, TT    Enable
                                                                        setup, SS
============================  ==========  ==========  ==========  ==========
``ICGx1_ASAP7_75t_L``         174 ps      360 ps      232 ps      55 ps
``ICGx6p67DC_ASAP7_75t_L``    43 ps       58 ps       38 ps       90 ps
``ICGx8DC_ASAP7_75t_SL``      32 ps       43 ps       29 ps       77 ps
``ICGx5_ASAP7_75t_SL``        51 ps       69 ps       47 ps       45 ps
============================  ==========  ==========  ==========  ==========

The delay and slews are for a 40 ps input slew, the setup for 20 to 40 ps
slews. ``ICGx1`` exceeds both the macros' 227 ps slew limit and the 60 ps
clock slew limit at TT. The gates named DC drive well but take 30 to 45 ps
more enable setup, which comes out of every enable path's slack.
``ICGx5`` in SLVT keeps 13 ps under the TT slew limit and gives the
shortest sum of delay and setup, 96 ps. The 31 gates are 0.03% of the
cells, against the SLVT share of 28%.

The gates are kept out of repair, which must neither size nor remove them.
The clock tree is balanced through them, so each gate's clock pin is built
early by the delay behind it and the macro clock pin keeps the insertion
delay that it had without the gate. The hold padding at the macro inputs
therefore stands as derived for 1.0. The tree builder also puts one buffer
(``BUFx12f_ASAP7_75t_SL``) on each gate's output net, so in the layout the
gate drives that buffer and the buffer drives the macro pin, and the gate's
clock pin comes early by the delay of both. The buffer is there because the
builder makes a tree of its own for every gated clock net, as for ``clk``
itself, and starts each tree with a root buffer whatever its fanout: the
low-power layout has 99 root buffers, one for ``clk`` and one for each of
its 98 clock gates, the 31 macro gates among them. The signed-off timing and
power include it.

A gate's enable is timed to the gate's clock pin, one gate delay ahead of
the macro's, against the gate's own setup. With the macro's clock at time L
and 30 ps of uncertainty, a macro input must arrive by L - 50 - 30 =
L - 80 ps, and a gate enable by L - 51 - 45 - 30 = L - 126 ps. A gate
enable therefore has 46 ps less than the macro input it follows, less the
AND of the reset term and, in the layout, the delay of the buffer after
the gate. Every gate enable is held to the same
40 ps of setup slack as a functional macro input. The tightest are the
rate-map enables, which lie on the one-cycle rate read (section 3.2).

The gates save on the workload what the table below gives (run R14).
Logic clock gating, operand isolation of the coefficient bus and of idle
lanes, and Vt recovery were not needed for the goal and were not made.

=====================================  ===========  ===========
Part                                   1.1          Low-power
=====================================  ===========  ===========
Rate-map macros, 4                     11.9 mW      0.8 mW
Coefficient macros, 5                  14.9 mW      2.2 mW
Tile-queue macros, 5                   29.2 mW      3.2 mW
Staging macros, 6                      35.1 mW      33.4 mW
Macro access power                     35.0 mW      35.0 mW
Flops                                  24.8 mW      24.5 mW
Clock tree and macro clock gates       11.1 mW      12.1 mW
Other logic and buffers                15.9 mW      16.5 mW
Total                                  177.9 mW     127.6 mW
=====================================  ===========  ===========

10.7 Spare cells
----------------

Once its base layers are fixed, the block can only change in metal and vias.
The spare build is the routed low-power layout with groups of spare cells
added into its fill, so that such a change finds gates and flops near the
logic it touches. No low-power cell moves, goes or changes size, and the
outline, pins and clock tree stay. Each group holds the cells listed below.

=====================  =====  ==============================
Kind                   Count  Cell
=====================  =====  ==============================
Scan flop              2      ``SDFHx1_ASAP7_75t_L``
Inverter               4      ``INVx1_ASAP7_75t_R``
NAND2                  2      ``NAND2x1_ASAP7_75t_R``
NOR2                   2      ``NOR2x1_ASAP7_75t_R``
AOI22                  2      ``AOI22x1_ASAP7_75t_R``
OAI22                  2      ``OAI22x1_ASAP7_75t_R``
XOR2                   1      ``XOR2x1_ASAP7_75t_R``
Buffer                 1      ``BUFx2_ASAP7_75t_R``
Hold cell              2      ``HB2xp67_ASAP7_75t_R``, ``HB4xp67_ASAP7_75t_R``
Tie cell               1      ``TIELOx1_ASAP7_75t_R``
=====================  =====  ==============================

The mix follows from the two changes of this kind that the block has seen.
Release 1.1's override and release 1.4's rate cap each take three flops (the
current value, its copy into the plane word, and the combiner's sample of
the coefficient bit) and 16 to 20 gates in three places: the decoder's
draw state, a coefficient collar and the combiner's cycle 3. Every select of
a held value is an AOI22 or OAI22 with an inverter, and each bit of the rate
takes a NAND2 or AOI22 and an inverter. The cap's mapping uses 3 flops, 8
inverters, 3 NAND2, 3 OAI22, 2 AOI22 and 2 hold cells (section 10.8). A path
into a macro input or a flop that starts at a new flop may need hold
padding, which a metal change cannot add, so each group carries two hold
cells. The XOR2, NOR2 and buffer cover a compare, a clear and a long wire.

There are 70 groups. 55 lie on a 25 um grid over the core, at the points
that are at least 2 um from a macro and from the monitor keep-out, and 15
more lie beside the logic that a late change to the draw state or the rate
path touches: the decoder's override registers, its input buffer's bit 12
and its beat 2 clock gate, the combiner's override, rate and screen-rate
registers, the north BIST controller's data bit 48, and the drivers of bit
48 at each coefficient collar and of bit 47 at ``u_coeff4``. The cells of a
group are legalized into the fill around its point with every low-power
cell locked, and the fill is laid again around them. The integration notes
list the groups and their places.

Every input of a spare but a flop's clock, scan input and scan enable is
tied low by its group's tie cell, and every output is open, the flops'
outputs aside, which carry the scan chain. Each spare flop takes the nearest
leaf of the ungated tree that drives no clock gate, so that a change that
wires it adds no clock sink. The leaves that drive clock gates are built
early by the gates' delay, and a flop on one would launch up to 70 ps ahead
of its neighbours. The 140 spare flops are dealt to the 16 chains by count,
so that the chains hold 1,341 or 1,342 flops. Each goes ahead of the nearest
flop of a chain that still has room, takes its scan-enable leaf, and its two
new links are padded in shift mode to the routed repair's 13 ps margin with
144 buffers. The spares are kept dont_touch, out of any later repair.

The spare build holds 104,036 cells: the low-power build's 102,562, 1,330
spares and 144 padding buffers, against the ceiling of 106,000 (section
10.3). It keeps every budget of the low-power build (section 10.6).

10.8 Release 1.4
----------------

Release 1.4 adds the rate cap (*cps_interp Interface Specification*,
sections 4.3, 6.1 and 7.2) to the spare build as a metal-only change. The
cap is wired from named spares by changing connections alone. No cell is
added, removed, moved or resized, the fill stays, and only the changed nets
are routed again, with repair and fill placement off. Release 1.1's ECO
script is not used, because it updates a layout to a newly synthesized
netlist, which would remove every spare.

The table below gives the mapping. A held value's select is an OAI22 whose
inputs are the flops' inverted outputs, so no inverter follows the flop.

==============================  ====================================  ===========================
Function                        Spare cells                           Group
==============================  ====================================  ===========================
Current cap (``draw_cap``),     Flop, NAND2 of the override's two     Decoder draw state
loaded by a draw-state packet,  load terms, inverter of beat bit 12,
cleared by reset                OAI22
Cap of the plane word           Flop on ``clk``, inverter of the      Decoder draw state
(``plane_cap``), held unless    gate's enable, OAI22
the beat 2 gate opens
Coefficient bit 304 at          Inverter of the BIST select, OAI22,   Collar of bit 48
``u_coeff4``, BIST data in      one hold cell on each data input
bist mode
Combiner's sample               Flop beside the rate register         Combiner rate register
(``sample_cap``)
Rate bits 3 and 1 (axis bit 1   NAND2 of the bit and the sample's     Combiner rate register
clears)                         inverted output, and an inverter,
                                each
Rate bits 2 and 0 (axis bit 0   AOI22 of the bit, and of axis bit 1   Combiner rate register
sets)                           with the sample, and an inverter,
                                each; one inverter gives the sample
==============================  ====================================  ===========================

The combiner's sample sits beside the rate register rather than beside the
override's. The wire from the macro then falls in the cycle of the read,
which has 600 ps to spare, and not in cycle 3. The collar's BIST data no
longer passes the AND2 that fed bit 48 in the low-power build, so it gets a
hold cell. The old AND2 and the rate bits' old last gates stay in place with
their outputs unloaded.

The change keeps positive setup at SS, at least 10 ps of hold at FF in every
mode, and 40 ps at every functional macro input and gate enable, and every
other budget of the low-power build. Its figures and the layers it changed
are given in the integration notes and in run R18.

10.9 The portrait build
-----------------------

The portrait build carries the function of release 1.4 (section 10.8) at
943 ps on an outline that is taller than it is wide, 175.23 x 268.65 um. It
is laid out anew from release 1.4's patched RTL, through synthesis, with
the low-power build's settings and macro clock gates (section 10.6), and
with a floorplan, pins, clock tree and spare groups of its own. Every
target of section 2 applies, with the aspect ratio taken as height over
width, and so does the low-power build's limit of 150 mW on the workload.

Release 1.4 fills 54.3% of the 1.0 core, above the 53% of section 2, so
the outline is derived again from its routed area, as the table below
gives. Utilization is counted as in section 9.1, with every tap and the
macros, and without fill and decap.

=========================================  ==========================
Item                                       Figure
=========================================  ==========================
Cells, taps and macros of release 1.4,     24,433 um2
routed (run R19)
Core area at 53%                           46,100 um2
Core, 3,205 sites by 987 rows              173.07 x 266.49 um
Core area                                  46,121 um2 (1:1.540)
Die, with a 1.08 um margin                 175.23 x 268.65 um
Die area                                   47,076 um2 (1:1.533)
Utilization, routed (run R21)              52.7%
=========================================  ==========================

The core is set in whole sites (0.054 um) and rows (0.27 um). A quarter
turn of the 1.0 die (175.23 x 261.954 um) would be 962.2 rows high, and a
die of 175 x 262 um would leave a core 3,200.7 sites wide, so neither lies
on both grids.

The macros stand in face-to-face pairs across channels of 14.05 um, as in
section 9.2, where N faces west and FN faces east. The regions are set
below in die coordinates.

================  ==========================  ===========================================
Region            Place                       Content
================  ==========================  ===========================================
North row         x 32.94 to 144.81 um,       ``u_coeff4`` (FN), ``u_coeff3`` (N),
                  y 224.64 to 266.64 um       ``u_coeff2`` (FN), ``u_coeff1`` (N) and
                                              ``u_coeff0`` (FN) from the west, flush
                                              with the north edge and centred on it
Under the north   Placed by the placer        Tile setup, packet decoder and north BIST
row                                           controller
West band         x 8.37 to 39.14 um,         Tile queue in two facing columns at the
                  y 92.88 to 177.04 um        west edge, ``u_tileq0``, ``2`` and ``4``
                                              (FN) and ``u_tileq1`` and ``3`` (N), with
                                              the tile input register in their channel
                  x 40.77 to 71.54 um,        Rate map in two facing columns,
                  y 92.88 to 178.08 um        ``u_ratemap0`` and ``2`` (FN) and
                                              ``u_ratemap1`` and ``3`` (N), back to back
                                              with the tile queue; rate combiner and
                                              west BIST controller
Middle band       Placed by the placer        Both lanes, the derivative unit and the
                                              coverage merge, around the keep-out
East band         x 138.29 to 169.06 um,      Staging macros in two facing columns at
                  y 84.24 to 186.96 um        the east edge, ``u_staging0``, ``2`` and
                                              ``4`` (FN) and ``u_staging1``, ``3`` and
                                              ``5`` (N), with the output stage and the
                                              east BIST controller between them
================  ==========================  ===========================================

Only the macros are fixed. The units are placed by the placer, and the
table gives where their registers lie in the routed layout (run R21).
``u_coeff4`` stands at the west end of the row because the rate combiner
reads its top word (bits 319:288, the rate cap among them). The tile queue
is centred on the middle of the tile pins. The rate map stands at the same
height as the tile queue, its west column's backs 1.63 um from the queue's
east column, so the one-cycle rate read (section 3.2), from the queue's
output through the combiner to the rate-map address, crosses one back.
Under 2 um apart,
the backs leave no row between them, since every macro has a row halo of
1 um. The staging columns are centred on the quad pins.

The monitor keep-out of section 9.2 is centred at 60% of the width and 40%
of the height, at (105.14, 107.46) um, and blocks die x 98.14 to 112.14 um
and y 100.46 to 114.46 um for cells and M1 to M7. M8 and M9 cross it.

Each interface keeps its edge of section 9.3. The pin script of 1.0 spreads
the pins of each edge evenly along the die's edge, as set below, with
positions given as pin centres from the die's lower left corner.

=====  ===================  =====  ========  =====  ======================================
Edge   Interface            Pins   Pitch     Layer  Order
=====  ===================  =====  ========  =====  ======================================
West   Tile link            290    0.92 um   M4     ``tile_valid``, ``tile_ready``,
                                                    ``tile_data[0]`` to ``[287]``, south
                                                    to north, 1.98 to 266.65 um
North  Setup stream         130    1.27 um   M5     ``setup_valid``, ``setup_ready``,
                                                    ``setup_data[0]`` to ``[127]``, west
                                                    to east, 6.01 to 169.21 um
East   Quad link            386    0.69 um   M4     ``quad_valid``, ``quad_ready``,
                                                    ``quad_data[0]`` to ``[383]``, south
                                                    to north, 1.98 to 266.65 um
South  Clock, reset, scan   41     2.0 um    M5     West to east from 47.63 um:
       and BIST                                     ``rst_n``, ``test_mode``,
                                                    ``scan_en``, ``bist_en``,
                                                    ``scan_in[0]`` to ``[15]``, ``clk``
                                                    at 87.61 um, ``scan_out[0]`` to
                                                    ``[15]``, ``bist_done``,
                                                    ``bist_fail[0]`` to ``[2]``
=====  ===================  =====  ========  =====  ======================================

No earlier layout has these pins, so the floorplan check holds each edge
to this order in its pin order item.

The supply grid is that of the low-power build (section 9.4), with the
layers, widths and pitches set below. The macro grid is laid over each macro wherever the
macro stands and joins its supply pins on M4.

================  ==========================  ==========  ==========
Layer             Use                         Width       Pitch
================  ==========================  ==========  ==========
M1, M2            Rails of every row          0.018 um    0.27 um
M5                Core straps                 0.12 um     5.4 um
M6                Core straps                 0.288 um    5.4 um
M7                Core straps                 0.544 um    10.8 um
M8                Mesh                        2.0 um      10.8 um
M9                Mesh and supply pins, 16    2.0 um      10.8 um
                  a rail, 266.5 um long
M5, M6, M7        Macro grid over each        0.216,      1.08, 2.16,
                  macro                       0.288,      4.32 um
                                              0.544 um
================  ==========================  ==========  ==========

The core M5 straps stand every 5.4 um from 1.0 um (VSS) and 1.192 um (VDD)
into the core and stop short of every macro, so the rows in a channel
between two macros are fed only by the straps that stand in it, and the
rows just west of the staging columns only from their west side. Each group
of macro columns is moved by whole sites until the edges of its channels,
and the staging columns' west edge, lie within 0.74 to 1.24 um of a strap
centre of each rail: the north row 1.188 um east, the tile queue 4.050 um
east and the rate map 1.566 um further, and the staging columns 1.890 um
west. That count takes no account of the straps that are cut because
their centre lies within 0.132 um of a macro's halo (section 9.4), so in
the routed layout several edges lie up to 5.42 um from a strap that is
not cut, among them the staging columns' west edge. The drop stays within
the block's side of the top's share (*cps_interp Integration Notes*,
section 11).

The clock tree is built with the low-power build's settings and balanced
through the macro clock gates. Its insertion delay is longer than release
1.4's, as the table below gives (run R23).

=========================================  ==============  ==============
Figure                                     Release 1.4     Portrait
=========================================  ==============  ==============
Clock buffers                              863             926
Insertion delay, SS, flow's timing         168.3 to        189.4 to
                                           227.1 ps        246.8 ps
Skew, SS, flow's timing                    58.8 ps         57.4 ps
Insertion delay, FF, flow's timing         109.5 to        130.1 to
                                           155.0 ps        163.1 ps
Mean arrival at the port registers, SS     212.0 ps        232.1 ps
Port register skew, SS                     9.6 ps          13.0 ps
Clock skew, SS, sign-off                   32.9 ps         29.8 ps
=========================================  ==============  ==============

The port budgets of section 10.2 count from the mean clock arrival at the
port registers, so the longer insertion delay does not come off them, and
it is not held to a figure. What a port path inside the block does lose is
the spread of the port registers about that mean, and the derate of
section 2 (0.95 early, 1.05 late) on their part of the tree, which the
path does not share with the top's side of the port. The derate is
budgeted on the tree as built, as 5% of the port registers' mean clock
arrival at SS, 11.6 ps on the portrait against 10.6 ps on release 1.4.
Release 1.4's port register skew at SS is the figure to keep. The portrait
reads 13.0 ps against release 1.4's 9.6 ps, 3.4 ps over, which run R23
lists as not met.

The cells of the final layout are counted by stage below, as sign-off
counts placed cells, without taps, fill, decap and macros. The columns
after the total give the spares, the clock tree's buffers, the hold
buffers and the scan enable tree's buffers that each stage holds.

==================  ========  ======  =====  =====  ===========
Stage               Cells     Spares  Clock  Hold   Scan enable
==================  ========  ======  =====  =====  ===========
Synthesis           90,903    0       0      0      0
Global placement    99,016    1,292   0      0      912
Placement repair    99,043    1,292   0      17     912
Detailed placement  99,043    1,292   0      17     912
Clock tree          101,224   1,292   926    1,910  69
Global route        101,810   1,292   926    2,493  69
Detailed route      101,810   1,292   926    2,493  69
Routed repair       103,453   1,292   926    4,136  69
Final               103,453   1,292   926    4,136  69
==================  ========  ======  =====  =====  ===========

Global placement adds the port buffers and the timing-driven placement's
buffers besides the spares and the scan enable tree's 912 buffers, of
which 69 are left after the clock tree stage. The final layout
(run R23) stays 2,547 cells under the ceiling of 106,000 (section 10.3).

The spare groups are those of the spare build (section 10.7), 19 cells
each, placed with the design after global placement and before the clock
tree rather than into fill. There are 68 groups, 1,292 cells with 136 spare
flops: 53 on a 25 um grid over the core, at the points at least 2 um from a
macro and from the keep-out, and 15 beside the same registers and collar
drivers as in the spare build. Every input of a spare but a flop's clock,
scan input and scan enable is tied low by its group's tie cell, and every
output but the flops' is open, as in the spare build. The spare
flops' clock pins are joined to the ``clk`` root before the tree is built,
so the tree gives them leaves without a clock gate. They are dealt to the
16 chains by count, each ahead of the nearest flop of a chain with room,
and the scan enable tree then takes them. The chains hold 1,341 or 1,342
flops. The spares and their tie nets are kept dont_touch, out of repair
and resizing.

The build can drop grid groups, nearest an anchor first, if the hold repair
would have fewer than 1,000 cells of the ceiling left after the tree. After
the tree the layout held 100,732 cells, leaving 5,268, so no group was
dropped. On this outline the grid has 53 points clear of the macros and
the keep-out, against 55 in the spare build.

The portrait build is held to the budgets set below. Its figures against them
are given in run R21 and in *cps_interp Integration Notes*, section 11.

=========================================  ==========================================
Budget                                     Figure
=========================================  ==========================================
Setup at SS, with 5% OCV and 30 ps of      0 ps or more, every mode
uncertainty
Hold at FF                                 10 ps or more, every mode
Functional macro inputs and gate enables   40 ps of setup slack or more
Power, workload, TT                        150 mW or less
Static drop                                2% or less on each rail, leaving the
                                           top 6.1 mV on VDD and 5.2 mV on VSS
SLVT share                                 28% of cells or less
Cells as placed                            106,000 or fewer
Scan                                       16 chains, balanced within 2%
Memory BIST                                12,000 cycles or fewer
Throughput                                 950 beats per 1,000 cycles on the
                                           workload, 667 on one-tile primitives
Tile to first quad in a lane               9 cycles or fewer, from idle
Router violations                          none
DRC and LVS                                clean
=========================================  ==========================================

11 Releases
===========

The releases of the block are listed below. Their figures, release runs and
open items are given in *cps_interp Release Notes*.

=======  =====================================================================
Release  Change
=======  =====================================================================
1.0      First release, signed off on the layout of run R7.
1.1      Sample-rate override (section 6.3 and *cps_interp Interface
         Specification*, sections 4.3, 6.1 and 7.2), made as a functional
         change on the routed 1.0 layout. Every other part of the block is
         that of 1.0. Signed off by run R9.
1.2      Adds the 1.2 GHz grade (section 10.5), release 1.1's function laid
         out anew at 833 ps on the 1.0 outline and pins. Releases 1.0 and
         1.1 are unchanged. All three signed off by run R11.
1.3      Adds the low-power build (section 10.6), release 1.1's function
         with a clock gate on every macro clock pin, laid out anew at
         943 ps on the 1.0 outline and pins. Releases 1.0, 1.1 and 1.2 are
         unchanged. All four signed off by run R15.
1.4      Adds the spare build (section 10.7), the low-power layout with 70
         groups of spare cells, and the rate cap (section 6.3 and
         *cps_interp Interface Specification*, sections 4.3, 6.1 and 7.2),
         made on the spare build by a change of metal and vias alone
         (section 10.8). Releases 1.0 to 1.3 are unchanged. All six
         layouts signed off by run R19.
1.5      Adds the portrait build (section 10.9), release 1.4's function
         laid out anew on a portrait outline of 175.23 x 268.65 um with its
         own pins, floorplan, clock tree and spare groups. Releases 1.0 to
         1.4 are unchanged. All seven layouts signed off by run R22.
=======  =====================================================================
