Release 1.3.1
=============

Release 1.3.1 signs off the 156.25 MHz grade at both levels. The block's RTL, outline,
pins, SRAMs, constraints and targets are those of release 1.3. The pair testbench now
plans and drives a frame so that every beat it plans is sent, the change stage routes
only the nets that it changes, and the release 1.3 reading's findings are traced.
One ``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a fresh clone of
commit 8955458 with an empty build folder in 54 min 18 s, and wrote
``runs/signoff.csv``. The ``--release`` runs, the 7.27 ns timing (``make slack-grade``)
and the frame power (``make frame-power``) then ran on that build.

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sfe_pair: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 13 passed, 0 failed

``signoff run --release`` on the same build:

::

   SIGNOFF PASS sfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sfe_pair: 31 passed; not applicable: frozen, rebuilt, faults

The grade is signed off as a whole, and ``signoff/pending`` is empty. The commits after
8955458 add the record FIFO's proof (``formal/``, ``make formal``), which ``make signoff``
does not run, and change documents and run records.

Pair testbench frame planning
-----------------------------

At 6.4 ns run ``find`` of the pair testbench failed with 27 errors in release 1.3. The
testbench planned a frame that follows an idle stretch with its first beat at
``cycle + 4`` and drew each row's emulated west halo 4 to 12 cycles before the row's
first beat. ``drive_neighbour`` sent a halo beat only in the cycle ``now == due[row]``
and moved to the next row only then, so a halo whose cycle had passed was never sent,
nor any later row's. ``check_plan`` held each halo against its row's start and the
previous row's end, not against the cycles that the loop drives. At 6.4 ns the draws
before frame 5 put row 0's west halo three cycles before the first driven cycle, no
west halo of the frame was sent, and the model expected all of them. The fault is the
testbench's.

The change touches only the planning, the driving of due beats and their checks
(``tb/sfe_pair_tb.sv``, +57 and -6 lines against release 1.3):

* ``check_plan`` fails a row's first beat, or a halo beat of an emulated side, before the
  first cycle that the loop drives. That cycle is the current one when its ``clk`` fall
  is still to come, as after a wait on ``ring_clk``, and the next one otherwise
  (``next_fall_cycle``). The loop fails if it starts on any other cycle.
* On an emulated side of a frame that is not cut, a halo beat whose cycle passes unsent
  fails the run at once, and the rows after it are still sent (``due_now``). So does a
  row's first beat. Tied, silent and noisy sides are not held to the drawn cycles.
* A cut frame is tested after each wait and before the cycle is driven, so it drives
  nothing after its cut.
* The first beat is planned 12 cycles, the longest halo lead, after the first driven
  cycle, where it was 4 after the current cycle. Every range of the draws, every frame,
  run and check stays.

The release 1.3 testbench with only the plan check added fails run ``find`` at 6.4 ns:

::

   [14653.1 ns] ERROR bench: frame 5 west halo of row 0 due at cycle 2287, before cycle 2290, the first that is driven
   BENCH FAIL: 28 errors in test=find seed=1

It fails at 7.5 ns too, on the same row (34 errors), so the old plan was wrong there as
well. With the run-time check but the old plan, the run gives 4 errors, among them
``frame 5 west halo of row 0 due at cycle 2287, not sent by cycle 2290``, and rows 1 to 9
are sent. A copy of the new testbench with the west halo of row 2 of frame 5 planted
one cycle after that of row 3 fails with ``frame 5 west halo of row 3 due at cycle 3884,
not sent by cycle 3886``. The cut test was not seen to fail: the old testbench passes
``resets`` at all 17 periods tried.

Run ``find`` of the new testbench passes with the checks silent at every period from
6.0 to 7.5 ns in steps of 0.1 ns (seed 1, testbench built from the files of
``designs/sfe_pair.json``), as do the nine other runs (144 runs). The release 1.3
testbench with the plan check fails at 6.4 and 7.5 ns only. Every run passes at 6.4 ns
in sign-off on the RTL and on the synthesized and final netlists from all four starts.
At 7.27 ns the same executables pass every run, started by hand with
``+period_ns=7.27``, because sign-off takes the period from the design description.

Pair mutants
~~~~~~~~~~~~

With the pair testbench alone, sign-off's mutation run at 6.4 ns catches 28 of 30
mutants and 19 of 20 in control logic, with 98.7% of lines and 97.7% of branches.
The survivors of the release 1.3 reading were 15, 16, 21 and 100. Mutant 15 (bit 34 of
stripe 1's live response row held at 1) is caught by run ``find`` and survived only
while that run failed. The new pair test-pin testbench (``tb/sfe_pair_test_tb.sv``,
an extra testbench of the pair's sign-off) catches 15, 16 (the weights clock gate's test
enable) and 21 (the FIFO memory's read enable in test mode). Mutant 100, the line
buffer's ``write_pending`` without reset, cannot reach an output (testbench guide, Pair
test-pin testbench).

Block testbenches and mutant 90
-------------------------------

The block testbenches, the mode change testbench and the result stream testbench were
read for the same fault. They keep planned beats in tables keyed by the edge that must
take them, and a normal row's west halo is moved to the first edge that can still be
driven or counted as a miss. A copy of the package that reports passed entries found
none lost in the 19 runs at 6.4 and 7.27 ns. ``reset_compute``, ``reset_ring`` and
``reset_both`` plan 3, 13 and 198 entries for the first drivable edge, and nothing would
fail if one were missed; a copy with ``reset_compute``'s beats moved one edge earlier
reported them lost and still passed. The testbenches are locked, so this stays listed
(testbench guide, Planned stimulus). The model and the RTL were not read for this.

Block mutant 90 holds bit 8 of the record FIFO's ``stored + 1`` at 0, which matters only
at a write with no read starting and the count at 255. ``make formal`` proves with
k-induction (smtbmc, z3, depth 4) that the count is never 255 or more at such a write,
with the FIFO, result queue and result output as the block connects them and every other
input free. A cover reaches a write at a count of 16 in 23 steps. ``make formal-control``,
which lets a word leave the count whenever a free input says so, fails at step 432 with
a list word written at a count of 255 (abc pdr, trace replayed in yices, 4 min 41 s).
A rerun of the control on the merged tree had found no trace after 56 minutes and was
stopped; the proof and the cover gave the same results there.
Run ``list_faults`` of the block testbench reaches a count of 250 at a write.

Change stage
------------

Slew pins
~~~~~~~~~

Release 1.3's change stage left ten pins over the flow's 0.9 ns data slew limit, and its
rounds read 7, 10 and 10. Each round ended with a global routing step that cleared the
overflow by rerouting untouched nets around the changes. In the SRAM row's crossing it
lengthened bits of the filter's buses, ``u_log_filter.class5[11]`` from 726 to 851 um
(0.985 ns), while the nets that the round repaired dropped out. A round now routes its
changed nets alone and leaves their overflow to the detailed router, which ends with no
marker.

::

   r24: eco: sfe setup -0.289 to +0.277 ns, hold +0.052 to +0.100 ns, slew violators 1560 to 10, ..., 389 inserted, 215 resized, 353 moved, 0 removed cells, 1836 nets rerouted
   r25: eco: sfe setup -0.289 to +0.277 ns, hold +0.052 to +0.100 ns, slew violators 1560 to 0, ..., 388 inserted, 215 resized, 353 moved, 0 removed cells, 1834 nets rerouted

At sign-off's parasitics 54 pins of the final layout still read over 0.9 ns (56 in
release 1.3, worst ``digits[0]/D`` at 1.12 ns), because the router's extraction takes
the vias at 2 ohm where sign-off reads the technology LEF's 20 ohm. Sign-off's own
limit, the Liberty's 2.5 ns, passes. Giving the change stage the LEF's via resistance
left no pin over 0.9 ns at sign-off's values (+0.355 ns setup, +0.108 ns hold), but
inserted 9,404 cells and lowered the pair's setup to +0.557 ns and its hold to
+0.062 ns, so it is not kept.

Setup at the stage's start
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads the routed database at +0.062 ns, where the change stage read -0.289 ns.
The worst twenty endpoints were timed with each stage's estimate (``make stage-slack``
with ``STAGE_ENDPOINTS`` and ``STAGE_PATHS``, and ``compare_stage_slack.py --paths``).
Each column is that estimate's slack less sign-off's, in ns:

=========================  ========  ===========  ==========  ==========  ==========
Endpoint                   Sign-off  Tree stage   Global      Nominal     Scaled
                                     placement    routes      extraction  extraction
=========================  ========  ===========  ==========  ==========  ==========
``high_pairs[158]``        +0.062    +0.596       -0.001      -0.144      -0.351
``low_pairs[158]``         +0.150    +0.728       -0.022      -0.180      -0.378
``high_pairs[18]``         +0.222    +0.356       -0.058      -0.237      -0.409
``s0_pixels_a[29]``        +0.391    +1.343       +1.056      +0.133      -0.342
``centre_row[51]``         +0.392    +1.289       +0.831      +0.108      -0.342
``low_pairs[38]``          +0.499    +0.051       +0.065      -0.276      -0.434
=========================  ========  ===========  ==========  ==========  ==========

The tree stage's placement estimate differs most at 14 of the twenty, the change stage's
scaled extraction at the other six. By class:

* Every path crosses a net 0.8 to 3.0 ns over the slew limit at sign-off's values, since
  slew and load are repaired only in the change stage (``sums[107]`` drives 0.52 pF at
  1.66 ns). The estimates part most at these slews.
* Liberty revision: the flow times standard cells with the kit's Liberty (0.1.4),
  sign-off with the flow platform's copy (0.1.3). On the same parasitics the first reads
  the worst path at -0.289 ns, the second at -0.052 ns (0.05 to 0.28 ns over the twenty).
* Extraction: on these nets the router's extraction reads 4 to 10% more capacitance than
  sign-off's (0.09 to 0.29 ns). With sign-off's parasitics and Liberty the change stage's
  timer reads +0.060 ns.
* Global routes read 16 to 35% less capacitance on them (0.364 against 0.524 pF on
  ``sums[107]``), which offsets the Liberty, so the route stage lands within 0.06 ns of
  sign-off at 10 of the twenty.
* Detours: the placement estimate does not see nets routed round the SRAM row (+0.36 to
  +1.36 ns). The route stage's rounds read +0.244, -0.583 and +0.112 ns because each
  reroutes neighbours.
* Clock latency differs by at most 0.08 ns between estimates.

Attempts
~~~~~~~~

Each attempt carries the slew fix. Figures are sign-off's on the final layout; pair
figures are on the pair rebuilt from each attempt's views.

===================  ==============  ==============  ==============  ==============  ==============
Figure               r24             Kept            1: sign-off's   3: route stage  1 and 3
                                                     Liberty in the  reroutes only
                                                     change stage    changed nets
===================  ==============  ==============  ==============  ==============  ==============
``eco:`` setup       -0.289/+0.277   -0.289/+0.277   -0.052/+0.341   -0.024/+0.255   +0.031/+0.344
``eco:`` cells/nets  389 / 1,836     388 / 1,834     302 / 1,670     326 / 1,751     302 / 1,720
Setup, 6.4 ns        +0.351          +0.353          +0.354          +0.367          +0.367
Hold                 +0.0945         +0.0944         +0.0917         +0.0915         +0.0924
Skew, sign-off       0.310           0.3095          0.208           0.201           0.196
Power                72.53 mW        72.53 mW        72.50 mW        72.44 mW        72.45 mW
Inserted cells       9,367           9,366           9,280           9,303           9,279
Pair setup / hold    +0.676/+0.086   +0.676/+0.087   +0.451/+0.092   +0.658/+0.095   +0.527/+0.088
===================  ==============  ==============  ==============  ==============  ==============

Attempt 2 repaired slew and load on the global routes. It inserted 936 buffers on 901
nets there, hold on the global routes fell to -0.088 ns and detailed routing took five
times as long, so it was stopped at the route stage. Attempt 3 and the combination also fail
sign-off's electrical check (an SRAM address pin at 0.680 ns against 0.595 ns).

Every attempt that opens the stage higher lowers the pair's setup. In release 1.3 the
change stage's tree round sizes up the root buffer of the window gate's copy above the
row and adds a buffer behind the gate, because the kit's Liberty reads that root's loads
at 0.1178 ns, just over its trigger (sign-off's Liberty reads 0.1158 ns). The attempts
drop that round, the latest clock arrival in the block's views moves from 1.863 to about
1.785 ns, and the pair's route stage pads its halo inputs differently (about 1.26 ns of
delay cells on ``s0_halo_w_in_*`` in attempt 1, against about 1.06 ns in release 1.3).
The best start, +0.031 ns, fails the pair's setup by 149 ps. The flow keeps release
1.3's settings for this item.

Clock subtree and shift setup
-----------------------------

``make clock-subtrees`` now gives each gate's clock arrival at its input and output. On
the release 1.3 layout the window gate's copy above the row reads 1.065 / 1.259 ns there
and its sinks 2.045 ns on average, against 0.915 / 1.102 ns and 1.886 ns for the filter
gate's copy beside it. The foot buffer and the gate's position are not the cause. The
tree builder gave the subtree's root, which the one-size gate drives, two
``sg13g2_buf_16`` branches, so the tree stage could not raise the root and the builder
balanced the shallow subtree with a buffer ahead of the gate. On the routed block the
root's loads read 0.1178 ns, the change stage raised the root, the gate's output then
read 0.1556 ns, and the change stage added a buffer behind the gate, 0.147 ns on all 420
sinks.

===============================  ==========================  ===================================
Build                            Tree stage, mean; range     Final layout, mean; range (skew)
===============================  ==========================  ===================================
r24                              1.888; 1.603-1.912          2.045; 1.659-2.072 (0.413)
A1: balancing buffer behind      1.817; 1.603-1.912          1.863; 1.659-2.000 (0.341)
the gate, root raised
A5: balancing buffer behind      1.852; 1.603-1.912          1.880; 1.581-1.978 (0.397)
the gate at its own size
===============================  ==========================  ===================================

A2 rebuilt the trees after a trial tree with a buffer behind such gates, which reshuffled
the tree and took the record FIFO read to +0.159 ns. A3 made A1's move inside the tree
stage's sizing, and the route stage stopped at -0.858 ns. A4 had the builder aim at
0.09 ns, and other gate roots then broke the tree slew limit in the change stage. A5 is
the best: +0.375 ns setup (+1.245 ns at 7.27), +0.105 ns hold, 0.265 ns skew at
sign-off, 72.79 mW and a pair at +0.905 / +0.078 ns, but 10,851 cells inserted, 1,484
over release 1.3, since the route stage's first round opened at -0.947 ns on the
filter's row pairs and inserted 1,742 buffers. The release 1.3 tree stays.

The shift setup fell from +5.381 to +4.406 ns. The worst shift path is the ring-to-
compute crossing, whose ``set_max_delay`` follows the period variable in shift mode too:
7.27 ns in release 1.2, 6.4 ns now, 0.87 ns of the drop. The rest is the path:

=====================  ====================================  =========================================
Slow corner            Release 1.2                           Release 1.3
=====================  ====================================  =========================================
Path                   ``committed[24]`` to ``front[24]``    ``committed[11]`` to ``front[11]``
Clock to output        0.849 ns                              0.501 ns
Logic and wire         ``a22oi`` 0.573, ``inv`` 0.131 ns     ``mux2`` 0.406, ``inv_1`` 0.566 ns
Setup time             0.336 ns                              0.498 ns
Path against bound     1.890 of 7.27 ns                      1.994 of 6.4 ns
=====================  ====================================  =========================================

The ``inv_1`` sits beside the ring node, which moved east (median x 940 to 1,564 um),
about 490 um from ``u_config.front[11]``; the wire gives 0.62 ns of slew at the D pin
and 0.16 ns more setup time. No stage aims at this path, since it keeps 4.4 ns.

Release figures
---------------

The kept layout differs from release 1.3 only by the change stage's routing. The table
holds it to release 1.3 by the keep rule of the design review (T-4).

========================================  ==================  ================  ================
Figure                                    Target              r24               r25
========================================  ==================  ================  ================
Setup, slow, maximum RC, 6.4 ns           +0.20 ns            +0.351 ns         +0.353 ns
Setup, same layout at 7.27 ns             +0.50 ns            +1.221 ns         +1.223 ns
Hold, fast, minimum RC                    +0.05 ns            +0.094 ns         +0.094 ns
Skew, clock check with SRAM pins          0.6 ns              0.413 ns          0.413 ns
Skew, sign-off                            0.6 ns              0.310 ns          0.310 ns
Power, workload run, typical              76.5 mW             72.53 mW          72.53 mW
Frame power, find / extract / whole                           103.7 / 64.3 /    103.7 / 64.3 /
                                                              72.4 mW           72.4 mW
Cells inserted by the layout              10,000              9,367             9,366
Pins over the flow's 0.9 ns slew limit,                       10                0
change stage
Shift setup, slow                         0                   +4.406 ns         +4.406 ns
IR drop, block / pair                     2.0% / 1.0%         0.058 / 0.295%    0.058 / 0.294%
Pair setup / hold on the views            0                   +0.676 /          +0.676 /
                                                              +0.086 ns         +0.087 ns
Halo hop setup, views / flat              0                   +3.785 /          +3.787 /
                                                              +3.788 ns         +3.791 ns
Pair coverage, lines / branches           90%                 not measured      98.7 / 97.7%
Pair mutants, all / control, pair         85% / 70%           not measured      93.3 / 95%
testbench alone
========================================  ==================  ================  ================

The 7.27 ns figure is ``make slack-grade`` on the same build: ``PASS slack 42 of 42
items passed``, setup +1.223 ns, hold +0.094 ns. With the pair test-pin testbench the
pair's mutation run catches 30 of 30 mutants over all modules and 19 of 20 in control
logic, and coverage is unchanged as sign-off binds it, by the pair testbench alone. The
block's coverage (99.4% of lines, 99.2% of branches) and mutants (90% and 75% by its own
testbench, survivors 25, 90 and 105) are those of release 1.3, since its RTL and
testbenches are unchanged. The CI run on a clean clone of 7f9673a with an empty home
passed in 638 s (``ci: 10 passed, 0 failed``).

Not run or open
---------------

* Change stage: 54 pins of the final layout read over the flow's 0.9 ns slew limit at
  sign-off's parasitics (via resistance), though none at the stage's own. The stage still
  opens at -0.289 ns; the best start, +0.031 ns, lowered the pair's setup by 149 ps.
* The window gate's copy above the row stays the latest subtree (best attempt A5 cost
  1,484 cells).
* The SRAM reads still set the grade's ceiling (+0.353 ns at the record FIFO's read).
* The flow times cells with the kit's Liberty (0.1.4), sign-off with the platform's
  (0.1.3).
* The cut test of the pair testbench was not seen to fail, and its first-beat check was
  seen to fail only through the halo check that shares it.
* The pair runs at 7.27 ns were started by hand from sign-off's executables, and the
  pair test-pin testbench was not run on the netlists.
* The block testbenches do not report a planned entry whose edge has passed; they are
  locked.
* Mutant survivors: block 25 (not visible at the ports), 105 (redundant with the gating)
  and 90 (unreachable by proof); pair 100 (not visible at the ports).
* ``make formal-control`` replays its counterexample in yices, since z3 took 16 minutes
  and more. Its rerun on the merged tree found no trace in 56 minutes and was stopped,
  so its failure was seen only in the recorded run.
* Equivalence is not a full proof: 191 of 28,691 compare points rest on 20,000 random
  cycles.
* The pair test-pin testbench repeats about 120 lines of the pair testbench's pins,
  instances and ring tasks, which the pair testbench, locked again at this content,
  cannot share. The proof's environment (``formal/record_fifo_env.sv``) repeats the
  block's wiring of the record FIFO, result queue and result output, which the proof
  must mirror.
* Still as in release 1.3: no typical shift view, scan capture not timed, no SRAM test
  access from the chip.
