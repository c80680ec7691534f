.. ============================================================================
.. r20_seed2_survivors.rst : second mutant draw on release 1.4 and its tests
.. ============================================================================

====================================================
R20 Second Mutant Draw on Release 1.4 and Its Tests
====================================================

1 Change
========

R20 builds no layout and changes no RTL. The sign-off command's mutant check
draws its mutants from the RTL's own text, and ``--seed`` gives another
draw. A second draw on release 1.4's patched RTL, run once as a probe before
the release, caught 26 of 30 and only 13 of 20 in control, and its
survivors had no tests. R20 runs that draw again, finds what each survivor
changes at the ports, gives each one a test that fails on it and runs the
draw once more with the new tests.

The draw was run with its own output folder on the sources that ``make
rel14-src`` writes::

    signoff run signoff/cps_interp_rel14.toml --only mutants --seed 2 -j 8

It gave the same count as the probe, in 239 s::

    fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)

2 Survivors
===========

The eleven survivors are listed below with the mutant's number in the draw.
The column on the right gives what the mutant changes at the block's ports
in functional, bist and scan use.

======  ==============================================  ==============================================
Mutant  Place and change                                At the ports
======  ==============================================  ==============================================
6       ``cps_mbist.v`` line 63, ``~last_op`` inverted  Nothing with fault-free memories. The east
        in the east controller's ``second``             controller writes every operation, never reads
                                                        and ends after 1,536 cycles instead of 2,560,
                                                        while ``bist_done`` waits for the other two
                                                        (5,120). A faulty staging macro would leave
                                                        ``bist_fail[2]`` at 0.
11      ``cps_derivative.v`` line 233, ``bist_en``      Nothing. Stage 2 keeps its data in bist mode,
        stuck at 0 in stage gate 2's enable             and a reset must follow bist mode.
15      ``cps_clock_gate.v`` line 12, SE stuck at 0 in  Nothing in the RTL, which has no scan chains.
        the decoder's input entry 1 gate                After scan insertion the entry's flops would
                                                        not shift.
24      ``cps_fp_sum3.v`` line 123, lane 1, j/w sum:    Data. The count after the loop's step for bit
        bit 0 of the leading-zero count after the step  0 reads 41 for 40, so a sum whose magnitude is
        for bit 0 stuck at 1                            exactly 1 in the window comes out +0. ``j`` of
                                                        pixels 1 and 3 changes.
98      ``cps_fp_sum3.v`` line 123, 1/w rebase:         Data. Sums of magnitude 1 or 4 to 7 in the
        bit 0 of the count after the step for bit 3     window lose their top bit and the rebased c
        stuck at 0                                      becomes +0. Where 1/w evaluates to that c, w
                                                        is infinite and ``i``, ``j``, ``di`` and
                                                        ``dj`` become NaN.
101     ``cps_tile_queue.v`` line 202, ``~tq_read_en``  Order and data. See below.
        stuck at 1 in the bypass flop's next value
102     ``cps_sram_tileq.v`` line 41, ``macro_ren``     Nothing. ``u_tileq1``'s read clock runs in
        stuck at 1 in ``u_tileq1``'s read clock enable  every cycle out of reset with the read enable
                                                        low, so only idle edges are added.
103     ``cps_coverage_merge.v`` line 621,              Nothing. The first group never waits for its
        ``issue_planes_ok`` stuck at 1 in               planes, which in the block never come after
        ``issue_planes_ready``                          it.
104     ``cps_sram_tileq.v`` line 29, ``bist_read``     Nothing. ``u_tileq1`` is also read on the
        stuck at 1 in ``u_tileq1``                      march's writes, beyond its 64 entries and when
                                                        idle, and the west controller compares only
                                                        its own reads.
107     ``cps_tile_queue.v`` line 226, ``shift_in``     Nothing. Entry 0 also loads when a pop empties
        stuck at 1 in entry 0's gate enable             it with nothing pushed, while its valid bit
                                                        falls.
109     ``cps_sram_ratemap.v`` line 35, ``scan_en``     Nothing. The test enable then differs only
        stuck at 0 in ``u_ratemap2``'s test enable      with ``scan_en`` at 1 and ``test_mode`` at 0,
                                                        which no mode uses.
======  ==============================================  ==============================================

The bypass flop (mutant 101) chooses the input register as the head of the
tile queue when nothing is stored. The mutant sets it for cycle t+1 when in
cycle t the queue reads its last stored tile A from the FIFO macro, with no
read in t-1, no write in t and the buffer empty or losing its only entry. If
tile B, taken in t, is admitted in t+1 (its slot live, a credit free and no
coefficient write), B overtakes A and is also written to the FIFO. At the
ports B's quads then leave before A's and leave a second time after them.
If A has no quads only the repeat shows, and if B is its primitive's last
tile the copy waits for a plane packet that never comes, which stops the
traffic. With admission blocked in t+1 the wrong value clears after one
cycle and nothing changes. No run of the locked bench made the mutant
change a port, as the draw shows.

For the two leading-zero mutants the place was read from the draw's netlist
and from Yosys's view of the RTL. Each sits in one step of the loop that
counts leading zeros, in one instance of the three-term sum, and changes
only sums that cancel to the last three bits of the window, which the
locked cases never make.

Eight survivors show at no port. Each is written up in ``signoff/pending``.

3 Tests
=======

The three survivors that the ports show are caught by an extra top-level
bench (``tests/extra/cps_interp_extra_tb.sv``) with cases generated by the
model (``model/gen_extra_cases.py``). Its runs are:

* ``queue_bypass``: each primitive's plane packet is held while three of its
  tiles fill the buffer behind the blocked head, then released, and the
  other tiles follow one every two cycles, so each arrives while the last
  stored tile is read. On the 1.0 RTL the case reaches the mutant's
  condition 94 times, 79 of them with the next tile admitted.
* ``queue_random``, seeds 1 and 2: the same rounds with random lengths and
  gaps.
* ``cancel_rebase``: 1/w planes whose products cancel at the tile origin so
  that the rebase sum is 1 to 7 window units, read on the diagonal, where
  1/w equals the rebased c.
* ``cancel_lane``: j/w planes with b = -a at tile (0,0), so that at the
  diagonal centres the lane sum is 1 window unit, with 2 to 7 units as
  controls.

The eight others are caught by unit benches. Four are new and check a rule
of the specification over every instance it covers:
``cps_interp_gate_rules`` (each of reset, ``bist_en``, ``scan_en`` and
``test_mode`` alone opens every one of the 67 logic clock gates),
``cps_interp_macro_use`` (each of the 31 macro clock pins gets an edge only
in a cycle that uses its port, in functional and bist mode),
``cps_interp_bist_faults`` (each controller's reads and writes, and a stuck
read bit in a macro of each group found by its controller) and
``cps_tile_queue_entries`` (an entry is clocked exactly when it takes a new
tile, and in reset and bist mode).

Each survivor was applied by ``sed`` to a copy of release 1.4's sources, at
the tool's place and limited to the tool's instance, and its test run on
the copy. ``make extra-bench-bad`` and ``make survivor-units-bad`` do this
and pass only when every copy fails its test. Each target was seen to fail
once with a mutant paired with a test that does not catch it (the bypass
flop with ``cancel_lane``, the entry clock with ``cps_interp_gate_rules``).
The results are below.

======  ===============================  ==========================================
Mutant  Test                             On the spoiled copy
======  ===============================  ==========================================
6       ``cps_mbist``,                   both fail (east controller made 0 reads;
        ``cps_interp_bist_faults``       staging 4 bit 5 stuck: ``bist_fail`` 000,
                                         expected 100)
11      ``cps_interp_gate_rules``        stage gate 2 closed in a ``bist_en`` cycle
15      ``cps_interp_gate_rules``        input entry 1 gate closed in a ``scan_en``
                                         cycle
24      extra bench ``cancel_lane``      first mismatch at beat 1
98      extra bench ``cancel_rebase``    first mismatch at beat 0
101     extra bench ``queue_bypass``     first mismatch at beat 56
102     ``cps_interp_macro_clocks``,     both fail (``u_tileq1`` read clock edge in
        ``cps_interp_macro_use``         an unused cycle)
103     ``cps_coverage_merge``           lane planes are not the tile's
104     ``cps_interp_macro_use``         ``u_tileq1`` read clock edge in an unused
                                         bist cycle
107     ``cps_tile_queue_entries``       entry 0 clocked with no load
109     ``cps_interp_macro_clocks``,     both fail (``u_ratemap2`` closed with
        ``cps_interp_macro_use``         ``scan_en`` alone)
======  ===============================  ==========================================

The extra bench's runs were also run under Verilator against the draw's own
mutated netlist with each mutant switched on: mutants 24, 98 and 101 fail
their run at the same beats as the spoiled copies, none of the five runs
fails with no mutant on, and none of them catches the other eight. The
unit benches of the top were run the same way for 6, 11, 15, 102, 104 and
109, which fail as on the copies. Mutants 103 and 107 sit in units whose
benches cannot take the flattened netlist. For them the block was run in
lock step with an unmutated copy (stalls, resets in traffic, BIST whole and
cut short), with no difference at the ports.

``make test`` runs all of it through ``make survivor-tests``, about 12 s.
It now also runs every unit bench of the 1.0 tree (``make unit``), which no
target ran before, the BIST bench with its faulty macros among them, and
release 1.4's unit benches (``make rel14-unit``). The output stage's bench
did not build on release 1.4's sources, whose staging macros have clock
gates, and runs there from a file list of its own
(``tests/unit/cps_output_stage_gated``).

4 The Draw Again
================

The extra bench was added to release 1.4's sign-off configuration as an
``[[extra_bench]]``. The command counts an extra bench in the checks of
development but not at a release. The draw of seed 2 with it, and the
judged draw with it, are set beside the first below.

=================================  =============  ==============  ===========================
Draw                               General        Control         At a release
=================================  =============  ==============  ===========================
Seed 2, locked bench alone         26 of 30       13 of 20        26 of 30, 13 of 20
Seed 2, with the extra bench       27 of 30       15 of 20        26 of 30, 13 of 20
Judged draw, with the extra bench  26 of 30       19 of 20        26 of 30, 19 of 20
=================================  =============  ==============  ===========================

The seed-2 draw now leaves only the eight survivors that no port shows::

    pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
    note: all: 86.7% by the design's own bench alone, which is what binds at a release
    note: control: 65.0% by the design's own bench alone, which is what binds at a release

The judged draw is unchanged, with the same five survivors as before, the
four of ``signoff/pending`` and the reset term of ``u_coeff4``'s gate.

5 Release Sign-off with the Extra Bench
=======================================

Since release 1.4's configuration now holds the extra bench, its whole
sign-off was run again under the release bars on the layout of R18, whose
DEF and parasitics (3c8098a4, 047d8011) are those of the release run R19::

    signoff run signoff/cps_interp_rel14.toml --release -j 12

It gave SIGNOFF PASS with 30 checks in 23 minutes, the lock, frozen, goals
and record checks among them. Its mutant check, which at a release counts
the locked bench alone, caught 26 of 30 and 19 of 20, as in R18 and R19,
and its coverage stayed at 99.4% of lines and branches.

6 Open
======

* At a release the seed-2 draw still falls short in control (13 of 20),
  because a release counts only the locked bench, which is locked and
  whose run list is full at the command's twelve. The judged draw passes.
* The eight unit-bench survivors stay survivors in any draw, since the
  command runs only top-level benches.
