Trial sign-off of both levels
=============================

Before the sign-off from a clean checkout, both whole sign-off runs were made on the
default build folder: the block at commit 3a6cc69 and later (the RTL of the review
cases R3-1 to R3-6, the flow with the port registers at their pins, the wide trunk
rule and the functional views, outline fixed at the RTL freeze figures), and the pair
on that block's views. Neither used ``--record``, so each compared its figures with the
earlier record.

Block
-----

The block took 31 minutes 55 seconds at ``-j 8``. Every check passed but the record,
since the power moved by more than its 2% tolerance:

::

   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 97.983, recorded as 93.765 (within 1.88)
   SIGNOFF FAIL sfe (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The power grew with the cells that the review changes, the repair margin and the
larger tree drivers added (cell area 974,901 against 956,728 um2). The record is
renewed by the clean run.

Pair
----

The pair took 7 minutes 9 seconds. Besides the record and the levels check (which
reads the block's report), the crossings check failed:

::

   FAIL  crossings    5 of 7 items passed, 23 s
           fail unlisted/func: 16 crossings with no [[crossing]] entry: u_stripe0.scan_out[6] (asynchronous) to s0_scan_out_clk[6] (clk), ...
           fail unlisted/shift: 16 crossings with no [[crossing]] entry: ...

The block's views are now written in functional mode, where ``scan_en`` is held at 0
and the scan outputs are gated to 0, so the views give ``scan_out`` no clock arc and the
crossing search takes it as an asynchronous input into the pair's scan output
registers. In shift mode the search also reads those views, while the pair's timing
reads the shift views through the corners ``shift_slow`` and ``shift_fast``. Both were
listed in the pair's configuration: static in functional mode, and in shift mode as
paths of one clock each that the shift corners time. A run of the crossings check alone
then passed:

::

   PASS  crossings    9 of 9 items passed, 2 s
           note: listed with a reason, and not verified: other/rst_n, other/rst_n#2, static/u_stripe0.scan_out, other/u_stripe0.scan_out

Figures
-------

================================  ==============  ==============
Figure                            Block           Pair
================================  ==============  ==============
Setup slack, slow (ns)            +0.534          +1.167
Hold slack, fast (ns)             +0.116          +0.112
Clock skew, port skew (ns)        0.320, 0.138    0.080, 0.041
Clock pin slew, typical (ps)      61.6            59.1
Static IR drop                    0.090%          0.311%
Power (mW)                        98.0            201.9
Cell area (um2)                   974,901         53,586
================================  ==============  ==============

Not run here: the project's own checks, which the clean run makes.
