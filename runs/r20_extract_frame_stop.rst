Find path stopped in extract frames
===================================

The first power lever of release 1.2 is the RTL change of commit bfac5a3 (murun-SFE
design plan, Power): in an extract frame no slot enters the filter, the filter's, the
response buffer's and the peak finder's data registers stay behind closed gates, and
the response SRAMs stay disabled. The flow and its settings were those of release 1.1,
so this run shows what the RTL change alone gives.

The block was laid out from synthesis with ``make final THREADS=4`` at commit 56e4687,
and timed with sign-off's timing, power and IR groups into a folder of its own
(``signoff run signoff/sfe.toml --only timing,power,ir``). Power and cells by class
come from ``make power-breakdown`` on that run's instance report, and the release 1.1
figures from the same script on the instance report of run r15.

::

   PASS  slack        42 of 42 items passed, 145 s
   PASS  clocks       16 of 16 items passed, 315 s
   PASS  power        4 of 4 items passed, 317 s
   figures: power_mw=62.492 period_ns=7.27 setup_slack_ns=1.0252 hold_slack_ns=0.15001

Power by class
--------------

===========================  ============  ============  ============  ============
Class                         r15 (mW)      r20 (mW)      r15 cells     r20 cells
===========================  ============  ============  ============  ============
Registers                     42.19         29.26         8,458         8,460
SRAMs                         23.16         16.37         7             7
Clock trees                   15.16         11.20         2,435         2,323
Logic                         4.65          2.69          29,482        29,685
Setup repair                  2.82          1.83          5,507         5,492
Slew and load repair          1.07          0.52          421           370
Hold repair                   0.45          0.30          2,829         2,949
Fanout repair                 0.26          0.07          1,452         779
Ports and scan                0.19          0.19          304           304
Clock gates                   0.05          0.06          14            16
Ties (local and synthesized)  0.00          0.00          2,420         2,403
Whole block                   90.01         62.49
===========================  ============  ============  ============  ============

The registers of the stopped units account for most of the saving:

=====================  ==========  ==========
Unit                   r15 (mW)    r20 (mW)
=====================  ==========  ==========
Filter registers       12.20       4.78
Peak finder registers  6.75        2.67
Response buffer        2.52        1.00
Response SRAMs         10.36       3.57
=====================  ==========  ==========

The other units are within 0.15 mW of release 1.1. The clock trees fell by 4.0 mW,
since the filter's and the peak finder's subtrees now stop with their gates. Logic
fell by 2.0 mW, because the filter's adders no longer switch in two of the three frames.

Power by frame
--------------

``make frame-power`` simulated the final netlist on the workload run and timed the
middle half of its find frame and of its extract frame with sign-off's typical
parasitics of this layout (``POWER_SPEF`` set to them, since no hand-off folder was
built):

=====================  ==========  ==========
Window                 r15 (mW)    r20 (mW)
=====================  ==========  ==========
Find frame             87.65       88.21
Extract frame          99.00       55.57
Whole run              90.08       62.37
Sign-off, whole run    90.01       62.49
=====================  ==========  ==========

A find frame draws what it did in release 1.1, and an extract frame 43.4 mW less.

Timing at sign-off
------------------

========================================  ==========  ==========
Figure                                    r15         r20
========================================  ==========  ==========
Setup, slow corner, maximum RC            +0.981 ns   +1.025 ns
Hold, fast corner, minimum RC             +0.151 ns   +0.150 ns
Shift setup, slow corner                  +5.226 ns   +5.263 ns
Clock latency, slow (sign-off)            1.670 ns    1.685 ns
Clock skew (sign-off)                     0.199 ns    0.235 ns
Port skew                                 0.107 ns    0.113 ns
IR drop                                   0.044%      0.039%
========================================  ==========  ==========

The power target of at most 76.5 mW is met by this lever alone, 30.6% under release
1.1. The cells that the layout inserts are not: the repairs and the tree are those of
release 1.1 and insert about the same number of cells. The own clock check, the
layout checks, the decks and the gate-level runs were not run on this layout.
