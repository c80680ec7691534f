.. ============================================================================
.. integration.rst : notes for the GPU top-level integration
.. ============================================================================

==================================
cps_interp Integration Notes
==================================

1 Block
=======

``cps_interp`` is one flat ASAP7 block with a single clock ``clk`` at 943 ps.
The GPU places eight copies, one per raster engine, and each copy is
identical. The ports, packets and rules are given in *cps_interp Interface
Specification*. This note gives what the top level must arrange around the
block.

2 Placement and Pins
====================

The block's outline is rectangular, about 1.5:1. Pins lie on the edges
listed below, on M4 for the west and east edges and on M5 for the north and
south edges.

======  ==================================================================
Edge    Pins
======  ==================================================================
West    ``tile_valid``, ``tile_ready``, ``tile_data[287:0]``
North   ``setup_valid``, ``setup_ready``, ``setup_data[127:0]``
East    ``quad_valid``, ``quad_ready``, ``quad_data[383:0]``
South   ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
        ``scan_out[15:0]``, ``bist_en``, ``bist_done``, ``bist_fail[2:0]``
======  ==================================================================

The rasterizer should abut the west edge and the wave launcher the east edge.
The setup stream's source lies across the engine, so its budget is the
largest. The pin order along each edge follows the bus bit order and is
written by ``flow/pins.tcl``; the placed DEF gives every pin's position.

The die's thermal and process monitor sits in the block's keep-out, 10 x 10 um
plus a 2 um halo, centred at 60% of the width and 40% of the height from the
lower left corner. The keep-out is free of cells and of M1 to M7. Supply
straps on M8 and M9 cross it.

3 Supplies
==========

The block's supply pins ``VDD`` and ``VSS`` are straps on M9. The top level
must feed them from its own M9 or bump grid. The block's share of the static
drop limit is given in *cps_interp Block Specification*, section 10.4; the
top-level grid's drop adds to it.

4 Timing
========

Port budgets count from the mean clock arrival at the block's registers. The
top level must deliver the tile link within 380 ps, the setup stream within
470 ps and take the quad link with 425 ps, in func and bist modes, and every
other port within half the period. In scan shift every port has half of the
4.0 ns period. Inputs are timed against a ``BUFx4_ASAP7_75t_L`` driver and
outputs against 5 fF.

5 Reset and Restart
===================

``rst_n`` is asynchronous and is synchronized inside the block. It must be
held low for at least 6 cycles of ``clk``. A reset of the block alone loses
everything in flight, so its neighbours must restart each link at a boundary:

* the setup source at a start of packet, with the draw state and any rate-map
  words that later tiles read;
* the rasterizer at the first tile of a primitive whose planes follow on the
  setup stream;
* the wave launcher with no beat pair of an earlier quad pending, and with
  every primitive that was open at the reset closed on its side.

The rate map keeps its contents through a reset, but not through BIST.

6 Test
======

Memory BIST runs with ``bist_en`` held at 1 from reset. The three
controllers and their memory groups are listed below. ``bist_done`` rises
within 12,000 cycles, and ``bist_fail`` is then valid. A reset and a rate-map
reload are needed before traffic.

==========  ============================================================
Controller  Memories (instances in the top)
==========  ============================================================
West (0)    Rate map ``u_ratemap0`` to ``u_ratemap3``, tile queue
            ``u_tileq0`` to ``u_tileq4``
North (1)   Plane coefficients ``u_coeff0`` to ``u_coeff4``
East (2)    Output staging ``u_staging0`` to ``u_staging5``
==========  ============================================================

Scan shift runs at 250 MHz with ``test_mode`` and ``scan_en`` at 1. There are
sixteen chains from ``scan_in[k]`` to ``scan_out[k]``, stitched by location
after placement and balanced within 2%. ASAP7's scan flop has only an
inverted output, so each chain inverts from one flop to the next; the chain
map written with the layout gives every flop's position and polarity.
