Pair sign-off
=============

The pair was laid out on the block's views from its passing sign-off (build of the
frozen RTL, flow a8b8010): the two stripes abutted east to west, the boundary
registers in rows along the pair's edges, the clock tree balanced against the
stripes' insertion delay, and the TopMetal2 grid fed at its strap ends. The whole
sign-off was run with ``--record`` (12 minutes, 8 cores).

::

   SIGNOFF FAIL sfe_pair (not signed off): 28 passed; failed: size; open: mutants;
   not applicable: frozen, rebuilt, faults, record

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   ERROR size         0 of 1 items passed, 0 s
   PASS  structure    6 of 6 items passed, 4 s
   PASS  antenna      1 of 1 items passed, 8 s
   PASS  placement    3 of 3 items passed, 9 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  crossings    7 of 7 items passed, 48 s
   PASS  parasitics   3 of 3 items passed, 48 s
   PASS  electrical   19 of 19 items passed, 48 s
   PASS  slack        48 of 48 items passed, 49 s
   PASS  corners      12 of 12 items passed, 50 s
   PASS  clocks       16 of 16 items passed, 59 s
   PASS  constrained  19 of 19 items passed, 59 s
   PASS  exceptions   3 of 3 items passed, 59 s
   PASS  rtl          6 of 6 items passed, 66 s
   PASS  macros       7 of 7 items passed, 103 s
   PASS  sdc          23 of 23 items passed, 104 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  routing      6 of 6 items passed, 113 s
   PASS  bench        9 of 9 items passed, 217 s
   PASS  gatesim      10 of 10 items passed, 358 s
   PASS  power        4 of 4 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 395 s
   PASS  ir           2 of 2 items passed, 403 s
   PASS  lvs          10 of 10 items passed, 432 s
   PASS  drc          3 of 3 items passed, 560 s
   OPEN  mutants      1 of 2 items passed, 719 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

==============================  ==================  ====================
Figure                          Specification       Measured
==============================  ==================  ====================
Setup slack, func slow          >= 0                +0.510 ns
Hold slack, func fast           >= 0                +0.130 ns
Pair register clock arrival     (report)            2.104 ns
Clock skew, port skew           (sign-off bars)     0.104 ns, 0.054 ns
IR drop, TopMetal2 share        <= 1.0%             0.298%
Power, both stripes             (report)            193.6 mW
Lines, branches covered         >= 90%, 90%         96.2%, 94.7%
Mutants, all modules            >= 85%              67% (open)
==============================  ==================  ====================

Before routing the pair was timed on the stripes' first clock-tree views. Inputs into
the stripes met hold at the fast corner by +0.27 ns and outputs met setup at the slow
corner by +2.42 ns, so the reference of the port budgets holds (review item DR-7).
The abutted halo and ring links connect pin to pin. Sign-off's parasitics check
failed on those 86 nets at first, since they had no wire, and the route now draws a
1 um wire inside the two touching pin shapes. The drop was fed only at the 44 strap
ends of each net (review item DR-10).

Two items stay open. The locked pair limits plan no cell count, so the size check
errors with "the configuration has no cells". The five pair runs catch 20 of 30
mutants drawn over all modules, most of them inside the stripes. The project's own
checks on this layout: the TopMetal2 spacing check passed (44 wide shapes, no space
under 5 um over 50 um of run), and flat timing from both stripes' netlists and
parasitics passed at the slow and fast corners.
