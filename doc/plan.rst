murun-SFE design plan
=====================

murun-SFE finds sequencing clusters in camera images and measures their intensity.
Four instances sit side by side on the chip, each owning a 1,000-column stripe of
the camera's 4,000 active columns. In find mode the block convolves its stripe with
a 5x5 Laplacian-of-Gaussian, keeps the local maxima above a threshold and emits one
32-bit record per cluster. In extract mode it takes the record list back, captures
each listed cluster's 5x5 raw window and emits a 24-bit Gaussian-weighted
intensity. The block is built in IHP SG13G2 with seven SRAM macros and about 32,000
standard cells, and closes at 156.25 MHz (6.4 ns) at the slow corner. The same layout
is the 137.5 MHz part, timed at 7.27 ns.

What you see at the ports and registers is specified in the interface document
(murun-SFE interface). This document gives the implementation: the pipeline, the
memories and their schedule, clocking, the floorplan, and the sizes and margins
that follow from them.

Levels and clocks
-----------------

==========  =====================================================================
Level       Contents
==========  =====================================================================
sfe         one stripe, the hardened block
sfe_pair    two abutted instances with registered boundary rows, timed with the
            block's Liberty views
==========  =====================================================================

==========  =========  ==============================================================
Clock       Period     Domain
==========  =========  ==============================================================
clk         6.4 ns     compute: streams, halo links, datapath, active register set
ring_clk    40 ns      register ring and programmed registers, asynchronous to clk
==========  =========  ==============================================================

The ``func`` mode times both clocks at their own periods. In ``shift`` both pins carry
the tester's 40 ns clock, with ``scan_en`` and ``test_mode`` at 1. Chains never mix
the two clocks.

Release 1.3 is the 156.25 MHz grade (312.5 million pixels a second a stripe). Both
constraint files take the compute period from one variable, 6.4 ns by default, and
``CLOCK_PERIOD`` overrides it to time the same layout at 7.27 ns (``make slack-grade``).
The uncertainty (0.22 ns for setup, 0.05 ns for hold), the derates and the port budgets
are absolute and do not follow the period. The sign-off configurations hold ``clk`` at
6.4 ns, and the block's setup floor at that period is +0.20 ns.

Row engine
----------

The datapath advances one line-buffer word at a time. A word holds four pixels of
one row, and the row is widened by the halo to columns -4 to W+3, or W/4 + 2 words.
Word j holds columns 4j-4 to 4j-1:

=============  ====================================  =================================
Word           Columns                               Source for the live row
=============  ====================================  =================================
0              -4 (unused, 0), -3, -2, -1            west halo, at the row's first beat
1 to W/4       4j-4 to 4j-1                          beats 2j-2 and 2j-1 of the stream
W/4 + 1        W, W+1, W+2, W+3 (unused, 0)          east halo, 24 cycles after the
                                                     row's last beat
=============  ====================================  =================================

At full width that is 252 words. Each word takes a slot of two cycles. In the even
cycle all four raw SRAMs are read at address j, which gives word j of the four rows
before the live row. In the odd cycle the live word j is written into the SRAM that
held the oldest of those rows, after that row's word j has been read. Raw row r is
therefore kept in SRAM r mod 4, and the window sees rows r-4 to r in rotated order.

Slots 1 to W/4 follow the stream as its beats complete each word. Slot 0 takes place
at the row's first beat. The east halo word is closed, and slot W/4 + 1 taken, 24
cycles after the row's last beat, however early the halo arrives. A row thus needs
2(W/4 + 2) = 504 cycles of slots at full width, against a row period of at least
500 + 24 = 524 cycles.

After a frame's last row the engine runs three rows of its own, with zero live words
and no halo, at one slot every two cycles. They let the filter finish response rows
H-2 and H-1, the peak finder judge row H-1 and the capture take spots of row H-1.
The frame gap of 3W/2 + 100 cycles covers those three rows of W/2 + 4 cycles, the
24-cycle east halo deadline and the pipeline's latency.

Rows outside the frame are masked by the row count at the window's input, so the
previous frame's rows in the SRAMs, or their unknown contents after power-up, are
never used.

Pipeline
--------

=====================  =============================================================
Unit                   Function
=====================  =============================================================
sfe_pix_in             pixel beat register, row and column counters, frame
                       acceptance, frame number, row and frame checks
sfe_halo               halo send and receive, 4 x 38 edge flops next to their pins,
                       deadline and miss counting
sfe_line_buffer        four 256x48 raw-row SRAMs, slot schedule, rotating row order,
                       read registers at the macro pins
sfe_window             5 rows by 10 columns of raw pixels (600 flops), row masking
sfe_log_filter         two responses a cycle: class pre-add, six products, sum, round
                       half up after the shift, saturation, in nine stages
sfe_response_buffer    two 256x64 response-row SRAMs, same alternation, four
                       responses a word
sfe_peak_finder        3 rows by 6 responses, non-maximum suppression with the tie
                       rule, threshold, parabola offsets, record format
sfe_record_fifo        256x32 two-port SRAM as a FIFO: records out in find mode, spot
                       list in with header matching in extract mode
sfe_spot_capture       compares the head spot with the window position, copies its
                       5x5 window, decides each spot's status
sfe_patch_buffer       PATCH_ENTRIES windows of 25 pixels with the ten weights of their
                       offsets, read through registered one-hot selects
sfe_extractor          separable weighted sum, two window rows a cycle, three cycles a
                       spot, 24-bit result rounded half up
sfe_result_queue       16 entries of status or trailer, in list order
sfe_result_out         result register and skid register, mode multiplexer, trailers
sfe_ring_node          ring packets, programmed registers, committed set, copy of the
                       active set, snapshots (ring domain)
sfe_config             active register set and counters in the compute domain,
                       commit and load handshakes, snapshot answer
sfe_mbist              memory self-test: March C- sequencer for all seven SRAMs,
                       fail record, start handshake and outcome (compute domain)
wrappers               sfe_sram_1p_256x48, sfe_sram_1p_256x64, sfe_sram_2p_256x32,
                       sfe_clock_gate, sfe_sync, sfe_reset_sync
=====================  =============================================================

The filter works on the window that holds words j-1 and j of five rows, columns 4j-8
to 4j-1. In slot j it computes the responses centred on columns 4j-6 to 4j-3, two in
each cycle. Over slots 1 to W/4 + 1 that covers columns -2 to W+1, of which -1 to W
are kept. The class pre-add sums the taps of each of the six classes (up to eight
12-bit pixels), the products are 15 x 8 bits, and the sum of six products fits in 26
bits before the shift.

The filter's nine register stages are: the row sums, the class sums in two parts, the
completed class sums, the products as twelve sums of two radix-4 rows, the row pairs
added two by two, two more levels of two-input adds (the rounding offset joins in the
first of them), the rounded sum, and the shift with saturation. No stage adds more than
two words. Both phases' row sums are formed from the window registers, and the slot's
phase picks six of them after the adders. The responses of a slot therefore leave the
filter nine cycles after the window holds it, one cycle later than in release 1.2, and
the find frame's done mark comes 22 cycles after the frame's last slot, well inside the
drain of 32 cycles. The offset is formed from the registered digits and shift one edge
after them, which a slot meets long before it reaches the offset's stage.

Response word m holds the four responses of slot m + 1, columns 4m-2 to 4m+1. The
response buffer writes the filter's current row into the SRAM of the row two back
and reads the two earlier rows in the other cycle of the slot. The peak finder keeps
three rows of six responses, enough for four centres and their neighbours, and
judges up to two centres a cycle, so it keeps pace with the filter. A record leaves
it about ten cycles after the response row below it is complete.

The capture reads the same window as the filter, which also holds the last two
columns of word j-2, so columns 4j-10 to 4j-1 in slot j. A spot at column x of row y
is taken while row y+2 is live, in slot x div 4 + 2, whose window holds columns
4(x div 4) - 2 to 4(x div 4) + 7 and so x-2 to x+2 for each of the four columns of
the group. That slot lasts exactly two cycles, so the capture can take two spots of
one column group (x div 4 equal) in a row, one in each cycle, as the interface
states. Taking a spot copies 25 pixels, selected by a four-way column multiplexer on
x mod 4, into a free patch entry.

The extractor reads a patch as five rows of five pixels. In each of its first two
cycles it forms the horizontal sums of two rows with the weights for qx, and in the
third the last row, while the vertical weights for qy scale each row sum. The sum of
all 25 products fits in 34 bits. Rounding adds 128 and drops eight bits, and the
result saturates at 24 bits.

The extractor's pipeline has six register stages after the patch read: the selected
rows, the horizontal products, the row sums, the vertical products, the sum of the
step's two weighted rows, and the sum of the spot. The last stage adds the step's word
to the running sum, or to 128 in the first step, so that no stage adds three words. A
spot's intensity reaches the extractor's result buffer nine cycles after its first
step, one cycle later than in release 1.2. The extractor still takes three cycles a
spot, and it frees the patch entry in its third step whatever the pipeline's length.
The patch buffer drives the head entry through registered one-hot copies of its read
pointer, one for each row of five pixels and one for the offsets and tag, and the
extractor picks the rows of a step by its phase alone. Neither changes when a patch
is read.

The result output takes the head beat of the record FIFO or the result queue whenever
its skid register is empty, into the output register or, while that register waits,
into the skid register. Its next contents are prepared from registers alone: the skid
beat, the head beat or the held one. ``res_tready`` then only chooses between these
and the held values, and it reaches the data through four enable gates, each on its
own copy of ``res_tvalid`` for one byte. The skid register is loaded in every cycle in
which it is empty, so it already holds the head beat when the output register stalls.

The record FIFO counts its words until they leave the block, and it prepares each count
for every outcome of the write, the pop and the leaving beat, which select last. In the
output direction the leaving beat follows ``res_tready``, and in the input direction the
pop follows the capture's ``spot_pop``. The list logic offers the head spot and retires
a frame on register bits alone. These units add no cycle, so every port shows the same
values in the same cycles as before.

Unit interfaces
---------------

The units exchange the signals below, all in the compute domain and registered at
the sender unless noted.

===========================  ==================  =====================================
Signal                       From, to            Meaning
===========================  ==================  =====================================
front (config_t)             config, all         register set of the frame at the front
                                                 of the pipeline; changes one cycle
                                                 after frame_start
configured                   config, pix_in      a register set has been loaded since
                                                 the compute reset
frame_start, frame_number    pix_in, config,     first beat of an accepted frame and
                             filter, peak        its number
                             finder, capture,
                             fifo
record_valid, record         peak finder, fifo   one spot record of a find frame
find_done, find_frame        peak finder, fifo   last record of a find frame has been
                                                 sent; the FIFO then writes the trailer
capture_done                 capture, fifo       capture of the current extract frame
                                                 has finished
spot_valid, spot             fifo, capture       head spot of the list being taken
spot_last, spot_stale        fifo, capture       its last flag, and whether its
                                                 frame's capture has finished
spot_pop                     capture, fifo       head spot taken (one a cycle)
result_push, result_status   capture, queue      status of the spot just taken
patch_write, patch           capture, patch      25 pixels and the ten weights of the
                             buffer              spot's offsets
patch_free                   patch buffer,       an entry is free
                             capture
result_room                  queue, capture      the result queue can take an entry
count pulses                 all, config         one-cycle increments of the counters
===========================  ==================  =====================================

The capture takes a measured spot's five column and five row weights from ``front``
while its frame's capture is active, which ends before the next frame starts, and the
patch buffer holds them with the pixels. A patch of frame F is therefore measured with
F's weights however long it waits, and the extractor holds no weights of its own.

Memories
--------

===========  ===============================  =====  ====================  =============
Role         Macro                            Count  Size (um)             Schedule
===========  ===============================  =====  ====================  =============
raw rows     RM_IHPSG13_1P_256x48_c2_bm_bist  4      596.48 x 118.78       read even,
                                                                           write odd
responses    RM_IHPSG13_1P_256x64_c2_bm_bist  2      784.48 x 118.78       read even,
                                                                           write odd
record FIFO  RM_IHPSG13_2P_256x32_c2_bm_bist  1      702.83 x 136.97       write port A,
                                                                           read port B
===========  ===============================  =====  ====================  =============

The macros take 0.566 mm2. Each wrapper ties ``A_DLY`` (and ``B_DLY``) to 1, drives
the byte mask to all ones, and holds the memory enable low in ``test_mode``. The BIST
pins belong to the memory self-test (see Memory self-test). Because the schedule never reads and writes one single-port macro in
the same cycle, and the FIFO never reads the word that it writes in the same cycle,
no collision outcome of the macros is relied on.

The read path sets the placement and the grade. At the slow corner the clock-to-output
is 5.32 ns, 5.50 to 5.58 ns with the 5% derate and the routed load, and a scan flop takes
0.32 to 0.35 ns of setup. With 0.22 ns of uncertainty that leaves about 0.3 ns at 6.4 ns,
so every read port feeds a register with no logic between them. The placement stage
fixes each of these 352 registers on the rows beside its data pin before global
placement (``place_read_registers``), the nearest row first, each as near its pin's x as
the row allows. Left to the placer, one response read register had landed across the
response row, behind a buffer and 0.19 ns of wire (run record "Paths and clock tree at
6.4 ns").
Addresses and write data come from registers and have about 5 ns to spare, part of
which goes to hold buffers, since the macro inputs need up to 0.85 ns of hold at the
slow corner.

The flow gives the macros no clock advance of its own, so the budget for one is 0 ns.
An earlier macro clock would help the read paths, which start at the macros, and the
hold at the macro inputs, which ends there. But the clock check's skew of ``clk`` counts
the SRAM clock pins, and the tree builder already clocks them up to 0.33 ns ahead of
their read registers where that helps the reads. Moving each macro pin one tree level
up, about 0.15 ns, put the moved pins on longer wires whose slew the change stage
mended with buffers, and the skew rose to 0.627 ns (r23), so that trial was dropped. Hold
at the macro inputs is left to the hold repair, with delay cells where the need is long
(Repairs). On the layout of run record "Repairs in proportion" (r18), the clock tree
stage put 84 delay cells ahead of 74 inputs, 37 of the cells at macro data and address
pins and 47 at cell inputs.

Clocks, resets and crossings
----------------------------

The ring domain holds the programmed registers, a committed set and a copy of the
active set. The compute domain holds the active set. Three crossings join them, each
a four-phase handshake whose request and acknowledge pass through two-flop
synchronizers (``sfe_sync``), with the data held stable while the request is high:

* commit offer, ring to compute: the committed set and its frame number. The compute
  domain copies the set into its active set at the first beat of the named frame and
  answers with an applied flag.
* load, ring to compute: after a compute reset, the copy of the active set.
* snapshot, compute to ring: the counters and status, copied into ring registers at
  least every 32 ``ring_clk`` cycles.

The set copied in the compute domain comes straight from ring-domain registers that
cannot change during the transfer, qualified by the synchronized request. Each
crossing's path is bounded to one compute period (6.4 ns) by a maximum delay, so that
the data has settled before the synchronized request can use it. The bound is the
period variable of the constraints, in both modes, so it follows the grade. The sign-off
limit on the longest bound stays at 7.27 ns, and the project's configuration cannot
tighten it (a second ``max_delay_ns`` is refused), so sign-off's record of the bounds
(``max_delays_ns``) is what shows 6.4 ns.

Both resets are asserted asynchronously and released through ``sfe_reset_sync`` in
their own domain, which ``test_mode`` bypasses. Their minimum length of four
``ring_clk`` periods (160 ns) covers both synchronizers of every handshake.

Clock gates are ``sg13g2_slgcp_1`` cells inside ``sfe_clock_gate``, with the test
enable on ``scan_en``. The gated groups are the window and filter (idle between rows
and frames and through extract frames), the response buffer's data registers, the peak
finder's data stages, the patch entries, the extractor, the active register set, each
event counter, the snapshot registers and the memory self-test's registers.

Scan is full scan, with eight chains: seven on ``clk`` and one on ``ring_clk``. Flops
are swapped for scan flops after the floorplan and stitched by location after the
first global placement. No chain ends on a synchronizer's first stage.

Memory self-test
----------------

The self-test checks all seven SRAMs through the macros' own BIST ports, in the
functional mode and at the functional clock, and is started and read over the ring
(murun-SFE interface, Memory self-test). It runs March C- on all seven memories at
once, in lockstep: one sequencer issues the same operation at the same address to
every memory in every cycle. The ten operations an address (w0; r0 w1; r1 w0; r0 w1 and
r1 w0 downwards; r0) find stuck-at, transition and address decoder faults and coupling
between words. They run twice, on a solid background and then on a checkerboard, whose
neighbouring bits hold opposite values, so that coupling between neighbouring bits of a
word is also seen. The record FIFO is written through port A and read through port B,
as the block uses it. A run is 5,120 operations and takes 5,127 cycles, 32.8 us at
6.4 ns, whatever the number of memories.

A diagnostic field inverts the expected data of one chosen memory, port, step and
address, so that exactly that compare fails. It tests the comparators and every field of
the fail record on good memories, in silicon and in the testbench's own runs, and a
compare that never matches (memory 7, say) turns it into a good run.

Structure
~~~~~~~~~

========================  ==========================================================
Part                      Contents
========================  ==========================================================
``sfe_mbist``             request synchronizer, check and acknowledge; sequencer
                          (background, element, address, read or write); operation
                          registers; one inversion bit a memory; step and address
                          trace; failing memories and the first miscompare; clock
                          gate ``u_bist_gate``
wrappers ``sfe_sram_*``   pin registers ``bist_enable``, ``bist_memory_enable``,
                          ``bist_write``, ``bist_read``, ``bist_address``,
                          ``bist_data_even``, ``bist_data_odd``; two expected-data
                          stages; compare and fail flag ``bist_fail``
``sfe_ring_node``         ``BIST_CONTROL``, the held copy of a start, the request,
                          the status and first miscompare returned by snapshot,
                          ``CUT_RST``
``sfe_config``            snapshot words of the self-test's outcome
========================  ==========================================================

Every operation passes five register stages, each one clock edge apart:

=====  ===========================================  ==============================
Edge   Stage                                        Where
=====  ===========================================  ==============================
t      operation register                           ``sfe_mbist``
t+1    pin registers                                beside each macro
t+2    macro access (``A_DOUT`` or ``B_DOUT``)      macro
t+3    functional read register                     against the macro's data pins
t+4    compare into ``bist_fail``                   beside the read registers
t+5    failing memories and first miscompare        ``sfe_mbist``
=====  ===========================================  ==============================

The compare reads the functional read registers (``slot_raw`` of the line buffer,
``rows_read`` of the response buffer and ``read_register`` of the record FIFO), which
already sit against each macro's data outputs, so the data outputs carry no new load.
A word is either all one value or alternates bit by bit, so the pattern is two bits,
even and odd, which fan out to the data pins, and the expected data travels beside the
read as two bits a stage. The sequencer turns each memory's inversion bit on for the one
diagnostic compare and carries each operation's step and address four stages behind
it, so that the fail record takes the trace of the failing compare. Of several memories
failing in one cycle, the lowest number is recorded.

Clocking and timing
~~~~~~~~~~~~~~~~~~~

The self-test adds no mode and no multicycle or false path, and it is timed in ``func``
at 6.4 ns. The macros' Liberty times ``A_DOUT`` (and ``B_DOUT``) only from ``A_CLK``
(``B_CLK``), while the macro reads on ``A_BIST_CLK`` when ``A_BIST_EN`` is high. Each
wrapper therefore ties ``A_BIST_CLK`` to the same net as ``A_CLK`` (``B_BIST_CLK`` to
``B_CLK``). A self-test read is then timed by the functional read arcs and keeps the
tree's SRAM clock advance. The two pins are 1.5 um apart, and the BIST clock's internal
power is zero while the BIST enables are low.

``A_BIST_EN`` (and ``B_BIST_EN``) comes from ``bist_enable``, a pin register beside
the macro. It rises one edge before the first operation reaches the pins and falls two
edges after the last, so it changes only in a cycle in which the functional and BIST
memory enables are both low, and both are low in the cycle before as well. The
functional enable is held low while ``bist_enable`` is high, and ``test_mode`` holds
both BIST enables low. The Liberty has no check on ``A_BIST_EN``, so the constraints
bound every path into ``A_BIST_EN`` and ``B_BIST_EN`` by a one-period
``set_max_delay`` from ``clk``, with this reason written beside it. Every other BIST
input of a macro comes from a pin register, and ``bist_fail`` reaches the controller
through one register, so each of these paths has a whole period.

The self-test's registers, in ``sfe_mbist`` and in the wrappers, are clocked through
``u_bist_gate``. Its enable is the registered flag of an accepted start, not the
decision itself, which gathers the state of every unit, so the gate passes every edge
from the one after acceptance up to the one that ends the run. That comes one edge
after the last compare has reached the fail record (five edges after the last
operation). The pin registers are
idle (``bist_enable`` low) three edges before that last edge. The response buffer's
read registers sit behind that unit's own gate, which the self-test holds open for the
same time. The raw rows' and the FIFO's read registers and every SRAM clock are on
``clk`` itself.

The gate is also open while the compute reset is asserted, so that the registers behind
it, which have an asynchronous reset, also take their reset at a clock edge. A
simulation that starts with the reset already low gives an asynchronous reset no edge.
In the pair's gate-level runs from random starts a FIFO pin register then kept
``bist_enable`` at 1 and held the macro's functional ports off.

Crossings
~~~~~~~~~

A start crosses from the ring domain as the register sets do. ``BIST_CONTROL`` is reset
by ``ring_rst_n``, but a taken start copies its fields, with the run number toggled,
into a held register (``bist_start``) that has no reset and changes only while the
request is low. A ring reset during the transfer can therefore neither mix nor default
the fields that the compute domain copies, which it does in the cycle in which the
synchronized request first reads high. The request (reset by ``ring_rst_n``) and the
acknowledge pass through ``sfe_sync`` synchronizers, and a new start waits until both
are low again.

The outcome returns through the existing snapshot handshake: ``sfe_config`` holds the
self-test's status and first miscompare with the counters, and the ring node copies
them under the synchronized snapshot acknowledge into its own snapshot registers. One
cycle later the ring node updates ``BIST_STATUS`` and ``BIST_FAIL`` from those, but only
while a run is open and the snapshot carries its run number, or once after a ring reset.
The request stays high, and ``RUNNING`` reads 1, until a snapshot returns the run's end
with its number, so a poll right after a start never reads the previous run's result.

A reset clears the side that it resets, so each cut is recorded on the other side. A
compute reset clears ``sfe_mbist`` and returns the pins to functional use at once. The
ring domain sees the compute domain's alive flag fall while the request is high and
records ``CUT_RST``. A ring reset drops the request, and the compute domain, seeing the
synchronized request fall before the run has ended, stops issuing operations, drains
the pipeline and records ``CUT_RING``, which the next snapshot after the ring reset
returns. Both resets' minimum length of four ``ring_clk`` periods covers these
synchronizers.

The sign-off configuration lists the request and acknowledge synchronizers, the held
start and the new snapshot words as crossings, each with its reason.

Datapath
~~~~~~~~

The datapath and the self-test share the macros, so they never run at once. The compute
domain refuses a start unless it is configured, ``test_mode`` is low and every unit is
idle: no frame being taken or drained by the row engine, no word, list beat or trailer
in the record FIFO and no list being taken, no patch, no result in the queue, and the
result output empty. It decides one cycle after the request arrives. ``spot_tready``
falls on the edge after the request arrives, so that a list beat taken up to that edge
shows in the FIFO's state in the deciding cycle, and a frame whose first beat is
accepted in the deciding cycle wins over the start. While a run is in progress the pixel input refuses every new
frame and ``spot_tready`` stays low, so no functional memory enable rises.

Floorplan
~~~~~~~~~

The layout scripts place the self-test's registers of each macro along its pin edge,
beside its read registers, and the controller between the macro rows. The pattern nets
reach 32 to 64 data pins a macro and are buffered along the pin edge. Scan chains, the
spare set and the clock trees are rebuilt from the new netlist.

Power
~~~~~

In functional operation the self-test's gate is closed and its pin registers hold the
BIST enables low, so the BIST clock pins draw nothing. Only the request synchronizer
and the handshake registers stay clocked, and the rest adds leakage alone, so the
self-test's share of functional power is near zero. In a run all seven macros make one access a cycle. A run
lies outside the workload, and its power is reported for the chip's power plan.
``make bist-power`` measures a good run on the final netlist: 82.1 mW at the typical
corner, of which 44.6 mW in the macros, 11.5 mW in the clock tree and 26.0 mW in the
other cells, and 66.9 mW at the slow corner (run record "Memory self-test layout"). The
timer weighs each macro's read and write energies as if its enables were independent.
With one read or one write a cycle, the Liberty's energies give about 49 mW in the macros,
against the 54 mW that the plan had estimated.

Not tested
~~~~~~~~~~

Masked writes are not tested, because the bit masks are all ones at both the
functional and the BIST port and no masked write ever happens. The record FIFO's port
A is never read and its port B never written, in function or in the self-test, so
those directions are not tested either. The self-test enters through the BIST port
multiplexers, so the functional address, data and enable pins are covered by scan and
by function instead.

Size
~~~~

Synthesized side by side with ``make synth``, the RTL with the self-test gives 41,333
logic cells, 9,372 registers, 10 clock gates and 1,345,685 um2 against 39,649, 8,941, 9
and 1,313,843 um2 before it: 1,684 logic cells (431 registers) and 31,842 um2 more,
inside the estimate of 1,500 to 3,000 cells. Against the outline kept from the RTL
freeze, the starting utilization rises from 55.3% to 56.7%.

The layout adds its taps, scan, tree, spare set and repairs on top, about 10 points of
utilization, and the release 1.5 layout ends at 67.0%. The floorplan check therefore
allows 12 points over the starting utilization that the floorplan stage logs for the
netlist in hand, where it allowed 12 points over the 54% that sized the outline. With
the outline fixed since release 1.4, that bound follows the RTL, and a layout that
grows more than the usual 10 points still fails.

Power
-----

On the workload run (a find frame, an extract frame and a closing extract frame) the
power step of the release 1.1 sign-off (run record "Release 1.1") gives the block
90.0 mW. Of this the filter's registers take 12.2 mW, the peak finder 6.75 mW and each
response SRAM 5.2 mW. These units ran in every frame, although only a find frame uses
their results. In an extract frame the filter, the response buffer and the peak
finder's data stages are therefore stopped, and the response SRAMs stay disabled.
Release 1.1 clocked the response buffer's data registers in every cycle as well, for
about 2.5 mW more. This is an RTL change after the freeze, made for power alone, and
every output stays bit-exact.

Nothing is keyed on the mode register alone. The register set changes one cycle after
``frame_start``, so a gate that followed it would be a cycle late for the new frame.
The filter instead latches its frame's mode one cycle after ``frame_start``, as the
peak finder does for ``find_active``, and the gates open on their own work in flight:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Gate
     - Registers
     - Enable
   * - ``u_log_filter.u_gate``
     - coefficient digits, shift and offset, pre-add, products, sums, rounding,
       responses
     - ``entry.valid`` or any valid of ``token[1:7]``, with ``entry.valid`` =
       ``window_valid && window_respond && find_mode``
   * - ``u_response_buffer.u_gate``
     - ``write_data``, ``address``, ``rows_read``, ``rows_live``
     - ``response_valid || mark_valid``
   * - ``u_peak_finder.u_gate``
     - ``held``, ``near``, ``threshold``, ``grid_word``, ``grid_centre_row``,
       ``judge_*``, ``slope_*``, ``scale_*``, ``record``
     - ``rows_valid || grid_valid || judge_valid || slope_valid || scale_valid``
   * - response SRAM enables
     - ``A_MEN`` of ``u_resp0`` and ``u_resp1``
     - unchanged, raised only after ``response_valid``

Each gated register is used only in a cycle that follows an open gate. A register
loaded in every cycle before the change now holds its value between loads, and no
valid stage reads it then. The peak finder's ``threshold`` is read only while
``grid_valid`` is high, which follows a cycle with ``rows_valid`` or the grid's first
phase, and ``rows_read`` and ``rows_live`` are read only with ``rows_valid``, one cycle
after ``mark_valid``.

These registers stay on the free-running clock:

* the filter's slot tokens, ``start_delayed`` and ``find_mode``;
* the response buffer's word count, row parity, memory enables and write select, and
  its ``mark_*`` and ``rows_*`` marks;
* the peak finder's ``start_delayed``, ``find_active``, ``find_frame``, row and word
  counts, ``final_row`` and ``last_word``, the grid marks, ``judge_valid``,
  ``slope_valid``, ``scale_valid``, ``record_valid``, the ``judge_last`` to
  ``done_mark`` chain and ``find_done``.

The valids open the gates and must see every edge. The frame registers must see each
frame's start whatever the gates do, because the record FIFO turns and writes its
trailer on ``find_done`` and ``find_frame``. The mode latched a cycle late is safe
because the row engine drains for 32 cycles after a frame's last slot before it
accepts the next frame, so that slot has entered the filter long before the next
frame's mode is taken. Only the filter's entry relies on this.

The extractor and the patch buffer keep their own gates and are not stopped by the
frame's mode. An extract frame's last patches can still be measured, and its results
can still leave, while the next frame runs.

Scan and ``test_mode`` are unchanged. Each new gate takes ``scan_en`` on its test
enable, so every register shifts with its chain, and the SRAM wrappers still hold the
memories off in ``test_mode``.

The locked testbench runs pass bit-exact on the changed RTL, at the block and at the
pair level. The mode change testbench (``tb/sfe_power_tb.sv``) runs both orders of
frames in mid-traffic and after resets, a find frame at the minimum gap after an
extract frame (``find_after_extract``) and an extract frame's results held into a find
frame (``mode_change_held``), bit-exact against the model. ``make power-probes`` runs
the same bench with the enables of the three gates and of both response SRAMs watched
through every extract frame (run record "Mode change testbench and power probes").

Laid out with the release 1.1 flow, the change takes the workload run from 90.0 to
62.5 mW at sign-off (run record "Find path stopped in extract frames"). An extract
frame then draws 55.6 mW against 99.0 mW before, and a find frame about what it did.

Release 1.7 gates the active register set's event counters and snapshot registers
(``u_config``). Each of the nine 16-bit counters has a gate of its own, opened by its
count pulse and while the compute reset is asserted, so that its clock runs during the
reset as the free-running registers' does (review row D-12), and the 184 snapshot
registers one gate, opened in the cycle that takes a snapshot. The count pulses are registered in their units, and the snapshot enable comes
from the synchronized request and the acknowledge register. The pulse and the snapshot
condition still qualify each load, because ``scan_en`` opens every gate, so each
register takes the value that it took before the gates in every cycle, with
``scan_en`` high too (the pair's test-pin run ``scan_weights`` checks the counters after
it). On the
free-running clock they drew 1.92 mW of the 76.805 mW that the workload read in the
layout before it (sign-off's power by instance, run record "Release 1.7 run"), where
the goal is 76.5 mW. The layout of the gated RTL reads 73.110 mW, of which registers
take 32.92 mW against 35.12 mW and the clock tree 12.87 mW against 13.72 mW (run record
"Release 1.7, second run", ``make power-breakdown``). The release 1.7 layout, whose
counter gates also open during the compute reset, reads 73.062 mW (run record "Release
1.7").

Floorplan
---------

The data flow runs from the raw SRAMs through the window and filter to the response
SRAMs and peak finder, then to the record FIFO and the south edge, where every stream
leaves. Every macro has its pins on one long edge, so each faces its logic:

* Two raw SRAMs sit against the north edge with pins facing south and two below them,
  mirrored, with pins facing north. The channel of about 200 um between the pin edges
  holds the read registers, the window and the start of the filter.
* The filter and patch logic lie east of the raw channel, where the window leaves it.
* The two response SRAMs sit in one row below the raw macros with pins facing south,
  with the response registers and the peak finder beneath them.
* One channel, 80 um wide, runs straight through the raw and response rows, between
  the west and east macros of each row. The raw SRAMs end where the response SRAMs do,
  so the gaps line up, and the 40 um between the halos holds rows of cells.
* The record FIFO sits at the south edge with its pins facing north, between the peak
  finder and the result pins, with the extractor and result multiplexer beside it.
* The south edge carries the three streams in the distributor's order, then clocks,
  resets and scan. The east and west edges carry the halo and ring pins at matching
  offsets in the southern half, where no macro blocks the edge.

The channel is where clock and data nets cross the SRAM rows. With two 20 um gaps
that did not line up, a net between the peak finder and the raw channel took both gaps
and the halo between the rows, up to 1 mm of wire for a span of 300 um, and some nets
went round the east end of the rows, 3 mm with a repeater beside the east edge. A
20 um gap holds no cells, so no repeater could stand on such a crossing. The west end
of the raw rows, 188 um, is rows of cells that the raw channel reaches.

The port registers stand at their pins. A port register is one that an input reaches,
or that drives an output, through buffers alone: every halo and ring register, the
first register of the pixel and spot streams and the last of the result stream and
``spot_tready``. Each is fixed on the rows next to its pin before global placement,
with its port buffer between it and the pin. Side registers fill the rows within one
row height of their pin, from the core edge inwards, and south registers the four
lowest rows. The long wire of a boundary path then runs inside the block, where it has
a whole period, and the halo hop between abutted instances is a few tens of microns.
The reset synchronizers stand there too: every flop whose reset pin an input reaches
through buffers alone, both stages of ``u_reset_sync`` at ``rst_n`` and of
``u_ring_reset_sync`` at ``ring_rst_n``, is fixed on the rows beside its pin before
global placement and held there through the clock tree stage, and a port keeps room for
its buffer beside its first flop only. Left to the placer, the compute synchronizer went
up to 1 mm from ``rst_n``, and the pair failed setup on that input (run record "Release
1.6"). Each synchronizer's test-mode bypass multiplexer, which takes the last stage and
the reset input, is fixed beside its flops. Left to the placer, the compute one went
1 mm into the core, and the buffered detour from the synchronizer to it left the
recovery paths to the far registers at +0.143 ns at sign-off (run record "Release
1.7"). With the synchronizers fixed, release 1.6.1's layout inserted 11,360 cells, over
the 10,000 allowed; the layout of run record "Release 1.7, second run" inserts 9,762, with the clock stage's second drivers
on long tree nets and the route stage's buffering limited to detoured drivers.

=====================================  ============================================
Rule                                   Value
=====================================  ============================================
Port register to its pin               30 um at most, centre to centre in x plus y
Ports without a port register          ``res_tready`` (steers the result register's
                                       enable), ``spot_tdata[29]`` (never read)
=====================================  ============================================

The floorplan check (``make check-floorplan``) holds every halo, ring and stream port
of the placed block to this rule.

The self-test registers of each macro stand beside its pin edge, on the four rows after
its read registers' rows, fixed before global placement and held at legalization as the
read registers are (``place_bist_registers``). They are found from the netlist, not by
name: a pin register is one whose output reaches one of the macro's ``A_BIST_*`` or
``B_BIST_*`` pins through buffers at most, and it stands as near the centre of its pins
as the rows allow. The wrapper's other ``bist_`` registers (the port enables behind the
test mode gate, the compare stage and the fail flag) stand at the centre of the read
registers, BIST registers and pins around them. Each macro has 22 such registers and the
record FIFO 23, each within 90 um of its centre in x plus y. The controller is left to
the placer, which puts it between the response row and the record FIFO, beside the ring
node.

A BIST net that reaches more macro pins than the fanout limit of eight, which are the
pattern bits (``bist_data_even``, ``bist_data_odd``, 16 to 32 pins each), is buffered
along the pin edge after the first placement (``buffer_bist_patterns``). The pins are
split by x into the fewest groups of at most eight, and each group gets an
``sg13g2_buf_4`` at its centre on the rows beside the edge, 44 buffers in all. An
``sg13g2_buf_2`` broke the pins' 0.595 ns slew limit on the record FIFO's groups, which
span 265 um. Left to the repair after placement, the same nets became chains of three
or four ``sg13g2_buf_2`` along the edge, each driving five or six pins and the next, so the
flow inserts the buffers itself, and the repairs keep them. Hold repair puts delay cells
behind some of them, since the macros' data pins need up to 0.85 ns of hold.

Routing uses Metal1 to TopMetal1. The power grid has Metal1 rails joined by via
stacks to TopMetal1 straps (4 um wide at a 60 um pitch), which are the block's supply
pins. Over each SRAM, Metal5 straps at a 20 um pitch cross the macro's Metal4 supply
pins and join the TopMetal1 straps above. Metal5 straps across the whole core were
tried and left Metal1 rails without a via to TopMetal1, so Metal5 is used over the
SRAMs only. TopMetal2 is left to the chip's grid. Of the 3% IR-drop budget
per rail, 2.0% is the block's and 1.0% the TopMetal2 grid's.

Spare cells and revision field
------------------------------

Once the array's base masks are made, a functional change must be made in metal and
vias alone. The block therefore carries spare cells over its rows and a revision field
in the ID register that metal can rewire, so that a small change and its new revision
number need new metal masks only. How a change is written, mapped, routed and signed
off is in the ECO guide (murun-SFE metal-only ECO guide).

Revision field. ID bits 7:0 are the revision. The ring node reads them from
``sfe_revision``, a wrapper of 16 tie cells, ``sg13g2_tiehi`` and ``sg13g2_tielo`` for
every bit, kept through synthesis by their ``keep`` attribute. One tie of each bit drives
the read logic and the other stands beside it with its output open, so that a bit is
changed by moving its wire from one tie to the other. Before release 1.4 the ID was a
constant that synthesis folded into the read logic, and a new revision would have needed
new base masks. The placement stage sets each bit's pair beside the gate that reads the
bit and fixes it once legalized.

Where the set enters. The groups enter the netlist in the floorplan stage, after the
macros, keep-outs, pins and the scan swap, and before the power grid. The number of
groups and their places follow from the rows that the macros, halos and port register
columns leave, which are known only there, and the flops then join the scan chains that
placement stitches by location, with the same cell as every other register. Spare cells
in the RTL would be simulated, covered and mutated like logic, and the spare flop that an
ECO takes would keep a register name of the old RTL, so that the ECO's resynthesized RTL
could not pair with it. Outside the RTL, with ``scan_en`` held at 0, the spare flops
drive nothing that functional mode sees, and sign-off's equivalence and RTL checks
compare only the design's logic.

Content. A group holds the cell types that a small change needs, taken from the most
used in the synthesized netlist (``make synth``, release 1.4 RTL):

===============  ========================  ===============================================
Role             Cell                      Reason
===============  ========================  ===============================================
inv              ``sg13g2_inv_1``          most used gate, 4,287 instances
nand             ``sg13g2_nand2_1``        3,264 instances
nor              ``sg13g2_nor2_1``         2,327 instances
aoi              ``sg13g2_a21oi_1``        an AND-OR-invert, 1,837 instances
xnor             ``sg13g2_xnor2_1``        the more used of XOR and XNOR, 2,247 instances
mux              ``sg13g2_mux2_1``         a 2:1 select in one cell
buf              ``sg13g2_buf_4``          drives a long or loaded net
tie0, tie1       ``sg13g2_tielo``          hold every input low, 8 loads at most each
flop0, flop1     ``sg13g2_sdfrbpq_1``      the chains' scan flop, asynchronous reset
===============  ========================  ===============================================

The seven gates have 14 inputs and the two flops two data pins, so two tie cells hold
them within the Liberty fanout limit of 8. The outputs are left open. Gates, ties and
tie nets are marked ``dont_touch``, so that no repair buffers or resizes them. The flops
are not, because the tree builder stops at a kept sink. Each flop takes ``clk`` at the
port's net, so that the tree gives it an ungated leaf, the compute reset after the
synchronizer, and ``scan_en``, and placement stitches it into a chain of ``clk``. A flop
that an ECO takes is then clocked, reset and on its chain, and the tree's sinks do not
change. The clock stage's re-tie of constant networks passes over the spare cells and
the revision wrapper, found by their names, so that they keep their own ties.

Groups and grid. A gate of each type must be within 150 um, in x plus y, of every
standard cell, and a flop within 300 um. The area within a reach r in x plus y is a
square turned by 45 degrees of area 2r\ :sup:`2`, and such squares centred on a lattice
of pitch r, with x + y on even multiples, tile the plane. The groups' gates span 24 um
of one row. Measured from the middle of the gates, with the rows sampled every 10 um, the
plan keeps 5 um for the sampling, 12 um for half the gate row and 3 um of margin, and
reaches 130 um. About 1.69 mm2 of rows remain outside the macros and halos, which needs
at least 1.69 / (2 x 0.130\ :sup:`2`) = 50 groups on open rows. The holes of the SRAM
rows, the 38 um channel between them and the strip under the record FIFO raise that.
The floorplan script puts the lattice at 32 offsets over its period, moves each point
that falls on a macro or keep-out to the nearest free place, gives each row sample still
out of reach a group where it reaches most of the others, and drops every group whose
samples others reach. The offset with the fewest groups is kept. Flops go to groups
chosen greedily within 275 um (300 um less 25 um for the flop row above the gates), and
again those that others cover are dropped. Groups stay 35 um from every signal pin,
clear of the port registers, and 15 um from each macro's pin side, clear of the read
registers.

==========================================  =================================
Figure (floorplan stage, release 1.4)       Value
==========================================  =================================
Groups                                      104, 33 of them with flops
Cells                                       104 x 9 + 33 x 2 = 1,002
Farthest row sample from a group's gates    129.9 um (limit 130 um)
Farthest row sample from a flop group       264.1 um (limit 275 um)
==========================================  =================================

The spare check (``make check-spares``) holds the final layout to the plan: every group
in place and fixed, its inputs on its ties, its flops on ungated ``clk`` leaves, on the
compute reset and on chains, the distance rule measured from every cell to each spare
type, and the set's share of the layout's cells, at most 2%. Its figures are in run
record "Release 1.4". ``make spare-picture`` draws the groups of the final layout, those
with flops in red, with each group's 150 um reach (``doc/sfe_spares.png``).

Clocks
------

Both clocks enter at the south edge, ``clk`` at x = 1,477 um and ``ring_clk`` at
x = 1,490 um, each into a buffer of its own tree. The 19 clock gates (window, filter,
response buffer, peak finder, two patch entries, the extractor's pipeline, the active
register set, nine event counters, the snapshot registers and the memory self-test)
each start a subtree of their own, which the tree builder
balances against the ungated branches. The ring tree serves the ring node and the
programmed registers.

The trees are split at the response row before they are built, because the tree
builder sees no macros. A net that it drew across the row was routed round the
macros, and the longest such nets broke the slew limit at the slow corner from drivers
already at the largest size. Three ways were weighed:

* Gates split by region in the RTL. Which registers lie above the row follows from
  placement, not from the design's structure, so the split is made on the placed
  netlist instead, where it follows the registers wherever they land.
* A trunk over the macros on TopMetal1 under its own rule. It needs via stacks down
  to the cells beside the macros at each end, and a wider trunk rule on Metal3 to
  Metal5 had already overflowed global routing, so it was not tried.
* A planned crossing with repeaters on rows. This needs rows on the crossing, which
  the aligned channel gives.

The flow uses the last, with the gates split on the placed netlist. Each gate whose
registers lie on both sides of the row keeps those on its own side, and a copy of it,
on the same inputs and placed among the others, takes the rest. Each clock then
reaches every load above the row, registers, SRAM clock pins and gate copies alike,
through one ``sg13g2_buf_16`` placed in the channel at the middle of the response row,
which a second ``sg13g2_buf_16`` drives from the row's foot. The foot buffer's input is
the clock's only load above the row, so the tree ends below the row, exactly one net of
each clock crosses, straight up the channel, and every gated subtree lies on one side.
Without the foot buffer the tree builder drew its last net up the channel to the middle
buffer, and in release 1.2 the change stage mended that net's routed slew with one more
buffer, which made every register above the row 0.13 ns late and the skew 0.515 ns
(run record "Paths and clock tree at 6.4 ns"). ``make clock-subtrees`` gives the
insertion delay of each gate's subtree, of the free tree on each side of the row and of
each SRAM pin, at the tree stage or on the final layout. The copies
are instances of the same clock gate cell on the same enable and test inputs, so every
register keeps its clock function, which sign-off's equivalence check proves on the
final netlist.

The SRAM clock pins are sinks of the compute tree like any register, so each macro is
clocked at about the time of the read registers that take its data.

Each wrapper ties a port's BIST clock pin to the net of the port's clock pin, so that a
self-test read is timed by the functional read arcs. The tree builder takes the two pins as
separate sinks, and on the first build it gave both response macros' BIST clock pins leaf
buffers of their own. The flow therefore builds the tree with the BIST clock pins off the
net and then joins each to its port clock pin's leaf, and the clock check and
``make clock-subtrees`` count them with the SRAM clock pins, since the timer does not take
them as register clocks.

A leaf drives at most eight sinks, the Liberty fanout limit, and takes the sinks of one
net only. Its span is planned from the placement. For every sink the flow counts the
sinks of its own net in the 60 um square round it, and a leaf may span the
half-perimeter of the square that holds eight sinks at the median of these densities,
in whole microns (85 um on the current RTL, run record "Clock tree for power"). Where
registers lie denser than that, leaves fill to eight sinks within a shorter span, and
where they lie sparser, the span bounds them. The span must stay under the response
row's height of 119 um, so that no leaf can reach across an SRAM row. A fixed span of
60 um held about four sinks of one net, because the gated and the free registers lie
mixed. The tree is built of buffers only.

Each gated unit hangs from its gate, or from the gate's copies, as whole subtrees, so
that a closed gate stops its part of the tree. The flow records the gate behind every
sink before the tree is built, by the gate's enable, and stops if a sink is behind
another gate or none afterwards.

Trunk nets, which drive tree cells only, run at double width and spacing on Metal3 to
Metal5. Trunks whose pins span 400 um or more in half-perimeter, 47 of 408 on the
current layout, route on Metal5 and TopMetal1 alone, in the routing stage and in the
change stage's rounds. On Metal3 to Metal5 the router turned them between Metal4 and
Metal5 at each bend, and sign-off's extraction read their loads up to 0.152 ns at the
slow corner, where the layout's own extraction, with its vias at 2 ohm, read 0.112 ns
(run record "Reset synchronizer at its pin, trial"). TopMetal1 has a fifth of Metal5's
sheet resistance and turns to Metal5 through 4 ohm vias. All trunks on these layers
left two pins over the limit and pushed global routing past its stop (run record
"Release 1.6.1"). Because the tree is built on nominal wire values, every tree driver whose loads
read over 0.09 ns at the slow corner after the tree is built, and over 0.10 ns on the
global routes, is raised one size. Where its own input would then read over the limit,
the small buffer ahead of it is raised as well, since the tree builder puts such
buffers ahead of large ones to balance delay. A tree pin that still reads over the
limit on the routed layout is mended by the ECO stage.

A tree net whose pins span 500 um or more in half-perimeter, the nets of the clocks'
crossing buffers included, gets a second driver of the same size beside the first, on
the same input, which takes the loads on the far half of the net's longer side; an
SRAM's clock and BIST clock pins stay on one net. No path gains a cell. On sign-off's
extraction, tree nets of 561 to 996 um read up to 0.1249 ns at slow behind 8x and 16x
buffers (run record "Release 1.6.1"), and the crossing buffer's net of 660 um read
0.1284 ns at the extractor's gate before it was split too (run record "Release 1.7, second run").
The release 1.7 layout splits 25 nets (30 in run r37).

The port budgets count from the mean clock arrival at the registers. At the slow corner
the compute registers' mean arrival is 1.860 ns, and every port register of either clock
arrives within 133 ps of its clock's mean (sign-off's port skew, r38).

=====================================  ==========  =============================
Figure, slow corner, maximum RC        Limit       Routed block
=====================================  ==========  =============================
Insertion delay, ``clk``               2.7 ns      1.723 to 2.122 ns
Insertion delay, ``ring_clk``          2.7 ns      0.943 to 1.008 ns
Skew, ``clk`` with the SRAM pins       0.6 ns      0.399 ns
Skew, ``ring_clk``                     0.6 ns      0.065 ns
SRAM clock pin to its read registers   0.6 ns      0.339 ns at most
Port skew                              0.5 ns      0.133 ns
Tree slew, any tree pin                0.12 ns     0.1027 ns, none over
=====================================  ==========  =============================

The clock check (``make check-clocks``) reads sign-off's extraction of the final layout
at each corner, which the parasitics stage writes (see Flow stages): maximum RC at the
slow corner, minimum RC at the fast one. The figures above come from the clock check of
the release 1.7 layout, and the port skew and the mean arrival from sign-off's clock
check on the same layout (run record "Release 1.7", r38). Sign-off's own skew of
``clk``, without the SRAM pins, is 0.267 ns. The worst tree pin reads 0.1027 ns at the
slow corner, 0.0687 ns at the typical corner and 0.0513 ns at the fast one. The first
response SRAM is clocked earliest, at 1.723 ns, and its read port 0.339 ns ahead of its
latest read register. On the release 1.6.1 layout the worst tree pin read 0.1087 ns. On the release 1.6 layout, with every trunk on Metal3 to Metal5,
the worst tree pin read 0.1190 ns, 1 ps under the limit.

On the release 1.0 layout three tree pins read up to 0.1242 ns at the slow corner, on
two nets of the filter's gated tree that crossed the raw and response rows through the
two gaps. The channel and the split trees removed every such net (run record "Clock
trees and data nets across the SRAM rows"). The change stage found no tree pin to fix on
the release 1.1 layout. On the release 1.2 layout it found ten tree pins to fix, the
worst at 0.1387 ns on the input of the crossing buffer of ``clk``, and left none (r22).
With the foot buffer it found none on the release 1.3 layout (r24).

Repairs
-------

Each stage of the layout repairs what its own estimate of the wires shows, and the change
stage (ECO) after routing makes the last fixes on extracted wires. The placer weights nets
by timing but adds no cell, so every buffer comes from a repair step that names it.

==============  =========================================  ==========================================
Stage           Wires it times with                        Repairs
==============  =========================================  ==========================================
Placement       placement estimate, ideal clocks           slew, load and fanout, then setup on
                                                           failing paths
Clock tree      placement estimate, trees built            tree drivers one size up while their
                                                           loads read over 0.09 ns; slew, load and
                                                           fanout; setup with 0.55 ns; cells sized
                                                           down where setup keeps 0.55 ns; hold with
                                                           0.09 ns in hand
Global route    global routes                              tree drivers one size up over 0.10 ns;
                                                           three rounds of setup (0.50 ns) and hold
                                                           (0.10 ns); a buffer beside each driver of
                                                           a data net over 1.2 ns or the Liberty's
                                                           load limit; antenna diodes with 10% in
                                                           hand
ECO             the router's extraction with the kit's     the router's repair on extracted wires:
                rules, at nominal values                   setup with 0.25 ns, hold with 0.08 ns,
                                                           slew and load with 20% in hand
ECO             the same extraction scaled to sign-off's   up to five rounds of whatever still
                wire values: capacitance 1.12 of nominal   fails: slew, load and fanout, setup under
                at slow, 0.88 at fast                      0.25 ns, hold under 0.10 ns in the block
                                                           (none in the pair), clock tree slew from
                                                           3 ps under its limit, a buffer beside
                                                           each SRAM input pin over 0.152 ns at fast
==============  =========================================  ==========================================

Setup repair works on the failing paths alone. Otherwise the router resizes and
rebuffers the whole netlist for area whenever one endpoint fails, most of it on paths
that meet. Hold repair pads no endpoint that already meets its margin, since the margins
below already allow for the estimates' errors. Slew and load are not repaired on the
global routes. There the repair buffered 700 to 1,000 nets of seven to nine loads that
broke no limit, and the change stage repairs slew and load at sign-off's wire values.
Only a data net that a round's detour left on a small driver, over 1.2 ns of slew at
slow (a buf_1 on 295 fF read 1.86 ns and -0.879 ns on its path), gets a large buffer
beside its driver before the stage's setup guard. At the SRAM input pins sign-off's
extraction read up to 2.1 times the change stage's fast slew (0.393 ns against the
macros' 0.38 ns, where the stage read 0.188 ns), on nets that reach the pin edge from
the far side of the macro, so a pin over 0.152 ns there, the limit over 2.5, gets a
buffer of its own beside it.

At the clock tree stage, after setup repair and before hold repair, cells on paths with
setup slack above the margin are sized down for power, without adding or removing
buffers. A slew buffer of the change stage can take hold at a neighbouring endpoint back
under its margin, which only the next round sees, so that stage runs up to five rounds.

The layout's constraints leave ``scan_en`` free, so that the shift paths get hold repair.
The flow bounds the enable's own paths at the tester's 40 ns period, since the tester
switches it with that clock and sign-off holds it constant in each mode. At the 7.27 ns
clock of release 1.2, its paths to the ring registers' scan enables were the layout's
worst setup paths, and most setup repair after the tree went to them.

The pair's stages time the stripes on the block's functional views, which have no arc to
``scan_out``, so the 16 paths from the stripes' scan outputs into the pair's scan output
registers are not seen there. The pair's clock tree stage and its change stage therefore
end with a session of their own on the block's shift views, in shift mode, that repairs
hold at these 16 registers with 0.10 ns in hand. That session cuts every other hold
check, because at the shift mode's 40 ns the repair would otherwise pad functional paths
that have no setup to spare at 6.4 ns.

The pair's global-route rounds repair hold only where it fails, and the repair on
extracted wires later in the route stage keeps 0.10 ns in hand. The global routes read
hold at the registers of the pair's outer columns up to 0.1 ns lower at the fast corner
than the routed layout does. With a margin there, west halo inputs got a second delay
cell of 0.64 ns at the slow corner that their hold did not need.

The pair's tree builder balances each register against the latest insertion delay that
the stripe's Liberty gives its clock pin. The block's port budgets count from its mean
register arrival, which lies within 15 ps of the midpoint between the view's earliest
and latest insertion delay. The pair's clock tree stage therefore sets a latency of
minus half that spread on each register clock pin, and the builder turns it into skew.
Its registers then see the clock near the stripes' mean register arrival, so that flat
timing of the pair, which counts the port budgets from the mean arrival of all
registers, agrees with its timing on the views.

Margins
~~~~~~~

At 6.4 ns sign-off must keep setup at +0.20 ns or more at the slow corner with maximum
RC, and hold at +0.05 ns or more at the fast corner with minimum RC. Each stage's margin
is that floor plus how far the estimate that judges the stage's work reads above
sign-off on the same layout. You can measure this with ``make stage-slack``, which times
the final layout with each estimate, endpoint by endpoint, and compares the slacks with
a sign-off run's (``SIGNOFF_TIMING``). Only endpoints within 0.6 ns of the setup floor and
0.15 ns of the hold floor at sign-off are compared. Stages ahead of the ECO rounds take
the 99th percentile of the differences, because a later stage repairs what the estimate
missed. The ECO rounds take the largest difference, with 0.03 ns of setup and 0.02 ns of
hold in reserve for the pair's flat timing.

On the first layout of the release 1.3 RTL at 6.4 ns (extractor and filter changes, run
record "Release 1.3"):

=====================  =============  ==================  ==================  ==========  ==========
Estimate, used by      Endpoints,     Setup above         Hold above          Setup       Hold
                       setup / hold   sign-off, 99% /     sign-off, 99% /     margin      margin
                                      most                most
=====================  =============  ==================  ==================  ==========  ==========
Placement, clock tree  369 / 5,364    0.002 / 0.326 ns    0.036 / 0.233 ns    0.55 ns     0.09 ns
Global routes          369 / 5,364    0.316 / 0.569 ns    0.054 / 0.079 ns    0.50 ns     0.10 ns
Nominal extraction,    369 / 5,364    0.027 / 0.148 ns    0.026 / 0.055 ns    0.25 ns     0.08 ns
router's repair
Scaled extraction,     369 / 5,364    0.024 / 0.024 ns    0.020 / 0.035 ns    0.25 ns     0.10 ns
ECO rounds
=====================  =============  ==================  ==================  ==========  ==========

The clock tree stage takes the global routes' margin rather than its own, because
global routing judges its repairs next: with 0.25 ns there, global routing opened at
-1.16 ns, and its three rounds could not close the filter's row pairs, whose routes
move from round to round. Global routes read the filter's phase-selected rows
(``far_rows``) up to 0.57 ns above sign-off. Endpoints between 0.8 and 1.2 ns at sign-off,
the patch buffer's copies of the window, read up to 1.1 ns above sign-off at
placement and are left out, since they keep their slack whatever the estimate.

In release 1.2, at 7.27 ns with a floor of +0.50 ns, the margins were 0.55 ns for setup at
every stage but the router's repair (0.52 ns), and the change stage, which could not
bring the SRAM reads to +0.55 ns at 6.4 ns, worked on 2,392 nets of the first 6.4 ns
layout.

On the routed release 1.3 block the change stage opens 0.35 ns below sign-off (-0.289 ns
against +0.062 ns at the worst endpoint, run record "Release 1.3.1"). Two causes add up.
The flow times standard cells with the kit's Liberty, revision 0.1.4, while sign-off
reads the flow platform's copy, revision 0.1.3, which reads the worst path 0.24 ns
faster at a register output that drives 0.5 pF. The router's extraction reads 4 to 10%
more capacitance than sign-off's on the long nets of the filter's rows. Both fall on
nets that are over the slew limit until the change stage repairs them, so the margins
above, measured on the final layout, do not show them. Timing the change stage with
sign-off's Liberty opened it at -0.052 ns and kept the block's figures, but moved the
latest clock arrival in the block's views 0.08 ns earlier, and the pair's setup fell from
+0.676 to +0.451 ns, so the flow keeps the kit's Liberty.

Nets that cross the response row west of the channel are routed round it, and the router
took some of them up to 4.5 mm for pins 200 um apart. The design repair places its buffers
as if such a wire ran straight over the macro, at both ends, and leaves the driver on the
whole detour. On the first layout of the self-test netlist this left 49 slew violators
and a flop driving 370 fF, which sign-off's electrical check failed. The change stage now
gives each routed net over 800 um and over twice its pins' half-perimeter plus 400 um that
breaks the 0.9 ns slew limit an ``sg13g2_buf_8`` beside its driver that takes the whole
net (``fix_detoured_drivers``), 21 nets on that layout.

Hold delays
~~~~~~~~~~~

The hold repair builds long delays from chains of ``sg13g2_buf_1``. Ahead of it, the
clock tree and global route stages put delay cells before each cell input whose hold
need is one delay cell or more at either corner. Cells are chosen from the need, largest
first, so that none overshoots it at the corner where it binds, and only where the setup
margin stays at the slow corner. The hold repair then finishes the rest. Delays with a
light load and 0.1 ns of input slew, from the kit's Liberty:

========================  ============  ============
Cell                      Fast corner   Slow corner
========================  ============  ============
``sg13g2_buf_1``          0.06 ns       0.12 ns
``sg13g2_dlygate4sd1_1``  0.11 ns       0.24 ns
``sg13g2_dlygate4sd2_1``  0.15 ns       0.32 ns
``sg13g2_dlygate4sd3_1``  0.28 ns       0.60 ns
========================  ============  ============

Tie cells
~~~~~~~~~

Constant inputs get tie cells beside them before the trees are built. Cell inputs of one
value share a tie cell in groups of up to eight, the Liberty fanout limit, split along
the longer side of their box until each group spans at most 160 um in x plus y. Each SRAM
pin gets a tie cell of its own, because the router's repair splits a shared one, and
1,300 SRAM pins are tied.

Change stage
~~~~~~~~~~~~

The route stage (``make route``) ends with detailed routing, fill and its checks. The
change stage (``make eco``) starts from it and writes the ``eco`` stage that the final
database is taken from. It extracts the routed block, scales the capacitance as sign-off
does for each corner, and times both corners at once. It then runs the router's repair
on extracted wires, extracts again and looks at the figures that sign-off and the clock
check judge: worst setup and hold, the slew, load and fanout violators against the
limits of the Liberty and the flow (data slew 0.9 ns, clock path slew 0.12 ns), and the
worst slew at any clock tree pin. Only a figure that fails starts a round. In the block,
setup under 0.55 ns and hold under 0.10 ns count as failing, the margins of the ECO rounds
above.

A round removes the fill, opens the global routes for incremental edits and makes the
fixes. Tree pins are fixed from 3 ps under the 0.12 ns limit, at their driver. A buffer
or inverter below the largest size is raised to the smallest size whose loads then read
under the limit, with the net's extracted wires. A driver already at the largest size
gets a new buffer on the rows beside its worst load, which takes that load and the loads
within 60 um of it off the long wire. If the next round still reads the buffer's input
over the limit, the long wire itself is the load, and the buffer is moved next to the
driver and sized up, so that it drives the long wire alone. Where the tree is already
over the limit when the stage starts, a round of tree fixes runs before the router's
repair, so that hold is not padded against a tree that is about to get faster. New,
resized and moved cells are then legalized with all other cells locked, the wires of
every net whose pins changed or moved are removed, and the router routes those nets again
before the rows are filled. Global routing in a round routes the changed nets alone and
leaves their overflow to the detailed router. Clearing it there rerouted untouched nets
around the changes, and on the release 1.3 layout each round lengthened some of the
filter's bus bits across the SRAM row by up to 125 um and took them over the 0.9 ns slew
limit, so that ten pins stayed over it (run record "Release 1.3.1").

At the end the stage checks the routing rules and antennas again and writes
``reports/eco_changes.txt`` in the build folder: each figure before and after, every
inserted, resized, moved or removed cell and every rerouted net. Its line ``eco:`` in the
make output gives the same figures in short.

The pair runs the same stage (``make eco-pair``) on its own routed database, without the
router's repair. The pair keeps that repair in its route stage, ahead of the wires drawn
along the touching pins of the links between the stripes, so that the route stage's
check that the router left every link unwired also covers the repair's routing.

The pair's clock tree stage repairs hold with 1.5 ns of setup in hand. Without it the
repair put its largest delay cell (0.23 ns at the fast corner, 0.62 ns at the slow one) on
the port buffer of a stream input that a whole register slice shares, and the pair's
setup fell to +0.696 ns. With it the repair pads the register inputs, and setup is
+1.082 ns (run record "Pair setup, hand-off parasitics and frame power").

Sizes and margins
-----------------

Area. The macros take 4 x 596.48 x 118.78 + 2 x 784.48 x 118.78 + 702.83 x 136.97 um2,
or 0.566 mm2. The first estimate of the cells is 0.68 mm2. At 54% starting
utilization the core is (0.566 + 0.68) / 0.54 = 2.31 mm2, which a 3:2 rectangle gives
as about 1,860 x 1,240 um. The outline is set from the measured area when the RTL is
frozen.

Line buffer. A row needs 504 cycles of slots against a period of at least 524 cycles.
The 20 spare cycles absorb the wait for the east halo.

Halo hop. The hop between abutted instances is one cycle from the sender's output flop
to the receiver's input flop. With the 4.0 ns port budget on both sides, the sender
has 6.4 - 4.0 = 2.4 ns from its mean clock arrival to the pin, and the receiver
2.18 ns from the pin to its flop's setup after the uncertainty. The margin comes from equal insertion delay
in both instances, not from added stages.

Ring hop. Each ring pin has an 18 ns budget, so the hop between instances has 36 ns of
the 39.2 ns that remain of the 40 ns period after 0.8 ns of uncertainty.

Extractor rate. Spots of image row y can only be captured while row y+2 streams in,
about 500 of every 524 cycles. At one spot per five cycles of frame time, a row period
brings 105 spots. At three cycles a spot the extractor needs 315 cycles for them, so
it keeps up, and the patch buffer absorbs the bursts. At five cycles a spot it would
fall about 4.4 spots behind at every row end.

Sizing parameter. ``PATCH_ENTRIES`` (2 to 6) is set at the first synthesis to bring
the logic cell count nearest 32,000. The locked cell limit is a ceiling at twice that,
because synthesis settings alone move the count by half. The first synthesis of the
whole block gave 38,183 logic cells (buffers and ties aside) with two entries and
40,347 with six, about 280 cells an entry (runs table, first synthesis). Two entries
come nearest, and the planned size is corrected to about 38,000 logic cells rather
than cutting function to reach 32,000. The filter (about 10,900 cells) and the
extractor (about 9,000) are the largest units.

RTL freeze
----------

The RTL is frozen at commit c094ecc. Later RTL changes need a reason from a report, a
review or a failing test. The outline follows from the frozen netlist's synthesized
area at 54% starting utilization, macros counted:

* synthesized area of cells and macros: 1,281,657 um2 (566,027 um2 of macros);
* core area: 1,281,657 / 0.54 = 2,373,439 um2;
* core height: sqrt(2,373,439 / 1.5) = 1,257.9 um, width 1.5 x 1,257.9 = 1,886.8 um;
* on the row and site grid (3.78 um rows, 0.48 um sites): core 1,886.88 x 1,258.74 um,
  333 rows;
* die, with a margin of 9.60 um (20 sites) at the sides and 11.34 um (3 rows) at the
  top and bottom for the pins: 1,906.08 x 1,281.42 um.

The cases R3-2 to R3-4 of the design review changed the RTL after the freeze. The
changed RTL and the frozen RTL were synthesized side by side with ``make synth``:
38,482 logic cells and 1,284,740 um2 against 38,241 and 1,281,428 um2, so 241 cells
and 3,312 um2 more. The outline is kept, and its starting utilization rises from
54.0% to 54.1%.

The power change (see Power) also changed the RTL after the freeze. Synthesized side
by side with ``make synth``, the changed RTL gives 38,551 logic cells, 8,460 registers,
9 clock gates and 1,285,050 um2 against 38,482, 8,458, 7 and 1,284,740 um2 before it,
so 69 cells and 310 um2 more. The outline is kept, and the starting utilization stays
at 54.1%.

The repairs of the design review's cases D-1 to D-5 changed the RTL after the freeze,
each for a test that failed. Synthesized with ``make synth``, the repaired RTL gives
41,841 logic cells, 9,399 registers, 10 clock gates and 1,353,207 um2 of cells and
macros, against 41,280, 9,375, 10 and 1,347,255 um2 for the RTL before them (commit
1d09bff), so 561 cells and 5,952 um2 more. The outline is kept, and the starting
utilization rises from 56.7% to 57.0%.

Release 1.6.1 changes no RTL. Its new layout follows from two flow changes, the reset
synchronizers at their pins and the long clock trunks on Metal5 and TopMetal1, made
for the pair's setup on ``rst_n`` and the clock tree slew on sign-off's extraction
(run record "Release 1.6.1").

Release 1.7 changed the RTL after the freeze three times, each for a reason on record. Patch
weights travel with their patch, for the test ``weights_held`` that failed (review row
D-6): sign-off counted 42,074 logic cells and 9,340 registers, and the floorplan stage
read 1,351,325 um2 of cells and macros with 9 clock gates (run record "Release 1.7
run"), against 41,841 logic cells, 9,399 registers and 10 gates before it. The counter
and snapshot gates, for the workload power goal that the layout of the first change
missed (see Power; review row D-11): 42,078 logic cells, 9,340 registers, 19 clock
gates and 1,353,000 um2 (run record "Release 1.7, second run"). The outline is kept, and the
starting utilization stays at 57.0%. The counters' gates then open also while the compute
reset is asserted, for the pair's gate-level simulation that failed (review row D-12):
42,134 logic cells, 9,340 registers, 19 clock gates and 1,351,916 um2, at a starting
utilization of 56.9% (run record "Release 1.7").

Flow stages
-----------

The block is built in stages, each a make target that writes into ``build/sfe/``:
synthesis, floorplan, placement, clock tree, routing, final database, layout stream,
parasitics and views. The pair's stages write into ``build/sfe_pair/``, and the
hand-off files into ``build/handoff/``.

The parasitics stage (``make parasitics``, and ``make parasitics-pair`` for the pair)
extracts the final layout as sign-off does: OpenROAD's extractor with the kit's rules,
on the DEF with the technology LEF's via resistance (20 ohm from Via1 to Via4). It
writes the nominal file and the same extraction with the capacitance scaled to 1.12 of
nominal for the slow corner and 0.88 for the fast one. Each timing view is written from
the file of its own corner, and the hand-off parasitics, the view check, the clock
check and the flat timing of the pair read these files. The router's own extraction
(``final.spef``, with its vias at 2 ohm) serves the flow's stage reports alone.

A stage runs again when the content of its inputs changes, never because of file
dates. Before each stage, make hashes every file that the stage reads (its scripts
and the files they source, the RTL, the constraints and the database or netlist of
the stage before it) together with its settings, such as the tool command as written.
The stage runs when that hash differs from the one stamped in ``stamps/`` after its
last successful run, or when one of its outputs is missing or no longer matches the
stamp. A stage that fails writes no stamp, so it runs again next time. You can
therefore copy a build folder from an earlier run into a fresh clone of the same
commit and go on from it, and after an edit only the stage whose input changed and
the stages after it are run. ``make -n`` shows the same decisions without running a
stage. The thread count is not hashed, and neither are the PDK, the installed tools
and the sign-off installation, so remove the ``stamps`` folders to redo every stage
after you update them. The run record "Content stamps of the flow stages" shows both
cases.

Verification
------------

The reference model (``model/sfe_model.sv``) is untimed SystemVerilog, written from
the interface document, and is bit-exact on records, results and trailers. The
self-checking testbench drives the block and both halo neighbours with the row
stagger, programs it through the ring and compares every output beat with the model.
Its runs are listed in the testbench's own table in the interface of the project's
test plan (``tb/README.rst``).

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
``sfe`` and ``sfe_pair``. The project's own scripts cover the scan shift simulation,
the four-state reset simulation, the floorplan and scan targets, flat timing of the
pair, the Liberty views against the routed block, insertion delay, skew, the
TopMetal2 spacing, the hand-off parasitics against sign-off's extraction and the power
in a find and an extract frame of the workload.
