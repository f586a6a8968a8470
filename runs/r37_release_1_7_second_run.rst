Release 1.7, second run
=======================

What was run
------------

One ``make signoff SIGNOFF_ARGS=--record THREADS=7`` on a clean checkout of commit
f101ba1 into an empty build folder (18:29 to 20:45 UTC), and the block's ``signoff run
--release`` on the same build into a folder of its own (19:33 to 20:03 UTC, beside the
run's later steps). The pair's ``--release`` run was not started, since the pair failed
without the release bars. The layout picture is ``runs/r37_final.png``.

The commit carries, over the run "Release 1.7 run" (r36, commit 6ce2ef3):

* RTL: the nine event counters and the snapshot registers of the active register set
  on clock gates of their own, the count pulse and the snapshot condition still
  qualifying each load (commits 2b3773f and b326500).
* Clock stage: the clocks' crossing buffers get a second driver too where their nets
  span 500 um or more (d3514e2).
* Placement: each reset synchronizer's test-mode bypass multiplexer fixed beside its
  flops at the pin (0a8fd7e).
* Route stage: a large buffer beside each driver of a data net over 1.2 ns of slew or
  the Liberty's load limits, before the setup guard (4a9415f, 02396bb).
* Change stage: a buffer beside each SRAM input pin over 0.152 ns at fast on the
  stage's extraction (330a76d).

Result
------

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sfe: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF FAIL sfe_pair (not signed off): 29 passed; failed: gatesim
   check-floorplan-final, check-spares, scan-shift-final, check-clocks, check-views,
   handoff, check-spef, check-tm2, check-flat-pair, reset-x, power-probes: PASS
   count: PASS 9762 inserted, limit 10000, 10 removed

The steps after it passed: ``bench-period: 108 passed, 0 failed`` at 7.27 ns; planted
memory faults 52 of 52 on the RTL, the synthesized and the final netlist, and the bench
fails with the compares cut (1 passed, 51 failed), as it must; ``bist-power`` 79.73 mW
at typical and 65.06 mW at slow (macros 44.62 and 36.66 mW). The run ended
``signoff: 19 passed, 1 failed`` at 20:45 UTC, the failed step being ``signoff-pair``.

The pair's gate-level simulation failed 18 of its 24 items, every one from ``seed3``
(seeds 1 and 2 and the all-ones start pass; ``test=ring`` and others pass from every
start), on the synthesized and the final netlist alike. Each failing run stops at five
errors of one kind: stripe 1's counters 0x21, 0x23, 0x25, 0x26 and 0x28, which count no
event in these tests, read 13646, 28379, 51483, 36346 and 35264 where 0 is expected, the
same values in every test. Those are the counters' random start values: the registers
were never reset. The kit's model of ``sg13g2_dfrbpq_1`` applies its reset through a
primitive that changes state on an event at an input; a stripe whose compute reset is
low from time zero gives its reset pin no event, so a register is cleared only at a
clock edge during the reset. Since the counters' gates open only on a count pulse, their
clocks have no edge during the reset. In the hardware the reset is level-sensitive and
clears them. This cause comes from reading the model and the logs; no run has yet
tested it, and why the registers behind the earlier units' gates do not show it was not
checked.

Figures
-------

=================================================  ===================================
Figure                                             This run
=================================================  ===================================
Block setup at 6.4 ns / 7.27 ns, slow              +0.2536 / +1.1236 ns
Block hold, fast                                   +0.0940 ns
Shift setup, slow                                  +4.338 ns
Workload power (goal 76.5 mW)                      73.110 mW; clock 12.97, sequential
                                                   33.37, macros 18.56 mW
Inserted cells (``make count-inserted``)           9,762, limit 10,000: PASS
Clock tree slew, sign-off's extraction             0.1129 / 0.0805 / 0.0632 ns (slow /
                                                   typ / fast), none over 0.12
``clk`` insertion slow / typ / fast                1.591-2.050 / 1.013-1.305 /
                                                   0.695-0.890 ns
``ring_clk`` insertion slow / typ / fast           1.000-1.107 / 0.637-0.703 /
                                                   0.439-0.483 ns
``clk`` skew at slow (with the SRAM pins)          0.459 ns; 0.312 ns by sign-off
Static IR drop, block                              0.072%
Size (sign-off's count)                            42,078 logic cells, 9,340 registers
Coverage by the block's own bench                  99.8 % lines, 99.6 % branches
Mutants by the block's own bench                   93.3 % all, 80.0 % control
                                                   (survivors 7, 28, 90 and 100)
Spare set                                          1,002 of 54,885 cells (1.83 %);
                                                   farthest 142.0 um from a spare
                                                   buffer, 261.4 um from a spare flop
Scan shift, final netlist                          8 chains, 9,406 flops, longest 1,280
Port registers, final layout                       26.6 um farthest; utilization 67.4 %
Views against the block                            all arcs within tolerance, worst
                                                   +8 ps (``scan_in[3]``, slow, func)
Hand-off parasitics against sign-off's extraction  every net within 1 % or 0.01 fF
Pair sign-off (not signed off)                     setup +0.684 ns, hold +0.111 ns,
                                                   IR 0.310 %, coverage 98.8 % / 98.3 %,
                                                   mutants 100 % / 90 %; gatesim FAIL
Flat pair, TopMetal2 spacing                       PASS, PASS
=================================================  ===================================

``make power-breakdown`` on this run's instances against run r36: registers 32.92
against 35.12 mW, clock tree 12.87 against 13.72 mW, fanout repair 0.90 against
1.51 mW, SRAMs 18.56 mW in both.

The interface's old-set bound (Register sets) takes 1.1 ns off for the ``clk`` tree
reaching its registers later than the ``ring_clk`` tree. In this layout the largest
difference is 2.050 - 1.000 = 1.050 ns at slow, and ``clk`` is the later tree at every
corner (by at least 0.484, 0.310 and 0.212 ns at slow, typical and fast), so both
bounds stand.

Trials on the way
-----------------

All in the working tree with ``make count-inserted parasitics check-clocks THREADS=7``
and sign-off's ``--only corners,parasitics,slack,clocks,electrical,power``:

1. Gates alone (the loads unqualified) on the flow of r36: 9,596 inserted cells, but
   the clock check failed at slow, 0.1284 ns at the extractor's gate on the crossing
   buffer's net of 660 um (5 pins over).
   With the crossing buffers split as well: 9,479 inserted cells, tree slew 0.1146 ns
   and 71.659 mW, but sign-off read +0.143 ns setup on the compute reset's recovery
   paths, with the bypass multiplexer 1 mm from its synchronizer, and 0.393 ns at an
   SRAM address pin at fast against 0.38 ns.
2. With the crossing buffers split and the multiplexer fixed, the route stage stopped
   at its -0.6 ns guard on a nor2b_1 left on a 465 fF net; a design repair there
   against the Liberty's 2.5 ns passed the guard but buffered 650 more nets
   (10,082 inserted cells, over the budget).
3. With only the drivers of nets over 2.5 ns buffered: 9,456 inserted cells, 72.733 mW,
   setup +0.265 ns, electrical and clocks passing. CI on a clean clone of that commit
   (24f4d28) then failed ``ci-bench-pair``: with ``scan_en`` high the unqualified gated
   counters counted in every cycle, and the pair's test-pin run ``scan_weights`` read
   stripe 0's counters as 6, 4, 4, 4 where 2, 0, 0, 0 were expected. A whole
   ``make signoff`` of 24f4d28 was stopped after its block sign-off passed.
4. With the loads qualified, a buf_1 on 295 fF (1.86 ns) stopped the route stage at
   -0.879 ns; the route stage's step then took drivers of nets over 1.2 ns, which gave
   the layout of this run (the working tree read 73.110 mW, +0.254 ns, the same as the
   clean run).

CI
--

``.ci/run`` on a clean clone of f101ba1 with an empty HOME: ``ci: 12 passed, 0 failed``
(18:37 to 19:33 UTC, beside the sign-off run). CI runs no gate-level simulation of the
pair.

What is open
------------

* The pair's gate-level simulation from ``seed3`` (above); ``signoff/pending`` lists
  it. A trial repair opens each counter's gate while the compute reset is asserted
  (enable: count pulse or not ``rst_n``), so that its clock runs during the reset as
  the free-running registers' does: ``runs/r37_counter_gates_open_in_reset.patch``,
  which applies to commit 721be51 and is outside the build and CI. With it applied in a
  clone whose build folder was this run's, ``signoff run signoff/sfe_pair.toml --only
  gatesim`` passed all 24 items (20:31 to 20:45 UTC; its one failure was the pending
  row, which then had nothing to cover). The pair's gate-level simulation runs the
  stripes from their RTL, so this trial tests the change itself; it has not been laid
  out, and the block's own runs, CI and a whole sign-off of it have not been made.
* No release was made: the pair is not signed off. Release 1.6.1 stays the signed-off
  layout.
