Release 1.6.1
=============

Release 1.6.1 is a new layout of release 1.6's RTL with two changes to the flow: the
reset synchronizers stand at their pins, and the long clock trunks route on Metal5 and
TopMetal1. The first mends the pair's setup on ``rst_n`` into the stripes, the second the
clock tree slew at the slow corner on sign-off's extraction. One ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` ran on a fresh clone of commit f17ec93 with an empty
build folder, from 03:51 to 06:05 UTC on 28 December 2026, and wrote
``runs/signoff.csv``:

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sfe_pair: 30 passed; not applicable: frozen, rebuilt, faults, record
   check-flat-pair: PASS
   count: FAIL 11360 inserted, over the limit of 10000
   bench-period: 105 passed, 0 failed
   signoff: 19 passed, 1 failed

Both levels are signed off, also with the release bars (``signoff run --release`` on
the same build, each into a folder of its own, the block's beside the run's later
steps):

::

   SIGNOFF PASS sfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sfe_pair: 31 passed; not applicable: frozen, rebuilt, faults

The step that fails is the project's own count of the cells that the layout inserts,
whose budget of 10,000 this layout does not meet (see Inserted cells below).

The build took 2 h 14 min. CI on a clean clone of f17ec93 with an empty HOME, at a lower
priority beside this run: ``ci: 12 passed, 0 failed`` in about 41 minutes. The commits
after f17ec93 change documents, layout pictures and run records.

Flow changes
------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Miss in release 1.6
     - Cause
     - Change
   * - Pair setup at slow, ``rst_n`` into ``u_stripe1/rst_n``, -0.318 ns; the flat pair
       check failed on the same paths
     - The placer put ``u_reset_sync.stage2`` at (1,263, 1,036) um, 1 mm from ``rst_n``
       at (1,502, 0.5) um, behind 16 slew buffers, so the block's view gave ``rst_n`` a
       setup arc of +1.24 ns.
     - The placement stage fixes every flop whose reset pin an input reaches through
       buffers alone on the rows beside that pin, as it fixes the port registers, and
       the clock stage holds them (commit d5af43e; trial in run record "Reset
       synchronizer at its pin, trial").
   * - Clock tree slew at slow on sign-off's extraction: 0.1190 ns, 1 ps in hand on
       release 1.6, and 0.1521 ns at 4 pins with the synchronizer change alone
     - Long trunks routed on Metal3 to Metal5 turned between Metal4 and Metal5 at each
       bend. Sign-off's extraction read ``clknet_leaf_0_clk`` of that trial at 862 ohm,
       where the change stage's extraction read 204 ohm.
     - Trunks whose pins span 400 um or more in half-perimeter (59 of 427) route on
       Metal5 and TopMetal1 alone, in the route stage and the change stage (commits
       8beeb75 and 0977c98).

Trials for the clock trunks
---------------------------

Each trial was built with ``make final parasitics check-clocks THREADS=8`` from the
synchronizer trial's synthesis on. Its placement and clock trees came out as that
trial's, with the same stage figures, and so do this release's. The clock tree figures come from the clock check on sign-off's
extraction.

* **All 427 trunks on Metal5 and TopMetal1** (``set_routing_layers -clock``): global
  routing ended at -0.639 ns on the filter's ``offset`` and ``high_total`` registers,
  past the route stage's stop at -0.6 ns (the synchronizer trial ended at -0.043 ns).
  Carried on with the stop moved to -0.7 ns, for the diagnosis alone: the change stage
  read 0.1146 ns at the worst tree pin, and sign-off's extraction 0.1276 ns at
  ``clkbuf_leaf_1_clk/A`` and 0.1240 ns at ``clkbuf_2_0__f_clk/A``, two pins over. The
  net into both, ``clknet_2_0__f_clk``, read 835 ohm on sign-off's extraction, most of it
  in Metal5 runs at the trunk rule's 0.4 um width (29 to 39 ohm for 113 to 152 um), and
  701 ohm on the layout's own extraction with the technology LEF's via resistance. With
  that via resistance the layout's extraction read 4 tree pins of that layout over 0.12
  ns and 190 over 0.105 ns, where sign-off found 2 over 0.12 ns, so it was not taken as
  the change stage's measure either.
* **Trunks of 400 um or more on Metal5 and TopMetal1** (``route_nets_on_layers``,
  59 nets, from 400 to 1,183 um): global routing ended at -0.095 ns, the change stage
  read 0.1154 ns at the worst tree pin, and sign-off's extraction 0.1087 ns at slow. The
  block timed +0.249 ns setup and +0.101 ns hold at sign-off, the views passed their
  check, and the pair timed +0.763 ns setup and +0.131 ns hold on them. This is the
  release's flow.

Inserted cells
--------------

``make count-inserted`` counts 11,360 inserted cells against the budget of 10,000, by the
repair that made them:

=====================  ===============  ================  ==================
Class                  Release 1.6      Synchronizer      This layout
                       (r33)            trial (r34)
=====================  ===============  ================  ==================
hold                   846              966               766
fanout                 1,441            1,487             2,512
slew and load          3,471            3,467             3,827
BIST patterns          44               44                44
ties                   1,828            1,822             1,822
clock trees            1,812            2,083             2,083
port buffers           296              296               296
other                  10               10                10
inserted               9,748            10,175            11,360
=====================  ===============  ================  ==================

Two causes add up. The synchronizers, fixed before the first placement, changed the
whole placement, and on it the tree builder made 1,861 buffers for ``clk`` against 1,597
on release 1.6's placement, with the same sinks and leaf span; the synchronizer trial
already counted 10,175. On this layout the routing stage's first setup repair on global
routes, which began at -4.780 ns, added 1,688 buffers in one round (1,025 of the fanout
class and 663 of slew and load) and ended at +0.282 ns; on the synchronizer trial's
routes, from -5.703 ns at global routing, the same repair had only sized cells.

Six trials followed the run, from its databases, each built with ``make final
parasitics check-clocks count-inserted THREADS=8``:

* **Setup repair at global route by sizing alone**, on this flow: global routing ended
  at -0.838 ns, past the route stage's stop at -0.6 ns.
* **Synchronizers moved to their pins after global placement**
  (``runs/r35_synchronizers_after_placement.patch``, which applies to f17ec93): the
  first placement equalled release 1.6's (-87.549 ns at ``place_first``), the flops stood
  at x 1,489 to 1,506 um and y 11 to 19 um, the tree builder made 1,600 buffers for
  ``clk``, global routing ended at +0.009 ns and the layout inserted 9,618 cells. Sign-off's
  extraction read the clock tree at 0.1249 ns at slow, six pins over the limit on two long
  trunks on Metal5 and TopMetal1, ``clknet_6_6_0_clk`` (587 um) and
  ``clknet_0_clk_above`` (992 um), where the change stage's own extraction read 0.1149
  ns.
* **The same with the change stage's clock fixes on sign-off's extraction**
  (``runs/r35_clock_rounds_on_signoff_extraction.patch``, applied on top of the first):
  the stage wrote the layout, extracted it as the parasitics stage does and fixed the
  seven pins within 3 ps of the limit. Its moved and resized buffers took the tree slew
  on its own extraction from 0.1149 to 0.1221 ns, setup to +0.120 ns and hold to +0.057
  ns in three rounds, so it was not carried on.
* **The same with the change stage fixing tree pins from 12 ps under the limit**, on its
  own extraction: the stage ended at 0.1119 ns, sign-off's extraction at 0.1253 ns at
  ``u_log_filter.u_gate.u_cell_above/CLK``, two pins over, with 34 data slew violators
  left.

* **The synchronizers after placement with the long trunks at three times the width on
  Metal3 to Metal5**: global routing ended at -0.141 ns and the layout inserted 9,697
  cells, but sign-off's extraction read 0.1243 ns at ``clkbuf_7_35__f_clk/A``, five
  pins over.

* **The synchronizers after placement with the tree's wires held to 300 um between its
  cells** (the tree builder's longest distance between buffers), tried after the
  release: the tree builder made 1,727 buffers for ``clk`` against 1,600, and global
  routing ended at -0.705 ns on its third round, past the route stage's stop, after
  -0.092 ns on its second.

No trial met both the budget and the clock tree slew, and a whole sign-off of another
flow did not fit in the session, so the release is the run above with the budget not
met.

Results
-------

The block's and the pair's figures at sign-off, from this run and from release 1.6's
run (r33):

===============================================  ================  ================
Figure                                           Release 1.6       This release
===============================================  ================  ================
Block setup, func slow, 6.4 / 7.27 ns            +0.234 / +1.104   +0.249 / +1.119
Block hold, func fast                            +0.091            +0.101
Block setup, shift slow                          +4.398            +4.072
Power on the workload, typical                   75.44 mW          76.17 mW
Static IR drop                                   0.054%            0.056%
Clock tree slew, slow / typical / fast           0.1190 / 0.0903   0.1087 / 0.0761
                                                 / 0.0736 ns       / 0.0593 ns
Clock skew with the SRAM pins, slow              0.566 ns          0.466 ns
Insertion delay of ``clk``, slow                 1.583 to 2.149    1.527 to 1.992
Port skew (sign-off)                             0.175 ns          0.179 ns
View's ``rst_n`` setup arc, slow, first entry    +1.242 ns         -0.798 ns
Views against the block, worst                   +6 ps             +10 ps
Pair setup, func slow                            -0.318 ns         +0.763 ns
Pair hold                                        +0.110 ns         +0.131 ns
Halo hop setup, flat, slow                       +4.081 ns         +4.123 ns
Pair IR drop                                     0.300%            0.310%
Memory self-test power, typical / slow           82.2 / 67.0 mW    82.6 / 67.4 mW
Inserted cells                                   9,748             11,360
Cell area                                        1,039,189 um2     1,051,985 um2
===============================================  ================  ================

Block coverage 99.8% of lines and 99.6% of branches; block mutants by its own bench
93.3% of all and 80.0% of control (survivors 7, 28, 90 and 100, as in release 1.6); the
testbenches at 7.27 ns 105 of 105; planted memory faults 52 of 52 on the RTL and both
netlists, and the bench fails with the compares cut; spare check, scan shift, four-state
reset, the extract-frame enables and the TopMetal2 spacing pass. The pair's ``--release``
run measured 98.7% of lines and 97.9% of branches, and mutants by the pair testbench
alone 96.7% of all and 85% of control (survivors 18 and 110, which act only in test
mode, 103 as before, and 105, which the block's bench catches).

Not run or open
---------------

* The budget of 10,000 inserted cells is not met (11,360); ``signoff/pending`` lists
  ``count-inserted``, and review row D-10 holds the trials.
* D-6, weights of a later register set on a patch that waits behind ``res_tready``,
  stays open; the test ``weights_held`` outside the sign-off runs still fails.
* Not run: the whole sign-off of any trial of this record; each trial was judged by its
  clock check and cell count alone, and the synchronizer-after-placement trial also by
  the routing stage's own timing.
