murun-SFE integration guide
===========================

murun-SFE (``sfe``) is a hardened block in IHP SG13G2 that processes one 1,000-column
stripe of the camera image. The chip places four instances side by side, and their
east and west edges abut, so that each instance exchanges halo pixels with its
neighbours and passes the register ring on. The streams, clocks, resets and scan enter
at the south edge. Ports, formats and registers are specified in the interface
document (murun-SFE interface), and the implementation in the design plan (murun-SFE
design plan).

Measured figures come from the sign-off of a clean checkout of commit 8955458 (run
record "Release 1.3.1", r25) at 6.4 ns, unless another run is named. Release 1.4 keeps
the outline, pins, modes and views of release 1.3.1 and adds the spare cells and the
revision field (run record "Release 1.4", r26), and release 1.4.1 is a metal-only change
on that layout (trailer bit 29 in extract mode, ID 0x5FE00002, run record "Release
1.4.1", r27), built from commit 59f3e62 (tag ``release-1.4.1``). Release 1.5 is a new layout on the
same outline, pins and modes. It carries release 1.4.1's function in the RTL, reads ID
0x5FE00003 and adds the memory self-test below. Its figures, from commit 7a26227, are in
run record "Release 1.5" (r30): +0.325 ns setup and +0.064 ns hold at 6.4 ns, +1.195 ns
setup at 7.27 ns, 75.1 mW on the workload, and the pair at +0.793 ns setup and +0.018 ns
hold (shift mode) on its views. Release 1.6 is a new layout of repaired RTL on the same
outline, pins and modes (commit 645161c, run record "Release 1.6", r33), and its pair is
not signed off. Release 1.6.1 is a new layout of the same RTL, with the reset
synchronizers at their pins and the long clock trunks on Metal5 and TopMetal1, on the
same outline, pins and modes (commit f17ec93, run record "Release 1.6.1", r35); its
layout inserts more cells than its budget. Release 1.7 is a new layout of repaired RTL
on the same outline, pins and modes: each patch carries its own frame's weights, the
event counters and snapshot registers stand behind clock gates, and the counters'
gates open while the compute reset is asserted. The clock, power and sign-off tables
below give its figures, from commit 5933969 (run record "Release 1.7", r38). Both
levels are SIGNOFF PASS, also with the release bars.

Outline
-------

===========================  ==========================================================
Item                         Value
===========================  ==========================================================
Die                          1,906.08 x 1,281.42 um, origin at the south-west corner
Core                         1,886.88 x 1,258.74 um, 333 rows of 3.78 um
Routing layers               Metal1 to TopMetal1, all blocked over the die in the LEF
Free for the chip            TopMetal2 over the whole die
Supply pins                  TopMetal1 straps, see Power grid
Signal pins                  Metal2 on the south edge, Metal3 on the east and west edges
===========================  ==========================================================

Pin coordinates below are pin centres, read from the routed block's DEF. South pins
are 0.2 um wide and 1.0 um deep on Metal2, with their centre at y = 0.50 um. East and
west pins are 1.0 um deep and 0.2 um high on Metal3, with their centre at x = 0.50 um
(west) and x = 1,905.58 um (east). Bit 0 of each bus comes first.

South edge
~~~~~~~~~~

The south edge carries 127 pins at a pitch of 12.48 um, in the stripe distributor's
order from west to east.

===================  =====  ====================  ========================================
Pins                 Count  x (um)                Use
===================  =====  ====================  ========================================
pix_tdata[31:0]      32     167.04 to 553.92      pixel stream
pix_tvalid           1      566.40
pix_tuser            1      578.88
pix_tlast            1      591.36
spot_tdata[31:0]     32     603.84 to 990.72      spot list stream (extract mode)
spot_tvalid          1      1,003.20
spot_tlast           1      1,015.68
spot_tready          1      1,028.16
res_tdata[31:0]      32     1,040.64 to 1,427.52  result stream
res_tvalid           1      1,440.00
res_tlast            1      1,452.48
res_tready           1      1,464.96
clk                  1      1,477.44              compute clock, 156.25 MHz
ring_clk             1      1,489.92              register ring clock, 25 MHz
rst_n                1      1,502.40              compute reset
ring_rst_n           1      1,514.88              ring reset
scan_en              1      1,527.36              scan shift enable
test_mode            1      1,539.84              test mode
scan_in[7:0]         8      1,552.32 to 1,639.68  scan chain inputs
scan_out[7:0]        8      1,652.16 to 1,739.52  scan chain outputs
===================  =====  ====================  ========================================

East and west edges
~~~~~~~~~~~~~~~~~~~

Each side edge carries 86 pins at a pitch of 5.04 um in the southern half, where no
SRAM blocks the edge. Every west pin has its partner on the east edge at exactly the
same height, so that abutted instances join pin to pin.

===================  =======================  =================  =====================
West pins            East partner             y (um)             Link
===================  =======================  =================  =====================
halo_w_in_data       halo_e_out_data          60.06 to 236.46    halo, eastward
halo_w_in_valid      halo_e_out_valid         241.50             halo, eastward
halo_w_in_start      halo_e_out_start         246.54             halo, eastward
halo_w_out_data      halo_e_in_data           251.58 to 427.98   halo, westward
halo_w_out_valid     halo_e_in_valid          433.02             halo, westward
halo_w_out_start     halo_e_in_start          438.06             halo, westward
ring_in_data         ring_out_data            443.10 to 478.38   register ring
ring_in_valid        ring_out_valid           483.42             register ring
ring_in_sop          ring_out_sop             488.46             register ring
===================  =======================  =================  =====================

Abutting four instances
~~~~~~~~~~~~~~~~~~~~~~~

Place the four instances in one row, unrotated and unmirrored, with instance k (k = 0
at the west end) at x = k x 1,906.08 um and all at the same y. The array is then
7,624.32 x 1,281.42 um. The east pin of instance k and the partner west pin of
instance k+1 touch at the common edge, so the links need no routing channel. Draw a
short wire inside the two touching pin shapes of each of the 86 links between two
instances, so that each link is a routed net for extraction and LVS. The pair's layout
does exactly this, and sign-off's parasitics check failed on those nets until it did
(r06).

Stripe k holds columns 1,000k to 1,000k + 999 of the camera image. The stripe
distributor runs stripe k+1 one row behind stripe k, and starts its row r between 8
and 16 ``clk`` cycles after stripe k has taken the last beat of row r, so that the
east halo reaches each stripe inside its line gap. Keep that stagger constant within
a frame (it may change between frames), and keep the line and frame gaps in each
stripe's own stream.

Clocks
------

==========  ========  ==========  ========================================================
Pin         Clock     Period      Domain
==========  ========  ==========  ========================================================
clk         clk       6.4 ns      streams, halo links, datapath, active register set
ring_clk    ring_clk  40 ns       register ring and programmed registers
==========  ========  ==========  ========================================================

The two clocks are asynchronous to each other and meet only in two-flop
synchronizers inside the block. Each instance has its own clock tree behind each
clock pin.

===========================================  ===================  ========================
Figure                                       Limit                Measured, r38
===========================================  ===================  ========================
Insertion delay, clk pin to registers        at most 2.7 ns       1.723 to 2.122 ns, slow
Skew between the block's registers           at most 0.6 ns       0.267 ns
Port registers against the mean arrival      300 ps               0.133 ns
Register clock pin slew, typical             at most 150 ps       58.5 ps
Clock tree slew, slow, maximum RC            at most 0.12 ns      0.1027 ns, none over
===========================================  ===================  ========================

The Liberty views were written from the routed block with its clock trees propagated and
its clock pins undriven, each on sign-off's extraction of its own corner. Every arc
therefore counts from the clock edge at the block's ``clk`` or ``ring_clk`` pin and
already holds the block's own insertion delay. Give your timer the arrival of your clock
at each instance's pin, and never add the block's insertion delay as a latency of your
own.

Port budgets
~~~~~~~~~~~~

The block is signed off with the port budgets below. Each budget is the time left
outside the block, and counts from the mean clock arrival at the block's registers,
not from the clock pin. That arrival is about one insertion delay after the edge at
the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Minimum (hold)
   * - south streams, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``,
       ``scan_out[6:0]``
     - clk
     - 2.9 ns
     - 0.0 ns
   * - ``ring_rst_n``, ``scan_in[7]``, ``scan_out[7]``
     - ring_clk
     - 2.9 ns
     - 0.0 ns
   * - halo links
     - clk
     - 4.0 ns
     - 0.0 ns
   * - register ring
     - ring_clk
     - 18.0 ns
     - 0.0 ns

Clock the chip's registers that drive or take the south streams at about the block's
mean register arrival, so that they see the budget as it was signed off. In the views
that arrival lies midway between the earliest and the latest insertion delay of the
clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``). The pair level balances
its own tree against that midpoint. Registers clocked at the block's pin instead would
be one insertion delay early and would fail hold at the fast corner.

Halo hop
~~~~~~~~

The halo hop between two abutted instances is one ``clk`` cycle, from the sender's
output flop to the receiver's input flop, with no logic and no flop of the chip
between them. Sign-off holds each side to its 4.0 ns budget with the block's 0.22 ns
setup uncertainty, so the sender's path from its mean clock arrival to the pin takes
at most 2.18 ns, and the receiver's path from the pin to its flop, setup included, at
most 2.18 ns. Of the 6.4 ns period that leaves 2.04 ns for a sender whose mean clock
arrival is later than the receiver's, and for your own setup uncertainty. For hold the
two 0.0 ns minimums and the 0.05 ns hold uncertainty on each side leave only 0.10 ns for
a receiver whose mean clock arrival is later than the sender's, your hold uncertainty
included.

Because the four instances are the same layout, their insertion delays are equal, and
the difference of their mean arrivals is the difference of your clock's arrival at
their ``clk`` pins. Since the halo runs both ways, balance your clock tree so that the
``clk`` pins of neighbouring instances see the same arrival, and time the hops on the
Liberty views, which hold the real margins. The pair's layout closed the hop with the
margins below.

==============================================  ==================  ==================
Figure                                          Corner              Measured, r25
==============================================  ==================  ==================
Setup slack of the pair, on the block's views   slow, maximum RC    +0.676 ns
Hold slack of the pair, on the block's views    fast, minimum RC    +0.113 ns (func),
                                                                    +0.087 ns (shift)
Clock skew and port skew of the pair            all                 0.127 ns, 0.085 ns
Halo hop setup, worst link, views and flat      slow, maximum RC    +3.787, +3.791 ns
Halo hop hold, worst link, views and flat       fast, minimum RC    +0.360, +0.360 ns
==============================================  ==================  ==================

The pair's worst setup path runs from its own ``res_tready`` input of stripe 0 into its
result register slice and touches no pin of the block. Your hold repair at the stream
inputs sees the same situation, since their minimum budget is 0 ns. In release 1.1 (r15)
the pair's repair put its largest delay cell on the buffer of ``spot_tvalid``, which all
of the slice's registers share, and the pair's setup was +0.696 ns. That cell gives
0.23 ns at the fast corner and costs 0.62 ns at the slow one, so pad the register inputs
instead, where the paths have room.

Register ring
-------------

The ring is a daisy chain of all four instances on ``ring_clk`` at 25 MHz. Drive the
host's packets into ``ring_in`` of the west end (instance 0) and take them back from
``ring_out`` of the east end (instance 3). Between the instances the ring joins by
abutment, ``ring_out`` of instance k to ``ring_in`` of instance k+1. Each instance
passes every byte on two ``ring_clk`` cycles later, and the host addresses instance n
with a hop count of n. Each ring pin has an 18 ns budget, so a hop between two
instances has 36 ns of the 39.2 ns that remain of the period after the 0.8 ns of setup
uncertainty. Every commit whose last byte comes on one of the first 33 ``ring_clk``
edges after ``ring_rst_n`` is released is refused.

Outer halo inputs
-----------------

The end instances have no neighbour on their outer edge. Tie the outer halo inputs to
0 with tie-low cells beside the pins:

* in instance 0, ``halo_w_in_data``, ``halo_w_in_valid`` and ``halo_w_in_start``;
* in instance 3, ``halo_e_in_data``, ``halo_e_in_valid`` and ``halo_e_in_start``.

The block then uses zero pixels for columns -3 to -1 of stripe 0 and columns 1,000 to
1,002 of stripe 3. Leave the outer halo outputs (``halo_w_out_*`` of instance 0 and
``halo_e_out_*`` of instance 3) unconnected. Program ``CONTROL`` with the west
neighbour bit (bit 1) clear in instance 0 and the east neighbour bit (bit 2) clear in
instance 3, and both bits set in instances 1 and 2, so that only a missing halo from a
real neighbour counts in ``halo_west_misses`` or ``halo_east_misses``.

Resets
------

================  ==========  =========  ================================================
Reset             Domain      Minimum    After release
================  ==========  =========  ================================================
``ring_rst_n``    ring_clk    160 ns     ring bytes are taken from the third rising edge
                                         of ``ring_clk``; a commit that ends on one
                                         of the first 33 edges is refused
``rst_n``         clk         160 ns     pixel, halo and spot beats are taken from the
                                         third rising edge of ``clk``; the compute domain
                                         loads the active register set from the ring
================  ==========  =========  ================================================

Both resets are active low. You can assert them at any time, since each is asserted
asynchronously, and each must be held low for at least four ``ring_clk`` periods
(160 ns). Each is released through a synchronizer in its own domain. After power-up
apply both. Release ``ring_rst_n`` no later than ``rst_n``, so that the ring domain is
out of reset when the compute domain asks for its register set. The first frame whose
first beat comes at least ten ``ring_clk`` periods (400 ns) after the later of the two
releases is accepted. A frame that starts earlier may be skipped, and is then skipped
whole and counted in ``frames_skipped``. The block then runs on the default register
set until the host's first commit is applied.

You can reset one instance's compute domain alone. Its neighbours keep running, and
replace the halo of a neighbour held in reset by zero pixels.

Scan
----

The block has full scan with eight chains. Chains never mix the two clocks.

=========  ===================================  ==========  ===============================
Chain      Scan in, scan out                    Clock pin   Length (flops)
=========  ===================================  ==========  ===============================
0 to 6     ``scan_in[6:0]``, ``scan_out[6:0]``  clk         1,165 (0 to 4), 1,170 (5),
                                                            1,166 (6)
7          ``scan_in[7]``, ``scan_out[7]``      ring_clk    1,280
=========  ===================================  ==========  ===============================

To shift, drive ``scan_en`` and ``test_mode`` to 1, hold both resets high and give
both clock pins the tester's 25 MHz (40 ns) clock. ``test_mode`` bypasses the reset
synchronizers and holds the SRAMs' memory enables low. The shift mode is signed off at
the slow corner with +4.260 ns of setup slack (r30). In functional use
tie or drive ``scan_en`` and ``test_mode`` to 0, and ``scan_out`` is then 0.

Clock the chip's registers that take ``scan_out`` at about the instance's mean register
arrival, which the port budgets count from. The block's shift-mode sign-off gives
``scan_out[6]`` +0.261 ns of hold against such a register at the fast corner (r30), so a
capture register whose clock arrives more than about 0.2 ns after that mean fails hold
unless its path is padded. The pair's layout repairs hold into its own scan output
registers on the block's shift views for this reason (run record "Hold margins
traced").

Memory self-test
----------------

From release 1.5 the block tests its seven SRAM macros (four
RM_IHPSG13_1P_256x48_c2_bm_bist, two RM_IHPSG13_1P_256x64_c2_bm_bist and one
RM_IHPSG13_2P_256x32_c2_bm_bist) through their own BIST ports, started and read over the
register ring. No BIST pin reaches a block port, and no pin or mode is needed: the test
runs on ``clk`` in functional mode. The registers, the sequence and every outcome are
specified in the interface (section Memory self-test).

To run the test on the tester or in the field:

1. Stop the pixel stream, and wait until every instance has sent its last frame's
   trailer and taken the end of any spot list it has begun. A list sent for a frame
   whose trailer has already gone stays in the record FIFO until a later extract frame
   or a change to find mode discards it, and blocks the start meanwhile. A start that
   finds its datapath busy is refused, and nothing else happens.
2. Write ``BIST_CONTROL`` (0x30) with ``START`` (bit 0) set and ``DIAG`` clear, to one
   instance by its hop count or to all four with the broadcast bit. Each instance takes
   or refuses the start on its own. A broadcast packet returns the acknowledged bit if
   any instance acted and the refused bit if any refused, so read each instance's
   status to know which ran.
3. Poll ``BIST_STATUS`` (0x31) of each instance, addressed by its hop count, until
   ``RUNNING`` (bit 0) reads 0. A broadcast read is not answered.
4. A good memory set reads ``DONE`` (bit 1) 1 and ``FAILED`` (bit 2) 0.
   ``FAIL_MEMORY`` (bits 10:4) names each memory that failed, and ``BIST_FAIL`` (0x32)
   the first failing memory, port, step and address. ``CUT_RST``, ``CUT_RING`` or
   ``REFUSED`` with ``DONE`` 0 tells that the run did not complete.

A run takes 5,127 ``clk`` cycles from the start's arrival in the compute domain: 32.8 us
at 6.4 ns and 37.3 us at 7.27 ns. The start takes about five ``clk`` cycles to cross,
and ``BIST_STATUS`` shows the end within 36 ``ring_clk`` cycles (1.44 us), so a poll
every 10 us ends within about 50 us. All four instances can run at once.

To check the comparators and the fail record without a faulty memory, run once more
with ``DIAG`` set and a chosen memory, port, step and address in ``BIST_CONTROL``. That
run must end with ``FAILED`` 1, that memory's bit alone in ``FAIL_MEMORY``, and
``BIST_FAIL`` naming the compare chosen (for example memory 6, port B, step 0xC,
address 0x5A reads 0x1DC5A).

The memories' contents after a run are not specified. No frame depends on them, so
frames can follow at once. A frame whose first beat comes during a run is skipped and
counted in ``FRAMES_SKIPPED``, and ``spot_tready`` stays low during the run.

During a run all seven macros are busy, one read or one write every cycle. The block
then draws 80.1 mW at the typical corner and 65.3 mW at the slow corner, of which the
macros take 44.6 and 36.7 mW (``make bist-power``, run record "Release 1.7"). The power tool weighs each macro's read and write enables as if they were
independent, while every cycle of the run is exactly one read or one write; by the
macros' typical read and write energies they draw about 49 mW, so the macro share above
reads about 10% low. Four instances running together draw about four times as much,
for 33 us. ``test_mode`` holds every SRAM enable low, BIST enables included, and
``A_DLY`` (and ``B_DLY``) are tied to 1 as the macros' datasheet asks.

Power grid
----------

The supply pins are 64 vertical TopMetal1 straps, 4.0 um wide, 32 of each net at a
pitch of 60 um, which run between y = 10.71 um and 1,270.71 um.

======  ======  ==========================  ==========================================
Net     Straps  First strap, x (um)         Last strap, x (um)
======  ======  ==========================  ==========================================
VSS     32      17.60 to 21.60              1,877.60 to 1,881.60
VDD     32      25.60 to 29.60              1,885.60 to 1,889.60
======  ======  ==========================  ==========================================

Each net also has two short TopMetal1 straps, 4.0 um wide, in the channel between the
SRAM macros. They belong to the supply pins like the long straps.

======  =====================  ==========================================
Net     x (um)                 y (um)
======  =====================  ==========================================
VDD     829.56 to 833.56       676.40 to 968.31, 1,133.37 to 1,270.71
VSS     838.68 to 842.68       675.99 to 967.90, 1,133.78 to 1,270.30
======  =====================  ==========================================

The block uses no TopMetal2, so the chip's grid runs over it on TopMetal2. Run your
TopMetal2 straps east to west across every instance, and connect each to the
TopMetal1 straps of its own net by TopVia2 where they cross. Where two TopMetal2 lines
are wider than 5 um and run side by side for more than 50 um, the kit asks for at
least 5 um between them. The pair's grid uses 10 um straps at a 60 um pitch with 5 um
between VDD and VSS, and the project's spacing check found no space under 5 um on it
(r25).

Of the 3% IR drop allowed on each rail, 2.0% is the block's, from its TopMetal1 pins
down, and 1.0% is the chip grid's, from its supply to the block's pins.

=============================================  ===============  ===============
Figure                                         Limit            Measured, r38
=============================================  ===============  ===============
Static IR drop inside the block                2.0%             0.057%
Static IR drop of the pair's TopMetal2 grid    1.0%             0.308%
Power of one block, workload, 156.25 MHz       76.5 mW (goal)   73.1 mW
=============================================  ===============  ===============

Power
-----

The block draws far less in an extract frame than in a find frame. In a find frame the
line buffer, window, filter, response buffer and peak finder run at full rate. In an
extract frame the filter, the response buffer and the peak finder's data stages stand
behind closed clock gates and the response SRAMs are disabled, while the spot capture,
patch buffer and extractor work (design plan, Power). Release 1.1 ran the find path in
every frame, and drew 99.0 mW in an extract frame and 87.7 mW in a find frame at
137.5 MHz (r19). Release 1.2 drew 55.3 and 87.9 mW there (r22).

=================================  ======================  ==========  ==========
Window of the workload run         Time (us)               Power       Run
=================================  ======================  ==========  ==========
Find frame, middle half            59.9 to 172.2           103.7 mW    r25
Extract frame, middle half         283.8 to 394.4          64.3 mW     r25
Whole run                          0 to 682.0              72.4 mW     r25
Whole run, sign-off                0 to 682.0              72.5 mW     r25
=================================  ======================  ==========  ==========

The workload run is the testbench's ``+test=workload +seed=1``. After the ring has
configured the block, it sends a find frame, an extract frame with 7,023 listed spots
(one every five cycles) and a closing extract frame, each 1,000 x 64 pixels at full rate
with the minimum line and frame gaps. The figures are at the typical corner (1.20 V,
25 C) with the typical parasitics, in functional mode at 156.25 MHz, and count no
glitches. At 137.5 MHz the power follows the clock to about 88% of these figures, which
was not measured. For a chip budget, take the find frame's figure for a block that only finds
spots and the extract frame's for one that only measures them. The frame windows were
measured by ``make frame-power`` on the release build's final netlist, with sign-off's
typical parasitics of the same layout, which equal the hand-off SPEF.

To measure a build of your own, run ``make frame-power``. It simulates the final
netlist on the workload run, takes the middle half of the find frame and of the extract
frame from the frame times that the testbench prints, simulates each window again and
reports its power, and the whole run's, into ``build/power/summary.txt``. ``POWER_NETLIST``
and ``POWER_SPEF`` select another netlist and typical SPEF. It takes about six minutes,
and it fails on a missing file, on an activity file that annotates less than 95% of the
netlist's pins and on a window without toggles.

Note that the simulation starts from unknown values. A register that has not been
written since power-up counts no toggles, and neither do the gates behind it, so the find
window leaves out what the extractor and the patch buffer draw from their power-up
values. From random start values, as sign-off simulates, the find window of release 1.1
read 1.0% more (r19). Sign-off's whole-run figure differs from ``make frame-power``'s by
0.2% (r25).

Hand-off views
--------------

``make handoff`` builds every view from the block's final database into
``build/handoff`` and checks the folder. Each file is made by a make rule from the
final database or from the view targets of the flow, never copied from an older run.

=================================  =======================================  ======================  =====
File                               View                                     Corner                  Mode
=================================  =======================================  ======================  =====
``sfe.gds``                        layout stream                            none                    none
``sfe.lef``                        abstract                                 none                    none
``sfe_slow_1p08V_125C.lib``        timing view                              slow, 1.08 V, 125 C     func
``sfe_typ_1p20V_25C.lib``          timing view                              typical, 1.20 V, 25 C   func
``sfe_fast_1p32V_m40C.lib``        timing view                              fast, 1.32 V, -40 C     func
``sfe_shift_slow_1p08V_125C.lib``  timing view                              slow, 1.08 V, 125 C     shift
``sfe_shift_fast_1p32V_m40C.lib``  timing view                              fast, 1.32 V, -40 C     shift
``sfe.v``                          netlist without supply pins, for timing  none                    none
``sfe_power.v``                    netlist with supply pins, for LVS        none                    none
``sfe_slow_max.spef``              parasitics                               slow, maximum RC        none
``sfe_typ_nominal.spef``           parasitics                               typical, nominal RC     none
``sfe_fast_min.spef``              parasitics                               fast, minimum RC        none
``sfe_func.sdc``                   constraints                              slow, typical and fast  func
``sfe_shift.sdc``                  constraints                              slow, typical and fast  shift
``MANIFEST.txt``                   list of the files above                  none                    none
=================================  =======================================  ======================  =====

Use the LEF and the functional Liberty views to place and time the four instances in
the chip. Time the shift mode (``scan_en`` and ``test_mode`` high, both clocks at
25 MHz) on the shift views, which add the clock-to-output arcs of the eight
``scan_out`` pins. A shift view is written for the slow and the fast corner only. Every
boundary arc of the five views lies within 5% or 50 ps, whichever is larger, of the
routed block's own timing in the view's mode (r13, and again in r25, where the worst
arc differs by 7 ps in both modes). The netlists, the parasitics and the constraints
time the block on its own, for example in a flat run of the chip. Both netlists hold
the same instances (fill cells left out) and differ only in their supply connections.

The parasitics that you receive are OpenROAD's extraction of the final layout with the
kit's extraction rules, which hold one model, the nominal one, and with the cut
resistances of the technology LEF (20 ohm for each via from Via1 to Via4).
``sfe_typ_nominal.spef`` is that extraction, couplings kept. The maximum and minimum RC
files are the same extraction with the capacitance unit set to 1.12 and 0.88 pF, the
spread of the kit's rule sets, at which sign-off times its slow and fast corners. The
kit's own maximum and minimum rule sets are not used, because sign-off scales the
nominal set instead.

Sign-off extracts the same layout with the same tool, rules and scale, so the hand-off
files give exactly the capacitance and resistance that sign-off times with. ``make
check-spef`` holds the total capacitance of every net (ground and coupling) to
sign-off's within 1% or 0.01 fF, whichever is larger, at each corner, the 99th
percentile of the nets over 1 fF and the sum over all nets within 0.5%. On the release
1.1 layout the difference is 0.00% on the median net, at the 99th percentile and in sum
at all three corners (the runs record "Pair setup, hand-off parasitics and frame power",
r19), and the same holds for the 51,182 nets of the release 1.3.1 layout (r25). To repeat
the comparison after ``make signoff``, run ``make check-spef``.

Note that the hand-off files of release 1.1 as first built (r15) came from the router's
own extraction and read 7.7% more capacitance than sign-off on the median net and 3.7%
more in sum at every corner, so hold at the fast corner looked better on them than
sign-off sees it. Their vias read 2 ohm. Use the files of ``make handoff`` at commit
c297228 or later.

The SDC files are generated from the block's constraints and source no other file.
Their port budgets are plain delays that count from the mean clock arrival at the
block's registers, by a ``-reference_pin`` on the register clock pin whose arrival
lies nearest that mean at all three corners. A comment in each file gives that pin and
the mean arrival at each corner. Each file is read again in a session of its own,
without the procedures that the source constraints use, and must give the same setup
and hold slacks as the source.

``MANIFEST.txt`` names the commit (marked dirty when a tracked file outside the run
records differed from it),
the time of the run and the database with its sha256, and lists each file with its
view, corner, mode, size, sha256 and the log of the step that made it. To check a
folder that you received, run ``make handoff-check HANDOFF_CHECK_DIR=FOLDER``. It fails
when a listed file is missing, empty or differs from its sha256, when one of the five
timing views is not listed, when a timing view's arcs do not match its mode or its
library is named after another file, and when an SDC line is not an SDC command or
reads a variable or a file. A functional view has no arcs at ``scan_en``, ``test_mode``
or ``scan_out``. A shift view has arcs at all eight ``scan_out`` pins and none at
``scan_en`` or ``test_mode``.

Sign-off figures
----------------

================================  ================  ===========================
Figure                            Limit             Measured, r38
================================  ================  ===========================
Setup slack, func, slow, 6.4 ns   at least +0.20    +0.266 ns
Setup slack, func, slow, 7.27 ns  at least +0.50    +1.136 ns
Hold slack, func, fast            at least +0.05    +0.094 ns
Setup slack, shift, slow          at least 0        +3.911 ns
DRC, LVS, router markers          clean             0, pass, 0
Sign-off verdict, block           SIGNOFF PASS      SIGNOFF PASS, 29 checks
Sign-off verdict, pair            SIGNOFF PASS      SIGNOFF PASS, 30 checks
================================  ================  ===========================

What is not signed off
----------------------

Both levels' sign-off passes, also with the release bars, and so does every check of the
project's own (run record "Release 1.7", r38), the count of inserted cells included
(9,593 against a budget of 10,000). With the synchronizers at their pins, the slow
view's ``rst_n`` setup arc reads -0.987 ns at its first entry.

These are not covered:

* Only the functional and shift modes are timed. Scan capture is not constrained.
* There is no shift view at the typical corner.
* The SRAMs are tested from the chip only through the memory self-test, which does not
  test masked writes or the record FIFO's unused port directions.
