Release 1.7
===========

What was run
------------

One ``make signoff SIGNOFF_ARGS=--record THREADS=7`` on a clean checkout of commit
5933969 into an empty build folder (22:12 UTC to 00:45 UTC), then the block's ``signoff
run --release`` on the same build into a folder of its own (23:40 to 00:12 UTC, once the
block's sign-off had written its figures to ``runs/signoff.csv``), and the pair's
``signoff run --release`` after the whole run (00:46 to 01:22 UTC). The layout picture is
``runs/r38_final.png`` (also ``doc/sfe_layout.png``), and ``runs/signoff.csv`` is the one
that this run wrote.

The commit carries, over the run "Release 1.7, second run" (r37, commit f101ba1):

* RTL: each event counter's clock gate is open while the compute reset is asserted
  (enable: count pulse or not ``rst_n``), so that its clock runs during the reset as the
  free-running registers' does (commit 04e887c; review row D-12). It is the change of
  ``runs/r37_counter_gates_open_in_reset.patch``.
* ``signoff/pending`` emptied (0168353).
* Floorplan and spare check: with the reset net also feeding the nine gate enables,
  synthesis drives the reset pins from the synchronizer's bypass multiplexer through two
  inverters. The floorplan's search for the compute reset net, which ties the spare
  flops' reset pins, and the spare check's search now follow pairs of inverters and
  the layout's buffers between them (22b7363, 5933969).

A first start of the whole run on commit 0168353 stopped in the floorplan at ``spares:
no reset net after u_reset_sync.stage2$_DFF_PN0_``. A second on 22b7363 laid the block
out, and the spare check, run by hand on its final layout, failed with ``0 nets after
u_reset_sync.stage2$_DFF_PN0_ reach reset pins, not one``, since the layout's buffers
stood between the two inverters; 5933969 mends the check, and the run was started again
from an empty folder. The spare check does not feed the layout, and the stage reports
of the layout of 22b7363 and of this run read the same figures (change stage: 339
inserted, 183 resized and 423 moved cells; final setup +0.259 ns, hold +0.098 ns).

Result
------

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sfe: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS sfe_pair: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS sfe_pair: 31 passed; not applicable: frozen, rebuilt, faults   (--release)
   check-floorplan-final, check-spares, scan-shift-final, check-clocks, check-views,
   handoff, check-spef, check-tm2, check-flat-pair, reset-x, power-probes: PASS
   count: PASS 9593 inserted, limit 10000, 10 removed
   signoff: 20 passed, 0 failed

The pair's gate-level simulation passed all 24 items, ``seed3`` included. The steps
after the pair passed: ``bench-period: 108 passed, 0 failed`` at 7.27 ns; planted memory
faults 52 of 52 on the RTL, the synthesized and the final netlist, and the bench fails
with the compares cut (1 passed, 51 failed), as it must; ``bist-power`` 80.08 mW at
typical and 65.33 mW at slow (macros 44.62 and 36.66 mW).

An earlier block ``--release`` run on the same build, started at 22:33 UTC before the
block's sign-off had recorded its figures, failed only its ``record`` check: power
73.062 mW and wire length 4.0115e+06 um against release 1.6.1's recorded 76.172 mW and
4.3261e+06 um. Its other 29 checks passed. The run above, on the recorded figures,
passed.

Figures
-------

=================================================  ===================================
Figure                                             This run
=================================================  ===================================
Block setup at 6.4 ns / 7.27 ns, slow              +0.2660 / +1.136 ns
Block hold, fast                                   +0.0938 ns
Shift setup, slow                                  +3.911 ns
Workload power (goal 76.5 mW)                      73.062 mW; clock 13.31, sequential
                                                   33.31, macros 18.56 mW
Inserted cells (``make count-inserted``)           9,593, limit 10,000: PASS (769 hold,
                                                   1,448 fanout, 3,324 slew and load,
                                                   44 BIST pattern buffers, 1,820 ties,
                                                   1,882 clock trees, 296 port buffers,
                                                   10 other)
Clock tree slew, sign-off's extraction             0.1027 / 0.0687 / 0.0513 ns (slow /
                                                   typ / fast), none over 0.12
``clk`` insertion slow / typ / fast                1.723-2.122 / 1.082-1.328 /
                                                   0.729-0.896 ns
``ring_clk`` insertion slow / typ / fast           0.943-1.008 / 0.608-0.643 /
                                                   0.419-0.444 ns
``clk`` skew at slow (with the SRAM pins)          0.399 ns; 0.267 ns by sign-off
Port skew; register clock pin slew, typical        0.133 ns; 58.5 ps
SRAM clock pin to its read registers, slow         0.339 ns at most
Static IR drop, block                              0.057 %
Size (sign-off's count)                            42,134 logic cells, 9,340 registers
Coverage by the block's own bench                  99.8 % lines, 99.6 % branches
Mutants by the block's own bench                   93.3 % all, 90.0 % control
                                                   (survivors 7, 28, 90 and 100); the
                                                   ``--release`` draw 93.3 % and 80.0 %
                                                   (survivors 7, 28, 90, 93, 94, 100)
Spare set                                          1,002 of 54,684 cells (1.83 %);
                                                   farthest 142.0 um from a spare
                                                   buffer, 260.3 um from a spare flop
Scan shift, final netlist                          8 chains, 9,406 flops, longest 1,280
Port registers, final layout                       24.7 um farthest; utilization 67.4 %
Views against the block                            all arcs within tolerance, worst
                                                   +8 ps (``res_tready``, slow, func)
View's ``rst_n`` setup arc, slow, first entry      -0.987 ns
Hand-off parasitics against sign-off's extraction  every net within 1 % or 0.01 fF
Pair sign-off                                      setup +0.757 ns, hold +0.112 ns,
                                                   IR 0.308 %, coverage 98.8 % / 98.3 %,
                                                   mutants 100 % / 90 %, gatesim 24 of 24;
                                                   the ``--release`` run by the pair
                                                   bench alone: 98.7 % lines, 97.6 %
                                                   branches, mutants 100 % / 85 %
                                                   (survivors 103, 106 and 111)
Flat pair                                          worst setup +0.217 ns flat at slow,
                                                   halo hops +4.033 ns; PASS
TopMetal2 spacing                                  PASS
=================================================  ===================================

The interface's old-set bound (Register sets) takes a margin off for the ``clk`` tree
reaching its registers later than the ``ring_clk`` tree. In this layout the largest
difference is 2.122 - 0.943 = 1.179 ns at slow, more than the 1.1 ns that the interface
took for release 1.6.1 (1.019 ns) and run r37 (1.050 ns), so the interface now takes
1.2 ns (45.2 ns at 6.4 ns; commit 7d45552). ``clk`` is the later tree at every corner,
by at least 0.715, 0.439 and 0.285 ns at slow, typical and fast, so the 59.2 ns bound
stands.

CI
--

``.ci/run`` on a clean clone of 5933969 with an empty HOME: ``ci: 12 passed, 0 failed``
(22:12 to 22:58 UTC, beside the sign-off run). CI runs no gate-level simulation of the
pair.

What is open
------------

* Nothing of the sign-off. The mutant survivors are the mutants that survived in
  release 1.6's runs (run record "Release 1.6", Mutants): block 7, 28, 90 and 100, and
  in the block's ``--release`` draw also 93 and 94, which the result stream and mode
  change testbenches catch (testbench guide); pair 103, 106 (the pixel input's refusal
  while a find trailer waits, 105 there, which the block testbench's ``find_backlog``
  catches) and 111 (the FIFO memory's read enable in test mode, 110 there, which the
  pair test-pin testbench catches). None of them has a new test, and the reasons were not run as proofs.
