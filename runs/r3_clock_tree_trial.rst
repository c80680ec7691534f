.. ============================================================================
.. r3_clock_tree_trial.rst : first clock tree and global route
.. ============================================================================

=======================================
R3 Clock Tree and Global Route (Trial)
=======================================

1 Result
========

The placed design of R2 was taken through the clock tree and global route as
a trial. The tree had 333 to 358 ps of insertion delay and 24 ps of skew, and
setup after repair was +15 ps at SS. Global route ended with one overflowed
edge, in the channel between the staging macros.

2 Failure
=========

Hold repair added 14,718 buffers after the tree and 1,995 more at global
route, which would take the block to about 115,000 cells, over the ceiling of
106,000. Most were on scan links (a flop's output straight into the next
flop's scan input) and on inputs.

3 Next
======

The hold paths are read at the fast corner, the macros' clock pins are hung
on the register tree, the clock wires are estimated on M5, and the hold
delay cells that the platform bars are freed for repair. The full pass
follows from this run.
