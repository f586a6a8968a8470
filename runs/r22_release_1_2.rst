Release 1.2
===========

Release 1.2 recovers power at unchanged function and timing. It carries three levers,
each with a record of its own: the find path stopped in extract frames (r20), the
clock tree planned for power (r17) and repairs in proportion (r18). The pair's hold
repair keeps setup in hand, and the hand-off parasitics now come from sign-off's own
extraction (r19).

Commit 710f0a3 was cloned into a fresh folder with an empty build folder and built by
``make signoff SIGNOFF_ARGS=--record THREADS=4`` (57 min 40 s). Every step passed:

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sfe_pair: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 11 passed, 0 failed

Both sign-off runs were then repeated with the release bars on the same build
(``signoff run signoff/sfe.toml --release``, then the pair's):

::

   SIGNOFF PASS sfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sfe_pair: 31 passed; not applicable: frozen, rebuilt, faults

The final netlist and DEF equal those of the candidate build at commit 00b2442 (same
SHA-256), since the commits between them change only documents, run records and a
check script that the layout does not read. The frame power and the planted-fault run
(r21) were made on that candidate build.

The cell count with its 10,000 bar (``make count-inserted``, now the last step of
``make signoff``) was added after this run, and was run by hand on its build:

::

   count: PASS 8883 inserted, limit 10000, 10 removed

Block
-----

=============================================  ============  ============  ============
Figure                                         Limit         r15           r22
=============================================  ============  ============  ============
Power on the workload run, typical             76.5 mW       90.0 mW       62.3 mW
Cells inserted by the layout                   10,000        15,375        8,883
Setup, slow corner, maximum RC                 +0.50 ns      +0.981 ns     +0.841 ns
Hold, fast corner, minimum RC                  +0.05 ns      +0.151 ns     +0.101 ns
Shift setup, slow corner                       0             +5.226 ns     +5.381 ns
Clock insertion delay, slow (own check)        2.7 ns        1.852 ns      2.036 ns
Skew of clk with the SRAM pins (own check)     0.6 ns        0.350 ns      0.515 ns
Skew (sign-off)                                0.6 ns        0.199 ns      0.334 ns
Port skew (sign-off)                           2% of period  0.107 ns      0.156 ns
Tree slew, slow / typical / fast (own check)   0.12 ns       0.1096 ns     0.1089 ns
                                                             0.0698 ns     0.0691 ns
                                                             0.0458 ns     0.0448 ns
Static IR drop                                 2.0%          0.044%        0.056%
Cell area                                      none          957,524 um2   925,420 um2
Coverage, lines / branches                     90%           99.4 / 99.0%  99.4 / 99.0%
Mutants, all / control, own bench alone        85% / 70%     90% / 95%     90% / 90%
DRC, LVS                                       clean         0, pass       0, pass
=============================================  ============  ============  ============

With the mode change testbench, the mutant figures are 96.7% and 95%. Two mutants
survive: 25 (``u_spot_capture.window_open`` never reset), which no port can show
because the next accepted frame clears the flag a cycle before the capture goes active,
and 103 (``u_peak_finder.find_active`` stuck at 1). Only find frames now put words into
the peak finder, and ``find_active`` is always high while they do, so the register has
become redundant with the gating. It stays, because the frame registers must stay on
the free-running clock (design plan, Power), and no test can tell the mutant apart.

Cells by class, from ``make count-inserted``:

======================  ======  ======
Class                   r15     r22
======================  ======  ======
Hold                    2,829   621
Setup rebuffering       5,335   0
Fanout                  1,452   1,318
Slew and load           421     2,912
Ties                    2,420   2,193
Clock trees             2,442   1,533
Port buffers            296     296
Other                   180     10
Inserted                15,375  8,883
Removed from synthesis  2,374   10
======================  ======  ======

Power by class, from ``make power-breakdown`` on each run's instance report:

======================  ==========  ==========
Class                   r15 (mW)    r22 (mW)
======================  ==========  ==========
Registers               42.19       29.11
SRAMs                   23.16       16.37
Clock trees             15.16       10.16
Logic                   4.65        3.31
Slew and load repair    1.07        2.05
Fanout repair           0.26        0.98
Setup repair            2.82        0.00
Hold repair             0.45        0.10
Ports, scan, gates      0.24        0.25
Whole block             90.01       62.33
======================  ==========  ==========

``make frame-power`` gives 87.9 mW in the middle half of the find frame, 55.3 mW in the
middle half of the extract frame and 62.2 mW over the whole run (release 1.1: 87.7,
99.0 and 90.1 mW, r19).

The change stage printed:

::

   eco: sfe setup +0.099 to +0.580 ns, hold -0.015 to +0.100 ns, slew violators 1720 to 0, capacitance violators 0 to 0, fanout violators 0 to 0, clock tree slew 0.1387 to 0.1089 ns (10 to 0 over), 494 inserted, 181 resized, 279 moved, 0 removed cells, 1715 nets rerouted, 0 router markers, 0 antenna violations

The skew of ``clk`` with the SRAM pins rose from 0.350 to 0.515 ns, with
``u_resp1``'s clock pin earliest at 1.521 ns and the filter's registers latest at
2.036 ns. The change stage sized the root buffers of two gated subtrees (the extractor
pipeline's gate copy and the response buffer's gate) up to ``sg13g2_buf_16``, and then
buffered their gates' outputs, because a clock gate cell comes in one size. This
leaves 0.085 ns of the limit. It was not traced further.

Pair and own checks
-------------------

=============================================  ============  ============  ============
Figure                                         Limit         r15           r22
=============================================  ============  ============  ============
Pair setup on the block's views                0             +0.696 ns     +1.155 ns
Pair hold on the block's views                 0             +0.114 ns     +0.073 ns
Halo hop setup at slow, views / flat           0             +4.886 ns     +5.091 / +5.092 ns
Halo hop hold at fast, views / flat            0             +0.476 ns     +0.391 / +0.391 ns
Pair IR drop, TopMetal2 share                  1.0%          0.263%        0.250%
=============================================  ============  ============  ============

The pair's worst hold is now in shift mode, on the path from the block's
``scan_out[5]``. The own checks passed:

::

   scan-shift: PASS, 8 chains, 8460 scan flops, longest 1179, build/sfe/final.v, 3 s
   check-views: PASS
   handoff-check: PASS, 14 views in build/handoff
   spef: PASS, every net within 1% or 0.01 fF, their 99th percentile within 0.5% and the sum within 0.5%, report build/checks/spef/compare.tsv
   tm2: PASS, no space under 5.0 um beside a line wider than 5.0 um over 50.0 um
   reset-x: PASS, 26 edges in reset and 5909 after, no unknown control output
   power-probes: PASS, 5 runs, 2 s

Not run or not judged
---------------------

The hand-off manifest names the commit as dirty, because ``--record`` rewrites
``runs/signoff.csv`` in the checkout before the hand-off step. The floorplan check is
not a step of ``make signoff`` and was not run on this build; it runs in CI on the
placed block.
