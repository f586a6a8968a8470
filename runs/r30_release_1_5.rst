Release 1.5
===========

Release 1.5 is a new base layout. It carries release 1.4.1's change in the RTL (extract
trailer bit 29 and the result queue's flag) and adds a memory self-test of all seven
SRAMs through the macros' own BIST ports, started and read over the register ring (design
plan, Memory self-test). Outline, pins, pin order, modes, clocks, port budgets and the
6.4 ns grade are unchanged, and the ID reads 0x5FE00003. One ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` ran on a fresh clone of commit 7a26227 with an empty
build folder, from 04:36 to 06:04 UTC on 27 December 2026 (1 h 28 min), and wrote
``runs/signoff.csv``:

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sfe_pair: 30 passed; not applicable: frozen, rebuilt, faults, record
   bench-period: FAIL sfe rtl, its runs could not be read: bench-runs: FAIL, bench sfe_tb is listed twice
   signoff: step bench-7p27 failed
   signoff: 19 passed, 1 failed

The one failed step, ``make bench-7p27``, did not run the block's three benches. Since
the fold, ``signoff/sfe.toml`` runs ``reset_cut`` as an extra bench whose top is the block
bench's, and the script that lists the runs refused a top named twice. Commit 168e94d
merges such an extra bench into the block bench when their files are equal (and still
refuses a top named twice with other files). ``make bench-7p27`` then ran again on the same
build and passed (see Figures). The other 19 steps passed, and a whole ``make signoff``
of 168e94d from an empty build folder was not run.

A second ``make signoff SIGNOFF_ARGS=--record THREADS=8`` started at commit 0946ffe in the
same build folder at 06:22 UTC, with every flow stage up to date by its content stamps. It
repeated the block's sign-off (``SIGNOFF PASS sfe: 29 passed``), the 7.27 ns slack, and
the floorplan, spare, scan shift, clock, view, hand-off and parasitics checks, all
passing, and was stopped in the pair's sign-off at 07:23 UTC, at the end of the session's
time for runs.

``signoff run --release`` on the same build, each into a folder of its own. The block's
ran beside the last steps of ``make signoff`` (the pair's sign-off among them), so two
sign-off runs overlapped for about 15 minutes:

::

   SIGNOFF PASS sfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL sfe_pair (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

CI on a clean clone of 7a26227 with an empty HOME: ``ci: 12 passed, 0 failed`` in
1,160 s (it now runs ``make bist-faults`` and ``make bist-faults-cut``). The commits after
7a26227 change documents, run records and the runs list of ``make bench-7p27``.

Tests
-----

The model and the block testbench were lifted from the lock for this release. Against
release 1.4.1's content (the patched files of commit 40d613f) their diff removes or
changes one line, ``DESIGN_ID = 32'h5FE0_0002`` in ``model/sfe_model.sv``, which became
``32'h5FE0_0003`` because the ID changed. Every other line of the diff is added: the
self-test's cases in the runs ``ring``, ``mode_change``, ``frame_end``, ``reset_compute``,
``reset_ring`` and ``reset_both`` (testbench guide), the bench's expected value of
``BIST_CONTROL``, the reading of 0x31 and 0x32 as the self-test's registers in the
register check, and the run number, counted from 0 at every ring reset. The design
description keeps its twelve runs.

Sign-off's bench passed 16 of 16 runs, coverage 99.5% of lines and 99.3% of branches, and
mutants 93.3% of all (28 of 30) and 75% of control (15 of 20) by the block's bench alone,
against the release bars of 26 and 14. Two survivors lie in the self-test:

* 7, ``u_mbist.cut`` never reset. The flag is cleared in the decision cycle of every
  start, before the run reads it, so its reset value never reaches a pin.
* 100, ``u_mbist.count[6]`` inverted while no operation is issued. The count restarts
  at every launch, and while no operation is issued the memory enables are low, so the
  changed address pins are never taken.

Neither can be seen at a port, and neither got a test. The other three survivors are
release 1.4's.

``make bist-faults`` planted 52 faults (stuck-at 0 and 1, blocked rises and falls, write
and read aliases, couplings of neighbouring bits, and cells that flip after the
checkerboard's element 5 has begun, whose first failing read is the run's last) after a
fault-free run, and found each at its expected memory, port, step and address on the RTL,
the synthesized and the final netlist. ``make bist-faults-cut`` passed: with every
compare cut the bench failed 51 of 52 runs. A copy whose end flag comes three cycles early
failed 6 of 52 runs. ``make reset-x`` watches the 32 self-test controls at the macro pins
and passed. It failed on the RTL before the wrappers' write and read pin registers got
their reset.

Layout
------

Synthesis gives 41,280 logic cells (9,375 registers, 10 clock gates) against 39,558 on
release 1.4, 1,722 more, inside the plan's 1,500 to 3,000. The starting utilization is
56.7%, and the final layout's 67.2%, inside the floorplan check's bound of 68.7% (12 points
over the netlist's own start, design plan, Memory self-test).

Each macro's self-test registers (22, the record FIFO's 23) are fixed on the rows after
its read registers, and the 16 pattern nets are buffered along the pin edges by 44
buffers. The clock stage joins each BIST clock pin to its port clock pin's leaf. The
change stage buffered 21 nets routed round the response row beside their drivers, and
sized the buffer behind the extractor's weight clock gate for its input, which had read
0.144 ns of clock slew against 0.12 ns with a ``sg13g2_buf_16`` there.

The worst self-test paths on the final layout, by the router's extraction, and the worst
SRAM read by sign-off:

=====================================  =======  ===================================================
Paths                                  Slack    Worst
=====================================  =======  ===================================================
controller to pin registers            +2.373   ``u_mbist.write`` to ``u_resp0.bist_write``
pin registers to macros                +3.713   ``u_resp0.bist_enable`` to ``A_BIST_EN``
read registers to compare, fail flag   +2.474   ``rows_read[15]`` to ``u_resp0.bist_fail``
fail flags to controller               +1.824   ``u_raw2.bist_fail`` to ``u_mbist.first_fail[15]``
SRAM read (sign-off)                   +0.325   ``u_raw3`` ``A_DOUT`` to ``slot_raw[144]``
=====================================  =======  ===================================================

Figures
-------

Release 1.4's figures below are those of the whole run of commit 59f3e62 (tag
``release-1.4.1``, run record "Release 1.4.1, whole run of the tag", r28), which equal r26's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Figure
     - r26
     - r30
     - Cause of a change over 20 ps, 0.5 mW or 100 cells
   * - Setup, 6.4 ns
     - +0.325
     - +0.325 ns
     - the raw SRAM read path, as before
   * - Setup, 7.27 ns
     - +1.195
     - +1.195 ns
     - same path
   * - Hold
     - +0.1006
     - +0.0637 ns
     - a scan path from ``u_window.newer[32]`` into ``u_raw2.bist_write``, whose gated clock arrives late
   * - Shift setup
     - +4.426
     - +4.260 ns
     - not traced
   * - Power, workload
     - 73.97
     - 75.06 mW
     - switching +0.70 mW on 116 pF more wire (+15% wire length, detours round the response row), sequential +0.52 mW (435 registers)
   * - Logic cells
     - 39,558
     - 41,280
     - the self-test
   * - Cells inserted
     - 9,215
     - 9,693
     - hold +518 (54 at BIST pins traced, the rest not), slew repair +205, BIST pattern buffers +44, ties -426 (driven BIST pins)
   * - Spare set
     - 1,002
     - 1,002
     - 1.86% of 53,803 cells
   * - Utilization, final
     - 65.2%
     - 67.2%
     - 
   * - Clock insertion, slow
     - 1.74 to 2.06
     - 1.56 to 2.07 ns
     - resp1's clock pins are the earliest sinks
   * - Skew with SRAM pins (own check)
     - 0.319
     - 0.513 ns
     - resp1's clock pins earliest, BIST pin registers latest (``bist_data_even`` of raw2)
   * - Port register skew (sign-off)
     - 0.109
     - 0.236 ns
     - the ring clock's mean arrival rose by 0.211 ns at slow, not traced
   * - Clock tree slew, slow
     - 0.1089
     - 0.1146 ns
     - 
   * - IR drop, block
     - 0.070
     - 0.054%
     - 
   * - Pair setup, hold
     - +0.612, +0.124
     - +0.793, +0.018 ns
     - pair hold in shift mode at ``s1_scan_out_clk[6]``, not traced
   * - Pair IR drop
     - 0.288
     - 0.304%
     - 
   * - Halo hop, flat
     - +4.069
     - +3.997 ns
     - not traced
   * - Pair coverage, own bench alone
     - 98.7, 97.8
     - 92.2, 91.3%
     - the self-test's RTL, which the locked pair bench does not start
   * - Pair mutants, own bench alone
     - 93.3, 95
     - 83.3, 65%
     - the same: 8 of the 10 survivors lie in the self-test's logic

Other figures of the run: farthest cell 141.7 um from a spare buffer and 261.1 um from a
spare flop, the revision ties read 0x03; port registers at most 21.9 um from their pins;
views within +2.6 ps (functional) and -11.1 ps (shift) of the routed block; scan shift
through 8 chains of 9,441 flops (longest 1,280); TopMetal2 spacing clean; DRC 0, LVS
pass. ``make bench-7p27`` on the same build after 168e94d: ``bench-period: 99 passed, 0
failed``.

The self-test's own power (``make bist-power``, one good run on the final netlist with
typical parasitics):

::

   bist-power: run: typ corner: macros 44.62 mW, clock 11.10 mW, logic 26.19 mW (sequential 23.92, combinational 2.27)
   bist-power: run: PASS  81.91 mW (internal 73.38, switching 8.52, leakage 0.0135) over 32780.8 ns
   bist-power: run: slow corner: macros 36.66 mW, clock 8.93 mW, logic 21.22 mW (sequential 19.29, combinational 1.94)
   bist-power: run: PASS  66.81 mW (internal 59.62, switching 7.14, leakage 0.0610) over 32780.8 ns

The power tool weighs each macro's read and write enables as if they were independent,
while every cycle of a run is exactly one read or one write, so the macro share reads
about 10% low (about 49 mW at typical from the macros' read and write energies).

Open
----

* A whole ``make signoff`` of 168e94d, whose only change to the flow is the runs list of
  ``make bench-7p27``, was not run.
* Hold at +0.064 ns is 14 ps over its floor, and the pair's shift-mode hold at +0.018 ns
  was not traced.
* The self-test's survivors 7 and 100 cannot be seen at a port and have no test.
* The pair's mutants by its own bench alone, 83.3% of all and 65% of control, are under
  the release bars of 85% and 70%, since the locked pair bench never starts the
  self-test: 8 of the 10 survivors lie in the self-test's logic inside the stripes (the
  request synchronizer, the start decision, the datapath's busy term, a compare, the port
  enable, the request's cut). The bench is locked. A row ``sfe_pair:mutants`` in the
  pending list was tried: the runs without the release bars, which pass the check, then
  failed with "nothing fails under the pending row sfe_pair:mutants: remove the row", so
  the item stands here and in the README, and the pair is not signed off with the release
  bars.
* Carried from release 1.4: the change stage's start, the partial RTL proof, the Liberty
  revision, the scan capture untimed, no typical shift view.
