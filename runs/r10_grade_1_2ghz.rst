.. ============================================================================
.. r10_grade_1_2ghz.rst : the 1.2 GHz grade, first layouts
.. ============================================================================

==========================================
R10 The 1.2 GHz Grade, First Layouts
==========================================

1 Change
========

The 1.2 GHz grade carries release 1.1's function at a period of 833 ps
(*cps_interp Block Specification*, section 10.5). It is a new layout from
synthesis, built in its own work folder (``build/fast``) from the patched
sources of release 1.1, with the 1.0 outline, pins, floorplan, power grid
and flow. What the grade changes is in ``flow/fast/`` and
``constraints/fast/``: the constraints at 833 ps with the link budgets of
1.0, and synthesis against them. The 1.0 layout still rebuilds byte for
byte (routed DEF, netlist and parasitics, SHA-256 ccf8663c, 6e20362c and
ab78bcca) after the flow include and the synthesis script took the
constraints file as a setting.

All layouts below were built at four threads. Attempt 0 is the grade with
no change beyond the period. Attempt 1 adds the one fix that attempt 0
called for.

2 Attempt 0: the present floorplan and flow at 833 ps
=====================================================

Synthesis at 833 ps gave 93,048 cells and estimated the clock missed by
23 ps. Placement repair took the worst slack from -23.2 to +23.6 ps
(placement parasitics), and the routed layout reached GDS with no router
violation and no overflow. The flow read +18.4 ps of setup at SS and
+13.0 ps of hold at FF after the routed repair.

Sign-off's timing and frozen checks were run on it (``--only
timing,frozen``). Setup and hold met in every mode at every corner, and the
frozen check passed on ports, pins, pin order and outline against the routed
1.0 layout. One item failed::

    FAIL  electrical   18 of 19 items passed, 760 s
            fail port_buffers: 1 ports meet logic with no buffer or pad
            between: quad_ready
    PASS  slack        54 of 54 items passed, 765 s

The worst 300 setup endpoints in func mode at SS (27.6 to 53.5 ps of slack)
were read by unit and by class before any fix was chosen. They are all
register to register paths inside the floating-point units, as the table
below gives.

=====================================  =========  ========
Unit                                   Worst 100  Worst 300
=====================================  =========  ========
Lane reciprocals (both lanes)          43         71
Tile setup rebase, planes 0 to 2       25         60
Lane plane evaluation and sums         16         68
Derivative unit                        9          55
Lane multipliers (i and j)             6          45
Output stage                           1          1
=====================================  =========  ========

The worst endpoint of each class of path is listed below.

=====================================  ==========  ==================================================
Class                                  Slack (ps)  Endpoint
=====================================  ==========  ==================================================
Register to register (FP sums)         +27.6       ``u_tile_setup.plane[1].u_rebase.s2_sum[19]``
Input port, quad link                  +39.5       ``u_output_stage.outstanding[0]`` from quad_ready
Clock gate enable                      +61.3       ``u_tile_queue.entry[2].u_gate.u_icg/ENA``
Input port, setup stream               +65.6       ``u_packet_decoder.setup_ready`` from setup_valid
Functional macro input                 +65.9       ``u_ratemap1.u_macro/ce_in``
Output port, quad link                 +145.5      quad_valid
Input port, tile link                  +180.6      ``u_tile_queue.input_tile[281]``
Output port, tile link                 +243.9      tile_ready
=====================================  ==========  ==================================================

The known shortfall of the grade's plan, the rate-map address at 102.8 ps
of slack at 943 ps, did not appear. The functional macro inputs kept 65.9 ps
at worst (``make macro-setup`` on this run's timing), against the 40 ps
required. The plan's figure took the 1.0 path's delay; synthesis and repair
against 833 ps made that path about 73 ps shorter (period less slack, 767
against 840 ps). It still runs from the tile-queue head
(``u_tile_queue.entry[0].stored[276]``) through about 15 cells of bank and
word select to the enable of ``u_ratemap1``. Hold at FF was +11.4 ps in func and shift mode and +10.1 ps
in bist mode, the latter at the west controller's write data into
``u_tileq4``. The 13 ps margin of the routed repair therefore still leaves
10 ps at sign-off for the grade's skew, and no padding was added.

The one miss had a single cause. Timing-driven global placement rebuffered
``quad_ready``, and the placement repair then took its port buffer out, so
the port drove an AND gate and a repair buffer directly. The grade has 39.5
ps on that input and could spare a buffer. No floorplan, clock tree, Vt or
sizing change was called for.

3 Attempt 1: port buffers kept
==============================

A placement hook of the grade (``flow/fast/place_repair.tcl``) puts a buffer
back on every functional port whose net reaches a cell other than a buffer,
marks it fixed so that no later repair removes it, and then runs the 1.0
placement repair. It buffered ``bist_en``, ``quad_ready`` and
``setup_data[114]``. The scan and test ports are stitched after the stock
port buffers, as in 1.0, and sign-off accepts them. The rest of the flow is
that of attempt 0.

4 Figures
=========

The figures of both attempts are set beside those of release 1.0 below.
Attempt 0's are the flow's and those of the partial sign-off; attempt 1's
sign-off figures come from its whole sign-off run with ``--record``.

=====================================  ==============  ==============  ==============
Figure                                 1.0 (R7)        Attempt 0       Attempt 1
=====================================  ==============  ==============  ==============
Period, func and bist                  943 ps          833 ps          833 ps
Setup slack, SS, func and bist         +40.5 ps        +27.6 ps        +28.0 ps
Setup slack, SS, shift                 --              +1,631.5 ps     +1,645.2 ps
Hold slack, FF, func and shift         +11.2 ps        +11.4 ps        +10.4 ps
Hold slack, FF, bist                   +11.2 ps        +10.1 ps        +11.2 ps
Port buffers (electrical)              pass            quad_ready      pass
                                                       unbuffered
Functional macro input, worst          102.8 ps        65.9 ps         72.0 ps
Port register skew, SS                 16.4 ps         --              18.8 ps
SLVT share (flow)                      8.4%            11.7%           10.9%
Cells placed (flow)                    99,744          103,696         104,119
Hold buffers (flow)                    3,400           3,358           3,585
Power, workload at TT                  177.9 mW        not run         203.5 mW
Static IR drop, VDD and VSS            1.12%, 1.25%    not run         1.32%, 1.36%
Wire length (router)                   570,079 um      586,179 um      586,307 um
=====================================  ==============  ==============  ==============

Attempt 1's whole run gave 28 checks passed and one failed::

    PASS  frozen       4 of 4 items passed, 254 s
    PASS  electrical   19 of 19 items passed, 959 s
    PASS  slack        54 of 54 items passed, 966 s
    PASS  ir           2 of 2 items passed, 2179 s
    FAIL  exceptions   2 of 3 items passed, 2651 s
            fail reasons: 6 of 9 exceptions have no reason (a comment of
            three words or more right above or after it, or -comment):
            set_case_analysis at constraints/fast/cps_interp_func.sdc:12, ...
    PASS  gatesim      24 of 24 items passed, 2713 s
    PASS  drc          3 of 3 items passed, 2913 s
    PASS  mutants      2 of 2 items passed, 3031 s
    SIGNOFF FAIL cps_interp-fast (not signed off): 28 passed; failed:
            exceptions; not applicable: antenna, rebuilt, levels, faults,
            record

The grade's constraints had left out the comments that give the test
inputs' case analysis its reason in the 1.0 files. They were put back
(commit 510d4ed), and the grade rebuilt from synthesis with its database,
DEF, parasitics and constraints byte for byte as before, so the recorded
figures stand. Mutants caught were 27 of 30 and 19 of 20, the four
survivors those of ``signoff/pending``, and coverage 99.4% of lines and
branches. The worst setup path is in the second plane's rebase of tile
setup, and the worst hold paths are the staging macros' write data from
the derivative unit (func) and the west controller's write data into
``u_tileq4`` (bist).

The window of ``bist_done`` in the flow's timer and in OpenROAD's was also
measured again (``make bist-done-window``). On the release 1.0 layout,
rebuilt byte for byte, OpenROAD reads it 10.3 ps narrower at the late end
and 15.3 ps at the early end, as on R5. On attempt 1 it reads 4.9 ps
narrower late and 20.9 ps early (431.2 against 436.2 ps, 346.7 against
325.8 ps). The grade's hand-off package (``make fast-handoff-check``) passed
93 of its 94 items on attempt 1, ``gds_macros`` open.

5 Failed or not run
===================

- The project's checks on attempt 1 (``make fast-checks`` with the timing
  of its whole run) passed the scan trace and shift through 16 chains,
  control outputs known after reset on the RTL and the netlist, the design
  figures (104,119 cells, 10.9% SLVT, BIST 5,126 cycles) and the floorplan
  check. The flow's macro input estimate failed: with placement parasitics
  it reads 36.7 ps at ``u_coeff3`` and ``u_coeff4`` and 36.8 to 37.5 ps at
  ``u_ratemap0`` and ``u_ratemap1``, against 72.0 ps at worst from
  sign-off's extracted timing. The same session with the routed parasitics
  read gives 72.4 ps at ``u_coeff3``. The estimate puts the launching
  flop's clock at 311 ps and the macro's at 209 ps, against 238 and 150 ps
  extracted, and the data path 23 ps longer. On 1.0 it read 7 ps under
  sign-off. The miss stays listed in ``signoff/pending``; the layout was
  not changed for it.
- Sign-off's DRC, LVS, power and IR checks were not run on attempt 0.
- A first ``--record`` run of attempt 1 was stopped after 24 minutes,
  because a picture target started without the grade's settings rebuilt
  ``build/fast`` with the 1.0 ones under it. The grade was rebuilt (its
  database, DEF and parasitics byte for byte as before, the GDS differing
  only in its dates), the target was corrected to pass the grade's
  settings, and the whole run above was made again.
- The exceptions check was run alone after the fix and did not finish
  within 25 minutes, since it extracts and times every mode first; the
  release run judges it.
- No floorplan, clock tree, Vt or sizing change and no RTL change was made,
  so neither was judged on its own.
