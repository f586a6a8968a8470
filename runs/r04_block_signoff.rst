First whole sign-off of the block
=================================

The RTL of commit c094ecc was run from synthesis to GDS with the flow of commit
a8b8010, in a build folder of its own, and the whole sign-off was run on it
(36 minutes 56 seconds).

An earlier whole run on the same RTL was stopped after 13 minutes. Its gate-level
simulation failed every run because the stitched chains drove ``scan_out`` in
functional use, where the interface requires 0::

   ERROR test=find seed=1 at 7.3 ns cycle 1: scan_out 20 in functional use

The flow now gates each scan output with ``scan_en`` before the clock tree. The
second run gave::

   SIGNOFF FAIL sfe (not signed off): 27 passed; failed: mutants, structure, record;
   not applicable: frozen, rebuilt, levels, faults

=============================  ==================  ==================
Figure                         Specification       Measured
=============================  ==================  ==================
Setup slack, func slow         >= 0                +0.408 ns
Hold slack, func fast          >= 0                +0.067 ns
Setup slack, shift slow        >= 0                +4.919 ns
Clock insertion delay (clk)    <= 2.7 ns           1.572 ns
Clock skew                     <= 0.6 ns           0.213 ns
Port skew                      (sign-off bar)      0.111 ns
Clock pin slew, typical        <= 150 ps           65.8 ps
Static IR drop                 <= 2.0%             0.106% (1.27 mV)
DRC, router markers            0, 0                0, 0
Utilization                    (report)            64.1%
Power, workload                (report)            93.8 mW
Logic cells                    about 32,000        38,241
Line, branch coverage          >= 90%, 90%         99.1%, 98.2%
Mutants caught, all / control  >= 85%, 70%         80%, 80%
=============================  ==================  ==================

The three failures are outside the layout:

* structure: ``spot_tdata[29]`` is never read, because the record FIFO stores the
  beat's ``tlast`` in that bit, which the interface ignores. The input is now listed
  with that reason.
* mutants: 24 of 30 caught over all modules, 26 needed. The bench has since caught
  more, and the survivors are listed in ``signoff/pending``.
* record: ``runs/signoff.csv`` had no row yet.

The drop was fed over all 32 TopMetal1 pin shapes, which the chip's grid joins, so it
is the block's share alone. DRC ran the kit's main and extra rules, without the
density rules.
