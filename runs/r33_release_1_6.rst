Release 1.6
===========

Release 1.6 repairs five faults of the block's RTL and one of the flow, in one new
layout, and is not signed off at the pair level. A frame is now skipped, and counted, when it starts while two extract frames are
open or while a find frame's trailer waits for room in the record FIFO, so that no
accepted frame loses its trailer. A frame's first beat never sends a west halo beat, a
frame's first patch starts in the weight load cycle, and a spot decided after its
frame's capture is judged against its own frame's size. Every Liberty view is written
from sign-off's extraction of its corner, and the view, clock and flat pair checks read
that extraction. One ``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a fresh
clone of commit 645161c with an empty build folder, from 23:58 on 27 December to
02:12 UTC on 28 December 2026, and wrote ``runs/signoff.csv``:

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL sfe_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
   check-flat-pair: FAIL in 2 sessions
   bench-period: 105 passed, 0 failed
   signoff: 18 passed, 2 failed

The block is signed off, also with the release bars (``signoff run --release`` on the
same build, into a folder of its own, beside the run's later steps):

::

   SIGNOFF PASS sfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The pair's ``--release`` run on the same build meets the release bars for coverage
(98.7% of lines, 97.9% of branches) and mutants (96.7% of all, 85% of control) and fails
only its slack:

::

   SIGNOFF FAIL sfe_pair (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults

The pair is not signed off (see Pair below). The build took 2 h 14 min, of which the
block's design rule check took 58 minutes. CI on a clean clone of 645161c with an empty
HOME, at a lower priority beside this run: ``ci: 12 passed, 0 failed`` in about 43
minutes. The commits after 645161c change documents, layout pictures, run
records and ``signoff/pending``.

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Cause
     - Repair
   * - A third extract frame whose list lags, or whose results wait, loses its results
       and trailer
     - The record FIFO tracks two open extract frames (``list_valid``); a third start
       was not added, and its list was discarded as an earlier one.
     - The pixel input refuses a first beat while both entries are in use
       (``frame_room``). The frame is skipped whole and counted.
   * - A find trailer is lost when the record FIFO stays full over two frame ends
     - One trailer register (``trailer_waiting``); a second ``find_done`` was dropped.
     - A first beat is also refused while a trailer waits. ``find_done`` comes at least
       11 cycles before the row engine can take the next frame (measured on every frame
       of the 12 runs), so no second trailer can come while one waits.
   * - A stale west halo beat after a close one beat into a row
     - ``second_beat`` set at a row's first beat survives a close into the next frame.
     - The west beat is sent only at a beat that is not a row's first.
   * - A frame's first measured spots find the patch buffer full
     - The extractor spent a cycle loading the weights before a frame's first patch.
     - The first patch starts in the load cycle, its first step taking the weights from
       the active set through a 2:1 select after the offset select.
   * - A late spot reads 0x83 against a later frame's width
     - The capture kept the size of the last frame whose capture finished.
     - It keeps the size of each finished frame until the record FIFO retires its list.
   * - The views and three own checks read the router's extraction
     - ``views.tcl`` read ``final.spef`` (2 ohm vias, nominal capacitance).
     - A parasitics stage at each level writes sign-off's extraction (OpenROAD's
       extractor, the technology LEF's 20 ohm vias, 1.12 and 0.88 of nominal
       capacitance), which the views, the checks and the hand-off read.

Each repair is covered by a test of the block testbench that fails on release 1.5.1
(commit 1d09bff) and passes now, run inside sign-off's run ``frame_end``
(``+test=frame_end,frame_limits``), since sign-off takes at most 12 runs:

::

   extract_backlog: frame 55 (#9 ready held, 4 of 5) still waiting after 30000 cycles
   find_backlog: west halo beat with no frame row to send: data e381a8e04 start 1 (179 errors)
   halo_after_close: west halo of frame 47 (#1 after the close) row 0: expected 702701700 start 1, got 700222111 start 1
   patch_at_start: spot 00000803 (x 3 y 2 qx 0 qy 0): expected 80378653, got 81000000
   late_spots: spot 0fc00442 (x 66 y 1 ...): expected 82000000, got 83000000

``make bench-patch6`` runs ``patch_at_start`` with six patch entries; it passes on both
releases, so no six-entry pattern shows the fault.

A sixth fault was found while the tests were written: the extractor copies the weights
from the active set when a frame's first patch reaches it, and again after two frame
starts, so a patch that waits behind ``res_tready`` until a later frame with a new set
starts is measured with the new set's weights. Holding the committed set back while the
patch buffer holds a patch was tried (commit eb03afa) and withdrawn (f4976f8): it
delayed a mode change by a frame, so that the pair test-pin bench's ``scan_weights`` and
the power bench's ``mode_change_held`` failed, and it would let stripes with different
backlogs change at different frames. The fault stays open (review row D-6), the
interface states the behaviour, and the test ``weights_held`` stays in the testbench
outside sign-off's runs. It fails on this design:

::

   ERROR test=weights_held seed=1 at 34566.4 ns cycle 5401: frame 51 (#4 nine spots) beat 8: spot 02801006 (x 6 y 4 qx 2 qy 1): expected 800ae6c6 or full or passed, got 800be2bd
   ERROR test=weights_held seed=1 at 34585.6 ns cycle 5404: frame 52 (#5 three spots) beat 0: spot 05c0000a (x 10 y 0 qx -1 qy 2): expected 800614a1 or full or passed, got 80098153
   BENCH FAIL: 2 errors in test=weights_held seed=1

Layout
------

The repaired RTL synthesizes to 41,841 logic cells, 9,399 registers and 1,353,207 um2 of cells and macros, against 41,280, 9,375 and 1,347,255 um2 for release 1.5.1's RTL (starting utilization 57.0% against 56.7%). Its placement took another course from
release 1.5.1's, and the routing stage's last round of repair on global routes read
-0.488 ns on 20 endpoints of the filter's adder paths, whose nets detour round the SRAM
row (the worst, ``u_log_filter.digits[21]`` into ``u_log_filter.high_pairs[38]``, had
0.255 pF on a net of four loads). The stage stopped there, since it stopped below
-0.3 ns. Run on with a bound of -0.6 ns, the same layout came out at +0.234 ns setup
and +0.091 ns hold at sign-off after the change stage, so the bound is now -0.6 ns.
Release 1.5.1's layout had read -0.078 ns at the same point.

::

   flow: groute_3 setup WNS -0.488 ns, TNS -3.6 ns
   flow: final setup WNS 0.192 ns, TNS 0.0 ns
   eco: sfe setup -1.458 to +0.252 ns, hold +0.022 to +0.100 ns, ... clock tree slew 0.1563 to 0.1107 ns (12 to 0 over), 875 inserted

The layout repeated exactly between the trial build and the clean run (same flow
figures and the same final DEF), at eight threads.

Views and own checks
--------------------

Checked against sign-off's extraction, release 1.5.1's views failed 638 to 716 arcs at
each corner and mode (worst: hold at ``spot_tdata[21]``, slow, 0.845 ns in the view
against 0.968 ns in the block). Written from sign-off's extraction, the views agree
within 6 ps at every corner and mode (``check-views``: worst slow, setup at ``scan_in[0]``, view -0.422 ns against block -0.428 ns).

On the new views the pair's tree balanced its registers to the stripe's latest
insertion delay, 0.11 ns later than before, and flat timing, which counts the pair's
port budgets from the stripes' mean register arrival, failed hold at
``stripe1_pix_tdata[15]`` by 3 ps. The pair's clock stage now aims its registers at the
midpoint of the view's earliest and latest insertion delay (0.248 ns on ``clk``), and
its global-route rounds repair only failing hold, which had put a second 0.62 ns delay
cell on the west halo inputs.

The clock tree slew at the slow corner missed on sign-off's extraction at first: 0.1472 ns at 6 pins on release 1.5.1's layout. On this release's layout
the clock check passes, at 0.1190 ns (``clkbuf_leaf_1_clk/A``), 1 ps under the limit. The
worst pins are loads of trunk nets driven by ``sg13g2_buf_16`` whose routes turn between
Metal4 and Metal5 at every bend, so that their resistance lies mostly in the 20 ohm
vias, which every layout stage times at the platform's 2 ohm (1,797 ohm against 363
ohm on one such net of release 1.5.1's layout). Two attempts were made and not kept:

* the change stage on an extraction with the LEF's via resistance, on release 1.5.1's
  layout: 0.1768 ns with 11 pins over, block hold +0.041 ns, and more inserted cells
  than the 10,000 allowed;
* the LEF's via resistance in every layout stage, on this release's RTL: 0.1360 ns with
  1 pin over, but the clock skew at 0.625 ns against 0.6 ns (sign-off's slack +0.278 ns
  setup and +0.106 ns hold).

The check passes on this layout with 1 ps in hand, so its row has left ``signoff/pending``,
but the cause remains for the next layout.

Pair: ``rst_n`` into the stripes
--------------------------------

The pair's sign-off fails setup at the slow corner in functional mode on two endpoints,
``rst_n`` into ``u_stripe1/rst_n`` (-0.318 ns) and ``u_stripe0/rst_n`` (-0.108 ns):

::

   fail setup/func/slow_1p08V_125C: -0.31762 ns (at least 0), rst_n to u_stripe1/rst_n; 2 of 866 endpoints miss, by 0.4251 ns in all
   flat-pair: slow func: FAIL  setup: worst slack -0.323 ns, 2 failing endpoints (worst at u_stripe1/u_reset_sync.stage2$_DFF_PN0_/RESET_B, recovery)
   flat-pair: views slow func: FAIL  setup: worst slack -0.367 ns, 2 failing endpoints (worst at u_stripe1/rst_n, setup)

In this layout the placer put the block's compute reset synchronizer far from its pin:
``u_reset_sync.stage1`` at (1356.5, 238.1) um and ``u_reset_sync.stage2`` at (1263.4,
1035.7) um, with ``rst_n`` at (1502.4, 0.5) um. In release 1.5.1's layout both sat at
y = 26.5 um beside the pin. The block now reaches ``stage2`` through 16 slew buffers
(2.7 ns), its own worst setup path at +0.234 ns, and its slow view's ``rst_n`` setup arc
reads +1.24 ns against -0.56 ns in release 1.5.1. The pair adds 0.36 ns of its own
buffering to the east stripe and counts the port's budget from its registers' clock, so
``rst_n`` arrives too late. The fix is to keep the synchronizers at their pins in the
block's floorplan, as the port registers are kept, which needs a new block layout and
could not be run and signed off in this release. Both misses stand in
``signoff/pending``.

The fix was tried after this run on the same commit (run record "Reset synchronizer at
its pin, trial", r34): the synchronizers fixed beside their pins took the block's
``rst_n`` recovery from +0.234 to +2.297 ns, the view's arc to -0.83 ns and the pair's
setup at slow to +1.002 ns, but the new placement put the clock tree slew at slow at
0.1521 ns on four trunk pins, so that layout is not taken for this release.

Mutants
-------

By the block testbench alone 93.3% of all mutants and 80.0% of the control mutants are
caught (bars 85% and 70%). Survivors:

* 7 and 100, as in release 1.5.1 (r32), cannot be seen at a port.
* 28, ``u_spot_capture.window_open`` without reset: the register is cleared at every
  frame start, and the capture decides no spot before the first extract frame has
  started (``active`` is reset), so its value after reset never reaches an output.
* 90, bit 8 of ``stored + 1`` in the record FIFO stuck at 0: ``stored`` counts the words
  in the SRAM, not those in the four-word prefetch buffer, which is refilled whenever a
  word is stored, so with at most 256 words held it never reaches 256.

By the pair testbench alone 96.7% and 85.0% are caught (bars 85% and 70%). Survivor 105,
the pixel input's refusal while a find trailer waits, is caught by the block testbench's
``find_backlog``. Survivors 18 and 110 act only with ``scan_en`` or ``test_mode`` at 1 and
103 is release 1.5.1's, as r32 gives.

These survivors have no new test in this release, and the reasoning above was not run
as a proof.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Figure
     - r32 (release 1.5.1)
     - r33 (release 1.6)
     - Note
   * - Block setup, 6.4 / 7.27 ns
     - +0.325 / +1.195
     - +0.234 / +1.104 ns
     - worst path ``rst_n`` to the reset synchronizer
   * - Block hold, fast
     - +0.064
     - +0.091 ns
     -
   * - Power, workload
     - 75.06
     - 75.44 mW
     - limit 76.5
   * - Cells inserted
     - 9,693
     - 9,748
     - 846 hold (984)
   * - Logic cells
     - 41,280
     - 41,841
     - starting utilization 57.0% (56.7%)
   * - Clock insertion, slow
     - 1.557 to 2.070
     - 1.583 to 2.149 ns
     - r32 on the router's extraction, r33 on sign-off's
   * - Skew with SRAM pins, slow
     - 0.513
     - 0.566 ns
     - limit 0.6; same note
   * - Clock tree slew, slow / typ / fast
     - 0.1146 / 0.0730 / 0.0492
     - 0.1190 / 0.0903 / 0.0736 ns
     - limit 0.12; same note
   * - Views against the block, worst
     - +2.6 ps func, -11.1 ps shift
     - +6 ps
     - r33 on sign-off's extraction of each corner
   * - Coverage, block, lines / branches
     - 99.5 / 99.3
     - 99.8 / 99.6%
     -
   * - Mutants, block, all / control
     - 93.3 / 75
     - 93.3 / 80.0%
     - own bench alone
   * - Pair setup, func, slow
     - +0.812
     - -0.318 ns
     - ``rst_n`` into ``u_stripe1``; not signed off
   * - Pair hold, fast
     - +0.108 (shift)
     - +0.110 ns
     -
   * - Halo hop, flat, slow
     - +3.993
     - +4.081 ns
     -
   * - Pair coverage / mutants, own bench alone
     - 98.9, 98.0 / 96.7, 90
     - 98.7, 97.9 / 96.7, 85.0%
     -
   * - Testbenches at 7.27 ns
     - 105 of 105
     - 105 of 105
     -

Open
----

* The pair's setup at slow and the flat pair check on ``rst_n`` (``signoff/pending``),
  and with them the pair's sign-off. The synchronizer fix of r34 has to be taken
  together with a fix of the clock tree slew on via-bound trunks.
* The clock tree slew at slow has 1 ps in hand on sign-off's extraction. Release
  1.5.1's layout read 0.1472 ns and the trial layout of r34 0.1521 ns, so a new
  placement can tip it over until the via-bound trunks are mended.
* Fault D-6, a later set's weights on a patch that waits behind ``res_tready``. The test
  ``weights_held`` fails on it and stands outside the runs.
* Mutant survivors 28 and 90 of the block, 103 of the pair, without a test.
* ``duplicates --change --base 3c7698c`` finds one same-shape place, the two-entry
  shift of the record FIFO's open lists and of the capture's finished sizes.
