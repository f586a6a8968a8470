Clock tree slew at maximum RC and the reset tree
================================================

The block was laid out by the flow at commit db796a3, the merge that fixed the outline at
the RTL freeze figures, on the netlist of the current RTL. That layout is the reference
here. It was rebuilt from the same flow at the end of this run and gave the same clock
check and sign-off timing figures. On it the floorplan check passed, the view check
passed in functional mode (1,140 arcs a corner, worst +2 ps against 50 ps), and the pair
was laid out again on its views. The flat timing of the pair (``make check-flat-pair``)
passed with +0.547 ns of setup at slow and +0.087 ns of hold at fast, the latter a
removal check at ``u_reset_sync.stage2``. Its figures differ from those of
the run record "Port registers at their pins and clock tree slew", because the outline
changed since. The trial layouts below were each built with ``make final gds views`` (4 or
7 threads), timed with ``signoff run signoff/sfe.toml --only timing`` into a folder of
their own, and read by the clock check.

Clock check at the slow corner's wire values
--------------------------------------------

The clock check read the flow's nominal extraction at every corner. It now scales the
extraction's capacitance by the factor that sign-off uses for that corner, 1.12 at slow
(maximum RC), 0.88 at fast (minimum RC) and 1.0 at typical, and writes the scaled copy
beside its report. On the reference layout it passes at nominal values and fails at the
slow corner, as it should:

::

   nominal:  clock tree slew: worst 0.1149 ns at clkbuf_6_0__f__00517_/A over 13032 pins, limit 0.12, 0 over
   clocks: slow func: FAIL  clock tree slew: worst 0.1242 ns at clkbuf_leaf_245__00517_/A over 13032 pins, limit 0.12, 3 over

The three pins hang on two nets of the filter's gated subtree, and each net crosses an
SRAM row:

* ``clknet_4_0_0__00517_``: an ``sg13g2_buf_16`` at (449, 968) um in the raw channel
  drives an ``sg13g2_inv_16`` at (435, 677), below the raw and response rows, and an
  ``sg13g2_inv_8`` at (274, 1,070).
* ``clknet_6_32__f__00517_``: an ``sg13g2_inv_16`` at (1,038, 646) drives six leaf
  inverters within 110 um and two at (1,249, 968) and (1,272, 964), across the response
  and raw rows.

Both drivers are at the largest size, so the sizing passes of the flow cannot mend them.

Trials on the tree
------------------

Trials 1 and 2 changed the routing stage only, after the existing sizing on the global
routes.

1. Loads over 200 um from such a driver moved to a new ``sg13g2_buf_8`` halfway along.
   The halfway point lay in the halo between two SRAM rows, and the legalizer put the
   buffer back beside its driver, so the long wire stayed. On the global routes the rule
   split 18 nets.
2. Loads across an SRAM row moved to a new buffer among them, so that the long wire ends
   at one small input (4 nets split). A first version of the reset step below ran in
   this layout too: it found no fan-out to rebuild, put one buffer between ``stage2`` and
   the multiplexer and moved the synchronizer to (1,520, 308) um.
3. As trial 2, with the planned reset tree below (6 nets split).
4. As trial 2 without the reset step, with the tree drivers sized on 12% more wire
   capacitance in both sizing passes, after the tree is built and on the global routes
   (11 nets split).

The split nets, and the slews that the check reads at the end, change from one layout
to the next. The global-route estimates read 0.10 to 0.25 ns on nets that extraction
reads 0.11 to 0.12 ns, and the reverse, so a rule on those estimates catches different
nets each time. Every split adds a buffer stage to one branch and raises the skew of
``clk``. Trial 2 passed, and trials 3 and 4 failed with the same rule:

=====================================  ==============  ============  ============  ============  ============
Figure (slow corner, maximum RC)       Reference       Trial 1       Trial 2       Trial 3       Trial 4
=====================================  ==============  ============  ============  ============  ============
Worst clock tree slew                  0.1242 ns       0.1464 ns     0.1169 ns     0.1234 ns     0.3845 ns
Pins over 0.12 ns                      3               2             0             7             12
Insertion delay ``clk``                1.484-1.783     1.621-2.192   1.361-1.731   1.511-2.108   1.498-2.031
Skew ``clk`` (limit 0.6 ns)            0.299 ns        0.571 ns      0.369 ns      0.597 ns      0.534 ns
Skew ``ring_clk``                      0.061 ns        0.070 ns      0.125 ns      0.074 ns      0.063 ns
=====================================  ==============  ============  ============  ============  ============

None was taken. The flow is back at db796a3 for the tree, and the clock check fails on
the reference layout at the slow corner (3 pins, up to 0.1242 ns).

Reset synchronizer and recovery paths
-------------------------------------

The synchronized reset of ``clk`` (``u_reset_sync.stage2`` through the test-mode bypass
multiplexer) reaches 1,051 register reset pins. Of the block's 8,458 reset pins, 6,820
are tied high and 583 belong to the ring reset. The port register step does not fix the
synchronizer at ``rst_n``, because ``stage1`` takes a constant on D and ``rst_n`` reaches
only reset pins and the multiplexer. The placer puts both stages and the multiplexer at
(1,491 to 1,504, 306 to 314) um, between the pin at (1,502, 0) and the centre of the
reset pins at (1,576, 491), about 190 um from that centre.

Repair builds the fan-out: 215 buffers after placement, later resized and joined by
slew and setup buffers. On the reference layout the worst recovery path runs from
``stage2`` through the multiplexer and 14 buffers, mostly ``sg13g2_buf_1`` and
``sg13g2_buf_2`` with slews up to 0.31 ns, to ``u_config.counters[124]``. It reads
+2.602 ns and is no longer the block's worst path, which is the read of a response SRAM
(+0.534 ns).

Trial 3 built the reset distribution after the first placement as a tree of 153 buffers
(eight loads at most per buffer, each at the centre of what it drives, by bisection along
the longer side) and held the synchronizer at its root, (1,654, 648) um, during the
next placement. Repair then resized the tree's buffers down to ``sg13g2_buf_1`` and
``sg13g2_buf_2`` and added slew buffers along its long branches. The worst recovery
path ran to ``u_halo.west_in_valid``, a port register at the west edge about 1,650 um
from the root, through 27 buffers, and read +1.643 ns against +2.602 ns. It was not
taken.

Results
-------

Sign-off's timing group (``--only timing``) on the reference layout and on the two trials
that it was run on:

=======================================  =================  =================  =================
Figure                                   Reference          Trial 2            Trial 3
=======================================  =================  =================  =================
Setup, func slow / shift slow            +0.534 / +5.057    +0.504 / +4.979    +0.607 / +5.122
Setup, func fast / shift fast            +2.565 / +6.458    +2.512 / +6.441    +2.543 / +6.479
Hold, func slow / shift slow             +0.315 / +0.415    +0.307 / +0.350    +0.302 / +0.383
Hold, func fast / shift fast             +0.116 / +0.116    +0.091 / +0.091    +0.125 / +0.131
Worst recovery path, func slow           +2.602 ns          +1.896 ns          +1.643 ns
Buffers on it after the multiplexer      14                 18                 27
Port skew                                0.138 ns           0.139 ns           0.146 ns
Clock skew (sign-off)                    0.320 ns           0.321 ns           0.482 ns
=======================================  =================  =================  =================

Trial 2 passed the clock check at every corner but lost 30 ps of setup and 25 ps of hold,
and the same rule failed on the next layout, so it was not kept.

Three more trials
-----------------

Each was built on the reference layout's flow and read by the clock check at every
corner.

5. Trial 2's rule without the reset step and without the sizing on maximum wire values:
   the routing stage split 10 nets, each far group on a new ``sg13g2_buf_8`` among its
   loads. The long wire then ended at the new buffer's input, which read 0.1505 ns at the
   slow corner (6 pins over), and the skew of ``clk`` rose to 0.570 ns.
6. ``clock_tree_synthesis -obstruction_aware``, to keep tree buffers off the SRAMs while
   the tree is built: the layout came out identical to the reference (same slacks, same
   three pins at 0.1242 ns), so no tree buffer had been placed over a macro.

7. The trunk rule at three times the width on Metal3 to Metal5, spacing still doubled:
   global routing overflowed round the trunks and setup missed by 0.542 ns after the
   third repair round, so the routing stage stopped before detailed routing.

None was kept, and the item stays open in the pending list with the reference
layout's figure.

Not run or still open
---------------------

* The clock tree slew at the slow corner with maximum RC: 3 pins over 0.12 ns on the
  reference layout. A fix has to keep the tree from crossing the SRAM rows with one net
  (clustering that respects the rows, or buffers placed in the rows' gaps), rather than
  react to the global-route estimates.
* The recovery paths still pass a chain of small repair buffers. A planned reset tree
  needs its buffer sizes held through repair, and the port registers at the edges need a
  branch of their own.
* The floorplan, view and flat pair checks were not run on the trial layouts, since none
  was kept.
* No whole sign-off, DRC, LVS or gate simulation of any layout here.
