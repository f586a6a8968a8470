Memory self-test layout
=======================

The memory self-test was laid out twice with ``make final THREADS=4``. The first layout
took the self-test RTL of commit dd3b5c5 and showed two faults of the flow, which the
commits below mend. The second took the RTL of commit 116e80e, merged in f09b83b, and ran
from synthesis to the final stage on the flow of that merge. Sign-off ran its slack,
electrical and clock checks alone on each layout (``signoff run --only``), and its
constraint and exception checks on the first. ``make bist-power``, ``make frame-power``
and ``make count-inserted`` ran on both. The whole sign-off, the benches, the equivalence
check and the pair were not run.

Placement
---------

Each macro's self-test registers were fixed on the four rows after its read registers'
rows, and the pattern nets were buffered along the pin edges:

::

   bist registers: 22 beside u_line_buffer.u_raw0.u_macro (12 drive pins through buffers at most, 10 others), facing south, farthest 89.9 um ...
   bist registers: 23 beside u_record_fifo.u_mem.u_macro (12 drive pins through buffers at most, 11 others), facing north, farthest 84.5 um ...
   bist patterns: u_response_buffer.u_resp0.bist_data_odd$_DFF_P_ drives 32 pins of u_response_buffer.u_resp0.u_macro through 4 buffers, 0 placer buffers removed
   bist patterns: 44 buffers beside the pin edges

On the second layout the placer put the controller's 148 registers between the response
row and the record FIFO, x 1,070 to 1,357 um and y 299 to 665 um, beside the ring node.
Its paths to the pin registers kept +2.7 ns on the final layout, and a pattern net's tree
spans the macros' pin edges wherever the controller stands, so it was not moved
(``make bist-picture``).

BIST clock pins
---------------

On the first clock tree the response macros' BIST clock pins had leaf buffers of their
own (``clknet_leaf_10_clk`` drove ``u_resp0.u_macro/A_BIST_CLK`` alone, beside the leaf of
its ``A_CLK``). Commit 3cc3fa5 builds the tree with the BIST clock pins off the net and
joins each to its port clock pin's leaf. On the first layout the tree stage's setup rose
from +0.061 to +0.217 ns with it, and on both final layouts all eight BIST clock pins share
their port's leaf.

Detours round the response row
------------------------------

On the first layout global routing opened at -3.959 ns, against -1.542 ns on release
1.4.1. At placement 707 nets had pins on both sides of the response row, against 503 on
release 1.4.1. The self-test's own nets are a few of them, and without the self-test
registers' fixed places the count was 730, so the rise came from where the placer put the
window and filter of that netlist. The router took some of these nets round the row, up
to 4.5 mm for pins a few hundred um apart. The change stage left 49 slew violators and
one flop driving 370 fF, and sign-off failed:

::

   FAIL  electrical   15 of 19 items passed, 152 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_log_filter.high_pairs[36]$_DFF_P_/Q 369.6 fF (at most 300)

The design repair had put its buffers at both ends of such a net, as if the wire ran over
the macro. Commit bb04340 gives each routed net that runs far round a macro and breaks the
slew limit a large buffer beside its driver, 21 nets on the first layout, which then
passed the electrical check (+0.212 ns setup, +0.084 ns hold). The second netlist placed
with 616 crossing nets, and the change stage buffered 5. Its sign-off checks:

::

   PASS  electrical   19 of 19 items passed, 123 s
   PASS  slack        42 of 42 items passed, 124 s
   PASS  clocks       16 of 16 items passed, 278 s
   figures: period_ns=6.4 setup_slack_ns=0.31264 hold_slack_ns=0.08998

Figures
-------

==================================  ==============  ==============  ==============
Figure                              Release 1.4.1   First layout    Second layout
==================================  ==============  ==============  ==============
Logic cells, registers              39,558, 8,940   41,304, 9,371   41,200, 9,375
Starting utilization                55.3%           56.7%           56.7%
Nets across the response row        503             707             616
Setup at placement, tree stage      +0.307, +0.177  +0.150, +0.217  +0.267, -0.003
Global routes, first and last       -1.542, +0.161  -3.959, +0.027  -0.461, -0.021
Edges over adjusted capacity        729 to 343      1,198 to 774    984 to 564
Routed wire                         3.66 m          4.29 m          3.96 m
Setup, hold on the final layout     +0.310, +0.081  +0.252, +0.093  +0.290, +0.101
Sign-off setup, hold                +0.325, +0.101  +0.212, +0.084  +0.313, +0.090
Cells inserted (limit 10,000)       9,215           9,668           9,417
Hold cells                          466             913             791
Cell area without macros, um2       981,512         1,030,621       1,025,644
Final utilization                   65.2%           67.2%           67.0%
Workload power, whole run           73.62 mW        75.56 mW        74.15 mW
==================================  ==============  ==============  ==============

Every edge over the adjusted capacity had free tracks, and detailed routing ended with 0
markers and 0 wiring faults. Sign-off's skew on the second layout is 0.309 ns and its
insertion delay 1.797 ns. The worst paths on the second final layout, by the router's
extraction:

=====================================  =======  =================================================
Paths                                  Slack    Worst
=====================================  =======  =================================================
controller to pin registers            +2.738   ``u_mbist.address[3]`` to ``u_raw0.bist_address[3]``
pin registers to macros                +3.655   ``u_mem.bist_enable`` to ``B_BIST_EN``
read registers to compare, fail flag   +2.605   ``rows_read[126]`` to ``u_resp1.bist_fail``
fail flags to controller               +2.725   ``u_raw1.bist_fail`` to ``u_mbist.first_fail[6]``
SRAM reads                             +0.290   ``u_mem`` ``B_DOUT[20]`` to ``read_register[20]``
=====================================  =======  =================================================

The port enables' ``set_max_delay`` matches all eight ``A_BIST_EN`` and ``B_BIST_EN`` pins.
The timer warns that they are no valid endpoints (STA-1551) and times them as internal
path endpoints, from the launch clock's latency of about 2 ns against 6.4 ns without one,
so the bound is about 4.4 ns of data path. Sign-off's exception check passed on the first
layout. Of the hold cells named ``hold`` on the first layout, 54 lead to the macros' BIST
pins, against none on release 1.4.1, and the rest were not traced.

Self-test power
---------------

``make bist-power`` ran one good self-test (5,122 cycles with every BIST port enabled) on
the second final netlist:

::

   bist-power: run: typ corner: macros 44.62 mW, clock 11.47 mW, logic 25.96 mW (sequential 23.93, combinational 2.03)
   bist-power: run: PASS  82.05 mW (internal 73.68, switching 8.36, leakage 0.0134) over 32780.8 ns, report build/power_bist/run_typ.rpt
   bist-power: run: slow corner: macros 36.66 mW, clock 9.22 mW, logic 21.02 mW (sequential 19.29, combinational 1.72)
   bist-power: run: PASS  66.90 mW (internal 59.85, switching 6.99, leakage 0.0605) over 32780.8 ns, report build/power_bist/run_slow.rpt

The timer weighs each macro's read and write energies by its enables' duties as if they
were independent, while every self-test cycle is exactly one read or one write. By the
typical Liberty's energies and the run's 2,560 reads and 2,560 writes on each memory the
macros draw about 49 mW (4 x 6.7, 2 x 8.8 and 4.6 mW), so the timer's figure reads about
10% low. The same run with an inverted compare (``BIST_CONTROL=103``) failed, as it must.

Open
----

* The floorplan check of the final layout fails on utilization: 67.0% of the core against
  the band of 54% to 66%, since the outline stays and the netlist starts at 56.7%.
* Two clock tree pins behind the extractor's weight gate read 0.144 ns against the flow's
  0.12 ns at the slow corner, and the change stage's rounds moved them between 0.139 and
  0.150 ns. Sign-off's clock check passed.
* The tree stage ends at -0.003 ns and the last global route round at -0.021 ns, on the
  filter's adders, which the change stage closed.
