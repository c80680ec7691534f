.. ============================================================================
.. r13_lowpower_attempt1.rst : low-power build, attempt 1
.. ============================================================================

==========================================
R13 Low-Power Build, Attempt 1
==========================================

1 Change
========

Run R12 found the macros' clock pins to be half of release 1.1's power, and
19 of the 31 idle in about 91% of the workload's cycles. Attempt 1 puts a
clock gate on every macro clock pin (*cps_interp Block Specification*,
section 10.6) and changes nothing else. The RTL change is the patch
``eco/lowpower.patch``, applied after release 1.1's to a copy of the
sources in ``build/lowpower/src``. Each wrapper holds one gate per clock
pin through a new wrapper, ``cps_macro_clock_gate``, whose enable is the
access pin after the collar ANDed with the inverse of the owning unit's
reset, and whose test enable is ``scan_en`` OR ``test_mode``. The cell was
``ICGx6p67DC_ASAP7_75t_L``, the drive that the plan's range gives for
25 fF plus wire within the TT slew limit.

The layout was built from synthesis in ``build/lowpower`` with the 1.0
floorplan, grid, constraints and flow (``flow/lowpower/``). One hook was
added after the floorplan: it finds the 31 gates by name, fails unless
there are exactly 31, and marks them so that repair neither sizes nor
buffers them. All runs were made at four threads.

2 Results
=========

The locked bench passed on the patched RTL (15 of 15 runs), before any
layout. The mutant check on the same RTL caught 25 of 30 in the general
draw, against 26 needed::

    FAIL  mutants      1 of 2 items passed, 316 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 12 (all): cps_macro_clock_gate.v:15: u_tileq4.u_read_clock_gate.enable
                  stuck at 1 at pin ENA of u_tileq4.u_read_clock_gate.u_icg
            note: survivor 16 (all): cps_sram_coeff.v:34: '~reset' stuck at 1 in
                  'macro_ce & ~reset', in the logic of u_coeff4.clock_enable

These are the two new survivors that finding P4 of the design review
foresaw (*cps_interp Design Review*, section 4). Each adds idle edges only:
survivor 12 clocks a register file whose read enable is low, and survivor
16 clocks a coefficient macro during reset, when its enable is low after
the first reset edge. No port shows either. The other three survivors are
those of release 1.1. A second run with the configuration's patience at 4
gave the same draw and the same verdict, since the proofs run under a fixed
limit of processor time.

The tree was balanced through the gates. At the clock tree stage the flow's
estimate put every macro clock pin within -8 to +27 ps of its arrival in
the 1.0 layout, with a slew of 23 to 29 ps at SS, so the gates' clock pins
came early by about their own delay. The flow's figures by stage are set
below.

==============  ========  ========  ========  =========
Stage           Setup SS  Hold FF   Cells     Overflow
==============  ========  ========  ========  =========
Placement       +21.2 ps  --        95,497    --
Clock tree      +19.6 ps  +5.2 ps   97,751    --
Global route    +16.5 ps  +3.9 ps   98,326    16 edges
Routed, ECO     +21.3 ps  +13.0 ps  99,833    --
==============  ========  ========  ========  =========

The 16 edges left over at global route all had free tracks, and detailed
routing ended without a violation.

The flow's own estimate of setup at the gate enables, with placement
parasitics, read 34.5 to 35.2 ps at the gates of ``u_coeff2`` to
``u_coeff4`` and 46.1 to 51.3 ps at the rate-map gates, three gates under
40 ps. The enable setup of the DC gate at SS is 85 to 92 ps, against 45 to
53 ps for the plain ``ICGx5`` of the same kit.

3 Sign-off
==========

The whole sign-off with ``--record`` was started on the routed layout and
stopped after 27 minutes, once attempt 2 had been chosen, so that its
layout could take the work folder. By then these checks had passed: lock,
placement, size, grid, structure, design, frozen (ports, pins, pin order
and outline against 1.0), equivalence, LVS, crossings, power, parasitics,
electrical, slack and corners. DRC, IR, gate-level simulation, clocks, SDC,
constraints, exceptions, levels, goals, RTL, routing, macros, mutants and
the record were not finished, so this layout has no verdict, and the
report's figures file was not written.

Power on the workload was 126.8 mW, summed from the check's table of
instances plus the specification's 35 mW of macro access power. The parts
are set below against release 1.1.

=====================================  ==========  ==========
Part                                   1.1 (R12)   Attempt 1
=====================================  ==========  ==========
Rate-map macros, 4                     11.93 mW    0.78 mW
Coefficient macros, 5                  14.93 mW    2.23 mW
Tile-queue macros, 5                   29.19 mW    3.18 mW
Staging macros, 6                      35.12 mW    33.37 mW
Macro access power                     35.00 mW    35.00 mW
Flops                                  24.76 mW    24.56 mW
Clock tree buffers                     11.12 mW    11.89 mW
Macro clock gates, 31                  --          0.09 mW
Other logic, repair and hold buffers   15.87 mW    15.68 mW
Total                                  177.92 mW   126.76 mW
=====================================  ==========  ==========

The tree holds 900 cells against 739, because each gate is a sink of its
own that must come early, and draws 0.8 mW more.

Sign-off's timing of func mode at SS read +27.3 ps of setup, and 69.4 ps at
the worst gate enable (``u_ratemap0``, ``make macro-setup`` with
``MACRO_GATES=31`` on the check's timing), against the flow's 34.5 ps. At
FF, hold was +8.8 ps in func and shift mode at one endpoint,
``u_ratemap3.u_macro/wd_in[23]`` from the packet decoder's rate-map write
register, under the 10 ps that the block keeps for a top that times it
flat. The flow's final timing had read +13.0 ps.

4 Decision
==========

The goal of 150 mW is met with 23 mW to spare, so the logic clock gating,
operand isolation and Vt recovery of the plan were not needed. Attempt 2
changes the gate cell to ``ICGx5_ASAP7_75t_SL``, which gives every enable
about 35 ps more, because the flow's estimate must hold the enables to
40 ps as it does the macro inputs, and the DC cells' enable setup takes what
the enable paths would otherwise keep.

5 Not Run or Failed
===================

- The mutant check failed on this RTL, 25 of 30.
- The sign-off was stopped before DRC, IR, gate-level simulation and the
  other checks listed in section 3, and gave no verdict.
- Hold at FF read 8.8 ps at one macro input, under the block's own 10 ps.
- The project's checks (``make lowpower-checks``) were not run on this
  layout.
