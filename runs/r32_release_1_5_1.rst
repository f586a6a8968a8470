Release 1.5.1
=============

Release 1.5.1 signs off the pair with the release bars. It adds no function, and the
block's RTL, layout and figures are release 1.5's. The pair testbench now starts the
memory self-test through the ring of both stripes in two new runs, the pair's layout
repairs hold into its scan output registers on the stripe's shift views (run record
"Hold margins traced", r31), and the README names every release by its commit. One
``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a fresh clone of commit ccf6a0a
with an empty build folder, from 10:09 to 11:41 UTC on 27 December 2026 (1 h 32 min),
and wrote ``runs/signoff.csv``:

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sfe_pair: 30 passed; not applicable: frozen, rebuilt, faults, record
   bench-period: 105 passed, 0 failed
   signoff: 20 passed, 0 failed

``signoff run --release`` on the same build, each into a folder of its own. Both ran
beside the last steps of ``make signoff`` (the self-test's planted faults on the netlists
and its power), and beside each other:

::

   SIGNOFF PASS sfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sfe_pair: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  mutants      2 of 2 items passed, 1538 s
           note: survivor 18 (all): rtl/sfe_clock_gate.sv:12: ...test_enable stuck at 0 ...
           note: survivor 103 (control): rtl/sfe_line_buffer.sv:282: u_stripe0.u_line_buffer.write_pending is never reset
           note: survivor 110 (control): rtl/sfe_sram_2p_256x32.sv:62: 'read_enable & ~test_mode' stuck at 1 ...

The report's mutant items read "96.667 % (at least 85), 29 of 30 caught" and "90 % (at
least 70), 18 of 20 caught (1 others proved equivalent)", and its coverage items 98.887%
of lines and 98.024% of branches.

A first ``--release`` run of the pair with four jobs ran its compiles one at a time and
was stopped after 55 minutes, with every check passed that had ended. The run above, with
the default number of jobs, took 26 minutes.

CI on a clean clone of 55c3e8f (ccf6a0a with the review rows and the integration guide's
scan section) with an empty HOME: ``ci: 12 passed, 0 failed`` in about 39 minutes, at a
lower priority beside the block's sign-off. The pair bench's compile now takes most of
that time (see Tests). The commits after ccf6a0a change documents and run records.

A whole ``make signoff SIGNOFF_ARGS=--record THREADS=8`` of commit b7be0e2 (release 1.5's
flow and testbenches with 168e94d, before this release's changes) ran first from an empty
build folder, from 07:49 to 09:17 UTC, and passed every step (``signoff: 20 passed, 0
failed``, ``make bench-7p27`` 99 of 99 runs). Its figures equal r30's at both levels,
so the runs list that failed in r30 is now shown to pass inside a whole run.

Tests
-----

The pair testbench was lifted from the lock for this release. Against release 1.5 its
diff changes one line, ``"+test=resets"`` in ``designs/sfe_pair.json``, which gained a
comma so that two runs could follow it. Every other line is added, in
``tb/sfe_pair_tb.sv`` and ``tb/sfe_pair_tb_pkg.sv``, and no check was removed or
weakened. The model and the block testbench are unchanged.

``test=bist`` starts the self-test by broadcast to both stripes and in each stripe alone
with the other's three registers read back unchanged, runs the inverted compare in one
stripe while the other passes (memories 0, 2, 3, 4, 5 and 6 on port A or B, each with its
memory, port, step and address checked, and compares that meet no read passing), and
checks the refusals: a start during a run, while a frame streams, and while results are
held behind ``res_tready`` in find and in extract mode. A spot list sent during a run
waits, and a frame whose first beat comes during a run is skipped whole. Find and
extract frames before and after the runs, with clusters on the columns that the stripes
share, are checked against the model. ``test=bist_resets`` cuts runs by ``rst_n``,
``ring_rst_n`` and both, each held for 4 ``ring_clk`` periods, with a register read and a
frame's first beat in the first cycle after each release, and checks the outcomes of the
interface (``CUT_RST``, ``CUT_RING``, all zero after both). Both resets are shared by the
stripes at the pair's ports, so a reset of one stripe alone cannot be applied there.

Sign-off's bench passed 12 of 12 pair runs (7.4 s of simulation together) and the
gate-level check 24 of 24. By the pair testbench alone, with the release bars, coverage
is 98.9% of lines and 98.0% of branches against 90%, and the mutants 96.7% of all
(29 of 30) and 90% of control (18 of 20) against 85% and 70%; with the pair test-pin bench
as well, 99.0% of lines, 98.4% of branches, 100% of all and 95% of control. Survivors of
the pair bench alone:

* 18 and 110 act only while ``scan_en`` or ``test_mode`` is 1, which functional use
  holds at 0. The pair test-pin bench catches them, and it does not count at a release.
* 103, the line buffer's ``write_pending`` without reset, cannot be seen at a port
  (testbench guide, Pair test-pin testbench).

The new cases stand in a class inside the bench module. As module tasks they kept the
bench from compiling within 38 minutes, and in the class the bench's largest C++ file
still takes several minutes: sign-off's pair bench check took 727 s in this
run against 344 s in r30.

Layout
------

The block's flow stages repeated r30's layout exactly: every line of the flow's log from
synthesis to the final stage is equal, and every figure of the block's sign-off report
equals r30's (the simulation time aside). The block is not traced again here.

The pair's clock tree stage now ends with a session on the stripe's shift views, which
found the 16 scan output registers at +0.182 ns (slow) and -0.031 ns (fast) of hold
with 0.10 ns in hand, added 6 hold cells and left +0.436 and +0.107 ns. The same session
after the change stage found +0.408 and +0.159 ns and changed nothing:

::

   flow: cts shift hold before at 16 scan output registers: 0.182 ns at slow, -0.031 ns at fast
   flow: cts shift hold repair added 6 hold cells
   flow: cts shift hold after at 16 scan output registers: 0.436 ns at slow, 0.107 ns at fast
   flow: eco shift hold after at 16 scan output registers: 0.408 ns at slow, 0.159 ns at fast

The rest of the pair's flow then took a slightly different course (49 fewer cells,
0.7% less wire), so the pair's other figures moved by small amounts.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Figure
     - r30 (release 1.5)
     - r32 (release 1.5.1)
     - Note
   * - Block setup, 6.4 / 7.27 ns
     - +0.325 / +1.195
     - +0.325 / +1.195 ns
     - equal
   * - Block hold
     - +0.0637
     - +0.0637 ns
     - equal
   * - Power, workload
     - 75.06
     - 75.06 mW
     - equal
   * - Cells inserted
     - 9,693
     - 9,693
     - equal (984 hold)
   * - Spare set, skew, insertion, tree slew, IR, port registers, views
     - r30
     - equal
     - every block figure of sign-off's report equal
   * - Pair setup, functional, slow
     - +0.793
     - +0.812 ns
     - the pair's layout after the shift hold session
   * - Pair hold, functional, fast
     - +0.109
     - +0.112 ns
     - 
   * - Pair hold, shift, fast / slow
     - +0.018 / +0.174
     - +0.108 / +0.337 ns
     - the 16 scan output registers now repaired
   * - Pair cells, wire
     - 4,003, 124,783 um
     - 3,954, 123,895 um
     - 
   * - Pair IR drop
     - 0.304
     - 0.304%
     - 
   * - Halo hop, flat
     - +3.997
     - +3.993 ns
     - 
   * - Pair coverage, own bench alone
     - 92.2, 91.3
     - 98.9, 98.0%
     - 
   * - Pair mutants, own bench alone
     - 83.3, 65
     - 96.7, 90%
     - 
   * - Testbenches at 7.27 ns
     - 99 of 99
     - 105 of 105
     - two pair runs more on RTL, synthesized and final netlists

Open
----

* The views are written from the router's extraction. Sign-off on the views reads hold
  into the stripes about 40 ps better, and the halo hop's setup at slow about 57 ps
  better, than flat timing of both levels with sign-off's extraction. Writing them from
  sign-off's extraction was tried and is held (run record "Hold margins traced").
* The block's hold at +0.064 ns is 14 ps over its floor. Its path, a scan hop into a
  BIST pin register on the latest gated subtree, and the classes of the 984 hold cells
  are traced in r31. Stitching each chain within one gated subtree is the fix proposed
  for a later release.
* The pair bench's compile time has grown by minutes, and CI took about 39 minutes
  against its aim of 20.
* The pair's survivor 103 and the block's survivors 7 and 100 cannot be seen at a port
  and have no test.
* ``duplicates --change --base 34cb7c0`` finds three same-shape places: the opening
  declarations of ``test_bist`` against those of other runs in ``tb/sfe_pair_tb.sv`` and
  of the locked test-pin bench, and the change stage's wire settings repeated in
  ``flow/sfe_pair/shift_hold.tcl``. They are left as they are in this release.
* Carried from earlier releases: the change stage's start, the partial RTL proof, the
  Liberty revision, the untimed scan capture and the missing typical shift view.
