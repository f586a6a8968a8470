Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. A second review of the plan added the cases R2-1 to R2-6, and the
specification added its own (S-1 to S-4) while it was written. A review of the
specification's newer parts (frame end, list headers, the reloaded set, commit and
cancel, the result queue, the mode change) added R3-1 to R3-6, and a review of the
power change after release 1.1 added P-1 to P-4. The review of the 156.25 MHz grade
(release 1.3) added two cases, listed here as 1.3 S-1 and 1.3 S-2 to keep them apart
from the specification's, and the reading of the release 1.2 layout at 6.4 ns added
G-1 to G-5. The reading of release 1.3 added H-1 to H-8, and the review of the pair
testbench's new frame planning added T-1 to T-4. The reading of the plan for spare cells
and a metal-only ECO (releases 1.4 and 1.4.1) added E-1 to E-5, and the reasons for
that work are E-6 to E-8. The review of the memory self-test plan (release 1.5) added
M-1 to M-5. The reading of release 1.5 added M-6 and M-7, and the reading of release
1.5.1 added D-1 to D-7. Each row gives the
failing case, its severity, the fix now in the specification or the reason for none,
and the testbench run or flow run that covers it. Run names are those of the
testbench's runs (``test=...``) and of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - An extract frame at the minimum line gap with one spot per five cycles and no
       bursts. Spots of row y are captured only while row y+2 streams in, so an
       extractor at five cycles a spot ends every row about 4.4 spots behind.
     - high
     - The extractor takes two window rows a cycle, three cycles a spot.
     - ``test=workload`` (cycles_per_spot), ``test=extract`` with bursts at row ends
   * - DR-2
     - ``res_tready`` high for two cycles in a row with a registered ready. The block
       learns of the handshake a cycle late and sends a beat twice or drops it.
     - high
     - ``res_tready`` drives the result register's load enable and skid select
       directly. ``spot_tready`` is a flop raised from a registered almost-full.
     - ``test=backpressure`` with every two-cycle pattern, stream assertions in every
       run
   * - DR-3
     - A burst beyond the patch buffer, ``res_tready`` low for 25 cycles, a spot out
       of order or already passed, an empty list, or a full FIFO in find mode. One lost
       spot shifted every later intensity onto the wrong cluster.
     - high
     - One result for every listed spot, in list order, with a status. Trailer beats
       end every frame. The longest ``res_tready``-low time is stated.
     - ``test=list_faults``
   * - DR-4
     - Two frames at the minimum gap with a commit during the first, and a
       find-to-extract switch with records still queued.
     - high
     - A commit takes effect at the first beat of its named frame and, at the back
       end, with that frame's first spot or record. The FIFO changes direction only
       when empty. Rows outside the frame are masked.
     - ``test=mode_change``
   * - DR-5
     - (a) A ring reset a few cycles after a commit request, which copied cleared
       registers. (b) A frame start right after ``rst_n`` release, before the set is
       loaded.
     - medium
     - The commit's source is a committed set without reset that never changes while
       offered. The time to the first accepted frame is stated, and an earlier frame is
       skipped whole and counted. Ring reads never wait on the compute domain.
     - ``test=reset_ring``, ``test=reset_compute``, ``test=reset_both``
   * - DR-6
     - A commit completing after stripe 0 has started frame f but before stripe 3 has.
     - medium
     - Each frame's first beat carries its number, and a commit names the frame from
       which it applies.
     - the pair bench, commit between the two stripes' starts of one frame
   * - DR-7
     - ``sfe_pair`` at the fast corner with input delays counted from the pair's own
       tree, about one block insertion delay early, so hold fails at every input.
     - high
     - The pair registers every port in edge rows and balances its tree against the
       block views' insertion delay. The halo hop stays direct.
     - pair timing on the block's first clock-tree views, then the pair's sign-off run
   * - DR-8
     - A netlist of 96,000 logic cells passes the cell limit of 64,000.
     - medium
     - Not changed. The limit is a ceiling. ``PATCH_ENTRIES`` carries the 32,000 target,
       and the project reports its count against 32,000.
     - first synthesis, recorded in the runs table
   * - DR-9
     - A random list of one spot per five cycles on average draws 6,650 spots for a
       33,536-cycle frame and fails whatever the design does.
     - medium
     - The workload places exactly ceil(C/5) spots for a frame period of C cycles, in
       bounded bursts.
     - ``test=workload``
   * - DR-10
     - With the pair's TopMetal2 straps as ideal supply pins the drop is near zero and
       the 1.0% limit cannot fail.
     - low
     - The pair's configuration feeds each supply at the TopMetal2 strap ends.
     - the pair's sign-off drop check
   * - R2-1
     - A single find frame followed by minutes of idle. Without a frame height the
       block cannot know the frame has ended, so the last rows and the trailer hang.
     - high
     - A frame-height register. After the last row the block runs three rows of its
       own and sends the trailer. The frame gap is stated as 3W/2 + 100 cycles.
     - ``test=frame_end``
   * - R2-2
     - After a compute reset frame 20 is skipped, and its list is applied to frame 21,
       and so on, one cycle out for the rest of the run.
     - high
     - Each list starts with a header carrying its frame number. Earlier lists are
       discarded, and the trailer returns the frame number.
     - ``test=list_faults``, ``test=reset_compute``
   * - R2-3
     - A compute reset during frame 100 reloads a set committed for frame 10, which
       never matches again, and a refused commit had already overwritten the
       committed set.
     - high
     - A refused commit changes nothing. The ring keeps a copy of the set last reported
       active, the compute domain loads it after a reset, and a waiting commit is
       offered again.
     - ``test=reset_compute``
   * - R2-4
     - A commit reaches stripe 0 just after its frame 20 started and is refused, while
       stripes 1 to 3 accept it.
     - medium
     - A commit must name a frame at least two ahead of the last accepted one, and a
       cancel command withdraws a waiting commit.
     - ``test=ring``
   * - R2-5
     - Patch entries hold four spots, the fifth gets "full" and the sixth should be
       measured, but the fifth's status has nowhere to wait in list order.
     - high
     - A 16-entry result queue holds each taken spot's status in list order. When it
       is full, the capture takes no spot from the list.
     - ``test=list_faults``
   * - R2-6
     - A find frame ends with 200 records queued, the next frame is an extract frame.
       If the peak finder waits for the FIFO, no spot of the new frame is measured.
     - medium
     - Producers switch at the frame's first beat. Only the FIFO direction waits to
       drain. Missed spots are reported as passed, records that find the FIFO in the
       input direction are dropped and counted.
     - ``test=mode_change``
   * - S-1
     - The ring's acknowledged and refused bits in the first byte of a packet, which
       leaves an instance before the hop count, address and frame number are known.
     - medium
     - The flags travel in an eighth, last byte.
     - ``test=ring``
   * - S-2
     - The east halo of row r arrives inside the line gap, after the last stream word,
       so the filter cannot finish row r from the stream alone.
     - medium
     - The row engine gives the east halo word its own slot, at the halo's arrival or
       at the 24-cycle deadline, before the next row's first beat.
     - ``test=find``, ``test=halo_misses``
   * - S-3
     - A third spot of one four-column group in one row. The window holds each group
       for one two-cycle slot.
     - low
     - Two spots of a group are captured, a third is reported as passed. Peaks are at
       least two columns apart, so a list from find mode never has a third.
     - ``test=list_faults``
   * - S-4
     - A compute reset that follows a ring reset alone, before any commit is applied.
       The ring's copy of the active set was cleared by the ring reset.
     - low
     - Not changed. The compute domain then loads the defaults, as stated. Keeping the
       copy through a ring reset would leave it unknown after power-up.
     - ``test=reset_ring``
   * - R3-1
     - Frame 40 is extract and frame 41 find, and the last 2,000 beats of list 40 come
       after frame 41 has started. If nothing took list beats in a find frame, the
       FIFO would never turn and every record would be dropped until a compute reset.
     - high
     - Already handled. The FIFO stays in the input direction until the last extract
       frame's trailer has left, and the capture keeps taking that list, reporting
       each spot as *passed*, so the trailer follows and the FIFO turns. The
       specification now states this under Mode change.
     - ``test=mode_change``
   * - R3-2
     - Frame 50 is skipped and its list of about 107,000 beats is discarded only while
       frame 51 runs, one beat a cycle, so some 21,000 spots of frame 51 are reported
       *passed*. A compute reset in mid-list leaves a header-less tail with the same
       effect.
     - medium
     - While no extract frame is open the FIFO discards beats before a header, and
       from a skipped frame's second beat it discards that frame's list. After a
       compute reset the FIFO faces the loaded set's mode, so it takes and discards
       beats before the first frame. The worst loss is stated under Spot list.
     - ``test=list_faults``
   * - R3-3
     - A commit for frame 50 is accepted and frame 50 is skipped in one stripe or in
       all. The set waits 256 frames for the next frame 50, and further commits are
       refused meanwhile.
     - medium
     - A waiting commit applies at the first accepted frame G with (G - F) mod 256 in
       0 to 127, in the design and in the model.
     - ``test=ring``
   * - R3-4
     - (a) ``rst_n`` released at 0 and ``ring_rst_n`` at 400 ns: the load ends near
       495 ns and a frame at 410 ns is skipped although the specification accepts
       it. (b) A ring reset while the compute domain loads the ring's copy of the
       active set clears that copy asynchronously under a still-high grant, so the
       compute domain can take a mix of old and default bits.
     - medium
     - (a) The 400 ns count from the later of the two releases. (b) The copy has no
       asynchronous reset. It is restored on the second ring edge after the release,
       before the next grant can come, and a load that the reset cut is requested
       again.
     - ``test=reset_ring`` (releases apart), ``test=reset_both`` (ring reset in each
       cycle of the load)
   * - R3-5
     - Stripe 1 starts row r 16 cycles and row r+1 8 cycles after stripe 0's last
       beats, both within the stated stagger, so its line gap shrinks to 16 cycles and
       its east halo of row r comes after row r+1 has begun.
     - medium
     - The stagger is constant within a frame, and each stripe's stream keeps both
       gaps. Specification only.
     - ``test=halo_misses`` (stagger of 16, then 8), the pair bench
   * - R3-6
     - The interface groups columns as x div 4, while the plan's slot (x + 6) div 4 + 1
       puts x = 2, 3 and 4 in one slot, so three spots at x = 2, 3, 4 of one row
       would be all measured by one and one passed by the other.
     - low
     - The capture takes group x div 4 in slot x div 4 + 2, as the interface and the
       model state. Only the plan's formula was wrong, and it is corrected.
     - ``test=extract`` (three spots at every residue of x mod 4)
   * - P-1
     - The extractor and the patch buffer stopped by the frame's mode, as the units
       that only a find frame uses are. An extract frame's last patches are still
       measured, and its results still leave, while the next frame runs, so a find frame
       would lose or delay them.
     - high
     - Not stopped by the frame's mode. Both keep their own gates, which open on their
       own patches.
     - power testbench, ``test=mode_change_held``, ``test=find_after_extract``
   * - P-2
     - A clock gate keyed on the mode register alone. The register set changes one
       cycle after ``frame_start``, so the gate misses a find frame's first beat, and
       it would also stop the frame registers that ``find_done`` and the trailer wait
       on.
     - high
     - The filter admits a slot only when the frame's mode, latched one cycle after
       ``frame_start``, is find. The other gates open on their own valids. Frame
       start, mode, frame number, valids and the done chain stay on the free-running
       clock.
     - power testbench, ``test=mode_change_held``, ``test=find_after_extract``
   * - P-3
     - A clock tree sized to the 0.12 ns slew limit on nominal wires. A shallower trunk
       whose drivers are sized to 0.12 ns at the clock tree stage reads over the limit
       at sign-off's slow corner, whose wires carry 1.12 times the capacitance, and the
       trunk already holds the worst pin (0.1096 ns in release 1.1).
     - medium
     - The tree keeps its build targets (drivers raised from 0.09 ns at the clock tree
       stage and from 0.10 ns at global route), the trunk's drive and its wide rule. The
       saving comes from the gated subtrees and from leaves planned from the sinks'
       density.
     - run record "Clock tree for power", and ``make check-clocks`` at every corner and
       mode in the release sign-off
   * - P-4
     - An earlier clock at the SRAMs, by the 0.85 ns of hold that their inputs need at
       the slow corner. The clock check's skew, which counts the SRAM pins, was already
       0.350 ns of 0.6 ns with ``u_resp0`` earliest, so such an advance breaks it.
     - medium
     - No advance is taken, so its budget is 0 ns (design plan, Memories). Delay cells
       sized from the measured need go ahead of the long hold needs, and the hold
       repair finishes the rest.
     - run record "Repairs in proportion", and ``make check-clocks`` in the release
       sign-off
   * - 1.3 S-1
     - A registered ready on the result stream: with ``res_tvalid`` and ``res_tready``
       high in cycles n and n+1, the collector takes beat k at n, the block learns of it
       at n+1 and presents beat k again, or, if it advances early, loses a beat when the
       ready falls.
     - high
     - ``res_tready`` keeps the output register's load and the skid register's select.
       The logic behind it shrinks instead: the next beat's candidates wait in
       registers, and the record FIFO's count-down and pop leave the pin's path without
       changing what the ports show (design plan, Pipeline).
     - the locked runs ``backpressure``, ``mode_change`` and ``workload`` bit-exact at
       6.4 ns, and ``res_tready`` paths in run record "Release 1.3"
   * - 1.3 S-2
     - The crossings' bound stays at 7.27 ns when the period shrinks, so a ring-to-compute
       crossing of 7.0 ns passes against the rule that each crossing is bounded to one
       compute period.
     - high
     - Both constraint files derive every one-period bound from the period variable. The
       project's configuration cannot tighten the locked longest bound (sign-off refuses
       a second ``max_delay_ns``), so sign-off's record ``max_delays_ns = 6.4`` shows the
       bound instead (design plan, Clocks, resets and crossings).
     - sign-off's timing group at 6.4 ns and ``make slack-grade`` at 7.27 ns, run record
       "Release 1.3"
   * - G-1
     - The clock check's skew of ``clk`` was 0.515 ns of 0.6 ns, and at 6.4 ns skew is
       setup between every launch and capture pair that it separates.
     - medium
     - Traced to the change stage's buffer on the net that crosses the response row,
       which made every register above the row 0.13 ns late. The tree now ends at a
       buffer at the row's foot (design plan, Clocks).
     - ``make clock-subtrees`` and ``make check-clocks``, run records "Paths and clock
       tree at 6.4 ns" and "Release 1.3"
   * - G-2
     - The change stage did more than last fixes in release 1.2: 494 cells inserted,
       1,715 nets rerouted, slew on 1,720 pins and 10 tree pins.
     - low
     - The tree's crossing no longer needs the stage. Its before and after figures are
       recorded against release 1.2's.
     - ``reports/eco_changes.txt`` of the release build, run record "Release 1.3"
   * - G-3
     - The floorplan check (port registers within 30 um, scan chains) ran only on the
       placed block, not on the final layout.
     - low
     - ``make check-floorplan-final`` is a step of ``make signoff``. Its walks pass the
       scan outputs' enable gates and the delay cells that hold repair makes of port
       buffers.
     - ``make signoff`` of release 1.3
   * - G-4
     - The hand-off manifest named the commit dirty, because a recording sign-off
       rewrites ``runs/signoff.csv`` before the hand-off step.
     - low
     - The manifest ignores the run records, which feed no build, and lists any other
       changed file.
     - ``make handoff`` in the release 1.3 sign-off
   * - G-5
     - The SRAM reads set the grade's ceiling: 5.5 ns inside the macro at the slow corner
       leaves about 0.3 ns at 6.4 ns, and a read register placed away from its pin loses
       it.
     - medium
     - Every read register is fixed beside its data pin before global placement. No
       macro clock advance is taken (P-4): one tree level early broke the skew limit.
     - run record "Paths and clock tree at 6.4 ns"
   * - H-1
     - Run ``find`` of the pair testbench at 6.4 ns: frame 5 follows an idle stretch and is
       planned with its first beat four cycles ahead, and the emulated west halo of row 0
       falls due 4 to 12 cycles before that beat, three cycles before the first cycle
       that the frame's loop drives. A halo beat is sent only in its due cycle, so no west
       halo of the frame is sent, and the model expects them.
     - high
     - The plan check fails a first beat or emulated halo beat before the first driven
       cycle, a due beat that passes unsent fails the run at once, and the first beat is
       planned 12 cycles, the longest halo lead, after the first driven cycle.
     - pair runs at 6.4 and 7.27 ns on RTL and both netlists, ``find`` from 6.0 to 7.5 ns,
       run record "Release 1.3.1"
   * - H-2
     - The change stage left ten pins over the flow's 0.9 ns data slew limit, since
       each round rerouted untouched nets of the filter's buses around its changes and
       took new ones over it.
     - medium
     - A round routes its changed nets alone and leaves their overflow to the detailed
       router: no pin over the limit at the stage's end. At sign-off's via resistance 54
       pins stay over 0.9 ns (56 in release 1.3); sign-off's Liberty limit passes.
     - change stage line and sign-off of release 1.3.1
   * - H-3
     - The routed block read -0.289 ns at the change stage's start, where sign-off reads
       +0.062 ns, so the stage inserted 389 cells and rerouted 1,836 nets.
     - medium
     - Traced over the worst twenty endpoints to the flow's newer Liberty revision and the
       router's extraction, both on nets over the slew limit. Three fixes opened the stage
       at -0.052 to +0.031 ns but lowered the pair's setup by up to 0.22 ns, so none is
       kept (design plan, Margins).
     - ``make stage-slack`` path split, run record "Release 1.3.1"
   * - H-4
     - The window gate's copy above the row is the latest subtree, about 0.15 ns after the
       filter gate's copy beside it.
     - low
     - Traced to the change stage raising the gate's root buffer and adding a buffer behind
       the gate after balancing. Five tree builds were tried; the best (+0.375 ns setup,
       0.265 ns skew) cost about 1,500 cells in the route stage's repair, so the release 1.3
       tree stays (design plan, Clocks).
     - ``make clock-subtrees``, run record "Release 1.3.1"
   * - H-5
     - Shift setup fell from +5.381 to +4.406 ns with no path traced.
     - low
     - 0.87 ns of it is the ring-to-compute crossing bound, which follows the period in shift
       mode too; the rest is a 490 um wire from the ring node to ``u_config.front[11]``.
       No fix needed at 40 ns.
     - sign-off's shift timing of releases 1.2 and 1.3, run record "Release 1.3.1"
   * - H-6
     - Block mutant 90, bit 8 of the record FIFO's ``stored + 1`` held at 0, survives the
       block benches.
     - low
     - A k-induction proof shows that the count never reaches 255 at a write, so the
       mutant changes no output. The control proof without the output's accounting fails.
     - ``make formal`` and ``make formal-control``
   * - H-7
     - Four pair mutants survive the pair testbench at 6.4 ns: a live response bit that only
       run ``find`` catches, the weights gate's test enable, the FIFO read enable in test
       mode, and the line buffer's ``write_pending`` without reset.
     - low
     - The pair test-pin testbench catches the first three at the ports. The last cannot
       reach an output (testbench guide, Pair test-pin testbench).
     - pair mutants of release 1.3.1, 30 of 30 drawn
   * - H-8
     - The block testbenches and the mode change testbench, read for the pair testbench's
       fault: stimulus planned for an edge that has passed is left in its table, and
       nothing reports it. ``reset_compute``, ``reset_ring`` and ``reset_both`` plan some
       beats, bytes and cut commits for the first edge that can still be driven.
     - low
     - None is lost: a copy of the package that reports passed entries found none in the
       19 runs at 6.4 and 7.27 ns, and a normal row's west halo is moved to the first
       drivable edge or counted as a miss. The testbenches are locked, so the missing
       report stays listed (testbench guide, Planned stimulus).
     - the 19 runs on that copy at both periods, and a shifted copy whose lost beats it
       reported while the run passed
   * - T-1
     - Run ``resets`` pulls the compute reset in a frame. The frame is marked cut and the
       expected halo queues are emptied, but the bench drove the next cycle before testing
       the cut, so an outer halo beat of that cycle could be expected that the block in
       reset never sends.
     - medium
     - The bench tests the cut after each wait and before it drives the cycle. The old
       bench passed ``resets`` at all 17 periods tried, so the case was never seen.
     - ``resets`` at 6.4 and 7.27 ns on RTL and both netlists, and from 6.0 to 7.5 ns
   * - T-2
     - A check that fails every halo beat passed unsent fails frame 6 of ``find``, the
       extract frames and the silent-halo frames, whose tied, silent or noisy sides never
       send the drawn beats. Frame 5 is planned right after a wait on ``ring_clk``, which
       can return between ``clk`` edges.
     - medium
     - Only emulated sides of frames that are not cut are held to their due cycles, and
       the first driven cycle is the current one when its ``clk`` fall is still to come.
     - ``find``, ``extract`` and ``halo_silent`` pass with the checks silent
   * - T-3
     - A fix for the change stage's ten slew pins that costs hold or cells would leave an
       unmet item with no layout that may be kept.
     - medium
     - Every layout item is kept only under the rule of T-4, and three well-founded
       attempts that fail it close the item with its best figure. No flow or sign-off limit
       was changed.
     - attempts tables of run record "Release 1.3.1"
   * - T-4
     - Raising the router's and tree stage's margins back starts the change stage at 0 ns
       but could leave a block within the targets and worse than release 1.3 on every
       figure.
     - medium
     - A layout change is kept only if the final layout is no worse than release 1.3 by
       more than 10 ps of setup (6.4 and 7.27 ns), hold or skew, 0.5 mW or 100 inserted
       cells, and the pair's setup and hold on the new views by no more than 10 ps. No
       stage margin was raised.
     - attempts tables of run record "Release 1.3.1"
   * - E-1
     - The clock stage's re-tie follows every tie cell through buffers and inverters,
       re-ties each constant pin to new local ties and deletes the original drivers. Spare
       groups and revision constants entered before it would lose their inverters,
       buffers and ties, the revision bits would share ties with unrelated pins, and the
       spare ties would count against the 10,000-cell bar.
     - high
     - The re-tie passes over the spare cells and the revision wrapper, found by name.
       Spare gates, ties and tie nets and the revision ties are ``dont_touch``, and the
       spare set is counted on a line of its own, outside the bar.
     - ``make check-spares`` (every spare input on its own group's ties, 16 revision
       ties), ``make count-inserted``, run record "Release 1.4"
   * - E-2
     - The pair package fixes ``ID_WORD = 32'h5FE0_0001``, and run ``list_faults`` and
       the package's trailer check expect bit 29 at 0 in every extract trailer. With the
       release 1.4.1 change the pair's bench fails on the patched block, and a ``lock``
       check inside a patched copy fails too.
     - high
     - The ECO's patch changes the copies of every bench that sees the ID or an extract
       trailer, the pair's included, and its configurations run from the project's root
       and name the copy's files.
     - ``signoff/sfe_eco1.toml`` and ``signoff/sfe_pair_eco1.toml`` on the patched copy
       (``make eco1-source``), with ``lock``; run record "Release 1.4.1". From release 1.5
       the patch is applied to the project's own files, and ``signoff/sfe.toml`` and
       ``signoff/sfe_pair.toml`` run the same benches with ``lock``.
   * - E-3
     - About 1.69 mm2 of rows remain outside the SRAMs and halos. Covering them at
       150 um in x plus y takes about 88 groups on a square grid, and at 11 cells a group
       that is more than 2% of the logic cells.
     - high
     - The bound is taken of the final layout's cells. Gates stand in every group and
       flops in some, and the groups are placed by a lattice and a covering search
       (plan, Spare cells and revision field).
     - ``make check-spares`` in run record "Release 1.4": 104 groups, 33 with flops,
       1,002 cells, 1.94% of 51,521; farthest cell 142.0 um from a spare buffer and
       260.3 um from a spare flop
   * - E-4
     - A flag for the 1.4.1 trailer bit set at the output handshake gives bit 29 at 0
       when the trailer is popped while a passed result still waits with ``res_tready``
       low, and a flag set at the push needs one per queued trailer.
     - high
     - One flip-flop, set on a popped status that is not measured, cleared on a popped
       trailer, bit 29 formed from it when the trailer is popped.
     - the patched model and benches: runs ``extract``, ``list_faults`` and ``reset_cut``
       need bit 29 at 0 and at 1, stream run ``trailers_held`` holds a trailer with
       ``res_tready`` low; equivalence of the change's layout with the patched RTL
   * - E-5
     - No cut extract frame in the block's runs follows a result that is not measured,
       so a flag without its reset passes every run.
     - medium
     - A run that cuts an extract frame by a compute reset after such a result and
       checks that the next trailer reads bit 29 at 0.
     - run ``reset_cut`` of the patched block testbench, an extra bench of
       ``signoff/sfe_eco1.toml`` in release 1.4.1 and of ``signoff/sfe.toml`` from
       release 1.5; the flag without its reset fails only there
   * - E-6
     - The ID register's value was a constant folded into the ring node's read logic,
       so a new revision number needed new base masks.
     - high
     - ID bits 7:0 come from ``sfe_revision``, a tie cell of each value for every bit,
       kept through synthesis and layout and fixed beside the read logic (an RTL change
       after the freeze, for this finding).
     - ``make check-spares`` (16 ties fixed, the value's tie of each bit read), bench
       runs ``ring`` and ``resets`` reading 0x5FE00001
   * - E-7
     - The base layers carried no spare cells, so any functional change after the base
       masks needed new base masks.
     - high
     - 104 spare groups over the rows, fixed at the floorplan, kept from repairs, their
       flops clocked, reset and on chains.
     - ``make check-spares`` and its fault test (a group moved, a group removed, a flop
       off its chain)
   * - E-8
     - The pair testbench's runs at 7.27 ns were started by hand.
     - low
     - ``make bench-7p27`` runs the block's and the pair's testbenches at 7.27 ns on the
       RTL and both netlists.
     - run record "Release 1.4"
   * - M-1
     - The macros' Liberty times ``A_DOUT`` and ``B_DOUT`` only from ``A_CLK`` and
       ``B_CLK``, while the model reads on ``A_BIST_CLK`` when ``A_BIST_EN`` is high. A
       test clock on a gated subtree of its own loses the tree's SRAM clock advance (up
       to 0.308 ns), so a subtree 0.26 ns late fails a test read at 6.4 ns in silicon
       while sign-off passes, and ``A_BIST_EN`` has no check at all.
     - high
     - Each wrapper ties ``A_BIST_CLK`` to the ``A_CLK`` net (``B_BIST_CLK`` to
       ``B_CLK``). The test gate clocks only the controller and the test registers.
       ``A_BIST_EN`` comes from a register beside the macro that changes only while both
       memory enables are low, and a one-period ``set_max_delay`` bounds its path.
     - the clock stage joins each test clock pin to its port clock pin's leaf, and
       ``make check-clocks`` counts them as SRAM clock pins; sign-off's ``sdc`` and
       ``slack`` checks with the ``set_max_delay`` on the eight port enables; the
       planted-fault bench (every port enable high on 5,122 edges a run, with no stray
       port use); run record "Release 1.5"
   * - M-2
     - The block's design description holds sign-off's twelve runs, a bench may not
       reach inside the design, and extra benches count for neither coverage nor
       mutants at a release. New runs and planted faults would fall outside the counted
       runs, and an inverted compare that fails at the first read leaves every fail
       field constant, so mutants of the fail capture survive.
     - high
     - The self-test cases join the runs ``ring``, ``reset_compute``, ``reset_ring``,
       ``reset_both``, ``mode_change`` and ``frame_end`` with their checks kept. The
       inverted compare names one memory, port, step and address, chosen differently in
       each case. The planted faults are a make target outside sign-off.
     - those runs in ``signoff/sfe.toml`` (bench, coverage and mutants); ``make
       bist-faults`` (52 runs on the RTL and on each netlist) and ``make
       bist-faults-cut``, which passes only when the bench fails on a cut compare
   * - M-3
     - Controller, pin register, macro, read register, fail flag and controller take
       five cycles. A gate enabled by "running" closes two cycles after the last
       operation, so the last reads never reach the compare, and the pin registers keep
       ``A_BIST_EN`` at 1, so every functional access after the run goes to the stopped
       test port and the next frame fails. The response read registers' gate has the
       same fault.
     - medium
     - The test gate and the response buffer's read-register gate stay open from the
       accepted start until every compare has drained, and the pin registers return to
       idle before the test gate closes (interface, Memory self-test, Sequence).
     - frames before and after a run, exact against the model, in ``mode_change`` and
       ``frame_end``; ``make bist-faults``: cells that flip after the checkerboard's
       element 5 has begun, whose first failing read is the run's last (a copy whose end
       flag comes three cycles early fails 6 of 52 runs), and the count of port enable
       edges in every run
   * - M-4
     - ``BIST_CONTROL`` reset by ``ring_rst_n`` hands the compute domain default or
       mixed fields after a ring reset during the transfer; a poll soon after a start
       reads the previous run's "done, passed" from a stale snapshot; a cut bit kept in
       ``sfe_mbist`` cannot survive the compute reset that it reports.
     - medium
     - A taken start is copied into a held register with no reset that changes only
       while the request is low. A run number travels with the start and returns in the
       status, which reads ``RUNNING`` until a snapshot returns that number from a
       compute domain that has taken the request. The ring domain records a cut by
       ``rst_n`` from the alive flag, and the compute domain a cut by ``ring_rst_n``.
     - ``reset_compute``, ``reset_ring`` and ``reset_both``: each reset at its minimum
       length in mid-run and in each ``ring_clk`` cycle of the start's transfer, with
       an access on the first edge after it; ``ring``: ``RUNNING`` read right after each
       start; crossings in sign-off (held copy, snapshot fields, request and
       acknowledge synchronizers)
   * - M-5
     - ``ci-bench-eco1`` and the change steps of ``make signoff`` apply
       ``eco/eco1.patch`` to copies of the project's files. Once the files carry the
       patch, ``patch`` finds every hunk applied and fails, so every landing fails CI,
       and ``sfe_eco1``'s frozen start would be the new base.
     - medium
     - The change that applies the patch to the project's files also retires release
       1.4.1's change stage from main (CI step, make steps, both configurations, the
       stage script and the patch). Release 1.4.1 builds from commit 59f3e62
       (tag ``release-1.4.1``).
     - CI on a clean clone of that change (``ci: 10 passed, 0 failed``); run record
       "Release 1.5"
   * - M-6
     - The pair testbench never starts the memory self-test, so mutants of the
       self-test's logic inside the stripes survive it. By the pair testbench alone the
       pair's mutants stay under the release bars (83.3% of all and 65% of control in
       release 1.5).
     - medium
     - Two pair runs start the self-test through the ring of both stripes: by broadcast
       and in one stripe alone, with the inverted compare in one stripe while the other
       passes, starts refused while a frame streams or results are held, a frame and a
       spot list during a run, both resets in mid-run at their minimum length with an
       access in the first cycle after each, and frames before and after every run,
       checked against the model.
     - ``test=bist``, ``test=bist_resets``; the pair's sign-off with the release bars in
       run record "Release 1.5.1"
   * - M-7
     - The pair's layout times the stripes on their functional views, which have no arc
       to ``scan_out``, so its hold repair never sees the 16 paths from the stripes'
       scan outputs into its scan output registers. Their hold in shift mode fell from
       +0.151 to +0.018 ns at sign-off in release 1.5 with no stage seeing it.
     - medium
     - The pair's clock tree stage and change stage end with a session on the stripe's
       shift views that repairs hold at these 16 registers alone (design plan, Repairs).
     - Run record "Hold margins traced"; the pair's shift mode at sign-off in run record
       "Release 1.5.1"
   * - D-1
     - Extract frames whose lists lag, or whose results wait behind ``res_tready``: a
       third frame that starts while two lists are open is not tracked by the record
       FIFO, so its list is discarded as an earlier one and its trailer never comes.
     - high
     - A frame is skipped, and counted, when its first beat arrives while two extract
       frames are open (interface, Pixel stream).
     - ``test=frame_end`` (``extract_backlog``)
   * - D-2
     - A find frame ends while the record FIFO is full and the previous trailer still
       waits for room: its trailer is dropped, and no later frame's trailer comes.
     - high
     - A frame is skipped, and counted, when its first beat arrives while a find
       trailer waits for room (interface, Pixel stream).
     - ``test=frame_end`` (``find_backlog``)
   * - D-3
     - A frame closed one beat into a row leaves the west halo's second-beat flag set,
       so the next frame's first beat sends a west beat with the closed frame's pixels.
     - medium
     - The west beat is sent only at a row's second beat (interface, Halo links).
     - ``test=frame_end`` (``halo_after_close``)
   * - D-4
     - The extractor spends a cycle loading the weights before a frame's first patch,
       so two windows at a row end and two at the next row's start, at the shortest
       line gap, find the two-entry patch buffer full.
     - medium
     - Each patch carries its own weights from the capture, so the extractor has no
       load cycle (interface, Spot list, the burst rule).
     - ``test=frame_end`` (``patch_at_start``); ``make bench-patch6`` with six entries
   * - D-5
     - A spot decided after its frame's capture is judged against the size of the last
       frame whose capture finished, so a later frame's smaller width gives 0x83.
     - medium
     - The capture keeps the width and height of each finished frame until its list
       retires (interface, Spot list, status 0x83).
     - ``test=frame_end`` (``late_spots``)
   * - D-6
     - A patch that waits behind ``res_tready`` until a later frame with a new set has
       started is measured with the new set's weights, since the extractor copies them
       at a frame's first patch.
     - medium
     - The capture gives each patch the ten weights of its offsets from its own
       frame's set, and the patch buffer holds them with the pixels; the extractor's
       weights register is gone (interface, Register sets).
     - ``test=weights_held``, one of sign-off's runs
   * - D-7
     - The Liberty views and the checks of the views, the clock tree and the pair's
       flat timing read the router's extraction (2 ohm vias, nominal capacitance), not
       sign-off's, so the 5% or 50 ps agreement of the views is not measured.
     - high
     - Each view is written from sign-off's extraction of its corner, and the three
       checks read that extraction at each corner and mode (design plan, Flow stages).
     - ``make check-views``, ``check-clocks``, ``check-flat-pair`` in run record
       "Release 1.6"
   * - D-8
     - The placer put the compute reset synchronizer about 1 mm from the ``rst_n`` pin,
       behind 16 slew buffers, so the block's view gave ``rst_n`` a setup arc of +1.24 ns
       at slow and the pair failed setup on ``rst_n`` into the stripes by 0.318 ns.
     - high
     - The placement stage fixes every flop whose reset pin an input reaches through
       buffers alone on the rows beside that pin, as it fixes the port registers, and
       the clock stage holds them there (design plan, Floorplan). Release 1.6.1's layout
       then inserted 11,360 cells against the 10,000 allowed (row D-10).
     - The pair's sign-off and ``make check-flat-pair`` in run record "Release 1.6.1"
   * - D-9
     - Long clock trunks routed on Metal3 to Metal5 turned between Metal4 and Metal5 at
       each bend, and their loads read up to 0.152 ns at slow on sign-off's extraction
       against the 0.12 ns limit, where the layout's own extraction read 0.112 ns.
     - high
     - Trunks whose pins span 400 um or more route on Metal5 and TopMetal1 alone
       (design plan, Clocks).
     - ``make check-clocks`` in run record "Release 1.6.1"
   * - D-10
     - The release 1.6.1 layout inserts 11,360 cells, over the 10,000 allowed: its
       routing stage's first setup repair on global routes added 1,688 buffers in one
       round, and its clock trees took 1,861 buffers against 1,597 in release 1.6, on a
       placement that the fixed synchronizers changed.
     - medium
     - Tree nets whose pins span 500 um or more, the clocks' crossing buffers included,
       get a second driver beside the first, which holds the tree slew at slow on
       sign-off's extraction with the synchronizers fixed before placement (design
       plan, Clocks). The route stage buffers only the drivers of data nets over 1.2 ns
       before its setup guard, where a design repair buffered 650 nets that broke no
       limit.
     - ``make count-inserted`` in run record "Release 1.7, second run" (9,762 inserted)
   * - D-11
     - The layout of the D-6 repair (run record "Release 1.7 run") read 76.805 mW on the
       workload against the 76.5 mW goal. The active register set's nine event counters
       and 184 snapshot registers were clocked in every cycle and drew 1.92 mW while
       they held.
     - medium
     - Each counter has a clock gate opened by its count pulse, and the snapshot
       registers one opened by the cycle that takes a snapshot; the pulse and the
       snapshot condition still qualify each load, since ``scan_en`` opens every gate
       (design plan, Power).
     - sign-off's power goal in run record "Release 1.7, second run"; the pair's test-pin run
       ``scan_weights`` for the counters with ``scan_en`` high
   * - D-12
     - In the pair's gate-level simulation from a random start (``seed3``), stripe 1's
       counters that count nothing read their random start values: their gates give
       them no clock edge during a reset held from time zero, and the kit's flop model
       clears a register at a reset pin event or a clock edge only (run record
       "Release 1.7, second run").
     - high
     - Closed. Each counter's gate opens also while the compute reset is asserted, so
       that its clock runs during the reset as the free-running registers' does
       (run record "Release 1.7").
     - The pair's ``gatesim`` check, 24 of 24 items, ``seed3`` included (run record
       "Release 1.7")

Resolution of R3-1 to R3-6:

1. R3-1 already handled.
2. R3-2 fixed.
3. R3-3 fixed.
4. R3-4 fixed, (a) in the specification and (b) in the design.
5. R3-5 fixed in the specification.
6. R3-6 wrong for the design, the plan's text fixed.

The runs ``list_faults`` and ``ring`` fail on the design before these changes and
pass after them. ``mode_change``, ``reset_ring``, ``reset_both``, ``extract`` and
``halo_misses`` pass on both. A mix of bits as in R3-4 (b) cannot appear in a
simulation without delays, where the earlier design loaded the whole default set
instead. The change therefore rests on the design of the crossing, whose source
now never changes while a grant may be seen high.
