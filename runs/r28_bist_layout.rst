Memory self-test layout
=======================

The memory self-test RTL of commit dd3b5c5 was laid out to the final stage with
``make final THREADS=4`` in a new build folder. The stages ran again as the flow changed
below, and by their content stamps every stage is up to date with the flow of commit
bb04340; the layout was not rebuilt from scratch at that commit. Sign-off
ran its slack, electrical, clock, constraint and exception checks alone on that layout
(``signoff run --only``), and ``make bist-power``, ``make frame-power`` and
``make count-inserted`` ran on it. The whole sign-off, the benches, the equivalence check
and the pair were not run.

Placement
---------

Each macro's self-test registers were fixed on the four rows after its read registers'
rows, and the pattern nets were buffered along the pin edges:

::

   bist registers: 22 beside u_line_buffer.u_raw0.u_macro (12 drive pins through buffers at most, 10 others), facing south, farthest 89.9 um ...
   bist registers: 23 beside u_record_fifo.u_mem.u_macro (12 drive pins through buffers at most, 11 others), facing north, farthest 84.5 um ...
   bist patterns: u_response_buffer.u_resp0.bist_data_odd$_DFF_P_ drives 32 pins of u_response_buffer.u_resp0.u_macro through 4 buffers, 0 placer buffers removed
   bist patterns: 44 buffers beside the pin edges

The placer put the controller's 147 registers between the response row and the record
FIFO, x 1,055 to 1,520 um and y 276 to 669 um, beside the ring node. Its paths to the
pin registers kept +2.8 ns on the final layout, and a pattern net's tree spans the
macros' pin edges wherever the controller stands, so it was not moved
(``make bist-picture``).

BIST clock pins
---------------

On the first clock tree the response macros' BIST clock pins had leaf buffers of their
own (``clknet_leaf_10_clk`` drove ``u_resp0.u_macro/A_BIST_CLK`` alone, beside the leaf of
its ``A_CLK``). Commit 3cc3fa5 builds the tree with the BIST clock pins off the net and
joins each to its port clock pin's leaf. All eight share their port's leaf on the final
layout, and the tree stage's setup rose from +0.061 to +0.217 ns.

Detours round the response row
------------------------------

Global routing opened at -3.959 ns, against -1.542 ns on release 1.4.1, and its rounds
ended at +0.027 ns. At placement 707 nets have pins on both sides of the response row,
against 503 on release 1.4.1. The self-test's own nets are a few of them, and without
the self-test registers' fixed places the count was 730, so the rise comes from where
the placer put the window and filter of the new netlist. The router took some of these
nets round the row, up to 4.5 mm for pins a few hundred um apart. The change stage left 49 slew
violators and one flop driving 370 fF, and sign-off failed:

::

   FAIL  electrical   15 of 19 items passed, 152 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_log_filter.high_pairs[36]$_DFF_P_/Q 369.6 fF (at most 300)

The design repair had put its buffers at both ends of such a net, as if the wire ran over
the macro. Commit bb04340 gives each routed net that runs far round a macro and breaks the
slew limit a large buffer beside its driver, 21 nets on this layout, and sign-off then
passed:

::

   PASS  electrical   19 of 19 items passed, 138 s
   PASS  slack        42 of 42 items passed, 139 s
   PASS  clocks       16 of 16 items passed, 309 s
   figures: period_ns=6.4 setup_slack_ns=0.21156 hold_slack_ns=0.084016

Figures
-------

==================================  ==================  ==================
Figure                              Release 1.4.1       This run
==================================  ==================  ==================
Logic cells, registers              39,558, 8,940       41,304, 9,371
Starting utilization                55.3%               56.7%
Setup at placement, tree stage      +0.307, +0.177      +0.150, +0.217
Global routes, first and last       -1.542, +0.161      -3.959, +0.027
Edges over adjusted capacity        729 to 343          1,198 to 774
Setup, hold on the final layout     +0.310, +0.081      +0.252, +0.093
Sign-off setup, hold                +0.325, +0.101      +0.212, +0.084
Cells inserted (limit 10,000)       9,215               9,668
Hold cells                          466                 913
Cell area without macros            981,512 um2         1,030,621 um2
Final utilization                   65.2%               67.2%
Workload power, whole run           73.62 mW            75.56 mW
==================================  ==================  ==================

Every edge over the adjusted capacity had free tracks, and detailed routing ended with 0
markers and 0 wiring faults. The worst paths on the final layout, by the router's
extraction:

=====================================  =======  ===============================================
Paths                                  Slack    Worst
=====================================  =======  ===============================================
controller to pin registers            +2.811   ``u_mbist.write`` to ``u_resp0.bist_write``
pin registers to macros                +3.592   ``u_mem.bist_enable`` to ``A_BIST_EN``
read registers to compare, fail flag   +2.586   ``rows_read[4]`` to ``u_resp0.bist_fail``
fail flags to controller               +2.373   ``u_raw3.bist_fail`` to ``u_mbist.first_fail[7]``
SRAM reads                             +0.252   ``u_raw3`` ``A_DOUT[47]`` to ``slot_raw[191]``
=====================================  =======  ===============================================

The port enables' ``set_max_delay`` matches all eight ``A_BIST_EN`` and ``B_BIST_EN`` pins.
The timer warns that they are no valid endpoints (STA-1551) and times them as internal
path endpoints, from the launch clock's latency of 2.0 ns against 6.4 ns without one, so
the bound is about 4.4 ns of data path. Sign-off's exception check passed. The hold cells
nearly doubled. Of the 731 named ``hold``, 54 lead to the macros' BIST pins, against none on
release 1.4.1, and the rest were not traced.

Self-test power
---------------

``make bist-power`` ran one good self-test (5,122 cycles with every BIST port enabled) on
the final netlist:

::

   bist-power: run: typ corner: macros 44.63 mW, clock 11.43 mW, logic 26.21 mW (sequential 23.92, combinational 2.29)
   bist-power: run: PASS  82.28 mW (internal 73.71, switching 8.56, leakage 0.0136) over 32780.8 ns, report build/power_bist/run_typ.rpt
   bist-power: run: slow corner: macros 36.67 mW, clock 9.19 mW, logic 21.24 mW (sequential 19.29, combinational 1.94)
   bist-power: run: PASS  67.10 mW (internal 59.87, switching 7.16, leakage 0.0615) over 32780.8 ns, report build/power_bist/run_slow.rpt

The timer weighs each macro's read and write energies by its enables' duties as if they
were independent, while every self-test cycle is exactly one read or one write. By the
typical Liberty's energies and the run's 2,560 reads and 2,560 writes on each memory the
macros draw about 49 mW (4 x 6.7, 2 x 8.8 and 4.6 mW), so the timer's figure reads about
10% low. The same run with an inverted compare (``BIST_CONTROL=103``) failed, as it must.

Open
----

* The floorplan check of the final layout fails on utilization: 67.2% of the core against
  the band of 54% to 66%, since the outline stays and the netlist starts at 56.7%.
* Setup at sign-off is 12 ps above its floor. The worst path is the raw SRAM read, whose
  macro clock now arrives 0.15 ns after its read register's, against 0.09 ns on release
  1.4.1.
* The workload's power is 0.94 mW under the 76.5 mW bar by this measurement.
* Five ring clock tree pins read up to 0.127 ns against the flow's 0.12 ns at the slow
  corner, against none on release 1.4.1. Sign-off's clock check passed.
