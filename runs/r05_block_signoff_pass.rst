Block sign-off passed
=====================

The committed flow (commit a8b8010 and later, unchanged in the layout scripts since)
was run in the default build folder from synthesis to GDS and views on the frozen RTL
(c094ecc), and the whole sign-off was run on it with ``--record`` (41 minutes 50
seconds, 8 cores). The layout came out identical in its figures to the earlier run in
a folder of its own, since every stage runs with a pinned thread count.

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The verdict lines:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  placement    3 of 3 items passed, 112 s
   PASS  crossings    8 of 8 items passed, 118 s
   PASS  antenna      1 of 1 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  parasitics   3 of 3 items passed, 257 s
   PASS  electrical   19 of 19 items passed, 258 s
   PASS  slack        42 of 42 items passed, 260 s
   PASS  corners      12 of 12 items passed, 260 s
   PASS  constrained  19 of 19 items passed, 444 s
   PASS  exceptions   3 of 3 items passed, 445 s
   PASS  clocks       16 of 16 items passed, 445 s
   PASS  sdc          23 of 23 items passed, 445 s
   PASS  macros       15 of 15 items passed, 481 s
   PASS  power        4 of 4 items passed, 512 s
   PASS  routing      6 of 6 items passed, 601 s
   PASS  lvs          12 of 12 items passed, 767 s
   PASS  gatesim      24 of 24 items passed, 812 s
   PASS  ir           2 of 2 items passed, 818 s
   PASS  rtl          7 of 7 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 1021 s
   PASS  drc          3 of 3 items passed, 2411 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The run wrote its main figures to ``runs/signoff.csv``, against which later runs are
held within 2%. Against the first whole run, the structure check now passes with the
ignored spot bit listed, and the mutant bar is met (27 of 30 over all modules, 17 of
20 in control logic) after the bench stated and tested two exact timings.

=============================  ===========
Figure                         Value
=============================  ===========
Setup slack, func slow         +0.408 ns
Hold slack, func fast          +0.067 ns
Setup slack, shift slow        +4.919 ns
Clock insertion delay          1.572 ns
Clock skew                     0.213 ns
Port skew                      0.111 ns
Clock pin slew, typical        65.8 ps
Static IR drop                 0.106%
Utilization                    64.1%
Power, workload                93.8 mW
Lines, branches covered        99.4%, 98.8%
Mutants, all and control       90%, 85%
=============================  ===========

The project's own clock check (``make check-clocks``) read the flow's clock-path slew
target of 0.12 ns against the slow corner's extraction and found 16 tree pins at up
to 0.129 ns, with every insertion delay and skew within the limits. That miss is
listed in ``signoff/pending``. The flow sets the target in its layout sessions only;
the committed SDC sets no clock-path slew limit.

The view check (``make check-views``) compared 3,630 boundary arcs of the three
Liberty views with the routed block's own timing. Four setup arcs of
``halo_e_in_data[10]`` differ by 55 ps at slow and 52 ps at typical, over the 50 ps
tolerance. A probe of the routed database found the cause: the east halo input
buffers sit 900 to 1,200 um west of their pins (``halo_e_in_data[10]`` at x = 713 um
against its pin at 1,905 um), so the halo edge flops are not next to their pins as the
plan requires. Timing still closes, because the 4.0 ns budget leaves room for the wire,
but the flow must place those flops at their edge. This is listed as open.
