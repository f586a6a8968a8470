Runs
====

Each row is one run of the flow or of sign-off that decided something. Slacks are
at the slow corner in ns, with scan flops, clock gates, the 5% derate and the setup
uncertainty. Hold, overflow and DRC columns stay empty until the run reaches the
stage that measures them. Area is the cell area without macros, in um2. The record
of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `First synthesis <r01_first_synthesis.rst>`_, PATCH_ENTRIES 4
     - 36a864b (RTL before the parameter change)
     - synthesis
     - -0.88 (no wires)
     - -33.6
     -
     -
     -
     - 750,946
   * - `Trial placement <r02_trial_placement.rst>`_, PATCH_ENTRIES 4
     - 36a864b (RTL before the parameter change)
     - global placement and repair
     - +0.702
     - 0
     -
     -
     -
     - 931,517
   * - `Trial placement <r02_trial_placement.rst>`_, PATCH_ENTRIES 2
     - 09b4929
     - global placement and repair
     - +0.879
     - 0
     -
     -
     -
     - 884,589
   * - `Routing runs 1 to 8 <r03_clock_tree_and_routing.rst>`_
     - flow of a8b8010 (earlier versions), RTL 36a864b
     - detailed routing, fill
     - +0.359 (run 8)
     - 0
     - +0.127
     - 218 edges (run 1, adjusted capacity)
     - 0
     - 962,505
   * - `Whole sign-off <r04_block_signoff.rst>`_
     - flow a8b8010, RTL c094ecc
     - sign-off
     - +0.408
     - 0
     - +0.067
     - 0
     - 0
     - 956,728
   * - `Block sign-off passed <r05_block_signoff_pass.rst>`_
     - flow a8b8010, RTL c094ecc, bench 47e6816
     - sign-off, SIGNOFF PASS
     - +0.408
     - 0
     - +0.067
     - 0
     - 0
     - 956,728
   * - `Pair sign-off <r06_pair_signoff.rst>`_
     - flow a8b8010 and d5afc6e, RTL c094ecc
     - sign-off, size and mutants open
     - +0.510
     - 0
     - +0.130
     - 1 edge (global route)
     - 0
     - 56,687
   * - `Port registers at their pins and clock tree slew <r07_port_registers_and_clock_slew.rst>`_
     - flow 120b689, RTL c094ecc
     - timing and layout checks of sign-off
     - +0.455
     - 0
     - +0.129
     - 369 edges (first global route, adjusted capacity)
     - 0 router markers (no deck run)
     - 958,039
   * - `Clock tree slew at maximum RC and the reset tree <r08_clock_slew_max_rc.rst>`_
     - flow db796a3, RTL 0f6ab0c
     - timing checks of sign-off, clock check failing at slow
     - +0.534
     - 0
     - +0.116
     -
     - 0 router markers (no deck run)
     - 974,901
   * - `Trial sign-off of both levels <r09_trial_signoff_both_levels.rst>`_
     - 3a6cc69 to 707eeff
     - sign-off, record and the pair's crossings failing
     - +0.534
     - 0
     - +0.116
     -
     - 0
     - 974,901
   * - `Sign-off from a clean checkout <r10_clean_signoff.rst>`_
     - 707eeff
     - both sign-off runs SIGNOFF PASS; clock check failing at slow
     - +0.534
     - 0
     - +0.116
     -
     - 0
     - 974,901
   * - `Change stage after routing <r11_eco_stage.rst>`_
     - f089366
     - change stage to views, sign-off's timing, routing and antenna groups, clock check passing
     - +0.539
     - 0
     - +0.106
     -
     - 0
     - 974,763
   * - `Clock trees and data nets across the SRAM rows <r12_clock_crossing.rst>`_
     - f2b2e34, ef8ccd9
     - channel through the SRAM rows, clock trees split at the response row; clock check
       passing, sign-off's timing, equivalence, structure and crossings groups
     - +0.982
     - 0
     - +0.118
     -
     -
     -
   * - `Hand-off views and sign-off's parasitics <r13_handoff_views.rst>`_
     - 6acfb27 on the r10 layout
     - hand-off folder with shift views, view check in both modes, parasitics against
       sign-off's extraction
     -
     -
     -
     -
     -
     -
   * - `Content stamps of the flow stages <r14_content_stamps.rst>`_
     - a232518, 20012e4
     - views, pair GDS and hand-off folder from empty folders; restored folder up to date
     - +0.522 (flow)
     - 0
     - +0.108 (flow)
     -
     - 0 router markers (no deck run)
     - 974,901
   * - `Release 1.1 <r15_release_1_1.rst>`_
     - e05c851
     - both sign-off runs SIGNOFF PASS with the release bars; every own check passing
     - +0.981
     - 0
     - +0.151
     -
     - 0
     - 957,524
   * - `Mode change testbench and power probes <r16_power_bench.rst>`_
     - 44346f7, power change RTL 56e4687
     - mutants and coverage of sign-off with the extra bench; ``make power-probes``
       passing, and failing on a planted fault
     -
     -
     -
     -
     -
     -
   * - `Find path stopped in extract frames <r20_extract_frame_stop.rst>`_
     - 56e4687
     - final, sign-off's timing, power and IR groups
     - +1.025
     - 0
     - +0.150
     -
     -
     -
   * - `Pair setup, hand-off parasitics and frame power <r19_pair_and_parasitics.rst>`_
     - fccae9d on the r15 block, pair laid out again from its clock tree stage
     - pair's sign-off in a folder of its own (record failing on the better setup),
       hand-off folder, check-spef, frame power
     - +1.082 (pair)
     - 0
     - +0.113 (pair)
     -
     - 0
     -
   * - `Clock tree for power <r17_clock_tree_power.rst>`_
     - 7cde340
     - leaf span from the sinks' density, on the RTL with the filter, response buffer
       and peak finder gated; sign-off's timing and power groups, clock check passing
     - +0.990
     - 0
     - +0.119
     -
     - 0 router markers (no deck run)
     - 946,511
   * - `Repairs in proportion <r18_repairs.rst>`_
     - f9d464d
     - final, 8,883 cells inserted by the layout; sign-off's timing and power groups,
       clock check passing
     - +0.841
     - 0
     - +0.101
     -
     - 0 router markers (no deck run)
     - 925,420
   * - `Change stage on planted faults, release 1.2 layout <r21_eco_planted_faults.rst>`_
     - 00b2442
     - change stage on a planted slow clock leaf and a removed hold cell
     - +0.579 (flow)
     - 0
     - +0.101 (flow)
     -
     - 0 router markers (no deck run)
     -
   * - `Release 1.2 <r22_release_1_2.rst>`_
     - 710f0a3
     - both sign-off runs SIGNOFF PASS with the release bars; every own check passing
     - +0.841
     - 0
     - +0.101
     -
     - 0
     - 925,420
   * - `Paths and clock tree at 6.4 ns <r23_paths_and_tree_at_6p4.rst>`_
     - 1e5ac30
     - release 1.2 RTL at 6.4 ns, four layouts of the tree and read-register changes, slack group only
     - +0.286
     - 0
     - +0.103
     -
     - 0 router markers (no deck run)
     -
   * - `Release 1.3 <r24_release_1_3.rst>`_
     - 57f81b6
     - block SIGNOFF PASS with the release bars at 6.4 ns; pair SIGNOFF OPEN on the locked testbench's run test=find; every own check passing
     - +0.351
     - 0
     - +0.094
     -
     - 0
     - 966,026
   * - `Release 1.3.1 <r25_release_1_3_1.rst>`_
     - 8955458
     - SIGNOFF PASS at both levels with the release bars at 6.4 ns; every own check passing
     - +0.353
     - 0
     - +0.094
     -
     - 0
     - 966,017
   * - `Release 1.3.1 <r25_release_1_3_1.rst>`_, change stage with sign-off's Liberty
     - eb7f2be (reverted in de38637)
     - sign-off slack, clocks, power; pair rebuilt
     - +0.354
     - 0
     - +0.092
     - -
     - 0
     - -
   * - `Release 1.3.1 <r25_release_1_3_1.rst>`_, slew and load repair on global routes
     - flow of ca17e5f with that repair, not committed
     - global routing, stopped
     - -
     - -
     - -0.088 (global routes)
     - -
     - -
     - -
   * - `Release 1.3.1 <r25_release_1_3_1.rst>`_, route stage rounds on changed nets
     - flow of ca17e5f with that change, not committed
     - sign-off slack, clocks, power, electrical (fails); pair rebuilt
     - +0.367
     - 0
     - +0.092
     - -
     - 0
     - -
   * - `Release 1.3.1 <r25_release_1_3_1.rst>`_, both of the above
     - flow of ca17e5f with both, not committed
     - sign-off slack, clocks, power, electrical (fails); pair rebuilt
     - +0.367
     - 0
     - +0.092
     - -
     - 0
     - -
   * - `Release 1.3.1 <r25_release_1_3_1.rst>`_, change stage with the LEF's via resistance
     - flow of ca17e5f with that setting, not committed
     - sign-off slack; pair rebuilt
     - +0.355
     - 0
     - +0.108
     - -
     - 0
     - -
   * - `Release 1.3.1 <r25_release_1_3_1.rst>`_, tree A1, gate delay behind the gate
     - flow of 30fd901 with that change, not committed
     - sign-off slack, clocks, power
     - +0.335
     - 0
     - +0.100
     - -
     - 0
     - -
   * - `Release 1.3.1 <r25_release_1_3_1.rst>`_, tree A5, gate delay behind the gate at its size
     - flow of 30fd901 with that change, not committed
     - sign-off slack, clocks, power; pair rebuilt
     - +0.375
     - 0
     - +0.105
     - -
     - 0
     - -
   * - `Release 1.4 <r26_release_1_4.rst>`_, first build with the spare set
     - a33fb03
     - SIGNOFF PASS at both levels; the floorplan check on the final layout failed (a port register 31.6 um from its pin)
     - +0.313
     - 0
     - +0.101
     -
     - 0
     - 979,880
   * - `Release 1.4 <r26_release_1_4.rst>`_
     - a8a48ba
     - SIGNOFF PASS at both levels with the release bars at 6.4 ns; every own check passing
     - +0.325
     - 0
     - +0.101
     -
     - 0
     - 981,512
   * - `Release 1.4.1 <r27_release_1_4_1.rst>`_, the metal-only change on release 1.4
     - dd92a52
     - SIGNOFF PASS for the change and its pair with the release bars; the change's own checks failed on a missing placement log, then passed on the same build after c7371cf
     - +0.325
     - 0
     - +0.101
     -
     - 0
     - 981,512
   * - `Release 1.4.1, whole run of the tag <r28_release_1_4_1_whole_run.rst>`_
     - 59f3e62
     - every check passed but the lock, renewed after the tag, which fails all four configurations (and the pairs' levels); the change's own checks pass with c7371cf
     - +0.325
     - 0
     - +0.101
     -
     - 0
     - 981,512
   * - `Memory self-test layout <r29_bist_layout.rst>`_, second layout, RTL 116e80e
     - f09b83b
     - final stage; sign-off's slack, electrical and clock checks alone
     - +0.313
     - 0
     - +0.090
     - 984 to 564 edges (adjusted capacity)
     - 0
     - 1,025,644
   * - `Release 1.5 <r30_release_1_5.rst>`_, the memory self-test on a new base
     - 7a26227
     - block SIGNOFF PASS with the release bars; pair SIGNOFF PASS, and with the release bars failing its mutants alone; ``make bench-7p27`` failed on its runs list, then passed on the same build after 168e94d
     - +0.325
     - 0
     - +0.064
     - 961 to 1,099 edges (adjusted capacity, all with free tracks)
     - 0
     - 1,029,703
   * - `Hold margins traced <r31_hold_trace.rst>`_, on the builds of r30 and r26
     - 7a26227, a8a48ba
     - no stage run; path reports, flat shift timing and hold cell classes of both builds
     - +0.325
     - 0
     - +0.064
     -
     -
     -
   * - `Release 1.5.1 <r32_release_1_5_1.rst>`_, whole run before this release's changes
     - b7be0e2
     - every step of ``make signoff`` passed (20 of 20), figures equal to r30's at both levels
     - +0.325
     - 0
     - +0.064
     - 961 to 1,099 edges (adjusted capacity, all with free tracks)
     - 0
     - 1,029,703
   * - `Release 1.5.1 <r32_release_1_5_1.rst>`_, the pair bench's self-test runs and the pair's shift hold repair
     - ccf6a0a
     - every step of ``make signoff`` passed (20 of 20); both levels SIGNOFF PASS, also with the release bars
     - +0.325
     - 0
     - +0.064
     - 961 to 1,099 edges (adjusted capacity, all with free tracks)
     - 0
     - 1,029,703
   * - `Release 1.6 <r33_release_1_6.rst>`_, repaired RTL, views and own checks on sign-off's extraction
     - 645161c
     - ``make signoff``: 18 of 20 steps passed; block SIGNOFF PASS, also with the release bars; pair SIGNOFF FAIL (setup -0.318 ns on ``rst_n``) and the flat pair check failed
     - +0.234
     - 0
     - +0.091
     - 491 edges (adjusted capacity, all with free tracks)
     - 0
     - 1,039,189
   * - `Reset synchronizer at its pin, trial <r34_reset_synchronizer_trial.rst>`_, block and pair timing, clock check
     - 645161c with ``runs/r34_reset_synchronizer.patch``
     - block final layout and views, pair final layout; sign-off slack and electrical only
     - +0.279
     - 0
     - +0.091
     - 848 edges (adjusted capacity, all with free tracks)
     - 0
     - 1,038,325
   * - `Release 1.6.1 <r35_release_1_6_1.rst>`_, reset synchronizers at their pins, long clock trunks on Metal5 and TopMetal1
     - f17ec93
     - ``make signoff``: 19 of 20 steps passed; both levels SIGNOFF PASS, also with the release bars; ``make count-inserted`` failed (11,360 against 10,000)
     - +0.249
     - 0
     - +0.101
     - 328 edges (adjusted capacity, all with free tracks)
     - 0
     - 1,051,985
   * - `Release 1.7 run <r36_release_1_7_run.rst>`_, patch weights from the capture, second drivers on long clock tree nets
     - 6ce2ef3
     - ``make signoff``: 18 of 20 steps passed; block FAIL on the workload power goal (76.805 mW against 76.5), pair FAIL on its levels check alone; 9,775 cells inserted
     - +0.241
     - 0
     - +0.094
     - not read
     - 0
     - 1,043,783
   * - `Release 1.7, second run <r37_release_1_7_second_run.rst>`_, counter and snapshot gates, bypass multiplexers at their pins, detoured drivers buffered at global route, SRAM input pins buffered in the change stage
     - f101ba1
     - ``make signoff``: 19 of 20 steps passed; block SIGNOFF PASS, also with the release bars (73.110 mW, 9,762 cells inserted); pair FAIL on gate-level simulation from ``seed3`` (stripe 1's counters never reset in the model)
     - +0.254
     - 0
     - +0.094
     - not read
     - 0
     - 1,035,899
   * - `Release 1.7 <r38_release_1_7.rst>`_, counters' gates open during the compute reset, reset net found behind inverter pairs
     - 5933969
     - ``make signoff``: 20 of 20 steps passed; both levels SIGNOFF PASS, also with the release bars (73.062 mW, 9,593 cells inserted)
     - +0.266
     - 0
     - +0.094
     - not read
     - 0
     - 1,034,850
