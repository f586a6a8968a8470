Hold margins traced
===================

Two hold margins of release 1.5 were traced on its clean build, run r30 (commit 7a26227),
and the same paths on release 1.4's clean build, run r26 (commit a8a48ba): the pair's
+0.018 ns in shift mode at ``s1_scan_out_clk[6]``, and the block's +0.064 ns with the 518
hold cells added since r26. No flow stage and no sign-off run was repeated. The paths
come from copies of sign-off's own timing scripts of each build, with path reports in
place of sign-off's tables, from ``scripts/check_flat_pair.tcl`` run in shift mode, and
from ``make hold-cells`` (``scripts/hold_cells.tcl``, new), each into a build folder of its own.
Every figure below is at the fast corner unless another is named.

Pair hold in shift mode
-----------------------

The path starts inside the east stripe at ``u_halo.halo_e_out_data[0]``, which is both
the east halo's output register and the last flop of chain 6, so the stripe's
``scan_out[6]`` carries the same signal as ``halo_e_out_data[0]``. Inside the stripe the
flop's net ``net32063`` feeds the halo port buffer, the flop's own enable gate and
``scan_out_6_buffer`` (``sg13g2_buf_1``), whose net ``scan_out_6_net`` feeds the scan
enable's gate ``scan_out_6_gate`` (``sg13g2_and2_1``). Its net ``scan_out_6_gated`` feeds
the port buffer ``output32189`` (``sg13g2_buf_1``). At the pair the stripe pin's net
``_0175_`` reaches an antenna diode and the pair's own scan output register
``s1_scan_out_clk[6]$_DFF_PP0_`` (``sg13g2_dfrbpq_1``, reset by ``rst_n``), whose net
``net683`` drives the port ``s1_scan_out[6]`` through the delay cell ``output683``
(``sg13g2_dlygate4sd3_1``). The +0.018 ns is the register's own hold check, in sign-off's
shift-mode report on the stripe's shift view:

::

   0.2129 ^ u_stripe1/clk (sfe)
   1.1415 v u_stripe1/scan_out[6] (sfe)                         arc 0.9286
   1.1417 v s1_scan_out_clk[6]$_DFF_PP0_/D (sg13g2_dfrbpq_1)
   1.1150 ^ s1_scan_out_clk[6]$_DFF_PP0_/CLK (sg13g2_dfrbpq_1)  from clkbuf_leaf_99_clk
   1.1650   clock uncertainty
   1.1451   clock reconvergence pessimism
   1.1241   library hold time
   0.0177   slack (MET)

The launch clock reaches the stripe's pin through five cells of the pair's tree, down to
``clkbuf_leaf_1_clk``, and the flop through ten buffers of the stripe's own tree, which
the view's arc holds. The capture clock passes 18 cells of the pair's tree, the first
four shared with the launch. The required time is set by this register's library hold
time, the 0.05 ns hold uncertainty and the clock's late arrival, and by no output delay.
The pair's constraints give ``s*_scan_out[6:0]`` a minimum output delay of 0.0 ns from
the pair's mean register arrival (reference pin
``u_s0_res_slice.skid_data[17]$_DFFE_PP_/CLK``), and that check times the next path, from
the register to the port, at +0.356 ns (+0.325 ns in r26).

.. list-table:: The same path on both builds, sign-off's scripts, shift mode, fast corner
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step (ns)
     - r26
     - r30
     - Change
   * - Clock at ``u_stripe1/clk``
     - 0.2139
     - 0.2129
     - -0.001
   * - Stripe's shift view, ``clk`` to ``scan_out[6]``
     - 0.9911
     - 0.9286
     - -0.063
   * - Data at the register's D
     - 1.2051
     - 1.1417
     - -0.063
   * - Clock at the register, late
     - 1.0436
     - 1.1150
     - +0.071
   * - Reconvergence credit, library hold time
     - -0.0203, -0.0197
     - -0.0199, -0.0211
     - 
   * - Slack
     - +0.1514
     - +0.0177
     - -0.134
   * - Slack flat, both levels' netlists, the router's extraction
     - +0.147
     - +0.069
     - -0.078
   * - Slack flat, both levels' netlists, sign-off's extraction
     - +0.157
     - +0.054
     - -0.103

Two changes add up. The stripe launches 63 ps earlier: in the block's own sign-off the
flop's clock arrives at 0.715 ns against 0.737 ns and its output load is lighter, and the
view's early arc fell by 69 ps (``make check-views``, 1.0635 to 0.9949 ns). The pair's
register is clocked 71 ps later, through 18 tree cells of another branch (20 in r26). By
the timer at the pair's tree stage its registers lie 741 ps apart (560 ps in r26), all
inside ``-max_skew``. Sign-off's worst shift hold in r26, +0.124 ns, was the ring chain's
register ``s0_scan_out_ring``, which now reads +0.165 ns.

Defect: the pair's layout does not time these paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pair's flow reads the stripe's functional views alone (``read_pair_views`` in
``flow/sfe_pair/setup.tcl``), and a functional view has no arc at ``scan_out``. The 16
paths from the stripes' ``scan_out[7:0]`` into the pair's scan output registers are
therefore untimed in every layout stage, and the hold repair never pads them. On the r30
pair database with the flow's own views, ``report_checks -to
s1_scan_out_clk[6]$_DFF_PP0_/D`` finds no path, while the register beside it,
``s1_halo_e_out_data[0]``, taking the same flop's ``halo_e_out_data[0]``, got two hold
cells (``hold1143``, ``hold2141``, 0.27 ns at the fast corner). Sign-off times the 16
paths on the shift views, so the margin is whatever the pair's tree leaves, and in r30
that is 18 ps.

With the stripe's shift views read in place of the functional ones, the layout's own
timing of the same database (placement estimates, the layout's constraints) finds these
paths and reads four of them far under the 0.1 ns that the pair's hold repair keeps:

::

   trace: -0.0293 s0_scan_out_clk[6]$_DFF_PP0_/D from u_stripe0/scan_out[6]
   trace: -0.0068 s0_scan_out_clk[5]$_DFF_PP0_/D from u_stripe0/scan_out[5]
   trace: -0.0018 s1_scan_out_clk[6]$_DFF_PP0_/D from u_stripe1/scan_out[6]
   trace: 0.0207 s1_scan_out_clk[5]$_DFF_PP0_/D from u_stripe1/scan_out[5]

A third corner with the shift view beside the two functional ones, tried in another such
session, found no path to these registers, so the shift views must stand alone. Proposed
fix: after the functional repairs in ``flow/sfe_pair/clock.tcl``, and again in the pair's
change stage, load the stage with the stripe's shift views for the slow and fast corners
and run ``repair_timing -hold`` once more with the same margin. The layout's constraints
need no change, since a hold check does not depend on the period. Until then the 16
registers' hold is checked by sign-off alone.

The chip's scan wiring
~~~~~~~~~~~~~~~~~~~~~~

The interface specifies the shift mode but gives no scan timing. The integration guide
gives ``scan_out[6:0]`` the south edge's budgets, 2.9 ns and a 0.0 ns minimum counted
from the block's mean register arrival, and asks for the chip's registers that take the
south streams to be clocked at about that arrival. Against such a register the block's
own shift-mode sign-off reads +0.261 ns at ``scan_out[6]`` (r30, +0.241 ns in r26, 0.05
ns uncertainty, no hold time, 20 fF), so the margin holds for the wiring that the guide
describes. The pair does not clock its scan output registers at that arrival. In r30 the
stripe's mean register arrival is about 0.92 ns (clock pin at 0.213 ns, the block's
reference register 0.710 ns after its pin), and the pair's ``s1_scan_out_clk[6]`` sees
the clock at 1.01 ns early and 1.115 ns late, while in r26 it was about 0.03 ns ahead of
the stripe's mean. The guide gives no bound on how late such a register may be. From
r30's figures a register whose clock arrives more than about 0.2 ns after the instance's
mean register arrival at the fast corner fails hold at ``scan_out[6]``. The guide's Scan
section should state that bound.

Defect: the block's views use the router's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/sfe/views.tcl`` writes every view, slow and fast, from ``build/sfe/final.spef``,
the router's extraction. Its vias read 2 ohm and its capacitance is the nominal one,
while sign-off extracts the block with the technology LEF's 20 ohm and scales the
capacitance by 1.12 and 0.88 at the slow and fast corners (run record "Pair setup,
hand-off parasitics and frame power", r19). The clock net ``clknet_leaf_2_clk`` reads 231
ohm in the router's file and 978 ohm in sign-off's. The view check compares each view
with the block timed on the same router file, so it cannot see the difference. On r30,
flat at the fast corner, the stripe's clock reaches ``u_halo.halo_e_out_data[0]`` 0.629
ns after the stripe's first clock buffer with the router's extraction and 0.686 ns with
sign-off's. Flat timing of the pair with sign-off's extraction of both levels, against
sign-off's timing on the views:

==================================================  ===========  ===========
r30, sign-off's extraction                          Flat         Views
==================================================  ===========  ===========
Hold into ``u_stripe1/scan_in[7]``, shift, fast     +0.183       +0.224
Hold at ``s1_scan_out_clk[6]``, shift, fast         +0.054       +0.018
Halo hop setup, west to east, func, slow            +3.938       +3.995
==================================================  ===========  ===========

The views are optimistic by about 40 ps for hold into the stripes and 57 ps for setup
across the halo hop, and pessimistic for hold out of them. No check fails, since the
smallest margin concerned is +0.18 ns. Proposed fix: write each view from sign-off's own
extraction at its corner, which the hand-off step already makes
(``scripts/handoff_parasitics.tcl``), and have ``make check-views`` compare against it.

Block hold and its hold cells
-----------------------------

The block's worst hold at r30, functional and shift mode alike, is a scan hop into a
self-test register beside raw2's macro. The capture register sits behind the self-test's
clock gate, whose subtree is the block's latest:

::

   0.7294 ^ u_window.newer[32]$_DFF_P_/CLK                  behind u_window.u_gate.u_cell_above
   0.9024 v u_line_buffer.u_raw2.bist_write$_DFF_PP0_/SCD
   0.9202 ^ u_line_buffer.u_raw2.bist_write$_DFF_PP0_/CLK   behind u_mbist.u_bist_gate.u_cell_above
   0.8387   data required time (uncertainty 0.05, reconvergence -0.033, hold time -0.0985)
   0.0637   slack (MET)

The final layout's own timing, with the router's extraction, reads this path at +0.103
ns, just above the change stage's 0.10 ns margin, so it got no cell. Sign-off's
extraction delays the longer gated branch more, and the skew grows from 0.161 to 0.191
ns. The next four endpoints at sign-off are also scan data pins of raw1, raw2 and raw3's
BIST registers (+0.072 to +0.098 ns). In r26 the worst was +0.101 ns, a scan hop into
``u_log_filter.digits[121]``.

``make hold-cells`` finds every cell that the two hold repairs insert: ``repair_timing
-hold`` names its cells ``hold<n>`` and ``insert_hold_delays`` (``flow/lib/hold.tcl``)
names them ``hold_delay<n>``. It times the database at the fast corner with the layout's
constraints and the router's extraction, follows the hold paths through each cell's
output, and classes the cell by the endpoint of least slack among those that it serves.
A path into a flop's scan data or scan enable pin, or from ``scan_en``, is a scan path.
The self-test's registers are ``u_mbist`` and the SRAM wrappers' ``bist_*`` pin
registers. On r30:

::

   hold-cells: reading /var/cache/murun-sfe/release15/build/sfe/final.odb
   hold-cells: 984 hold cells
   hold-cells: 200 of 984 cells traced
   ...
   hold-cells: functional: SRAM BIST pins: 205 cells, capture clock after launch by -0.028 ns on average
   hold-cells: functional: SRAM pins: 208 cells, capture clock after launch by 0.019 ns on average
   hold-cells: functional: other: 30 cells, capture clock after launch by 0.141 ns on average
   hold-cells: functional: ports: 130 cells
   hold-cells: scan: other registers: 357 cells, capture clock after launch by 0.127 ns on average
   hold-cells: scan: self-test registers: 54 cells, capture clock after launch by 0.156 ns on average
   hold-cells: 984 cells, 20 of them serve endpoints of more than one class, table .../r30/hold_cells.tsv

The stage in which each cell first appears comes from the stage DEFs of each build. In
r26 the four stages added 13, 219, 155 and 79 cells. The r30 record carried r29's count
of 54 hold cells at the BIST pins, made on r29's first layout. On r30, 54 cells pad scan
hops into the BIST registers and 205 pad the macros' BIST pins.

.. list-table:: Hold cells by class, r26 (a8a48ba) and r30 (7a26227)
   :header-rows: 1
   :widths: 30 12 12 20 26

   * - Class
     - r26 cells (endpoints)
     - r30 cells (endpoints)
     - r30 cells by stage: place, tree, global route, change
     - Cause
   * - Scan into the self-test's registers
     - 0
     - 54 (50)
     - 0, 2, 23, 29
     - gated clock of the BIST registers the block's latest, chain neighbours on earlier subtrees
   * - Other scan
     - 122 (117)
     - 357 (343)
     - 0, 14, 229, 114
     - chain hops between gated subtrees, whose arrivals now spread wider
   * - Functional, SRAM BIST pins
     - 0
     - 205 (143)
     - 11, 172, 21, 1
     - the macros' hold time on the BIST port, from registers beside the pins
   * - Functional, SRAM pins
     - 233 (193)
     - 208 (174)
     - 25, 126, 36, 21
     - the macros' hold time, as before
   * - Functional, output ports
     - 71 (59)
     - 130 (104)
     - 0, 17, 3, 110
     - port registers clocked earlier than the budget's reference register
   * - Functional, other
     - 40 (33)
     - 30 (30)
     - 0, 14, 1, 15
     - input ports into their port registers, and in r30 the configuration's front registers into the extractor's weights, behind a gate 0.14 ns later
   * - All
     - 466
     - 984
     - 36, 345, 313, 290
     - 

The figures behind each cause:

* Self-test scan. The BIST registers take their clock behind ``u_mbist.u_bist_gate``,
  whose copy above the response row is the block's latest subtree at the slow corner
  (mean 1.987 ns, against 1.710 ns for the free tree below the row,
  ``scripts/clock_subtrees.tcl`` on the final database with the router's extraction). The
  chains are stitched by location, so a BIST register's scan neighbour sits on another
  subtree, on average 0.156 ns earlier at the fast corner.
* Other scan. The chains run by location across the free tree and 18 gated subtrees (16
  in r26). The subtrees' mean arrivals at the slow corner spread over 0.279 ns (1.708 to
  1.987 ns) against 0.090 ns in r26 (1.889 to 1.979 ns), and the tree's skew rose from
  0.318 to 0.503 ns. At the fast corner 281 of the 9,441 scan hops see the capture clock
  more than 0.14 ns after the launch, against 41 of 9,006 in r26: 104 hops into the log
  filter (from the halo, window, line buffer and pixel input), 35 from the peak finder
  into the response buffer and 45 into ``u_mbist``. Less the delay of their cells, 185
  hops read under 0.10 ns at the final layout, against 59 in r26.
* SRAM pins, functional and BIST. The kit's Liberty asks for 0.341 ns of hold at
  ``A_ADDR`` and ``A_BIST_ADDR`` at low slew at the fast corner, and the pin registers
  stand beside the pins, so about 0.15 ns of clock-to-output is all the path has. The
  BIST clock pins share their port's clock leaf, which arrives on average 0.028 ns before
  the BIST registers' gated clock, and that eases the need a little. Each macro's BIST
  port doubled the pins that need it.
* Output ports. Each output's minimum budget counts from the register whose arrival lies
  nearest the block's mean, and the port registers are clocked earlier than that: at
  ``halo_w_out_data[5]`` 0.094 ns earlier in r26 and 0.125 ns in r30 (fast, router's
  extraction). 110 of the 130 cells came in the change stage.

Fixes for a later release
-------------------------

* Pair: time the stripes' scan outputs in the pair's repairs, as proposed above. The
  cause of the fall, the pair's register clocked 71 ps later and the stripe's arc 63 ps
  faster, then no longer reaches the margin.
* Views: write them from sign-off's extraction at each corner, as proposed above.
* Block: stitch each chain within a clock gate's subtree before moving to the next, so
  that only one hop per subtree and chain crosses between subtrees. This serves both scan
  classes, 411 cells in r30, and the margin at ``u_raw2.bist_write``. Balancing the
  self-test gate's subtree against the free tree would serve them too but moves every
  BIST register's clock.
* The SRAM pins' cells follow from the macros' hold time and stay.

Fixes tried
-----------

Both proposed fixes were made and rebuilt in a build folder of their own from a copy of
the release 1.5 block build: first the pair alone with the release's views (fix 1), then
the views and the pair again (fixes 1 and 2). Fix 1 is in the flow from this release on.
Fix 2 is not, for the reasons at the end of this section.

The pair's clock tree stage and change stage now end with a session of their own
(``flow/sfe_pair/shift_hold.tcl``) that loads the stage with the stripe's shift views
alone, in shift mode, cuts the hold check of every endpoint but the 16 scan output
registers and runs ``repair_timing -hold`` with 0.1 ns in hand. The session stops if it
finds other than 16 such registers, a register without a path, or a timed endpoint
outside them. The layout's own figures, worst over the 16 registers, slow and fast:

.. list-table:: Shift hold at the 16 scan output registers, the layout's own timing (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - r30 databases
     - Fix 1
     - Fixes 1 and 2
   * - Clock tree, before the shift repair
     - +0.182, -0.031
     - +0.182, -0.031
     - +0.094, -0.048
   * - Clock tree, after it
     - 
     - +0.436, +0.107 (6 cells)
     - +0.321, +0.103 (8 cells)
   * - Change stage, sign-off's wire values
     - +0.193, +0.070
     - +0.408, +0.159 (no cell)
     - +0.281, +0.123 (no cell)

In the trial of fix 2, the views were written from the hand-off parasitics of their corner (maximum RC at
slow, nominal at typical, minimum RC at fast), which ``make check-spef`` holds equal to
sign-off's extraction (0.00% at every corner against release 1.5's sign-off folder).
The trial's ``make check-views`` and ``make check-flat-pair`` read the block with the same files.

.. list-table:: Sign-off and own checks (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r30
     - Fix 1
     - Fixes 1 and 2
   * - Pair, shift hold at the 16 registers, fast and slow
     - +0.018, +0.174
     - +0.138, +0.423
     - +0.124, +0.310
   * - Pair, functional setup at slow, hold at fast
     - +0.793, +0.109
     - +0.812, +0.112
     - +0.467, +0.132
   * - Pair, layout's own final setup and hold
     - +0.767, +0.112
     - +0.766, +0.113
     - +0.326, +0.131
   * - Pair, hold cells
     - 1,293
     - 1,244
     - 1,221
   * - View check, worst arc against the block
     - -11 ps
     - -11 ps
     - +5 ps

The sign-off figures come from ``signoff run --only
slack,electrical,clocks,placement,routing`` into ``build/so_pair`` (fix 1) and
``build/so_pair_fix2``, the r30 column from the release's own report. On the rebuilt pair
of both fixes, with sign-off's extraction of both levels, the worst halo hop at slow
reads +3.968 ns flat, +3.992 ns on the release's views and +3.967 ns on the new ones
(``build/flat_so``). With the new views the stripes' clock arrives later at slow, the
pair's mean register arrival rises from 2.356 to 2.524 ns, and the pair's worst setup
moves to its west halo input registers (``stripe0_halo_w_in_data[33]``), whose budget
counts from that mean.

``make check-flat-pair`` with the router's extraction of the block failed on the new
views at the fast corner, -0.016 ns at the pair's port register
``stripe1_pix_tdata[15]``, because flat timing counts the port budgets from a register
inside a stripe. With sign-off's extraction of the block it passes at +0.016 ns, and with
sign-off's extraction of the pair as well it reads -0.003 ns, which the check does not
run. On the views the same register reads +0.125 ns.

A whole ``signoff run signoff/sfe_pair.toml`` on the rebuilt pair of both fixes, with
the block's sign-off report of the same layout, passed 29 checks and failed ``record``
alone, since setup (+0.467 against +0.793 ns) and wire length (121,670 against 124,780
um) moved more than its 2% from the row of ``runs/signoff.csv``, which was left as it
is (``build/so_pair_all``).

Fix 2 is held for a later release. It moves the pair's setup by -0.33 ns through a new
balance of the pair's tree, and it leaves the flat check's hold at the port register
``stripe1_pix_tdata[15]`` at +0.016 ns, or -0.003 ns with sign-off's extraction of the
pair, against +0.125 ns on the views. The port budget's reference in the flat session
has to be traced before the pair is built on such views. Until then the views are
written from the router's extraction, as in release 1.5, and sign-off on the views reads
hold into the stripes about 40 ps better, and the halo hop's setup at slow about 57 ps
better, than flat timing of both levels with sign-off's extraction does.

Not checked
-----------

* Cells that other steps inserted and that end as delay cells (``sg13g2_dlygate*``) are
  not counted or classed: 189 in r26 and 214 in r30, namely the 144 input port buffers
  in both, slew buffers (27 and 39), output port buffers (18 and 25) and 6 of r30's
  pattern buffers.
* The classes come from the layout's own timing, with the router's extraction and the
  layout's constraints (``scan_en`` free), not from sign-off's. A cell is classed by the
  worst of its endpoints. 20 cells in r30 (15 in r26) also serve endpoints of another
  class, and were not split.
* Flat timing in shift mode counts the port budgets from a register inside the stripes,
  since the flat design's mean arrival includes theirs, so its removal check at
  ``s0_scan_out_clk[6]/RESET_B`` (-0.010 ns with sign-off's extraction) is no figure of
  the pair. Shift mode holds ``rst_n`` high in any case. The flat shift check is not part
  of ``make check-flat-pair``, which runs the functional mode.
* Why the pair's tree put ``clkbuf_leaf_99_clk`` on a later branch, and why the block's
  subtrees below the response row came out about 0.18 ns earlier than in r26, was not
  traced.
* Why 110 of the output ports' 130 cells came in the change stage, against 5 in r26, was
  not traced.
* The change stage's shift repair was tried on the r30 change stage database alone,
  where it took 27 hold cells for three endpoints and left +0.322 ns. In both rebuilt
  layouts it found nothing to repair.
* The flat pair in shift mode, and the pair at the 7.27 ns grade, were not timed on the
  rebuilt layouts.
