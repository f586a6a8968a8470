Pair setup, hand-off parasitics and frame power
================================================

Every run below used the release 1.1 build of commit e05c851 (runs record "Release
1.1", r15) and its sign-off folders, with the scripts of this record's commits and at
most three threads. The block's layout and views are those of release 1.1. The pair
was laid out again from its clock tree stage on, with the change described under Pair
setup.

Pair setup
----------

The pair's setup slack on the block's views fell from +1.167 ns in release 1.0 (r10) to
+0.696 ns in release 1.1. The worst path of release 1.1 lies wholly in the pair. It
starts at the pair's input ``s1_spot_tvalid``, whose 2.9 ns budget counts from the
register clock pin nearest the mean arrival, and ends at the skid register of stripe 1's
spot slice. No arc of the block's views is on it. From sign-off's report at the slow
corner::

   2.9000    5.0908 ^ input external delay
   0.6206    5.7208 ^ input526/X (sg13g2_dlygate4sd3_1)
   ...                 nand3, six buffers of the valid's fanout tree, a22oi, inv
   0.6219    8.1850 v hold825/X (sg13g2_dlygate4sd3_1)
             9.2772 ^ u_s1_spot_slice.skid_data[5]$_DFFE_PP_/CLK
   0.6964   slack (MET)

The two delay cells take 1.24 ns of the 3.09 ns from the pin to the register. Both come
from the pair's clock tree stage: ``input526`` was the port's ``sg13g2_buf_2`` after
placement and was resized, and ``hold825`` was inserted. That stage found 454 hold
misses against the built trees (worst -0.280 ns) and mended them with 148 resized cells
and 352 hold buffers, which took its own setup estimate from +1.962 to +1.055 ns. The
input ports have a minimum budget of 0 ns, and the leaf of the spot slice's skid
registers is 0.184 ns earlier than the reference pin at the slow corner and 0.143 ns later
at the fast corner (2.007 against 2.191 ns, 0.969 against 0.826 ns). Hold at the fast
corner therefore needs about 0.2 ns on this path, and the repair chose the largest
delay cell, which gives 0.23 ns at the fast corner and 0.62 ns at the slow one.

The block's views take part only through the clock tree. The pair's tree is balanced
against the insertion delay that the views give each stripe's clock pin (1.65 to 2.14 ns
at the slow corner over the table's input slews), so every pair register sits behind a chain of about twelve small
buffers, whose delay moves between corners unlike the block's own tree. The release 1.0
build no longer exists and r10 does not name its worst endpoint, so how far the new
views moved this skew cannot be measured. Nothing in the block needs to change.

The clock tree stage's hold repair now keeps 1.5 ns of setup in hand
(``repair_timing -hold -hold_margin 0.1 -setup_margin 1.5`` in
``flow/sfe_pair/clock.tcl``), so that it pads the paths that have room rather than the
shared port buffer. It resized 147 cells and inserted 362 hold buffers, ``input526``
stayed ``sg13g2_buf_2``, and the stage ended at +1.508 ns of setup and +0.100 ns of hold.
The pair was laid out again from that stage (about 10 seconds) and signed off in a
folder of its own:

================================================  ==================  ==================
Figure                                            Release 1.1 (r15)   This run
================================================  ==================  ==================
Pair setup on the block's views, slow             +0.696 ns           +1.082 ns
Worst setup endpoint                              ``u_s1_spot_slice.  ``u_s0_spot_slice.
                                                  skid_data[5]``      skid_data[1]``
Pair hold on the block's views, fast              +0.114 ns           +0.113 ns
Flow's final setup and hold estimate              +0.510, +0.113 ns   +0.922, +0.113 ns
Halo hop setup at slow, views                     +4.886 ns           +4.877 ns
Halo hop hold at fast, views                      +0.476 ns           +0.479 ns
``make check-flat-pair``, ``make check-tm2``      PASS                PASS
================================================  ==================  ==================

The whole sign-off of the pair (``signoff run signoff/sfe_pair.toml -j 2`` with its own
``--out``) took 26 minutes 28 seconds. Every group passed but ``record``, which compares
the figures with ``runs/signoff.csv`` and so fails on the better setup, as it must::

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 1.0821, recorded as 0.6964 (within 0.145)
   SIGNOFF FAIL sfe_pair (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Its other figures moved little: clock skew 0.128 ns (0.127), port skew 0.067 ns
(0.065), cell area 56,239 um2 (56,261), power 186.0 mW (186.0). Laid out again with the
committed script, whose only other change is the comment above the repair, the pair's
final DEF was the same file.

Hand-off parasitics
-------------------

The hand-off SPEF files read higher than sign-off's own extraction of the same layout
by the same share at every corner, as ``make check-spef`` printed on the release 1.1
build::

   spef: fast: difference of all nets: median +7.67%, absolute median 7.67%, 99th percentile 42.95%
   spef: fast: sum over all nets 450.344 pF against 434.382 pF (+3.67%)

Both sides use the same rules file (the flow's ``rcx_patterns.rules`` is a link to the
kit's ``IHP_rcx_patterns.rules``) and the same capacitance units of 1.12, 1 and 0.88, so
the difference comes from the extractors. Net by net at the typical corner:

* Wire capacitance agrees. Fitted over all nets against the routed DEF, Metal2 gives
  0.1529 fF/um in the router's file and 0.1528 fF/um in sign-off's, Metal3 0.1600 and
  0.1601.
* The excess grows with the pins, about 0.08 to 0.09 fF each (median +0.147 fF on 23,394
  nets of two pins, +0.312 fF on 6,415 nets of four). The fit gives about 0.05 fF for each
  Via1 and 0.12 fF for each Metal2 patch of the router. A net of 0.96 um of Metal2
  between two Via1 (``_17103_``) reads 0.185 fF against 0.105 fF. The router's
  extraction counts the metal of the vias and patches, and sign-off's extraction drops
  the router's patches and gives vias resistance only.
* The router files half of each net's capacitance as coupling (254.7 of 511.8 pF), sign-off
  27% (135.5 of 493.6 pF). Pin capacitance is counted by neither (``PIN_CAP NONE``).
* Via resistance differs tenfold. The router's vias read 2 ohm, the value that the flow's
  wire settings (``setRC.tcl``) leave in the database, and sign-off's the technology
  LEF's 20 ohm (22 ohm for contacts). ``make check-spef`` compares no resistance.

None of the router's extraction settings removes the excess:

================================================  ==========  =======
Router's extraction                               Median      Sum
================================================  ==========  =======
As in the flow                                    +7.67%      +3.67%
``-coupling_threshold 0.1``                       +7.67%      +3.67%
``-context_depth 1``                              +5.90%      +1.93%
``-cc_model 1``                                   +0.82%      -6.31%
Engine of commit e6c046fa                         +3.55%      +1.14%
Engine of commit e6c046fa, ``-cc_model 2``        +1.93%      -1.31%
================================================  ==========  =======

A scale on the capacitance would not remove it either, since the excess is a few tenths
of a fF a net and not a share: a median of 0 would leave the large nets 6% low. The
hand-off step now extracts the final DEF with OpenROAD's extraction, the kit's rules and
the LEF's cut resistances, as sign-off does (``scripts/handoff_parasitics.tcl``). The
netlists are still written by the router. The new nominal file is the same as sign-off's
typical file, byte for byte after the header.

=====================================  ===========================  ===========================
Figure, ``make check-spef``            Release 1.1 (router)         This run (OpenROAD)
=====================================  ===========================  ===========================
Median difference, slow, typ, fast     +7.67%, +7.67%, +7.67%       +0.00%, +0.00%, +0.00%
99th percentile, nets over the floor   17.90%, 17.84%, 17.71%       0.00%
Sum over all nets                      +3.67%                       +0.00%
Worst net against its bound            0.86                         0.00
Via1 resistance                        2 ohm                        20 ohm
Bounds: a net, 99th pct., sum          50% or 2.5 fF, 25%, 5%       1% or 0.01 fF, 0.5%, 0.5%
=====================================  ===========================  ===========================

Since both sides now come from one extractor, the bounds were tightened to what
rounding in the files could need. The check still fails on a bad input. Given a folder
whose slow file had net ``_23917_`` raised by 2%, whose typical file lacked that net and
which had no fast file::

   spef: slow: FAIL  _23917_: 1.573 fF against 1.543 fF, bound 0.015 fF
   spef: typ: FAIL  net _23917_ is missing in the checked file
   spef: fast: FAIL  cannot read the inputs: no file /tmp/study/bad/handoff/sfe_fast_min.spef
   spef: FAIL, 3 problems, report /tmp/study/bad/compare.tsv

A slow file with every 40th net raised by 2% failed on 1,312 nets and on the 99th
percentile (2.00% against 0.5%), and the nominal file checked against the slow one failed
on the sum (-10.71%). ``make handoff`` rebuilt the netlists, the three SPEF files, both
SDC files and the manifest in 1 minute 8 seconds, and ``handoff-check`` passed with 14
views.

Frame power
-----------

``make frame-power`` runs the testbench's ``+test=workload +seed=1`` on the final
netlist in the simulator, from an unknown start, with the kit's cell and SRAM models and
no cell timing. The whole run prints when each frame is accepted and done, and
``scripts/frame_windows.py`` centres a window on half of the find frame and half of the
extract frame. Each window is then simulated again up to its end, with activity counted
from its start. ``scripts/frame_power.tcl`` times the netlist in OpenSTA with the kit's
typical Liberty, the typical hand-off SPEF and the functional constraints, gives every
pin the activity of its net, and reports the power of each window and of the whole run.
The simulator writes nets but no cell pins, and the timer's ``read_saif`` annotated only
the 299 ports, so the script sets the pins itself and fails unless 95% of them are
annotated.

``make frame-power`` took 5 minutes 49 seconds with one thread (the three simulations 129,
39 and 73 seconds)::

   frame-windows: find frame 3867.6 to 258884.7 ns, window 67621.9 to 195130.4 ns
   frame-windows: extract frame 259131.9 to 510346.7 ns, window 321935.6 to 447543.0 ns
   frame-power: find: 186539 of 186539 pins annotated (100.0%), 1 nets of the file not in the netlist
   frame-power: find: PASS  87.65 mW (internal 70.02, switching 17.61, leakage 0.0130) over 127504.9 ns
   frame-power: extract: PASS  99.00 mW (internal 78.11, switching 20.88, leakage 0.0131) over 125605.6 ns
   frame-power: whole: PASS  90.08 mW (internal 71.64, switching 18.42, leakage 0.0131) over 773133.1 ns

The net that the netlist lacks is ``spot_tdata[29]``, which reaches no cell. In mW:

=====================  =======  ========  =========  ==========  =====  =============  =====
Window                 Total    Internal  Switching  Sequential  Clock  Combinational  SRAMs
=====================  =======  ========  =========  ==========  =====  =============  =====
Find, middle half      87.65    70.02     17.61      40.70       14.81  9.00           23.14
Extract, middle half   99.00    78.11     20.88      45.56       17.21  11.57          24.67
Whole run              90.08    71.64     18.42      41.77       15.52  9.67           23.12
Whole run, sign-off    90.01    72.18     17.81      42.19       15.21  9.44           23.16
=====================  =======  ========  =========  ==========  =====  =============  =====

The whole run reads 0.07 mW (0.08%) over sign-off's figure, with 0.6 mW more switching and
0.5 mW less internal power. The difference has these causes:

* The simulator makes the testbench's random draws differently from sign-off's, so the
  find frame gave 789 records here and 782 in sign-off's run. The extract frame measured
  7,023 spots in both.
* The run starts from unknown values. A register that has not been written since
  power-up stays unknown and counts no toggles, nor do the gates behind it. In the find
  window 11,815 nets stay unknown throughout, most of them in the extractor, the patch
  buffer and the result queue, which have not yet seen an extract frame. Sign-off starts
  from random values. The find window simulated once from a random start (the
  simulator's two-state mode, 522 seconds against 39) read 88.56 mW, 0.91 mW more, of
  which 0.65 mW in registers and 0.26 mW in gates, with the clock trees and SRAMs
  unchanged.
* The cells are the kit's typical Liberty and the SRAMs the kit's typical views, where
  sign-off reads the platform's copies.

The extract window draws 11.35 mW (13%) more than the find window. The window, filter,
response buffer and peak finder toggle as much in the extract frame as in the find frame
(the filter's nets 50.9 against 51.9 toggles a ns), and the extractor (13.3), patch
buffer (3.5) and record FIFO (1.7) add to them.

The script failed, as it must, on a missing activity file ("no file ... (POWER_SAIF)"),
on a file whose net names all had a letter added ("0 of 186539 pins annotated (0.0%)",
then "only 0.0% of the pins annotated, 95% wanted"), and on a file with every toggle
count set to 0 ("no net toggles in the window"). ``make frame-power`` with a
``POWER_SPEF`` that does not exist stops before any simulation.

Not run
-------

The block was not signed off again: its layout and views are unchanged. The pair's new
layout was not run with ``--release`` or ``--record``. ``runs/signoff.csv`` still holds
release 1.1, so the pair's sign-off fails ``record`` until a clean ``make signoff
SIGNOFF_ARGS=--record`` writes the new figures. The flow's own extraction, which the change stage and the views use,
is still the router's, and its excess over sign-off's capacitance is not corrected
there. The extract window and the whole run were not simulated from a random start,
which takes about thirteen times as long in the simulator.
