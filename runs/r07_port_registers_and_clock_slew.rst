Port registers at their pins and clock tree slew
================================================

The block was laid out again from its floorplan with the flow at commit 120b689 (port
registers b7877ae, clock trunks d8a46dc, views 0c0d27a, repair margin 120b689) on the
netlist of the current RTL, which synthesis did not have to redo, and the pair was laid
out again on the new views. The earlier figures come from the last routed block and
pair of flow 315a3c5, timed again in the same way. Each layout stage ran with 5
threads, and the checks with 2 or 3. A rebuild from synthesis to views in an empty
folder (``make final gds views BUILD=build/repro``, 3 minutes 9 seconds) gave the same
netlist and a final DEF identical to the byte.

Port registers
--------------

The view check had found the east halo input cells 900 to 1,200 um west of their
pins. A query of the placed database from flow 315a3c5 gave the same picture for every
boundary register: the median port register sat 132 um from its pin, and
``u_ring_node.in_data[0]`` 1,810 um. The placer had pulled each register towards its
fan-out, so that a boundary arc carried a millimetre of wire, which the view's
tables and the routed block's own timing then took differently.

The placement step now finds every register that a port reaches through buffers alone
(275 of them: halo, ring, pixel and spot inputs, result and ``spot_tready`` outputs)
and fixes it on the rows next to its pin before global placement, with room for its
port buffer on the pin side. The buffer is put there once ``buffer_ports`` has added
it, and both are freed before repair.

::

   ports: 275 port registers fixed at their pins
   ports: 275 port buffers beside their registers
   ports: farthest port register 25.2 um from its pin (ring_out_sop)

The floorplan check now holds each halo, ring and stream port to a register within
30 um of its pin. On a copy of the placed DEF with ``u_halo.east_in_data[10]`` moved
back to x = 713 um it failed as it should:

::

   check: u_halo.east_in_data\[10\]$_DFF_P_ 1185.4 um from halo_e_in_data[10]
   check: FAIL  1 port registers over 30.0 um from their pins, farthest 1185.4 um
   check: 1 checks failed

Clock tree slew
---------------

The clock check read 16 tree pins over the 0.12 ns target at the slow corner:

::

   clocks: slow func: FAIL  clock tree slew: worst 0.1289 ns at clkbuf_6_10__f__00577_/A over 12463 pins, limit 0.12, 16 over

The worst pin hangs on ``clknet_4_2_0__00577_``, a net of the filter's gated subtree.
Its ``sg13g2_buf_16`` at (559, 669) drives three inverters, two just below it and one
at y = 1,001 um in the raw channel. The route runs east on Metal5 to the gap between
the response SRAMs, north on Metal4 through it, back west on Metal5 to the gap between
the raw SRAMs and north again: about 880 um of wire for a span of 430 um. The other
pins sat on the ring root's net (an ``sg13g2_inv_8`` driving about 600 um) and on
inverters of the active register set driving six or five loads, whose own output slew
was already at the limit. The tree had been built on nominal wire values, with drivers
sized for those, and without the detours round the macro rows.

The trunk nets, which drive tree cells only (450 of them), now take a rule of double
width and spacing on Metal3 to Metal5. After the tree is built, every tree driver
whose loads read over 0.09 ns at the slow corner is raised one size (93 cells), and on
the global routes, where the detours show, every one over 0.10 ns (12 more). A driver
behind a clock gate keeps its size where ``sg13g2_slgcp_1`` could not drive the larger
cell: a first try without that rule left the window gate's output at 0.136 ns.

::

   clocks: slow func: pass  clock tree slew: worst 0.1185 ns at clkbuf_2_0_0__00575_/A over 13141 pins, limit 0.12, 0 over

Read with sign-off's slow parasitics (wire capacitance 12% over nominal) in place of the
flow's own, the tree still has five pins over 0.12 ns, up to 0.1435 ns at
``clkbuf_leaf_179__00577_/A``, against 29 pins up to 0.1761 ns before. They are the
first nets behind the window and filter gates (an ``sg13g2_buf_8`` driving 500 to
645 um alone), one leaf cluster of the filter whose seventh sink lies across the
response and raw rows, and two trunk nets of ``clk`` and ``ring_clk`` of about 500 um.
A trial that gave each such net a second ``sg13g2_buf_16`` beside its driver, on the
global routes, raised the skew of ``clk`` to 0.537 ns and of ``ring_clk`` to 0.320 ns
and still left nine pins over at up to 0.145 ns, so it was not taken. This stays open.

Views
-----

The views are now written in functional mode, with ``scan_en`` and ``test_mode`` held
at 0, and the view check times the routed block in that mode. The pair's shift mode
reads shift views (``sfe_shift_slow_1p08V_125C.lib``, ``sfe_shift_fast_1p32V_m40C.lib``)
through corners of its own, ``shift_slow`` and ``shift_fast``.

::

   views: slow: pass  1140 arcs compared, 0 over the tolerance, 0 missing; worst setup scan_in[0] rise against clk: view -0.226 ns, block -0.229 ns, +3 ps against 50 ps
   check-views: PASS

Margins
-------

The first layout with both changes lost setup at sign-off: the block's worst path
became a reset recovery path from ``u_reset_sync.stage2`` to ``u_config.front[47]``,
0.296 ns against 1.931 ns before, through a chain of about 40 repair buffers. The
repair on extracted wires had left it at 0.366 ns, over its 0.35 ns margin, and
sign-off's slow corner read it 0.07 ns lower. That margin is now 0.5 ns, and the same
path reads 0.455 ns. The worst compute path of ``clk`` moved from the window into the
filter (+0.408 ns) to the read of a response SRAM (+0.717 ns); neither is a boundary
path, and placement changed throughout. The worst hold path at the fast corner runs
into a raw SRAM's inputs in both layouts (``live_word[15]`` into ``u_raw2`` before,
``write`` into ``u_raw3`` after) and gained 62 ps; the cause of that gain was not
traced.

Results
-------

Block figures are from ``signoff run signoff/sfe.toml --only timing,layout`` (15
checks passed) and the project's checks; the halo hop is read by a flat timing session
like that of ``make check-flat-pair``, through the stripes' halo pins, in functional
mode.

=======================================  =====================  =====================
Figure                                   Before (315a3c5)       After (120b689)
=======================================  =====================  =====================
Setup, func slow / shift slow            +0.408 / +4.919 ns     +0.455 / +4.943 ns
Setup, func fast / shift fast            +2.422 / +6.432 ns     +2.549 / +6.440 ns
Hold, func slow / shift slow             +0.338 / +0.410 ns     +0.333 / +0.422 ns
Hold, func fast / shift fast             +0.067 / +0.133 ns     +0.129 / +0.132 ns
Worst ``clk`` path, slow                 +0.408 ns              +0.717 ns
Worst reset recovery path, slow          +1.931 ns              +0.455 ns
Clock tree slew, slow, flow extraction   0.1289 ns, 16 over     0.1185 ns, 0 over
Clock tree slew, slow, sign-off's        0.1761 ns, 29 over     0.1435 ns, 5 over
Insertion delay ``clk``, slow            1.384 to 1.726 ns      1.350 to 1.654 ns
Skew ``clk``, slow                       0.342 ns               0.303 ns
Port skew (sign-off)                     0.111 ns               0.110 ns
Clock pin slew, typical (sign-off)       65.8 ps                58.9 ps
Farthest port register from its pin      1,810 um               25.2 um
View check, worst arc                    55 ps over 50 (r05)    +3 ps, pass
Halo hop, flat, setup slow               +3.963 ns              +4.692 ns
Halo hop, flat, hold fast                +0.426 ns              +0.445 ns
check-flat-pair, setup slow / hold fast  +0.421 / +0.092 ns     +0.524 / +0.114 ns
Pair timing (sign-off), setup / hold     +0.510 / +0.130 (r06)  +1.177 / +0.131 ns
Cell area without fill                   956,728 um2            958,039 um2
=======================================  =====================  =====================

The pair's ``--only timing,layout`` run passed its timing and layout checks on the
new views. Its power and IR checks need the block's whole sign-off report, which no
run here wrote: given the block's partial report (``-D stripe_report``) they passed,
counting the pair's own cells only.

Not run or still open
---------------------

* The clock tree slew with sign-off's slow parasitics, above.
* No whole sign-off of the block or the pair, and no DRC, LVS or gate simulation of
  the new layout. The placed netlist was proved equal to the RTL (``make
  equivalence``, exit 0), and all eight chains of the routed netlist shifted
  (``make scan-shift``, 8,445 scan flops, longest chain 1,177).
* The clock check's insertion delay and skew limits and the view check were run on
  the flow's own extraction only; the block's sign-off timing used its own.
* The README's results table and the pending list still give the figures of r05 and
  r06.
