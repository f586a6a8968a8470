Change stage after routing
==========================

The block's route stage now ends at detailed routing, fill and its checks, and the new
change stage (``make eco``) takes the routed block from there. It extracts the layout,
times the slow corner with 1.12 and the fast corner with 0.88 of the nominal wire
capacitance, runs the router's repair on extracted wires and then fixes whatever still
fails at those values, clock tree slew included (murun-SFE design plan, Repairs). The
final database is written from its ``eco`` stage.

The block was laid out again from its route stage by ``make eco final gds views
THREADS=4`` at commit f089366. The stages before routing were those of the clean
sign-off (run record "Sign-off from a clean checkout"), so the reference layout is that
run's. Because the flow files of a new checkout are newer than that build,
``-o build/sfe/cts.def`` kept make from rebuilding the earlier stages. The route stage
was built again without the repair, and with the session's 4 threads for detailed
routing in place of 8.

Block
-----

The route stage alone leaves 494 data pins over the flow's 0.9 ns slew limit, which the
router's repair brings down to six. Its rerouting also puts three tree pins over 0.12 ns,
on the same two nets as in the reference layout. The stage's own rounds fix both:

::

   flow: eco read setup +0.238 ns (0 failing), hold +0.063 ns (0 failing), slew 494, capacitance 3, fanout 0 violators, clock tree slew 0.1191 ns (0 over)
   flow: eco after the router's repair setup +0.364 ns (0 failing), hold +0.083 ns (0 failing), slew 9, capacitance 0, fanout 0 violators, clock tree slew 0.1234 ns (3 over)
   flow: eco buffered 2 far loads of clknet_6_32__f__00517_ at (1261.0, 965.8) um
   flow: eco buffered 1 far loads of clknet_4_0_0__00517_ at (435.4, 676.6) um
   flow: eco round 1 reads setup +0.365 ns (0 failing), hold +0.083 ns (0 failing), slew 3, capacitance 0, fanout 0 violators, clock tree slew 0.1200 ns (0 over)
   flow: eco moved eco_clkbuf20707 next to clkbuf_6_32__f__00517_
   flow: eco round 2 reads setup +0.366 ns (0 failing), hold +0.082 ns (0 failing), slew 0, capacitance 0, fanout 0 violators, clock tree slew 0.1082 ns (0 over)

The buffer beside the ``sg13g2_inv_16`` load of ``clknet_4_0_0__00517_`` takes its large
input off the trunk and is enough. On ``clknet_6_32__f__00517_`` the two far loads are
small ``sg13g2_inv_2`` inputs, so a buffer among them took little load off the driver
and left its input at 0.1200 ns. In the second round the buffer was moved next to the
driver and sized to ``sg13g2_buf_16``, so that it drives the long wire across the SRAM
rows (a span of about 530 um) alone. The stage ended with 0 router markers and 0 antenna violations.

Two earlier versions of the stage were run on the same route stage. The first fixed
only pins over the limit, and stopped with that buffer input at 0.1200 ns, which is why
tree pins are now fixed from 3 ps under the limit. The second buffered all loads of a
net that read over the limit at their centre, which put a repeater in front of the whole
subtree of ``clknet_4_0_0__00517_``: the tree passed at 0.1086 ns, but the skew of
``clk`` at slow rose to 0.502 ns and sign-off's hold fell to +0.086 ns. Buffering only
the worst load and its neighbours gives the figures below.

Planted faults
--------------

``scripts/plant_eco_fault.tcl`` was run with ``PLANT_FROM=build/sfe`` and
``FLOW_BUILD=build/eco_fault`` by the layout tool. It copies the block's ``eco`` stage,
sizes the largest clock tree buffer with the most loads down to ``sg13g2_buf_2``, removes
the hold buffer whose register input is left with the least hold slack, joins its net
again, routes the touched nets and saves the result as the route stage of
``build/eco_fault``. The change stage then ran on it with ``make -o
build/eco_fault/route.def eco BUILD=build/eco_fault THREADS=4``:

::

   plant: sized clkbuf_2_0_0__00512_ from sg13g2_buf_16 to sg13g2_buf_2 (7 loads)
   plant: removed hold15873 (sg13g2_dlygate4sd3_1) ahead of u_response_buffer.u_resp1.u_macro/A_ADDR[2], about -0.136 ns of hold slack left without it, and joined its load to u_response_buffer.address[2]
   flow: eco read setup +0.394 ns (0 failing), hold -0.114 ns (73 failing), slew 8, capacitance 0, fanout 0 violators, clock tree slew 0.5595 ns (8 over)
   flow: eco round 1 repairs clock
   flow: eco sized clkbuf_2_0_0__00512_ from sg13g2_buf_2 to sg13g2_buf_16, 0.0884 ns at its loads
   flow: eco round 1 reads setup +0.394 ns (0 failing), hold -0.114 ns (1 failing), slew 0, capacitance 0, fanout 0 violators, clock tree slew 0.1082 ns (0 over)
   flow: eco after the router's repair setup +0.394 ns (0 failing), hold +0.134 ns (0 failing), slew 0, capacitance 0, fanout 0 violators, clock tree slew 0.1082 ns (0 over)

The slow tree driver had also put 72 other endpoints into hold failure, since it made
their capture clock late. The tree round sized the driver back to ``sg13g2_buf_16``,
which left the one endpoint of the removed buffer, and the router's repair then put a
new hold buffer (``hold20716``) ahead of ``A_ADDR[2]``. Figures at sign-off's wire
values, from the stage's change list:

==============================================  ==================  ==================
Figure                                          Planted layout      After the stage
==============================================  ==================  ==================
Worst setup, slow                               +0.394 ns           +0.394 ns
Worst hold                                      -0.114 ns           +0.134 ns
Hold endpoints failing                          73                  0
Slew violators (tree pins included)             8                   0
Worst clock tree slew, slow                     0.5595 ns           0.1082 ns
Tree pins over 0.12 ns                          8                   0
Cells inserted, resized, moved                                      160, 13, 3
Router markers, antenna violations                                  0, 0
==============================================  ==================  ==================

In a first version the router's repair ran before the tree round. It then padded the
73 failing endpoints with 610 cells, which the fixed tree no longer needed. The tree is
now fixed first whenever a tree pin is over the limit on entry.

Pair
----

``make eco-pair`` ran the same rounds on the pair's routed database. Its route stage was
built again with the renamed repair hook, on the block views of the reference layout,
and the stage read it with the block views of the new layout. It found nothing to fix:

::

   eco: sfe_pair needs no fix, setup +0.961 ns (0 failing), hold +0.111 ns (0 failing), slew 0, capacitance 0, fanout 0 violators, clock tree slew 0.1071 ns (0 over), 0 router markers, 0 antenna violations

Sign-off timing and the clock check
-----------------------------------

``signoff run signoff/sfe.toml --only slack,electrical,clocks,routing,antenna -j 4
--out build/so_eco`` and ``make check-clocks CHECK_OUT=build/checks_eco`` ran on the
final block:

::

   PASS  antenna      1 of 1 items passed, 53 s
   PASS  routing      6 of 6 items passed, 242 s
   PASS  electrical   19 of 19 items passed, 295 s
   PASS  slack        42 of 42 items passed, 295 s
   PASS  clocks       16 of 16 items passed, 393 s
   figures: wire_length_um=4.2212e+06 period_ns=7.27 setup_slack_ns=0.53904 hold_slack_ns=0.106
   clocks: slow func: pass  clock tree slew: worst 0.1083 ns at clkbuf_leaf_1_ring_clk/A over 13036 pins, limit 0.12, 0 over
   check-clocks: PASS

=============================================  ===================  ===================
Figure                                         Reference (r10)      This run
=============================================  ===================  ===================
Setup, func slow / shift slow                  +0.534 / +5.057 ns   +0.539 / +5.055 ns
Hold, func fast / func slow                    +0.116 / +0.315 ns   +0.106 / +0.315 ns
Clock skew (sign-off)                          0.320 ns             0.429 ns
Port skew                                      0.138 ns             0.141 ns
Register clock pin slew, typical               61.6 ps              60.1 ps
Router violations (sign-off's routing group)   0                    0
Clock check: tree slew at slow, maximum RC     0.1242 ns, 3 over    0.1083 ns, 0 over
Clock check: insertion delay ``clk``, slow     1.484 to 1.783 ns    1.484 to 1.906 ns
Clock check: skew ``clk``, slow                0.299 ns             0.422 ns
Cell area without macros                       974,901 um2          974,763 um2
Wire length                                    4,237,272 um         4,221,203 um
=============================================  ===================  ===================

The stage's own figures, on the router's extraction scaled to sign-off's wire values,
were +0.366 ns of setup and +0.082 ns of hold. Sign-off's own extraction read 0.173 ns
more setup and 0.024 ns more hold, so the stage errs on the safe side on this layout.

The tree slew at the slow corner with maximum RC now passes, with 0 of 13,036 tree pins
over 0.12 ns. It costs skew: the new buffers add a stage to two branches of the filter's
gated subtree, so the latest ``clk`` register arrives 0.123 ns later at slow, the skew
of ``clk`` rises from 0.299 to 0.422 ns against its 0.6 ns limit, and sign-off's worst
hold at fast moves into the filter (``u_log_filter.class1[11]``) at +0.106 ns.

Not run or still open
---------------------

* No whole sign-off of the block, so DRC, LVS, power, IR drop, equivalence, gate
  simulation and the record were not run on this layout. The routing and antenna groups
  ran, and passed.
* The floorplan, view, scan shift, hand-off and flat pair checks were not run on the new
  layout, and the pair was not laid out again on its new views.
* The stage judges the tree with the router's extraction, as the clock check does, not
  with sign-off's own.
* The stage adds buffers to the tree after it is built and does not balance them, so the
  skew of ``clk`` grows with every fix. A tree whose nets do not cross the SRAM rows
  would leave the stage nothing to fix there.
* ``signoff/pending`` and the README still list the tree slew item with the reference
  layout's figures.
