Release 1.3
===========

Release 1.3 is the 156.25 MHz grade of the block: the compute clock at 6.4 ns, on the
outline, pins, SRAMs and function of release 1.2. The same layout is the 137.5 MHz
part. One ``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a fresh clone of
commit 57f81b6 with an empty build folder in 48 min 42 s, and wrote
``runs/signoff.csv``. The
``--release`` runs, the 7.27 ns timing (``make slack-grade``) and the frame power
(``make frame-power``) then ran on that build.

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN sfe_pair (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, faults, record
   signoff: 13 passed, 0 failed

``signoff run --release`` on the same build:

::

   SIGNOFF PASS sfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL sfe_pair (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, faults

The pair is open on one run of its locked testbench, which fails at 6.4 ns for a
reason in the testbench (below). Release 1.3 is therefore not signed off as a whole.

Targets
-------

========================================  ==================  ================  ================  ================
Figure                                    Target              r22, 7.27 ns      r24, 6.4 ns       r24 at 7.27 ns
========================================  ==================  ================  ================  ================
Setup, slow, maximum RC                   +0.20 ns at 6.4     +0.841 ns         +0.351 ns         +1.221 ns
                                          +0.50 ns at 7.27
Hold, fast, minimum RC                    +0.05 ns            +0.101 ns         +0.094 ns         +0.094 ns
Shift setup, slow                         0                   +5.381 ns         +4.406 ns
Power, workload run, typical              76.5 mW             62.3 mW           72.5 mW
Cells inserted by the layout              10,000              8,883             9,367
Logic cells (planned about 32,000)        64,000              38,551            39,627
Insertion delay, slow (clock check)       2.7 ns              1.521-2.036 ns    1.658-2.072 ns
Skew, clock check with SRAM pins          0.6 ns              0.515 ns          0.413 ns
Skew, sign-off                            0.6 ns              0.334 ns          0.310 ns
Tree slew, slow                           0.12 ns             0.1089 ns         0.1084 ns
Tree slew, typical                        0.12 ns             0.0691 ns         0.0695 ns
Tree slew, fast                           0.12 ns             0.0448 ns         0.0463 ns
Port skew, functional                     2% of period        0.105 ns          0.117 ns
Port registers from pins, final layout    30 um               26.4 um           26.7 um
IR drop, block                            2.0%                0.056%            0.058%
IR drop, pair                             1.0%                0.250%            0.295%
Pair setup on the views                   0                   +1.155 ns         +0.676 ns
Pair hold on the views                    0                   +0.073 ns         +0.086 ns
Pixels a cycle / cycles a spot            2.0 / 5.0           2.0 / 4.9996      2.0 / 4.9996
========================================  ==================  ================  ================  ================

The 7.27 ns column is sign-off's slack check of the same build with ``CLOCK_PERIOD=7.27``
(``signoff run signoff/sfe.toml --only slack -j 4`` into ``build/signoff/sfe_7p27``, the
command of ``make slack-grade``): ``PASS slack 42 of 42 items passed``. The constraints'
crossing bounds follow the period variable to 7.27 ns there; that run records no bound. The r22 skew and port register figures come from the clock check and the floorplan
check run on the release 1.2 final layout in run record "Paths and clock tree at
6.4 ns". The shift setup fell by 0.98 ns. Its worst path is still at 40 ns and was not
traced.

Paths
-----

The RTL changes took the groups that the release 1.2 layout read worst at 6.4 ns (run
record "Paths and clock tree at 6.4 ns") above the SRAM reads, which now set the grade:

==============================================  ==================  ============
Register group, sign-off at 6.4 ns              r22 less 0.87 ns    r24
==============================================  ==================  ============
``u_result_out.res_tdata`` (``res_tready``)     -0.03 ns            +0.767 ns
``u_record_fifo.occupancy`` (``res_tready``)    +0.10 ns            +0.968 ns
``u_extractor.sum``                             +0.08 ns            +1.016 ns
``u_extractor.s2_row_a``                        +0.10 ns            +0.715 ns
``u_extractor.s1_product_b``                    +0.11 ns            +0.794 ns
``u_log_filter.high_sums``                      about +0.11 ns      +0.806 ns
``u_log_filter.rounded``                        about +0.11 ns      +0.747 ns
``u_record_fifo.read_register`` (SRAM read)     +0.32 ns            +0.351 ns
``u_line_buffer.slot_raw`` (SRAM read)          +0.28 ns            +0.372 ns
``u_response_buffer.rows_read`` (SRAM read)     not listed          +0.492 ns
==============================================  ==================  ============

The r22 column is release 1.2's sign-off slack less 0.87 ns, as the grade's review
read it. The changes, each in the plan's Pipeline section:

* Result stream (1.3 S-1): ``res_tready`` still loads the output register and selects
  the skid register. The next beat is prepared from registers, the data register's
  load is split by byte on four registered copies of ``res_tvalid``, and the skid
  register fills whenever it is empty. The record FIFO prepares each count for every
  outcome of the write, the pop and the leaving beat, and retires a list on register
  bits. No cycle is added at the ports.
* Extractor: the accumulation is split into the sum of a step's two weighted rows and
  the running sum, so no stage adds three words. A spot's intensity reaches the result
  buffer one cycle later (nine cycles after its first step), still three cycles a spot.
  The patch buffer is read through registered one-hot copies of its read pointer.
* Filter: nine stages instead of five, with both phases' row sums formed ahead of the
  phase select and two-input adds only. Responses leave one cycle later, and the find
  frame's done mark comes 22 cycles after its last slot, inside the 32-cycle drain.

Synthesis grew from 39,022 to 39,627 logic cells (8,940 registers), against the planned
size of about 38,000 and the ceiling of 64,000. Sign-off's equivalence check passed, with
191 of 28,691 compare points resting on 20,000 random cycles instead of a proof (the
extractor's products).

Clock tree
----------

The crossing of the response row now starts at a foot buffer below the row (run record
"Paths and clock tree at 6.4 ns"). ``make clock-subtrees`` on the final layout, clock
check's slow extraction:

=====================================  ===================  ===================
Subtree, mean insertion delay          r22                  r24
=====================================  ===================  ===================
Free tree below the row                1.785 ns             1.878 ns
Free tree above the row                1.944 ns             1.936 ns
Filter gate, below / copy above        1.853 / 1.991 ns     1.912 / 1.886 ns
Window gate copy above                 1.960 ns             2.045 ns
Earliest SRAM pin                      1.521 ns (u_resp1)   1.659 ns (u_resp1)
All sinks                              1.521-2.036 ns       1.659-2.072 ns
=====================================  ===================  ===================

The two sides of the row now agree within 0.06 ns on the free tree, and the earliest
SRAM pin moved from 0.14 ns to 0.12 ns ahead of the earliest register. The latest
subtree is the window gate's copy above the row, 0.1 ns after the others, which was not
traced. The change stage found no tree pin over the limit (clock tree slew 0.1178 to
0.1085 ns, 0 over).

Change stage
------------

::

   r22: eco: sfe setup +0.099 to +0.580 ns, hold -0.015 to +0.100 ns, slew violators 1720 to 0, capacitance violators 0 to 0, fanout violators 0 to 0, clock tree slew 0.1387 to 0.1089 ns (10 to 0 over), 494 inserted, 181 resized, 279 moved, 0 removed cells, 1715 nets rerouted, 0 router markers, 0 antenna violations
   r24: eco: sfe setup -0.289 to +0.277 ns, hold +0.052 to +0.100 ns, slew violators 1560 to 10, capacitance violators 21 to 0, fanout violators 0 to 0, clock tree slew 0.1178 to 0.1085 ns (0 to 0 over), 389 inserted, 215 resized, 353 moved, 0 removed cells, 1836 nets rerouted, 0 router markers, 0 antenna violations

The stage inserts fewer cells and fixes no tree pin, but it still does more than last
fixes. The routed database reads -0.289 ns of setup at sign-off's wire values before
it, and slew and load are left to it by design (design plan, Repairs), so it reroutes
about as many nets as in release 1.2. It ends with ten pins over the flow's own data
slew limit of 0.9 ns, because a further round added as many violators as it fixed. The
Liberty's limit is 2.5 ns, and sign-off's electrical check passes. The margins of every
stage were measured again at 6.4 ns (design plan, Margins).

Power
-----

Sign-off's ``power_mw`` on the workload run, typical corner, functional mode at 6.4 ns:
72.5 mW against the goal of 76.5 mW. The clock alone would take release 1.2's 62.3 mW to
about 70.8 mW, so the new registers and repairs cost about 1.7 mW. By class, from
``make power-breakdown``:

======================  ==========  ==========
Class                   r22 (mW)    r24 (mW)
======================  ==========  ==========
Registers               29.11       34.51
SRAMs                   16.37       18.56
Clock trees             10.16       12.40
Logic                   3.31        3.77
Slew and load repair    2.05        1.92
Fanout repair           0.98        0.96
Setup repair            0.00        0.00
Hold repair             0.10        0.20
Ports, scan, gates      0.25        0.20
Whole block             62.33       72.53
======================  ==========  ==========

By unit, the largest register and SRAM shares at 6.4 ns (release 1.2's were not
recorded by unit):

============================  ==========  ============================  ==========
Registers                     mW          SRAMs                         mW
============================  ==========  ============================  ==========
``u_log_filter``              6.52        ``u_line_buffer``             13.72
``u_line_buffer``             3.95        ``u_response_buffer``         4.04
``u_window``                  3.17        ``u_record_fifo``             0.80
``u_halo``                    3.16
``u_peak_finder``             3.02
``u_extractor``               2.78
``u_record_fifo``             2.59
============================  ==========  ============================  ==========

Frame power (``make frame-power`` on the final netlist, typical corner, hand-off
typical parasitics):

==============================  ==========  ==========
Window                          r22         r24
==============================  ==========  ==========
Find frame, middle half         87.9 mW     103.7 mW
Extract frame, middle half      55.3 mW     64.3 mW
Whole run                       62.2 mW     72.4 mW
==============================  ==========  ==========

The r22 windows are at 7.27 ns, so each window's ratio (1.18, 1.16, 1.16) is mostly the
clock's 1.136.

Cells
-----

Cells by class, from ``make count-inserted``:

======================  ======  ======
Class                   r22     r24
======================  ======  ======
Hold                    621     664
Setup rebuffering       0       0
Fanout                  1,318   1,318
Slew and load           2,912   2,857
Ties                    2,193   2,254
Clock trees             1,533   1,967
Port buffers            296     296
Other                   10      11
Inserted                8,883   9,367
Removed from synthesis  10      10
======================  ======  ======

The clock trees grew by 434 cells for 480 more registers and the foot buffer. The
limit of 10,000 holds with 633 to spare.

Pair
----

The pair's setup on the block's views is +0.676 ns and its hold +0.086 ns. One run of
the locked pair testbench, ``+test=find``, fails at 6.4 ns with 27 errors, and with it
the pair's coverage, mutants and gate-level runs, which need every run to pass. The
testbench plans frame 5 four cycles ahead of its first beat and sends the emulated west
halo of a row only in the cycle that it falls due. Its random draws before the plan
depend on the period, and at 6.4 ns row 0's halo falls due three cycles before driving
starts, so no west halo is sent in that frame, while the testbench's model expects it
sent because the frame is marked emulated. Stripe 0 then does what the interface
specification asks for a missing halo from a neighbour marked present: it counts ten
misses, uses zero pixels, and finds an extra peak at x 0, y 7. The same RTL passes the
run at 6.3, 6.5 and 7.27 ns, and at 6.4 ns with the frame planned 14 cycles ahead in a
copy of the testbench outside the repository. The testbench is locked, so the run and
the items that need it stay in ``signoff/pending``.

With the run left out, in a configuration outside the repository, the pair's coverage
is 98.7% of lines and 97.7% of branches, and its mutants 90% of all and 95% of control
(survivors 15, 16, 21 and 100, all in test-mode or never-reset logic). These figures
are no sign-off.

Not run or open
---------------

* Release 1.3 is not signed off as a whole: the pair stays open on the locked
  testbench's run above.
* The SRAM reads are the grade's ceiling (+0.351 ns): no macro clock advance is taken.
* The change stage still works on 1,836 nets and leaves ten pins over the flow's slew
  limit.
* The window gate's copy above the row is the latest subtree, not traced.
* The shift setup fell from +5.381 to +4.406 ns, not traced.
* Mutant survivors of the block, own bench (90% of all, 75% of control; 96.7% and 90%
  with the extra testbenches): 25 (``window_open`` never reset, not visible at the
  ports), 105 (``find_active`` stuck at 1, redundant with the gating since release 1.2)
  and 90 (bit 8 of ``stored + 1`` stuck at 0 in the record FIFO). The last needs the
  count at 255 with a write, which the FIFO's words in its read buffer should prevent;
  no test reaches it, and no proof was made.
* Still not covered, as in release 1.2: no typical shift view, scan capture not timed,
  no SRAM test access.
