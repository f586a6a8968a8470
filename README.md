# murun-SFE

murun-SFE is the cluster spot finder and intensity extractor of a sequencing
instrument's image processor. One instance owns a 1,000-column stripe of the camera
image. In find mode it filters the stripe with a 5x5 Laplacian-of-Gaussian, keeps the
local maxima above a threshold and sends one record per cluster. In extract mode it
takes the list back and sends a Gaussian-weighted intensity for each cluster. The
block is built in IHP SG13G2 at 156.25 MHz with seven SRAM macros, and four instances
are abutted on the chip. The same layout is sold at 137.5 MHz.

![Routed block](doc/sfe_layout.png)

## Status

Release 1.7 (below) is the current release, a new layout on the same outline, pins and
modes. It gives each patch the weights of its own frame's set (review row D-6), gates
the event counters and snapshot registers, which takes the workload power to 73.1 mW
against the 76.5 mW goal (D-11), and opens the counters' gates while the compute reset
is asserted (D-12). One `make signoff SIGNOFF_ARGS=--record THREADS=7` on a clean
checkout of commit 5933969 (run record "Release 1.7", r38) passed all 20 steps: both
levels are SIGNOFF PASS, also with the release bars, and every check of the project's
own passes, the inserted-cell count included (9,593 against the budget of 10,000). CI
on a clean clone of 5933969 passed. The interface's old-set bound of a commit now takes
1.2 ns for the clock trees (Register sets).

## Targets and results

The figures are from one `make signoff SIGNOFF_ARGS=--record THREADS=7` on a clean
checkout of commit 5933969 with an empty build folder (runs/r38_release_1_7.rst), unless
another run is named. The 7.27 ns figures time the same final layout with the compute
period at 7.27 ns (`make slack-grade`).

| Target | Specification | Measured at 6.4 ns | At 7.27 ns | Run, commit |
|---|---|---|---|---|
| Compute clock, slow corner, maximum RC | 6.4 ns (156.25 MHz), setup slack kept at +0.20 ns or more; at 7.27 ns (137.5 MHz), +0.50 ns or more | +0.266 ns | +1.136 ns | r38, 5933969 |
| Hold, fast corner, minimum RC | slack kept at +0.05 ns or more | +0.094 ns | +0.094 ns | r38, 5933969 |
| Crossings between the clocks | bounded to one compute period | 6.4 ns on every bound | 7.27 ns | r38, 5933969 |
| Shift mode, slow corner | 40 ns (25 MHz), setup slack >= 0 | +3.911 ns |  | r38, 5933969 |
| Power on the workload, typical corner | <= 76.5 mW | 73.1 mW |  | r38, 5933969 |
| Power in a memory self-test run (own measurement) | reported for the chip's power plan | 80.1 mW at typical, 65.3 mW at slow (macros 44.6 and 36.7 mW, about 10% low) |  | `make bist-power` in r38, 5933969 |
| Cells inserted by the layout, fill, antenna diodes and the spare set aside (own check) | <= 10,000 | 9,593 (769 hold, 1,448 fanout, 3,324 slew and load, 44 BIST pattern buffers, 1,820 ties, 1,882 clock trees, 296 port buffers, 10 other) |  | `make count-inserted` in r38, 5933969 |
| Spare set, final layout (own check) | every cell within 150 um in x plus y of a spare gate of each type and 300 um of a spare flop; at most 2% of the cells | 104 groups, 33 with flops; farthest cell 142.0 um from a spare buffer, 260.3 um from a spare flop; 1,002 of 54,684 cells, 1.83%; revision ties read 0x03 |  | `make check-spares` in r38, 5933969 |
| Memory self-test with planted faults (own check) | each fault found at its memory, port, step and address | 52 of 52 on the RTL, the synthesized and the final netlist; the bench fails with the compares cut |  | `make bist-faults`, `bist-faults-netlists`, `bist-faults-cut` in r38, 5933969 |
| Testbenches at 7.27 ns, RTL and both netlists of each level (own check) | every run passes | 108 of 108 |  | `make bench-7p27` in r38, 5933969 |
| Clock insertion delay | <= 2.7 ns | 1.723 to 2.122 ns at slow, maximum RC (sign-off's extraction) |  | r38, 5933969 |
| Clock skew | <= 0.6 ns | 0.399 ns with the SRAM pins (own check); 0.267 ns by sign-off |  | r38, 5933969 |
| Port registers against the mean clock arrival | 2% of the period or 300 ps | 0.133 ns |  | r38, 5933969 |
| Register clock pin slew, typical | <= 150 ps | 58.5 ps |  | r38, 5933969 |
| Clock tree slew, every corner and mode (own check) | <= 0.12 ns | 0.1027 ns at slow, 0.0687 ns at typical, 0.0513 ns at fast, on sign-off's extraction |  | r38, 5933969 |
| Static IR drop, block share | <= 2.0% | 0.057% |  | r38, 5933969 |
| DRC, LVS, router markers | clean | 0, pass, 0 |  | r38, 5933969 |
| Throughput | 2.0 pixels a cycle | 2.0000 |  | r38, 5933969 |
| Extraction rate | at most 5.0 cycles a spot | 4.9996 |  | r38, 5933969 |
| Size | about 32,000 logic cells, ceiling 64,000 | 42,134 |  | r38, 5933969 |
| Outline | die 2,442,400 to 2,442,600 um2 | 1,906.08 x 1,281.42 um, 2,442,489 um2 |  | r38, 5933969 |
| Coverage | 90% lines and branches | 99.8%, 99.6% |  | r38, 5933969 |
| Mutants, block, own bench alone | 85% all, 70% control | 93.3%, 90.0%; the `--release` run's draw 93.3%, 80.0% |  | r38, 5933969 |
| Port registers next to their pins, final layout (own check) | within 30 um | 24.7 um farthest; utilization 67.4% against at most 68.9% |  | `make check-floorplan-final` in r38, 5933969 |
| Liberty views against the routed block, functional and shift (own check) | within 5% or 50 ps | +8 ps worst (`res_tready` at slow in functional mode, tolerance 50 ps), all arcs pass, each view and the block on sign-off's extraction of its corner |  | r38, 5933969 |
| Hand-off parasitics against sign-off's extraction (own check) | each net within 1% or 0.01 fF | pass at every corner |  | r38, 5933969 |
| Scan shift through every chain (own check) | 8 chains shift | pass, 9,406 flops (66 of them spare), longest 1,280 |  | r38, 5933969 |
| Four-state reset (own check) | no unknown control output, the 32 self-test controls at the macro pins included | pass |  | r38, 5933969 |
| Extract-frame enables of the find path (own check) | filter, peak finder and response SRAM enables low in every extract frame | pass, 5 runs |  | r38, 5933969 |
| Pair timing on the block views | slack >= 0 | +0.757 ns setup at slow, +0.112 ns hold |  | r38, 5933969 |
| Halo hop, flat | slack >= 0 | +4.033 ns setup at slow; the flat check passes at slow and fast, flat and on the views |  | r38, 5933969 |
| Pair IR drop, TopMetal2 share | <= 1.0% | 0.308% |  | r38, 5933969 |
| Pair size | ceiling 2,800 cells | 1,278 (buffers and ties aside, sign-off's count) |  | r38, 5933969 |
| Pair testbench, coverage and mutants | every run passes; 90%, 85% and 70% | 12 of 12 runs pass on RTL and both netlists; by the pair testbench alone 98.7% lines, 97.6% branches, mutants 100% of all and 85% of control (the pair's `--release` run) |  | r38, 5933969 |
| TopMetal2 spacing of wide lines (own check) | 5 um | no space under 5 um |  | r38, 5933969 |
| Sign-off, block | SIGNOFF PASS, release bars | SIGNOFF PASS, 29 checks; with `--release`, SIGNOFF PASS, 30 checks |  | r38, 5933969 |
| Sign-off, pair | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 checks; with `--release`, SIGNOFF PASS, 31 checks |  | r38, 5933969 |

## Releases

A release is one commit on main. Its figures come from one `make signoff` on a clean
checkout of an earlier commit with an empty build folder, and the commits between the
two change documents and run records, or checks that the layout does not read, as each
release's section says. Tags of the same names mark these commits in the repository
where they were made, but a fresh clone holds no tags, so use the commits below.

| Release | Commit | Figures from the clean run of | Run record |
|---|---|---|---|
| 1.0 | 0712838 | 707eeff | "Sign-off from a clean checkout" (r10) |
| 1.1 | e334f20 | e05c851 | "Release 1.1" (r15) |
| 1.2 | 6ea87c4 | 710f0a3 | "Release 1.2" (r22) |
| 1.3 | 30fd901 | 57f81b6 | "Release 1.3" (r24) |
| 1.3.1 | 46f96f8 | 8955458 | "Release 1.3.1" (r25) |
| 1.4 | 18c06fc | a8a48ba | "Release 1.4" (r26) |
| 1.4.1 | 59f3e62 | dd92a52 | "Release 1.4.1" (r27); the whole run of 59f3e62 in "Release 1.4.1, whole run of the tag" (r28) |
| 1.5 | 34cb7c0 | 7a26227 | "Release 1.5" (r30) |
| 1.5.1 | 3c7698c | ccf6a0a | "Release 1.5.1" (r32) |
| 1.6 | 3c71988 | 645161c | "Release 1.6" (r33); not signed off at the pair level |
| 1.6.1 | ceb52a8 | f17ec93 | "Release 1.6.1" (r35); the inserted-cell budget not met |
| 1.7 | e8deec1 | 5933969 | "Release 1.7" (r38) |

## Release 1.7

Release 1.7 is commit e8deec1, which carried its README. Its figures come from the
clean `make signoff` of commit 5933969 and are recorded in `runs/signoff.csv` and run
record "Release 1.7" (r38). The commits after 5933969 change documents, layout pictures,
run records and the interface's old-set bound (Register sets, 1.2 ns for the clock
trees). Both levels are SIGNOFF PASS, also with the release bars, and every step of
`make signoff` passes. The ID stays 0x5FE00003. Changes since release 1.6.1, each with its
record:

- Patch weights: each patch takes the ten weights of its offsets from its own frame's
  set when the capture writes it, and the extractor's weights register is gone, so a
  patch that waits behind `res_tready` while a later frame with a new set starts is
  measured with its own frame's weights (review row D-6; the test `weights_held` is one
  of sign-off's runs; run record "Release 1.7 run", r36). The interface's exception for
  this case is gone.
- Clock gates on the nine event counters and the snapshot registers, with the count
  pulse and the snapshot condition still qualifying each load (D-11). The counters'
  gates also open while the compute reset is asserted, for the pair's gate-level
  simulation from random start values (D-12). The workload reads 73.1 mW against
  76.2 mW in release 1.6.1.
- Flow: tree nets whose pins span 500 um or more, the crossing buffers' nets included,
  get a second driver; each reset synchronizer's bypass multiplexer is fixed beside its
  flops; the route stage buffers the drivers of data nets over 1.2 ns or the Liberty's
  load limits before its setup guard; the change stage buffers SRAM input pins over
  0.152 ns at fast; the floorplan and the spare check find the compute reset net behind
  pairs of inverters (design plan, Clocks and Repairs; run records r36 to r38). The
  layout inserts 9,593 cells against 10,000 (11,360 in release 1.6.1).
- Runs r36 and r37 laid out the first two of these RTL changes and were not releases;
  their records say why. The trial patch `runs/r37_counter_gates_open_in_reset.patch`
  applies to commit 721be51 and is outside the build and CI; commit 04e887c carries its
  change.

## Release 1.6.1

Release 1.6.1 is commit ceb52a8, which carried its README. Its figures come from the clean
`make signoff` of commit f17ec93 and are recorded in `runs/signoff.csv` and run record
"Release 1.6.1" (r35). The commits after f17ec93 change documents, layout pictures, run
records, trial patches outside the build and CI, and `signoff/pending`. Both levels are
SIGNOFF PASS, also with the release bars. The project's own count of inserted cells
fails: 11,360 against the budget of 10,000 (`signoff/pending`, review row D-10). The RTL
and the ID (0x5FE00003) are those of release 1.6. Changes since release 1.6, each with
its record:

- Reset synchronizers: every flop whose reset pin an input reaches through buffers
  alone stands on the rows beside that pin, fixed before global placement as the port
  registers are (design plan, Floorplan; review row D-8). The pair's setup at slow went
  from -0.318 ns to +0.763 ns, and the flat pair check passes.
- Clock trunks: trunks whose pins span 400 um or more route on Metal5 and TopMetal1
  alone (design plan, Clocks; review row D-9). The worst tree pin reads 0.1087 ns at slow
  on sign-off's extraction, against 0.1190 ns in release 1.6.
- Trials that were not taken, with their patches in `runs/` (they apply to f17ec93 and
  are outside the build and CI): the synchronizers moved to their pins after placement
  (`runs/r35_synchronizers_after_placement.patch`: 9,618 inserted cells, but the clock
  tree slew at 0.1249 ns at slow) and, on top of it, the change stage's clock fixes on
  sign-off's extraction (`runs/r35_clock_rounds_on_signoff_extraction.patch`: setup
  +0.120 ns and three tree pins over at the stage's end).

## Release 1.6

Release 1.6 is commit 3c71988, which carried its README. Its figures come from the clean
`make signoff` of commit 645161c and are recorded in `runs/signoff.csv` and run record
"Release 1.6" (r33). The commits after 645161c change documents, layout pictures, run
records and `signoff/pending`. The release is not signed off: the pair's setup at the slow corner and
the flat pair check fail on `rst_n` into the stripes, as `signoff/pending` and the
targets table give. Changes since release 1.5.1, each with its record:

- Frame acceptance: a frame is skipped, and counted, when its first beat arrives while
  two extract frames are open or while a find frame's trailer waits for room in the
  record FIFO, so that every accepted frame ends with its trailer (interface, Pixel
  stream; review rows D-1 and D-2).
- Halo: the west beat is sent only at a row's second beat, so a frame closed one beat
  into a row leaves no stale beat for the next frame (review row D-3).
- Extractor: a frame's first patch starts in the weight load cycle, so two windows at a
  row's end and two at the next row's start fit the two patch entries at the shortest
  line gap (interface, Spot list, the burst rule; review row D-4).
- Capture: a spot decided after its frame's capture is judged against that frame's own
  width and height (review row D-5).
- Tests: the block testbench's run `frame_end` also runs `extract_backlog`,
  `find_backlog`, `halo_after_close`, `patch_at_start` and `late_spots`, each failing on
  release 1.5.1; `make bench-patch6` runs `patch_at_start` with six patch entries; the
  test `weights_held` stands outside the runs and fails on the open fault D-6.
- Views and own checks: a parasitics stage at each level writes sign-off's extraction,
  which every view, the view, clock and flat pair checks, and the hand-off read (design
  plan, Flow stages; review row D-7). The pair aims its registers at the stripes' mean
  register arrival, and its global-route rounds repair only failing hold.
- Routing stage: it stops before detailed routing only below -0.6 ns at global route.
- Documents: fifteen statements of the interface and the plan made true and exact.

## Release 1.5.1

Release 1.5.1 is commit 3c7698c (tag `release-1.5.1`), which carried its README. Its
figures come from the clean `make signoff` of commit ccf6a0a and are recorded in
`runs/signoff.csv` and run record "Release 1.5.1" (r32). The commits after ccf6a0a change
documents and run records. Changes since release 1.5, each with its record:

- Pair testbench: runs `bist` and `bist_resets` start the memory self-test by broadcast
  and in one stripe alone, run the inverted compare in one stripe while the other
  passes, cut runs by both resets at their minimum length, and check frames and spot
  lists before, during and after each run against the model (testbench guide; review
  row M-6; r32).
- Pair layout: its clock tree and change stages end with a session on the stripe's shift
  views that repairs hold into the 16 scan output registers, which the functional views
  never time (design plan, Repairs; review row M-7; r31). The pair's shift hold rose from
  +0.018 to +0.108 ns.
- `make hold-cells` sorts a layout's hold cells by the class of path that they pad, and
  the integration guide bounds how late the chip may clock its scan capture registers
  (Scan; r31).
- Every release is named by its commit in this README, the guides and the run records.

## Release 1.5

Release 1.5 is commit 34cb7c0 (tag `release-1.5`), which carried its README. Its figures
come from the clean `make signoff` of commit 7a26227 and are recorded in `runs/signoff.csv`
and run record "Release 1.5" (r30). The commits after 7a26227 change documents, run
records and the runs list of `make bench-7p27`. Release 1.4.1 builds from commit 59f3e62
(tag `release-1.4.1`), whose whole `make signoff` now fails only sign-off's lock check (run record
"Release 1.4.1, whole run of the tag", r28), and release 1.4 from commit 18c06fc (tag
`release-1.4`). Changes
since release 1.4.1, each with its record:

- Fold: `eco/eco1.patch` is applied to the project's own files, and release 1.4.1's
  change stage, configurations, make targets and CI step are retired from main; the
  compute reset cut (`reset_cut`) is an extra bench of `signoff/sfe.toml` (ECO guide).
- Memory self-test: `rtl/sfe_mbist.sv` runs March C- with a solid and a checkerboard
  background on all seven memories at once, behind its own clock gate; the SRAM wrappers
  hold the BIST pin registers, tie each BIST clock pin to its port's clock net and compare
  the functional read registers; the ring node adds `BIST_CONTROL`, `BIST_STATUS` and
  `BIST_FAIL` (0x30 to 0x32), with a held start, a run number and cut records across the
  resets (interface, Memory self-test; design plan, Memory self-test; review rows M-1 to
  M-5).
- Tests: the self-test's cases in six runs of the block testbench, `make bist-faults`
  with planted faults in the macro models, and the four-state reset check on the BIST
  controls (testbench guide; r30).
- Layout: the BIST registers fixed at each macro's pin edge, the pattern nets buffered
  along it, the BIST clock pins on their port's leaf, buffers beside drivers of nets
  detoured round the response row, the floorplan check's utilization bound taken from
  the netlist's own start, the pair's port nets kept out of its repairs (r29, r30).
- `make bist-power` and `make bist-picture`, and the integration guide's section on
  running the self-test from the chip.

## Release 1.4.1

Release 1.4.1 is commit 59f3e62 (tag `release-1.4.1`), whose README gives its figures. They
come from the clean `make signoff` of commit dd92a52, which built and signed off release
1.4's layout and the change on it, and are recorded in that commit's `runs/signoff.csv` and run record
"Release 1.4.1" (r27). The commits after dd92a52 give the change's checks the base's placement log
(c7371cf, run again on the same build, r27) and change documents and run records. The
interface of release 1.4.1 is the interface document of that commit's patched copy
(its `make eco1-source` writes it to `build/eco1/src/doc/interface.rst`): trailer bit 29
in extract mode and the ID. On main the patch is applied to the project's own files, and
the names below are those of commit 59f3e62. Release 1.4 stays buildable as it was: its
RTL, scripts, model and testbenches are unchanged in this commit, `make signoff` rebuilds
its database before the change, and its own commit 18c06fc (tag `release-1.4`) builds it
with its README's `make signoff`. Changes since release 1.4, each with its record:

- `eco/eco1.patch` (its README says how it is made and applied): the result queue's flag
  and the ID in the RTL, the model's flag, the block and pair testbenches' expectations
  of bit 29 and of ID 0x5FE00002, checks that extract trailers show bit 29 at 0 and at
  1, the block run `reset_cut` (an extract frame cut by a compute reset after an outside
  and after a passed result), and the interface.
- The change stage `flow/sfe/eco1.tcl` with `flow/lib/metal_eco.tcl`: nets found by
  query, the nearest free spare of each type taken, the changed nets routed alone
  (r27).
- `signoff/sfe_eco1.toml` and `signoff/sfe_pair_eco1.toml`, the `eco1-*` make targets,
  `make signoff` running the change's steps beside the base's, and CI's run of the
  patched copy (`make ci-bench-eco1`).
- `doc/eco.rst`, the metal-only ECO guide, and `make spares-left`.

## Release 1.4

Release 1.4 is commit 18c06fc (tag `release-1.4`), which carried its README. Its figures
come from the clean `make signoff` of commit a8a48ba and are recorded in
`runs/signoff.csv` and run record "Release 1.4" (r26). The commits after a8a48ba change
documents, pictures and run records, and share the kit's model list between three
simulation scripts, which then passed `make reset-x`, `make power-probes` and the block's
runs of `make bench-7p27` again. Release 1.3.1 is commit 46f96f8 (tag
`release-1.3.1`), and each earlier release stays buildable from its own commit with its
README's `make signoff`; none was rebuilt for this release. Changes since release 1.3.1,
each with its record:

- Spare set: 104 groups of seven gates and two tie cells, 33 of them with two scan
  flops, enter at the floorplan, planned from the rows by a diamond lattice and a
  covering search, and are fixed and kept from every repair (design plan, Spare cells
  and revision field). Every cell is within 142.0 um in x plus y of a spare gate of each
  type and 260.3 um of a spare flop, and the set is 1.94% of the cells.
  `make check-spares` holds the final layout to the plan, `make spare-picture` draws it
  (`doc/sfe_spares.png`), and `make count-inserted` counts the set on a line of its own
  (1,002 cells), outside the 10,000-cell bar (9,215 inserted).
- Revision field: ID bits 7:0 come from `rtl/sfe_revision.sv`, a tie cell of each value
  for every bit, fixed beside the ring node's read logic, so that metal alone can change
  the revision. The ID still reads 0x5FE00001 (interface, Registers).
- Clock stage: the port registers are held at their pins while it legalizes (r26).
- `make bench-7p27`: every testbench run of both levels at 7.27 ns on the RTL and both
  netlists, a step of `make signoff` (testbench guide).

## Release 1.3.1

Release 1.3.1 is commit 46f96f8 (tag `release-1.3.1`), which carried its README. Its
figures come from the clean `make signoff` of commit 8955458 and are recorded in
`runs/signoff.csv` and run record "Release 1.3.1" (r25). The commits after 8955458 add
the record FIFO's proof, which `make signoff` does not run, and change documents and
run records. Release 1.3 is commit 30fd901 (tag `release-1.3`) and release 1.2 is
commit 6ea87c4 (tag `release-1.2`). Each stays buildable from its own commit with its
README's `make signoff`, since the flow reads only the files of its commit; neither was
rebuilt for this release. Changes since release 1.3, each with its record:

- Pair testbench: a frame's plan is checked against the first cycle that its loop
  drives, a first beat or emulated halo beat that passes its cycle unsent fails the run
  at once, a frame cut by a reset drives nothing after the cut, and the first beat is
  planned 12 cycles after the first driven cycle. Run `+test=find` passes at 6.4 ns, at
  7.27 ns and from 6.0 to 7.5 ns (testbench guide, Pair testbench; r25).
- Pair test-pin testbench: `tb/sfe_pair_test_tb.sv`, an extra testbench of the pair's
  sign-off, catches three mutants that the pair testbench left alive; the fourth cannot
  reach an output (testbench guide).
- Record FIFO proof: `make formal` proves that the FIFO never writes at a count of 255
  without a read, so block mutant 90 changes no output (`formal/README.rst`).
- Change stage: its rounds route only the nets that they change and leave the overflow
  to the detailed router, which ends the stage with no pin over the flow's 0.9 ns slew
  limit instead of ten (design plan, Change stage).
- Records only: the change stage's start, the late window gate subtree and the shift
  setup are traced, and the attempts at the first two are recorded; none kept the
  pair's timing or the inserted cells of release 1.3 (design plan, Clocks and Margins;
  r25). `make clock-subtrees` gives each gate's arrival, and `make stage-slack` can
  split listed endpoints' paths by estimate.

## Release 1.3

Release 1.3 is commit 30fd901 (tag `release-1.3`). Its figures come from the clean
`make signoff` of commit 57f81b6 (run record "Release 1.3", r24). The commits after
57f81b6 change documents and run records only.
Release 1.2 is commit 6ea87c4 (tag `release-1.2`), release 1.1 commit e334f20 (tag
`release-1.1`) and release 1.0 commit 0712838 (tag `release-1.0`). Release 1.2 stays
buildable from its own commit with its README's `make signoff`, since its flow reads
only the files of that commit. Changes since release 1.2, each with its record:

- Grade: the compute period is one variable of both constraint files, 6.4 ns, and every
  crossing bound follows it. The sign-off configurations hold `clk` at 6.4 ns, and the
  block's setup and hold floors are sign-off goals (design plan, Levels and clocks).
  `make slack-grade` times the same layout at 7.27 ns.
- RTL: the result stream prepares its next beat in registers, so that `res_tready` only
  selects and loads, and the record FIFO's counts leave the pin's path; no port shows a
  change. The extractor's accumulation and the filter's sums are split over more
  stages, one cycle longer each, and the patch buffer is read through registered
  selects (design plan, Pipeline; interface specification, done mark). A new testbench,
  `tb/sfe_stream_tb.sv`, fills the result queue and holds trailers.
- Clock tree: the crossing of the response row starts at a buffer at the row's foot,
  which removed the change stage's buffer that had made the registers above the row
  0.13 ns late; the skew with the SRAM pins fell from 0.515 to 0.413 ns (design plan,
  Clocks; r23).
- Placement: every SRAM read register is fixed beside its macro pin before global
  placement, and the port and read registers hold their places while the placement
  stage legalizes (design plan, Memories; r23).
- Repairs: the stage margins were measured again at 6.4 ns and follow the +0.20 ns floor
  (design plan, Margins).
- Checks: the floorplan check runs on the final layout in `make signoff`, the hand-off
  manifest names the built commit without counting run records as changes, and
  `make clock-subtrees` and `make unit-paths` give the tree's insertion delay by subtree
  and the worst slack by register group.

## Release 1.2

Release 1.2 is commit 6ea87c4 (tag `release-1.2`), whose README gives its figures. Its figures
come from the clean `make signoff` of commit 710f0a3 and are recorded in
`runs/signoff.csv`. The commits after 710f0a3 change documents, run records and two
checks that the layout does not read: the floorplan check now follows scan chains
through delay cells, and `make count-inserted` holds the inserted cells to 10,000 as
the last step of `make signoff`. Changes since release 1.1, each with its record:

- Power: in an extract frame the filter, the response buffer and the peak finder's data
  stages stop behind clock gates that open on their own work in flight, qualified by the
  frame's mode, and the response SRAMs stay disabled (design plan, Power; interface
  specification, Mode change). The workload run fell from 90.0 to 62.5 mW with the
  release 1.1 flow (r20). A new testbench, `tb/sfe_power_tb.sv`, runs both orders of
  frames at the minimum gap, after resets and with results held across a frame, and
  `make power-probes` watches the stopped enables through every extract frame (r16).
- Clock trees: leaves are planned from the sinks' density, up to eight sinks within
  85 um, and the gated units hang from their gates as whole subtrees (design plan,
  Clocks; r17). Tree cells fell from 2,428 to about 1,600.
- Repairs: each stage's margins come from its measured difference to sign-off
  (`make stage-slack`), setup is repaired on failing paths alone, hold pads no endpoint
  that meets its margin, delay cells go ahead of long hold needs, slew and load are left
  to the change stage, and tie cells are shared in groups of eight (design plan,
  Repairs; r18). The change stage was run again on planted faults (r21).
- Pair: the hold repair keeps setup in hand, which took pair setup from +0.696 to
  +1.082 ns (r19).
- Hand-off: the parasitics come from sign-off's own extraction, which removed a median
  bias of +7.67% and via resistances of 2 ohm (r19). The integration guide gives the
  block's power in a find frame and in an extract frame.

## Release 1.1

Release 1.1 is commit e334f20 (tag `release-1.1`), whose README gives its figures. Its figures
come from the clean `make signoff` of commit e05c851 and are recorded in
`runs/signoff.csv`. The commits after e05c851 change documents and run records only,
which neither the layout nor the sign-off runs read. Changes since release 1.0:

- Floorplan: the raw SRAMs now end where the response SRAMs do, so one 80 um channel with
  rows runs straight through both SRAM rows (design plan, Floorplan). Setup at the slow
  corner rose from +0.534 to +0.981 ns, because no data net goes round the rows any more.
- Clock trees: each clock gate with registers on both sides of the response row gets a
  copy on the far side, and each clock reaches everything above the row through one
  buffer in the channel (design plan, Clocks). The clock check passes at every corner,
  and the item that kept release 1.0 from being signed off as a whole is closed.
- An ECO stage for each level (`make eco`, `make eco-pair`) between routing and the final
  database, which times the routed layout at sign-off's wire values, fixes what fails,
  routes only the changed nets and writes a change list (design plan, Repairs).
- Hand-off: the shift views are in the hand-off folder and held by the view check in
  shift mode, and the hand-off parasitics are compared net by net with sign-off's own
  extraction (`make check-spef`).
- The flow's stages rebuild on the content of their inputs, not on file dates (design
  plan, Flow stages).
- The pair bench drives its stripes through one function each, with every run kept.

## Using the repository

The project needs the installed `signoff` command, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, Yosys, Verilator and KLayout, SymbiYosys with z3 and yices for
the record FIFO's proof, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which lists their
versions and which step each runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench at both levels, the reset simulation, the extract-frame enable checks, the planted-fault bench of the memory self-test on the RTL and its cut-compare control, the flow through global placement, the floorplan check, the scan shift simulation, equivalence and the early sign-off runs |
| `make synth`, `make floorplan`, `make place` | the block's flow stages into `build/sfe/` |
| `make cts`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the block's clock tree, routing, ECO stage, final database and timing views (functional views at slow, typical and fast, shift views at slow and fast) |
| `make parasitics`, `make parasitics-pair` | sign-off's extraction of each level's final layout (OpenROAD's extractor with the technology LEF's via resistance) at nominal wires and scaled to maximum and minimum RC, into `build/sfe/parasitics/` and `build/sfe_pair/parasitics/`; the views, the own timing checks and the hand-off read these files |
| `make handoff` | the hand-off folder `build/handoff/`: GDS, LEF, functional Liberty views at three corners and shift views at two, netlists with and without supplies, parasitics at three corners, stand-alone SDC of each mode and a manifest, with its completeness check |
| `make eco-pair`, `make final-pair`, `make gds-pair` | the pair's layout on the block's views, with its ECO stage |
| `make check-floorplan`, `make check-floorplan-final`, `make scan-shift`, `make reset-x`, `make check-clocks`, `make check-views`, `make check-spef`, `make check-tm2`, `make check-flat-pair` | the project's own checks |
| `make check-spares` | the final layout's spare set against the floorplan's plan: every spare cell where the plan put it and fixed, its inputs on its own group's tie cells, the spare flops' clock, compute reset and scan enable through buffers alone and each flop on a scan chain, every other cell within 150 um in x plus y of a spare gate of each kind and 300 um of a spare flop, the set at most 2% of the cells (fill, decap and antenna diodes aside), and the 16 revision tie cells fixed with the ID's value read; `SPARES_STAGE=place` checks the placed layout |
| `make check-spares-faults` | the spare check on copies of the final layout with a group moved, a group removed and a spare flop taken off its chain, into `build/sfe/spare_faults/`; passes when the check fails on each |
| `make spare-picture` | a picture of the final layout's spare groups (flop groups in red), the revision ties and each group's 150 um reach over the macros, into `build/sfe/reports/spares.png` |
| `make spares-left` | the spare cells that no change has taken in a change's final layout (`SPARES_LEFT_DEF`, the build's final layout by default), by role and by region of a 3 x 3 grid of the core, less those that the change records (`SPARES_LEFT_RECORDS`) name; fails on a missing or unparsed file and on a record that names a cell missing from the layout |
| `make slack-grade` | sign-off's slack check of the final layout at the 137.5 MHz period (`GRADE_PERIOD`, 7.27 ns), into `build/signoff/sfe_7p27/` |
| `make bench-patch6` | the block testbench's `patch_at_start` test with six patch entries, outside sign-off, which runs the design with two |
| `make bench-7p27` | every run of the block's and the pair's benches and extra benches at the 137.5 MHz grade's period (`GRADE_PERIOD`, 7.27 ns), on the RTL and on the synthesized and final netlists of each level, the pair's netlists with the block's RTL in both stripes as in sign-off, into `build/signoff/bench_7p27/`; it fails on any failed run |
| `make unit-paths`, `make clock-subtrees` | the worst setup slack of each register group at a saved stage (`PATHS_STAGE`), and the clock's insertion delay by subtree at the tree stage or on the final layout (`SUBTREE_STAGE`) |
| `make power-probes` | the mode change testbench with the enables of the find datapath watched through every extract frame, on `RTL_FILES`; it needs the RTL of the power change, whose peak finder has a clock gate |
| `make count-inserted` | the cells that the layout inserted, by the repair that made them, and the synthesized cells that it removed, into `build/sfe/reports/inserted.txt`; fails above `INSERTED_MAX` (10,000). The spare set is counted on a line of its own, outside that bar |
| `make power-breakdown` | power of the last block sign-off run by class and by unit |
| `make stage-slack` | each stage's estimate of the final layout against a sign-off run's slacks (`SIGNOFF_TIMING`), endpoint by endpoint, the measurement behind the repair margins; `STAGE_ENDPOINTS` and `STAGE_PATHS` write the listed endpoints' paths pin by pin |
| `make hold-cells` | the final layout's hold cells (`HOLD_DATABASE`) sorted by the class of path that each pads: scan into the self-test's registers, other scan, the SRAMs' BIST and functional pins, output ports and other functional paths, into `build/sfe/reports/hold_cells.tsv` |
| `make formal`, `make formal-control` | the record FIFO's count proof and a write reached at a count of 16, and the control run that must fail without the output's accounting (`formal/README.rst`) |
| `make frame-power` | the block's power on the final netlist in a find frame, an extract frame and over the whole workload run, into `build/power/` |
| `make bist-power` | the block's power on the final netlist over a good memory self-test run, from the first to the last cycle with every macro's BIST port enabled, at the typical and slow corners, split into macros, clock and logic, into `build/power_bist/`; fails when the run does not end done and passed or a report lacks a group |
| `make bist-picture` | a picture of each macro's BIST registers (blue), the pattern buffers (green) and the controller's registers (red) over the macros of a stage's layout (`BIST_PICTURE_STAGE`, final by default), with where each macro's registers stand, into `build/sfe/reports/` |
| `make bist-faults`, `make bist-faults-netlists`, `make bist-faults-cut` | the memory self-test with one planted fault a run in a macro model's array (stuck-at 0 and 1, blocked transitions, address aliases, couplings of neighbouring bits, late flips; 52 runs after a fault-free one), each checked for the failing memory, port, step and address, on the RTL (`BIST_NETLIST` names a netlist instead), on the synthesized and final netlists, and on a copy of the RTL whose compares are cut, which passes only when the bench fails there |
| `make signoff` | every level from a clean checkout to GDS: the block and the pair, each signed off, the block at 7.27 ns, the hand-off folder and the own checks, in one run with a summary of its steps |

`build/` may be a link to a folder elsewhere. Every stage rebuilds from the committed
files. A stage runs again only when the content of its inputs changes, so a build
folder copied from an earlier run of the same commit is used as it stands (design
plan, Flow stages).

## Documents

- `doc/interface.rst`: ports, formats, registers, resets and outcomes
- `doc/plan.rst`: the specification's implementation plan, with floorplan, clocks,
  sizes and margins
- `doc/integration.rst`: the integration guide for the chip, with pins, abutment,
  clocks, resets, scan, power and the hand-off views
- `doc/eco.rst`: the metal-only ECO guide, from the spare set and revision field to
  the change's patch, mapping, routing, sign-off and the spare cells left
- `doc/design_review.rst`: review findings and the runs that cover them
- `tb/README.rst`: the testbenches, their runs and their known limits
- `runs/`: the runs table and a record of each run that decided something
