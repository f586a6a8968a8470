Clock trees and data nets across the SRAM rows
==============================================

The clock check failed at the slow corner with maximum RC on the release 1.0 layout
(run record "Sign-off from a clean checkout"): three pins at up to 0.1242 ns against
0.12 ns, on two nets of the filter's gated tree. On that layout 24 clock nets had loads
both below the response row (y under 694 um) and above it, 9 of them in the filter's
tree. The filter's gate sat in the raw channel with 688 registers, and 834 of its
registers lay below the response row. The raw row's gap (x = 606 to 626 um) and the
response row's gap (x = 794 to 814 um) did not line up, so each such net ran up one gap,
along the 20 um halo between the rows and down the other.

Each trial below was built with the flow from the floorplan or the tree stage on the
same netlist, read by ``make check-clocks``, and timed by sign-off's timing group into a
folder of its own (``signoff run signoff/sfe.toml --only slack,clocks,electrical``).

Trials
------

A. Gates split at the response row, old floorplan. Each clock gate with at least eight
   registers on both sides of the row got a copy, on the same inputs, for the registers
   on the far side. The filter's gate kept 688 and its copy took 834; the window's and
   the active set's gates were split too. The clock check passed (0.1184 ns at a leaf of
   the active set's tree), but sign-off's worst setup path fell to +0.362 ns: a path
   inside the filter, from ``near_rows[39]`` at (176, 662) um to ``class1[27]`` at
   (696, 654) um, went up into the raw channel and back, and one repair buffer on it
   stood at (1,771, 1,009) um, beside the east edge. The router had taken the net round
   the east end of the SRAM rows, past the crowded gaps. An address pin of a raw SRAM
   also read 0.774 ns of slew against its 0.595 ns limit.

B. One channel through both rows: the raw SRAMs moved so that their gap lines up with
   the response row's, widened to 80 um, which leaves rows 40 um wide between the halos
   (commit f2b2e34). With the gates split as in A, sign-off's setup rose to +1.009 ns,
   but 12 tree pins failed the clock check, up to 0.1350 ns at the output of a patch
   entry's gate copy. The new placement put registers of every gate on both sides, the
   copies' loads were spread from the west end of the raw rows to the east edge, and
   the ungated tree still crossed the row from wherever the builder put its branches.

C. The channel alone, without split gates: 4 pins over, up to 0.1262 ns at the window
   gate's clock input, on a 1,364 um net from a leaf below the response row to the
   gate in the raw channel and two branches below.

D. The channel, the split gates, and one ``sg13g2_buf_16`` for each clock in the
   channel at the middle of the response row, which feeds every load of that clock
   above the row (commit ef8ccd9). The only net of each clock that crosses the row then
   ends at that buffer's input. ``clk`` reached 237 loads above the row through it,
   ``ring_clk`` 34. The clock check passed at every corner and mode.

==========================================  ============  ============  ============  ============  ============
Figure (slow corner, maximum RC)            Release 1.0   A             B             C             D
==========================================  ============  ============  ============  ============  ============
Worst clock tree slew                       0.1242 ns     0.1184 ns     0.1350 ns     0.1262 ns     0.1096 ns
Pins over 0.12 ns                           3             0             12            4             0
Insertion delay ``clk``                     1.484-1.783   1.581-1.902   1.620-1.956   1.464-1.801   1.500-1.851
Skew ``clk`` (clock check, limit 0.6 ns)    0.299 ns      0.321 ns      0.336 ns      0.338 ns      0.351 ns
Insertion delay ``ring_clk``                1.099-1.160   1.099-1.171   0.794-0.881   0.791-0.876   0.976-1.016
Sign-off setup, worst                       +0.534 ns     +0.362 ns     +1.009 ns     not run       +0.982 ns
Sign-off hold, worst                        +0.116 ns     +0.120 ns     +0.121 ns     not run       +0.118 ns
Sign-off electrical                         pass          1 pin over    pass          not run       pass
==========================================  ============  ============  ============  ============  ============

Trial D was kept. On its layout sign-off's equivalence, structure and crossings checks
passed as well (``--only equiv,structure,crossings`` in the same run as its timing),
so the gate copies keep every register's clock function. The floorplan check passed,
with the channel's keep-outs in place.

Not checked here
----------------

The trials were not run through the DRC and LVS decks, the power and drop checks or
the pair. The whole sign-off of the layout that the release is made from is in the run
record of release 1.1. The worst setup path of trial D was not traced.
