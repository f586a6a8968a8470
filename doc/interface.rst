murun-SFE interface
===================

murun-SFE processes one 1,000-column stripe of the camera image. In find mode it
reports one record for each cluster that it finds. In extract mode it takes a list
of clusters back and reports one intensity for each. This document gives what you
see at the ports and registers of one instance (``sfe``), fully enough to verify the
block from. The two-instance level (``sfe_pair``) is described at the end.

Conventions
-----------

All streams are AXI4-Stream, sampled on the rising edge of ``clk``. A transfer takes
place in a cycle in which ``tvalid`` and ``tready`` are both high; a stream without
``tready`` transfers whenever ``tvalid`` is high. ``W`` is the stripe width in columns
and ``H`` the frame height in rows, both taken from the frame's own register set.
Columns of the stripe are numbered 0 to W-1 from west to east, rows 0 to H-1 from the
first row of the frame. Column -1 is the west neighbour's last column and column W the
east neighbour's first. A frame number is 8 bits, and comparisons of frame numbers are
modulo 256: frame G is *later* than F when (G - F) mod 256 lies in 1 to 127, and
*earlier* when (F - G) mod 256 lies in 1 to 127.

Ports
-----

South edge, in the stripe distributor's order from west to east:

===================  =====  =======  =====================================================
Port                 Dir    Width    Function
===================  =====  =======  =====================================================
pix_tdata            in     32       two pixels, 12 bits each, and the frame number
pix_tvalid           in     1        beat valid; there is no ``pix_tready``
pix_tuser            in     1        first beat of a frame
pix_tlast            in     1        last beat of a row
spot_tdata           in     32       spot list beat (extract mode)
spot_tvalid          in     1        spot list beat valid
spot_tlast           in     1        last beat of a list
spot_tready          out    1        block takes a spot list beat
res_tdata            out    32       record, result or trailer
res_tvalid           out    1        result beat valid
res_tlast            out    1        trailer beat of a frame
res_tready           in     1        collector takes a result beat
clk                  in     1        compute clock, 156.25 MHz or 137.5 MHz
ring_clk             in     1        register ring clock, 25 MHz, asynchronous to ``clk``
rst_n                in     1        compute reset, active low
ring_rst_n           in     1        ring reset, active low
scan_en              in     1        scan shift enable
test_mode            in     1        test mode
scan_in              in     8        scan chain inputs
scan_out             out    8        scan chain outputs
===================  =====  =======  =====================================================

West edge, south to north, and east edge at the same offsets:

===================  =====  =====  ============================  ======================
West port            Dir    Width  East port at the same offset  Function
===================  =====  =====  ============================  ======================
halo_w_in_data       in     36     halo_e_out_data               three pixels
halo_w_in_valid      in     1      halo_e_out_valid              halo beat valid
halo_w_in_start      in     1      halo_e_out_start              beat belongs to row 0
halo_w_out_data      out    36     halo_e_in_data                three pixels
halo_w_out_valid     out    1      halo_e_in_valid               halo beat valid
halo_w_out_start     out    1      halo_e_in_start               beat belongs to row 0
ring_in_data         in     8      ring_out_data                 ring byte
ring_in_valid        in     1      ring_out_valid                ring byte valid
ring_in_sop          in     1      ring_out_sop                  first byte of a packet
===================  =====  =====  ============================  ======================

Every input is registered at the pin before any logic, and every output comes
straight from a register, with one exception. ``res_tready`` drives the load enable
of the result register and the select of its skid register directly, because an
AXI4-Stream source cannot be served from a registered ready.

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clock pins carry
the tester's 25 MHz clock. ``scan_in[6:0]`` and ``scan_out[6:0]`` are the seven
chains on ``clk``, and ``scan_in[7]`` and ``scan_out[7]`` the chain on ``ring_clk``.
In functional use ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is 0.

``test_mode`` holds every memory off, so nothing is written to or read from a memory
while it is 1. A row or a list beat that arrives then is not stored, and the block later
reads in its place what that memory word held before. For a pixel row r this is row
r - 4 of the same frame, or for the first four rows, the last row of the previous frame
whose number is equal modulo 4. For a list beat it is the word written at the same place
in the FIFO, counted from the last compute reset or change of direction.

Pixel stream
------------

Each beat carries two adjacent pixels of one row:

=========  ==========================================================
Bits       Field
=========  ==========================================================
11:0       pixel of the even column 2b of beat b
15:12      frame number bits 3:0, on the first beat of a frame only
27:16      pixel of the odd column 2b+1
31:28      frame number bits 7:4, on the first beat of a frame only
=========  ==========================================================

A row is exactly W/2 beats. The block counts beats, so a row ends at its W/2-th
beat. ``pix_tlast`` is expected on that beat, and its absence there, or its presence
on another beat, adds one to ``row_errors`` and has no other effect. A frame is H
rows. Its first beat carries ``pix_tuser``. Bits 15:12 and 31:28 of other beats are
ignored.

The stream keeps two gaps, in idle cycles between the last beat of one row and the
first beat of the next:

* the line gap, at least 24 cycles between rows of one frame;
* the frame gap, at least 3W/2 + 100 cycles (1,600 at full width) between the last
  beat of a frame and the first beat of the next.

After the last row the block runs three rows of its own, outside the frame, to finish
the filter, peak finder and capture of the last rows, and then sends the frame's
trailer. The frame gap pays for those rows. The block itself is ready for the next
frame's first beat 3W/2 + 71 rising edges of ``clk`` after the edge that took the
previous frame's last beat (3W/2 + 70 idle cycles), and skips and counts a frame whose
first beat comes earlier. A frame whose first beat comes from then on is processed in
full and its outputs are exact, provided that it is accepted (below). The frame gap of
3W/2 + 100 cycles leaves the distributor a margin. The outputs are specified only for
streams that keep the line gap, and a line gap that is too short adds one to
``row_errors``.

A frame is *accepted* when its first beat arrives while the block is configured (see
Resets), while no earlier frame is still being finished, and while the record FIFO has
turned for the previous frame's mode change, if any (see Mode change). Otherwise the
whole frame, up to the next ``pix_tuser``, is *skipped*. A frame is also skipped when
its first beat arrives while two extract frames are open, or while a find frame's
trailer waits for room in the record FIFO, whatever the new frame's mode. An extract
frame is open from its acceptance until its trailer enters the result queue, which
takes it once the frame's list has ended, its capture has finished and the queue has a
free entry and one of its two trailer places free. A find frame's trailer waits when
the record FIFO (256 words) was full as the frame's records ended, until the result
stream frees a word. A skipped frame adds one to ``frames_skipped``, sends no halo and
produces no output beat. Beats outside a frame are ignored.

A ``pix_tuser`` beat that arrives before the current frame's H rows are complete
closes that frame with the rows that were complete. Its height for filtering, peaks
and capture is then that count, ``row_errors`` counts one, and the new frame is
skipped. When the close comes at a row boundary the closed frame's outputs are exact.
When it comes inside a row, the pixels of that partial row already taken still reach
the responses of the two rows above it, so records of the frame's last three rows and
results of its last two rows are not specified.

Row timing between stripes
--------------------------

The stripe distributor runs stripe k+1 one row behind stripe k. Stripe k+1 starts
row r between 8 and 16 cycles after stripe k has taken the last beat of row r. The
distributor therefore holds about one row of pixels for each stripe, which is a
cost at the chip level.

The stagger of each pair of neighbouring stripes is constant within a frame and may
change only between frames. Each stripe's own stream keeps the line gap and the frame
gap given under Pixel stream, whatever the stagger. A stagger that varies from row to
row would shorten the line gap of the eastern stripe, whose east halo of row r could
then arrive after row r+1 had begun.

Halo links
----------

Each stripe sends its first three columns west and its last three columns east,
one beat a row, for every row of an accepted frame. The three pixels are packed
with the westmost in bits 11:0, the next in 23:12 and the eastmost in 35:24.

================  =================================  ===============================
Link              Carries                            Sent
================  =================================  ===============================
halo_w_out        columns 0, 1, 2 of row r           within 4 cycles after beat 1 of
                                                     row r is taken
halo_e_out        columns W-3, W-2, W-1 of row r     within 4 cycles after the last
                                                     beat of row r is taken
================  =================================  ===============================

``valid`` is high for exactly one cycle a row, and ``start`` on the beat of row 0
only. A row cut by an early close (see Pixel stream) sends its west beat if its beat 1
was taken, and no east beat.

On the receiving side, the west halo gives columns -3 to -1 and the east halo
columns W to W+2. The west halo of row r is the last beat received on
``halo_w_in`` after the last beat of row r-1 was taken (for row 0, after the
previous accepted frame's last beat or, for the first frame after a compute reset,
after the release of ``rst_n``) and before the first beat of row r is taken. The east
halo of row r is the first beat received on ``halo_e_in`` within 24 cycles after the
last beat of row r was taken. A beat is used only if its ``start`` flag is 1 exactly
for row 0. A halo that is missing or whose ``start`` flag does not match is replaced
by three zero pixels, and, if the register ``CONTROL`` marks that neighbour as
present, adds one to ``halo_west_misses`` or ``halo_east_misses``. A neighbour that
is held in reset therefore never stalls the block. The end instances of the array
have their outer halo inputs tied to 0 by the chip.

With the stagger above, the east halo of row r reaches stripe k about 19 cycles
after its last beat, inside its line gap.

Image and filter
----------------

For the filter, the peak finder and the extractor, the pixel at column c and row y,
p(c, y), is

* the pixel of the stream for rows 0 to H-1 and columns 0 to W-1;
* the halo pixel for rows 0 to H-1 and columns -3 to -1 and W to W+2, or 0 where the
  halo was replaced;
* 0 for every row outside 0 to H-1. The line buffer's contents from an earlier frame
  or from power-up therefore never reach an output.

The filter is a 5x5 Laplacian-of-Gaussian with six signed 8-bit coefficients, one
for each class of tap offset (dx, dy):

=====  ========================  ======
Class  Offsets, by abs(dx) and   Taps
       abs(dy) in either order
=====  ========================  ======
c0     (0, 0)                    1
c1     (0, 1)                    4
c2     (1, 1)                    4
c3     (0, 2)                    4
c4     (1, 2)                    8
c5     (2, 2)                    4
=====  ========================  ======

The response at column x and row y is

   A(x, y) = sum over dx, dy in -2..2 of c[class(dx, dy)] * p(x + dx, y + dy)

   R(x, y) = saturate16(floor((A(x, y) + h) / 2^s))

with s the register ``SHIFT`` (0 to 15), h = 2^(s-1) for s > 0 and h = 0 for s = 0,
so that the result is rounded half up, and saturate16 limiting to -32,768 to
32,767. Responses are computed for columns -1 to W. For the peak finder, a response
N(x, y) is R(x, y) for rows 0 to H-1 and -32,768 for rows -1 and H.

Peaks and records
-----------------

A peak lies at column x (0 to W-1) and row y (0 to H-1) when R(x, y) is greater than
the signed register ``THRESHOLD``, greater than each of the four neighbours that come
before it in raster order, N(x-1, y-1), N(x, y-1), N(x+1, y-1) and N(x-1, y), and
greater than or equal to each of the four that come after it, N(x+1, y),
N(x-1, y+1), N(x, y+1) and N(x+1, y+1). Of two equal neighbouring maxima, the
earlier in raster order is therefore the peak. Each peak belongs to exactly one
stripe.

The quarter-pixel offset of a peak follows from a parabola through three responses,
without division. Horizontally, with L = N(x-1, y), C = N(x, y) and
Rt = N(x+1, y), and vertically with the responses above and below in place of L and
Rt:

   d = Rt - L,  e = 2 * (2C - L - Rt)

   q = 0 if 8|d| <= e;  q = sign(d) if e < 8|d| <= 3e;  q = 2 sign(d) otherwise

e is positive for every peak. q is the offset in quarter pixels, -2 to 2.

A spot record is 32 bits:

=======  =========================================================
Bits     Field
=======  =========================================================
9:0      column x
21:10    row y
24:22    horizontal offset qx, two's complement
27:25    vertical offset qy, two's complement
29:28    0 (ignored in a spot list)
31:30    type, 00 for a spot
=======  =========================================================

Records leave in raster order of (y, x).

Extraction
----------

For a spot at (x, y) with offsets (qx, qy), the intensity uses the 5x5 raw window
around it and a separable weight:

   S = sum over i, k in 0..4 of w[qy][i] * w[qx][k] * p(x - 2 + k, y - 2 + i)

   I = min(floor((S + 128) / 256), 2^24 - 1)

The weights w[q][k] are unsigned 8-bit, one set of five for each offset q from -2 to
2. They are held in the registers ``WEIGHT0`` to ``WEIGHT6`` (below).

Result stream
-------------

Find mode
~~~~~~~~~

The result stream carries the frame's records in raster order and then one trailer
beat with ``res_tlast``. A record that finds the record FIFO full is dropped and
counted in ``records_dropped``, and the trailer's overflow flag is set. The FIFO
holds 256 records.

Extract mode
~~~~~~~~~~~~

The result stream carries one result for each spot of the list, in list order, and
then one trailer beat with ``res_tlast``.

=======  ================================================================
Bits     Field
=======  ================================================================
23:0     intensity I, or 0 when the spot was not measured
31:24    status, below
=======  ================================================================

======  =====================  ========================================================
Status  Name                   Meaning
======  =====================  ========================================================
0x80    measured               the intensity is valid
0x81    patch buffer full      the spot's window went by while every patch entry was
                               in use
0x82    passed                 the spot's window had gone by when the spot reached the
                               head of the list (a list out of raster order, a third
                               spot in one column group, a late list)
0x83    outside the frame      x is W or more, or y is H or more
======  =====================  ========================================================

When more than one applies, the first in this table from the bottom wins. Status 0x83
compares the spot with the W and H of its own frame, also when the spot is decided
after a later frame's capture.

Trailer
~~~~~~~

=======  ================================================================
Bits     Field
=======  ================================================================
20:0     records sent (find) or results sent (extract) for the frame
28:21    frame number
29       overflow (find mode), or not all measured (extract mode)
31:30    11
=======  ================================================================

Every accepted frame that no compute reset cuts, an empty one too, ends with its
trailer, in frame order. The trailer of frame F is sent after the last record or
result of F and before any beat of a later frame.

In extract mode bit 29 is 1 when one or more results of the frame carry a status
other than measured (0x81, 0x82 or 0x83), and 0 when every result is measured or the
list is empty. You can therefore skip the statuses of a frame whose trailer shows 0.
A compute reset that cuts a frame clears what the block has noted for it, so the
next frame's bit 29 depends on that frame's own results alone.

Spot list
---------

In extract mode the host sends one list for each frame. A list is a header beat and
then spot beats in the record format, with ``spot_tlast`` on the last beat (the
header itself for an empty list). The header is

=======  ==================================
Bits     Field
=======  ==================================
7:0      frame number
29:8     0
31:30    01
=======  ==================================

The block matches lists to frames by the header. While it processes extract frame
F it takes beats from the list FIFO in order:

* beats before a header are discarded and counted in ``lists_discarded`` (once for
  each run of such beats);
* a list whose header names a frame earlier than F is discarded to its last beat and
  counted;
* a list for F gives the spots of F;
* a header that names a frame later than F is left at the head of the FIFO, and F's
  list is taken as empty.

While no extract frame is being processed and the FIFO faces the input, it still
discards:

* beats before a header, counted once for each run as above;
* the list of a skipped frame, and any earlier list, from the skipped frame's second
  beat until the next first beat, each counted once.

A header that names a later frame waits at the head. A skipped frame's list that the
host sends during that frame is therefore gone before the next frame starts, and so
is the header-less tail of a list cut by a compute reset if it arrives before the
next frame. Beats of such lists that arrive after the next extract frame's first beat
are discarded then, one a cycle, ahead of that frame's own list. The next frame loses
one cycle for each, and its spots whose window goes by meanwhile are reported as
*passed*. The worst case is a whole list sent after that point: at one spot per five
cycles of a 1,000 by 1,024 frame, about 107,000 beats, or 107,000 cycles, some 204
rows at the row period of 524 cycles. A lone first beat, with no other beat of its
frame before the next first beat, does not start this discarding, because a host may
send that frame again once the block is ready.

Spot beats are taken from the list in order. A spot whose window has not come yet
stays at the head until it comes. A spot of frame F that reaches the head after F's
capture has finished gets status *passed* at once. F's trailer is sent when F's
capture has finished and its list has been taken to its last beat, or a later header
has reached the head.

The spot list enters the same 256-entry FIFO that holds records in find mode.
``spot_tready`` is high while the FIFO is in the input direction and has room for
at least eight more beats; it is raised from the FIFO's registered almost-full
flag.

Spots are captured in raster order of (y, x) as the image streams in. A spot of row y
can only be captured while row y+2 streams in. The capture can take at most two spots
whose columns fall in one group of four (x div 4 equal) in one row. The patch buffer
holds ``PATCH_ENTRIES`` windows (2 in this design) and the extractor needs three cycles
a spot. A spot's frame time is x div 2 cycles after the cycle in which the first beat of
row y+2 is taken; idle cycles inside the row do not count. For rows H-2 and H-1 the
block's own rows after the frame stand for rows H and H+1, timed as if row H followed
the frame's last beat after 24 idle cycles and row H+1 followed row H after 4. A list is
measured in full when no span of T cycles of frame time holds more than
``PATCH_ENTRIES`` + T/5 spots.

The capture decides one list entry a cycle, and a window stays for two cycles. A
spot that is passed or outside the frame also takes its cycle, so the spot right
behind it can miss its window when both fall in one column group. Such a spot is
then reported as *passed*. A list in raster order with at most two spots a group,
such as a find-mode output, never meets this.

A spot that is not measured is dropped from the list at once, its status waits in a
16-entry result queue, and it never blocks the spots behind it. When that queue is
full, the capture takes no spot from the list until an entry is free.

``res_tready`` may stay low for at most 5 x ``PATCH_ENTRIES`` cycles at a time without
a spot being reported as *patch buffer full*, for a list with at most
``PATCH_ENTRIES`` spots in any 5 x ``PATCH_ENTRIES`` cycles of frame time.

Mode change
-----------

The mode is part of the register set and changes at a frame boundary. The producers
switch at the new frame's first beat: in a find frame the peak finder writes records,
in an extract frame the capture takes spots. The record FIFO changes its direction
only when it is empty and the previous frame's trailer has been sent. After a change
to extract mode the FIFO turns at the extract frame's first beat at the earliest.
Until it turns:

* after a change to extract mode, ``spot_tready`` stays low, and spots of the new
  frame whose window goes by meanwhile are reported as *passed*;
* after a change to find mode, the capture still takes the previous extract frame's
  list to its last beat, or until a later header reaches the head, and reports each
  of its remaining spots as *passed*. That frame's trailer follows, and only then
  does the FIFO turn. Records of the new frame that find the FIFO still in the input
  direction are dropped and counted in ``records_dropped``, and the trailer's
  overflow flag is set. List beats left in the FIFO when it turns are discarded and
  counted in ``lists_discarded`` once, whatever their number.

In either direction, the frame after the first frame of the new mode is skipped if it
starts before the FIFO has turned.

After a compute reset the FIFO faces the mode of the loaded set, so with an extract
set it takes list beats before the first frame starts.

Units that an extract frame does not use are stopped in it. The filter takes the mode
of each frame one cycle after the frame's first beat, once the frame's register set is
in place, and admits the frame's slots only in find mode. Without slots the response
buffer, its SRAMs and the peak finder's data stages stay idle, because their clocks and
memory enables follow their own work. The units are clocked in the frames shown below
and keep or discard their state at a mode change as given.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Unit
     - Find frame
     - Extract frame
     - At a mode change
   * - pixel input, halo, line buffer, window
     - clocked
     - clocked
     - rows outside the frame read as 0, so nothing is carried into the next frame
   * - filter
     - clocked while slots pass
     - stopped
     - coefficients reloaded with the first slot of a find frame
   * - response buffer
     - clocked while responses pass
     - stopped
     - word count and row parity restart at the first row of each frame
   * - response SRAMs
     - enabled, written and read
     - disabled
     - keep the rows of the last find frame
   * - peak finder, data stages
     - clocked while words pass
     - stopped
     - row and word counts restart at the first row of each frame
   * - peak finder, frame and done registers
     - clocked
     - clocked
     - mode and frame number taken at every frame start, done mark only in find frames
   * - record FIFO, capture, result queue, output
     - clocked
     - clocked
     - as described above
   * - patch buffer, extractor
     - clocked while patches wait
     - clocked while patches wait
     - an extract frame's patches are still measured during the next frame

An extract frame after a find frame starts with the filter, the response buffer and the
peak finder empty. After a frame's last slot the row engine drains for 32 cycles
before it accepts the next frame, and the find frame's done mark comes 22 cycles after
that slot.

A find frame after an extract frame reads its first response rows from SRAMs that hold
an earlier find frame's rows, or nothing defined after power-up. These words are read
only before the frame's first centre row, for rows that are never judged, and rows -1
and H are replaced by -32,768 whatever the SRAMs hold. The SRAMs' contents from an
earlier frame therefore never reach an output, and both orders of frames give the same
results as when every unit ran in every frame.

Register ring
-------------

The ring is a daisy chain of all instances on ``ring_clk``. Packets enter at
``ring_in`` of the west end and leave at ``ring_out`` of the east end, where the
chip returns them to the host. Each instance passes every byte on exactly two
``ring_clk`` cycles later. A packet is eight consecutive valid bytes, the first with
``sop``:

=====  ========================================================================
Byte   Field
=====  ========================================================================
0      bits 3:0 opcode, bit 4 broadcast, bits 7:5 0
1      hop count
2      register address
3..6   data, least significant byte first
7      bit 0 acknowledged, bit 1 refused, bits 7:2 0
=====  ========================================================================

An instance acts on a packet whose hop count is 0 or whose broadcast bit is set.
Every instance passes the hop count on less one, modulo 256, so that the host
addresses the n-th instance from the west with a hop count of n. An instance that
acts sets the acknowledged bit, and one that refuses also sets the refused bit. Both
bits are passed on ORed with what arrives. They travel in the last byte so that an
instance can decide from the whole packet.

======  =======  ==============================================================
Opcode  Name     Action
======  =======  ==============================================================
0       none     passed on unchanged but for the hop count
1       read     the data bytes are replaced by the register's value; an
                 unknown address reads 0; a broadcast read is passed on
                 unchanged, without the acknowledged bit
2       write    the data is written to a programmed register or to
                 ``BIST_CONTROL``; a write to any other address is refused
3       commit   data bits 7:0 name a frame F; see Register sets
4       cancel   withdraws a commit that has not been applied; refused when
                 none is waiting
======  =======  ==============================================================

A packet whose bytes are not eight consecutive valid bytes starting with ``sop`` is
passed on but not acted upon. Its bytes are passed on unchanged, except that a valid
byte without ``sop`` that directly follows a valid byte with ``sop`` is passed on less
one, and that the data bytes of a read with hop count 0 and no broadcast bit are
replaced by the register's value. A ring reset cuts a packet that is passing through.

Registers
---------

Programmed registers (read and write, reset by ``ring_rst_n`` to the default):

=======  ============  ======================================================  ==========
Address  Name          Fields                                                  Default
=======  ============  ======================================================  ==========
0x01     CONTROL       bit 0 mode (0 find, 1 extract), bit 1 west neighbour    0x0
                       present, bit 2 east neighbour present
0x02     STRIPE_WIDTH  bits 9:0, W, a multiple of 4 from 8 to 1,000            1000
0x03     FRAME_HEIGHT  bits 11:0, H, 3 to 4,095                                1024
0x04     THRESHOLD     bits 15:0, signed                                       256
0x05     SHIFT         bits 3:0                                                4
0x06     COEF0         c0 in bits 7:0, c1 15:8, c2 23:16, c3 31:24, signed     see below
0x07     COEF1         c4 in bits 7:0, c5 15:8, signed                         see below
0x08-0E  WEIGHT0-6     byte n of the weight table in bits 8(n mod 4)+7 to      see below
                       8(n mod 4) of WEIGHT(n div 4); w[q][k] is byte
                       5(q+2)+k; bytes 25 to 27 are unused
=======  ============  ======================================================  ==========

The default coefficients are c0 = 16, c1 = 8, c2 = 0, c3 = -4, c4 = -3, c5 = -2, which
sum to zero over the 25 taps. The default weights are 16, 64, 96, 64, 16 for every
offset. Bits outside the listed fields read 0, and writes to them are ignored. Values
outside the ranges given are not specified.

Read-only registers:

=======  =================  =========================================================
Address  Name               Fields
=======  =================  =========================================================
0x00     ID                 0x5FE00003: bits 31:8 the design (0x5FE000), bits 7:0 the
                            revision (0x03)
0x10     COMMIT_STATUS      bits 1:0 state of the last accepted commit (0 none,
                            1 waiting, 2 applied, 3 cancelled), bits 15:8 its frame
                            number, bit 16 the last commit or cancel was refused
0x11     ACTIVE_FRAME       bits 7:0 frame number of the commit last applied
0x12     STATUS             bits 7:0 number of the last accepted frame, bit 8 a frame
                            has been accepted since the compute reset, bit 9 the
                            compute domain is configured
0x20     FRAMES_ACCEPTED    bits 15:0
0x21     FRAMES_SKIPPED     bits 15:0
0x22     ROW_ERRORS         bits 15:0
0x23     HALO_WEST_MISSES   bits 15:0
0x24     HALO_EAST_MISSES   bits 15:0
0x25     RECORDS_DROPPED    bits 15:0
0x26     SPOTS_MEASURED     bits 15:0
0x27     SPOTS_DROPPED      bits 15:0, spots with any status but measured
0x28     LISTS_DISCARDED    bits 15:0
=======  =================  =========================================================

Memory self-test registers (see Memory self-test for their fields):

=======  =================  =========================================================
Address  Name               Access
=======  =================  =========================================================
0x30     BIST_CONTROL       read and write, reset by ``ring_rst_n`` to 0; not part of
                            the register set, so a commit does not copy it
0x31     BIST_STATUS        read only, snapshot
0x32     BIST_FAIL          read only, snapshot
=======  =================  =========================================================

Counters count in the compute domain, wrap at 2^16, and are cleared by ``rst_n``.
``STATUS`` bits 7:0 read 0 until a frame has been accepted after the compute reset.
The registers 0x12 to 0x28 are snapshots that the ring domain refreshes at least
every 32 ``ring_clk`` cycles while the compute domain is out of reset. A read never
waits for the compute domain. While it is in reset, the last snapshot is returned.

Register sets
-------------

Writes change only the programmed registers. A commit makes them take effect from a
named frame, so that every stripe changes at the same frame although the stripes
start it a row apart.

A commit naming frame F is *accepted* when no earlier commit is waiting and, if a
frame has been accepted since the compute reset, F is at least two frames later than
the last accepted frame ((F - last) mod 256 in 2 to 127). An accepted commit copies
the programmed registers into a committed set, which does not change until the commit
has been applied or cancelled. Otherwise the commit is refused and changes nothing.
Every commit whose last byte comes on one of the first 33 ``ring_clk`` edges after
``ring_rst_n`` is released is refused. The ring domain learns of an accepted frame
from the ``STATUS`` snapshot, up to 32 ``ring_clk`` cycles (1.28 us) after the frame's
first beat. A commit within that time is judged against the frame before.

The committed set takes effect at the first accepted frame numbered F or later, that
is the first accepted frame G with (G - F) mod 256 in 0 to 127. When frame F is
skipped, the set therefore applies at the next accepted frame. The pixel input,
filter, peak finder and capture use it from that frame's first beat, and the extractor
and result output from the first spot or record of that frame. Nothing of an earlier
frame uses it, and every patch is measured with the weights of its own frame's set,
however long it waits behind ``res_tready``. When F is skipped in some stripes only,
those stripes change one or more frames later than the others.

A commit must also reach the compute domain before F starts. The bounds count edges at
the pins. It applies at F when the ``clk`` edge that takes F's first beat comes at
least one ``ring_clk`` period and three ``clk`` periods (59.2 ns at 6.4 ns) after the
``ring_clk`` edge on which the commit's last byte comes. A frame F whose first beat
comes less than one ``ring_clk`` period and one ``clk`` period less 1.2 ns (45.2 ns at
6.4 ns) after that edge runs on the old set. In between, either can happen, as the
offer reaches the synchronizer at any phase of ``clk`` and after a delay of up to one
``clk`` period. The 1.2 ns covers the laid-out block's clock trees: the ``clk`` tree
reaches its registers up to 1.18 ns later than the ``ring_clk`` tree reaches its own at
the slow corner, and less at typical and fast, which moves the synchronizer's sampling
that much earlier against the pins' edges. Since the ``clk`` tree is the later one at
every corner, by at least 0.12 ns, the 59.2 ns bound holds as it stands. When F runs on
the old set, the commit applies at the next accepted frame.

A cancel withdraws a waiting commit. If the named frame starts while the cancel
crosses to the compute domain, the commit is applied anyway. ``COMMIT_STATUS`` shows
which happened within 16 ``ring_clk`` cycles. When a broadcast commit is refused by
some instances, the host can send a broadcast cancel, and has until the named frame
starts to do so, since F is at least two frames ahead.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. Each must be held for at least four ``ring_clk``
periods (160 ns). When a reset rises between two rising edges of its clock, the block
ignores its inputs in that domain on the first two rising edges after the release and
takes them from the third, which means pixel and halo beats on ``clk`` after ``rst_n``
and ring bytes on ``ring_clk`` after ``ring_rst_n``. In ``test_mode`` the
synchronizers are bypassed.

``rst_n`` alone clears the datapath, the FIFOs, the counters, the result queue and
the compute domain's copy of the register set, which goes to the defaults. While
``rst_n`` is low, ``spot_tready``, ``res_tvalid``, the halo outputs' ``valid`` and
``scan_out`` are 0, and pixel, halo and spot beats are ignored. After release the
compute domain loads the register set that was last reported active by the ring
domain, and only then is it *configured*. A commit that was waiting is offered again
and applies as before. A compute reset that comes within about three ``ring_clk``
periods after a commit was applied, before the ring domain has seen the application,
is the exception: the compute domain then loads the set from before the commit, the
commit stays waiting and applies at the next frame of its number, and
``COMMIT_STATUS`` shows it waiting. The host sees this and can cancel and commit
again. The first beat of a frame is accepted when it comes at least
ten ``ring_clk`` periods (400 ns) after the later of the releases of ``rst_n`` and
``ring_rst_n``, since the load needs both domains. A frame that starts earlier may be
skipped, and is then skipped whole and counted.

``ring_rst_n`` alone restores the programmed registers and the ring domain's copy of
the active set to their defaults, clears ``COMMIT_STATUS`` and ``ACTIVE_FRAME`` to 0,
ends a waiting commit's offer, cuts a packet that is passing through and sends nothing
on ``ring_out`` while it is low. The compute domain, its active set and the datapath
keep running. If the compute domain is then reset before another commit is applied, it
loads the defaults.

A ring reset that comes while the compute domain loads the set after a compute reset
never gives it a mix of two sets. The compute domain either completes the load with
the set from before the ring reset, or its load is cut and repeated after the ring
domain's release, with the defaults.

After power-up both resets must be applied. The block then runs on the default set
until the first commit is applied.

Memory self-test
----------------

The block can test its seven SRAMs through the macros' own test ports. A run writes
and reads every bit of every word of all seven memories with the March C- algorithm,
first on a solid and then on a checkerboard data background, and records the first
miscompare. You start a run and read its outcome over the ring. The clocks, resets
and other ports stay in functional use, and no mode or pin is needed.

Memories
~~~~~~~~

The numbers below are used in every field of the self-test registers. The port field
is 0 for port A and 1 for port B.

======  ===============================  ===============================  ================
Number  Instance in ``sfe``              Macro                            Ports tested
======  ===============================  ===============================  ================
0 to 3  u_line_buffer.u_raw0 to u_raw3   RM_IHPSG13_1P_256x48_c2_bm_bist  A, read and write
4, 5    u_response_buffer.u_resp0,       RM_IHPSG13_1P_256x64_c2_bm_bist  A, read and write
        u_resp1
6       u_record_fifo.u_mem              RM_IHPSG13_2P_256x32_c2_bm_bist  written through A,
                                                                          read through B
======  ===============================  ===============================  ================

Every read of memories 0 to 5 is on port A, and every read of memory 6 on port B, as
the record FIFO uses its ports. Bit masks are all ones.

Sequence
~~~~~~~~

A run performs one operation a ``clk`` cycle at one address, on all seven memories
at once. March C- is six elements, each a pass over all 256 addresses:

=======  =============  ====================================
Element  Address order  Operations at each address
=======  =============  ====================================
0        up             write 0
1        up             read 0, then write 1
2        up             read 1, then write 0
3        down           read 0, then write 1
4        down           read 1, then write 0
5        up             read 0
=======  =============  ====================================

Up runs from address 0 to 255, down from 255 to 0. The six elements run first with
background 0 and then with background 1. Data 0 is all zeros in background 0. In
background 1, bit i of data 0 is (i mod 2) XOR bit 0 of the address, so that even
words read 0xA...A and odd words 0x5...5. Data 1 is the complement of data 0. A read
compares the whole word with the data expected. The *step* of an operation is four
bits: bit 3 the background and bits 2:0 the element. Elements 1 to 5 read each
address once, so a memory, a port, a step and an address name exactly one compare.

A run is 2 x 10 x 256 = 5,120 operations. The compute domain accepts a start on the
fourth ``clk`` edge after the ``ring_clk`` edge that takes the ``START`` write (the
fifth when the first synchronizer stage resolves late). Counted from the edge that
accepts it (edge 0):

=============  ===================================================================
Edge           Event
=============  ===================================================================
0              start accepted, frames held off (the spot list already is)
1              the self-test's clock starts
2              every macro's test port enable rises (``A_BIST_EN``, ``B_BIST_EN``)
3 to 5,122     the 5,120 operations reach the macros' test pins, one an edge
5,124          every test port enable falls
5,127          run ends: ``DONE`` and ``FAILED`` set, frames and spot list free
=============  ===================================================================

A run therefore takes exactly 5,127 ``clk`` cycles (32.8 us at 6.4 ns). ``BIST_STATUS``
shows its end with the next snapshot, at most 36 ``ring_clk`` cycles after edge 5,127.

Registers
~~~~~~~~~

``BIST_CONTROL`` (0x30) is in the ring domain, reads back what was written, and is
reset to 0 by ``ring_rst_n``:

======  ============  ===========================================================
Bits    Field         Meaning
======  ============  ===========================================================
0       START         write 1 to ask for a run; reads 0
1       DIAG          invert the expected data of one compare
4:2     DIAG_MEMORY   memory of that compare, 0 to 6 (7 matches no memory)
5       DIAG_PORT     port of that compare
11:8    DIAG_STEP     step of that compare (bit 11 background, bits 10:8 element)
23:16   DIAG_ADDRESS  address of that compare
======  ============  ===========================================================

Other bits read 0, and writing them has no effect.

``BIST_STATUS`` (0x31) is read only:

======  ===========  ============================================================
Bits    Field        Meaning
======  ===========  ============================================================
0       RUNNING      a start has been taken and its run has not ended
1       DONE         the run of ``RUN_NUMBER`` ran to its end
2       FAILED       that run found one or more miscompares (valid with ``DONE``)
10:4    FAIL_MEMORY  bit 4+n: memory n miscompared in that run
12      REFUSED      the last ``START`` write was refused
13      CUT_RST      the last run was cut by ``rst_n``
14      CUT_RING     the last run was cut by ``ring_rst_n``
15      RUN_NUMBER   the run that bits 1 to 14 belong to
======  ===========  ============================================================

Other bits read 0.

``BIST_FAIL`` (0x32) is read only and holds the first miscompare of the run of
``BIST_STATUS.RUN_NUMBER``:

======  =========  ==============================================================
Bits    Field      Meaning
======  =========  ==============================================================
7:0     ADDRESS    address of the first miscompare
11:8    STEP       its step (bit 11 background, bits 10:8 element)
12      PORT       its port
15:13   MEMORY     its memory, the lowest number when several miscompare at once
16      VALID      a miscompare was recorded
======  =========  ==============================================================

Other bits read 0. A write to ``BIST_STATUS`` or ``BIST_FAIL`` is refused.
``BIST_STATUS`` and ``BIST_FAIL`` are refreshed with the other snapshots, at least
every 32 ``ring_clk`` cycles while the compute domain is out of reset, and a read
returns one whole snapshot of them.

Starting a run
~~~~~~~~~~~~~~

A write to ``BIST_CONTROL`` without ``START`` is acknowledged and changes the fields.
A write with ``START`` is refused by the ring domain, with the refused bit of the
packet set, ``REFUSED`` set, the fields and ``RUNNING`` unchanged, when:

* a run is in progress (``RUNNING`` is 1);
* the compute domain is in reset;
* the last run's handshake has not yet returned to idle, which takes up to four
  ``ring_clk`` cycles after ``RUNNING`` falls.

Otherwise the start is *taken*: the packet is acknowledged, the fields are written,
``RUNNING`` rises, ``REFUSED`` and ``CUT_RST`` clear, and the run gets the next run
number. The run number toggles with every start taken, and the first
start taken after ``ring_rst_n`` is run 1. The compute domain then refuses the start when it
is not yet configured (see Resets), when ``test_mode`` is 1, or when the datapath is
busy. It then runs nothing and reports ``REFUSED`` with the start's run number.

The datapath is *busy* unless all of these hold when the start reaches the compute
domain:

* every accepted frame has sent its trailer on ``res`` and ``res_tvalid`` is low;
* at least 3W/2 + 71 cycles have passed since the last beat of the last accepted
  frame, which is when the block would take the next frame (see Pixel stream);
* the record FIFO holds no list beat, and the last list taken has ended with
  ``spot_tlast``;
* no first beat of a frame is accepted in the cycle in which the start is decided.

In find mode the third condition always holds. Put simply, a start is accepted when
the last frame's trailer has been sent, the frame gap has passed, and no spot list is
in the FIFO or has been started and not ended.

You read the outcome by polling ``BIST_STATUS`` until ``RUNNING`` is 0. ``RUNNING``
stays 1 until the snapshot returns the end of the run with the number of the last
start taken, so a poll right after a start never returns the previous run's result.
While ``RUNNING`` is 1, bits 1 to 15 can still show the previous run until the
compute domain has taken the start. Once ``RUNNING`` is 0, ``RUN_NUMBER`` names the
last run, ``DONE`` (with ``FAILED`` 0 for a good run), ``CUT_RST`` or ``CUT_RING``
tells how it ended, ``REFUSED`` with ``DONE`` 0 tells that the compute domain refused
it, and ``BIST_FAIL`` belongs to the same run. ``REFUSED`` with ``DONE`` 1 means that
a later ``START`` write was refused.

Diagnostic compare
~~~~~~~~~~~~~~~~~~

With ``DIAG`` set, the run inverts the expected data of exactly one compare: the read
of memory ``DIAG_MEMORY`` on port ``DIAG_PORT`` in step ``DIAG_STEP`` at address
``DIAG_ADDRESS``. On good memories that run ends with ``DONE`` and ``FAILED`` set,
``FAIL_MEMORY`` holding that memory's bit alone and ``BIST_FAIL`` naming that compare.
If no read matches the fields (memory 7, element 0, 6 or 7, port B of memories 0 to 5,
or port A of memory 6), the run passes. You can therefore test the comparators and
every field of the fail record without a faulty memory.

Ports during a run
~~~~~~~~~~~~~~~~~~

A run lasts from the edge that accepts the start to the edge that sets ``DONE``.

==============================  ====================================================
Port                            During a run
==============================  ====================================================
pix_tdata, pix_tvalid,          the first beat of a frame is not accepted, so the
pix_tuser, pix_tlast            whole frame is skipped and counted in
                                ``FRAMES_SKIPPED``, as any other skipped frame
spot_tready                     0, from the cycle after the start reaches the compute
                                domain; a spot list waits and is taken after the run
res_tdata, res_tvalid,          ``res_tvalid`` stays 0 (nothing is pending, since the
res_tlast                       datapath was idle at the start)
halo_w_out_*, halo_e_out_*      nothing is sent, as no frame is accepted; the halo
                                inputs are ignored
ring_*                          as usual; every register can be read and written, and
                                a commit or cancel is handled as usual
scan_out                        0, as usual
==============================  ====================================================

A committed set whose frame is skipped during a run applies at the first frame of its
number or later that is accepted after the run. After a run, the memories' contents
are not specified. No frame depends on them, so the next frame is processed as after
any idle time and its records and results are exact.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - ``START`` while a frame or a spot list is in flight
     - refused by the compute domain: ``REFUSED`` 1, ``RUNNING`` 0, ``DONE`` 0, with
       the start's run number; the frame and the list are not affected, except that
       ``spot_tready`` is low for two cycles
   * - first beat of a frame in the cycle in which the compute domain decides
     - the frame is accepted and the start refused
   * - first beat of a frame during a run
     - the frame is skipped whole and counted in ``FRAMES_SKIPPED``
   * - first beat of a spot list during a run
     - it waits with ``spot_tready`` low and is taken after the run
   * - ``START`` during a run
     - refused by the ring domain: refused bit in the packet, ``REFUSED`` 1,
       ``RUNNING`` still 1, fields unchanged; the run goes on, and its outcome shows
       with ``REFUSED`` still 1, since the last start was refused
   * - write to ``BIST_CONTROL`` without ``START`` during a run
     - the fields change; the run keeps the fields of its start
   * - commit or cancel during a run
     - handled by the ring domain as usual; a commit applies at the first frame of
       its number or later that is accepted after the run
   * - change of mode during a run
     - as a commit; the new mode takes effect at the first frame accepted after the
       run
   * - ring read of ``BIST_STATUS`` or ``BIST_FAIL`` in the cycle in which it changes
     - the old or the new snapshot, whole
   * - ``rst_n`` alone in mid-run
     - the run stops at once and the memory ports return to functional use; within
       four ``ring_clk`` cycles ``BIST_STATUS`` reads ``RUNNING`` 0, ``CUT_RST`` 1,
       ``DONE`` 0 with the run's number, and ``BIST_FAIL`` reads 0; the ring works
       throughout. A compute reset after the run has ended but before
       ``BIST_STATUS`` shows the end reads the same way
   * - ``ring_rst_n`` alone in mid-run
     - the request falls and the compute domain stops the run within ten ``clk``
       cycles; the status reads 0 until the next snapshot and then ``CUT_RING`` 1,
       ``RUNNING`` 0, ``DONE`` 0 with the run's number; ``FAIL_MEMORY`` and
       ``BIST_FAIL`` show what the run found before the cut
   * - both resets in mid-run
     - everything stops; the status reads 0 after the releases
   * - ``rst_n`` alone with no run in progress
     - the status keeps the last run's outcome
   * - ``test_mode`` high at a start
     - refused by the compute domain
   * - ``test_mode`` rising during a run
     - the run goes on and ends with ``DONE`` and ``FAILED``; ``FAIL_MEMORY`` and
       ``BIST_FAIL`` are not specified

In the first cycle after a reset, access is as for the other registers (see Resets).
Ring bytes count from the third ``ring_clk`` edge after ``ring_rst_n`` is released,
and a ``START`` write that begins then is taken when the compute domain is out of
reset, because the packet ends after the ring domain has seen the compute domain's
alive flag again, and refused when it is in reset. After ``rst_n`` alone, pixel beats
count from the third ``clk`` edge as before, and a start is refused until the compute
domain is configured. Each reset's minimum length of four ``ring_clk`` periods
(160 ns) covers the two-flop synchronizers of the self-test's request, its
acknowledge and the alive flag in both domains.

``test_mode`` holds every memory's functional and test enables low, so nothing is
written to or read from a memory through either port while it is 1.

Two-instance level
------------------

``sfe_pair`` holds two abutted instances, ``u_stripe0`` (west) and ``u_stripe1``
(east), joined directly by their halo links and the ring. Each instance's stream,
scan, outer halo and outer ring ports appear at the pair's boundary with the prefix
``s0_`` or ``s1_``. ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``
and ``test_mode`` are common to both instances. Every pair port is registered in rows along the pair's
edges, as the chip's distributor and collector would be, so each stream has one more
cycle of latency. The streams with ready (``s0_spot``, ``s0_res`` and the same for
``s1``) pass through a register slice with registered ``tready`` on both sides, and
keep the AXI4-Stream rules at the pair's ports. The ring ports are registered on
``ring_clk``.
