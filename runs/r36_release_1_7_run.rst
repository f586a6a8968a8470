Release 1.7 run
===============

What was run
------------

One ``make signoff SIGNOFF_ARGS=--record THREADS=7`` on a clean checkout of commit
6ce2ef3 into an empty build folder (11:00 to about 13:20 UTC). The commit carries the
RTL of commit 7bb6e61 (each patch holds the ten weights of its offsets, taken from its
own frame's set by the capture; ``weights_held`` is one of sign-off's runs) and the clock
stage of commit 3dc4c55 (tree nets whose pins span 500 um or more get a second driver
beside the first). The reset synchronizers stay fixed at their pins before placement, as
in release 1.6.1. The layout picture is ``runs/r36_final.png``.

Result: ``signoff: 18 passed, 2 failed``. The two failed steps:

* ``signoff-block``: ``SIGNOFF FAIL sfe: 28 passed; failed: goals``. The goal item
  ``power_mw`` read 76.805 mW against at most 76.5 mW (release 1.6.1: 76.17 mW). Clock
  power 13.78 mW, sequential 35.57 mW, macros 18.56 mW. The cause has not been traced
  yet; the 26 second drivers of the clock stage are the change most likely to add clock
  power. ``signoff/pending`` lists the item, added after the run.
* ``signoff-pair``: ``SIGNOFF FAIL sfe_pair: 29 passed; failed: levels``, whose one
  item reads the block's report, which said FAIL. No other pair check failed.

``bist-faults-cut`` failed as it must (the cut bench finds no fault); the step counts as
passed in the total.

Figures
-------

=================================================  ===================================
Figure                                             This run
=================================================  ===================================
Inserted cells (``make count-inserted``)           9,775, limit 10,000: PASS
Block setup / hold at 6.4 ns, sign-off             +0.2406 / +0.0937 ns
Clock tree slew at slow, sign-off's extraction     0.1109 ns (limit 0.12)
``clk`` insertion slow / typ / fast                1.476-1.935 / 0.934-1.226 /
                                                   0.637-0.835 ns
``ring_clk`` insertion slow / typ / fast           1.057-1.172 / 0.673-0.746 /
                                                   0.457-0.509 ns
``clk`` skew at slow (with the SRAM pins)          0.460 ns (limit 0.6)
Views against the block                            1,140 arcs, worst +10 ps: PASS
Flat pair                                          PASS
Benches at 7.27 ns (``bench-period``)              108 passed, 0 failed
Coverage by the block's own bench                  99.8 % lines, 99.6 % branches
Mutants by the block's own bench                   93.3 % all, 85.0 % control
Workload power                                     76.805 mW (goal 76.5): **not met**
=================================================  ===================================

The test ``weights_held`` before and after the repair
------------------------------------------------------

On release 1.6.1, whose extractor copied the weights from the active set at a frame's
first patch and again after two frame starts, ``weights_held`` failed at 6.0, 6.4 and
7.27 ns with seeds 1 to 4 in Verilator and in the simulator at 6.4 ns, always on the
same two results; in Verilator at 6.4 ns with seed 1::

  ERROR test=weights_held seed=1 at 34566.4 ns cycle 5401: frame 51 (#4 nine spots) beat 8: spot 02801006 (x 6 y 4 qx 2 qy 1): expected 800ae6c6 or full or passed, got 800be2bd
  ERROR test=weights_held seed=1 at 34585.6 ns cycle 5404: frame 52 (#5 three spots) beat 0: spot 05c0000a (x 10 y 0 qx -1 qy 2): expected 800614a1 or full or passed, got 80098153
  BENCH FAIL: 2 errors in test=weights_held seed=1

On commit 7bb6e61 it passed in Verilator at 6.4 ns with seeds 1 to 3 at two patch
entries and seeds 1 and 2 at six, and sign-off's bench check passed its twelve runs and
the extra benches (``build/bench17``, ``build/cov17``: 41 s of RTL simulation, coverage
99.8 % of lines and 99.6 % of branches by the block's own bench).

Trial before the run
--------------------

The same RTL and clock stage with the synchronizers moved to their pins after placement
(``runs/r35_synchronizers_after_placement.patch`` applied to commit 3dc4c55, built with
``make final parasitics check-clocks count-inserted THREADS=7``) failed sign-off's clock
tree slew at slow: 0.1304 ns at ``eco_clkbuf72789/A``, one pin over. It was not carried
on.

What is open
------------

* Workload power 76.805 mW against 76.5 mW: trace the added power against release 1.6.1
  (``make power-breakdown``) and lay out again; then sign-off of both levels, the
  release bars, CI and the 7.27 ns benches.
* Nothing of this run is a release; release 1.6.1 stays the signed-off layout.
