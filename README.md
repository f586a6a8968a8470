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

Main is on its way to release 1.5. Release 1.4.1's change is now part of the RTL (its
patch applied to the project's own files), and release 1.4.1's change stage, patch,
configurations and make targets are retired from main: release 1.4.1 builds from its
tag `release-1.4.1` with that commit's README, and release 1.4 from `release-1.4`. The
release 1.4 and 1.4.1 figures below are from those tags' runs.

Release 1.4.1 is a metal-only functional change on release 1.4: extract trailers flag a
frame in which a result was sent with a status other than measured (bit 29), and the ID
reads 0x5FE00002. It rewires five spare cells and two revision ties of release 1.4's
routed layout and changes no cell. One `make signoff` on a clean checkout of commit dd92a52 rebuilt release 1.4's
layout and the change on it. The base block and pair and the change (`sfe_eco1`) and its
pair (`sfe_pair_eco1`) are all SIGNOFF PASS, and again with the release bars
(`--release`). Every own check of the base passed. Of the change's own checks, the scan
shift check failed on a missing placement log of the change's build. The fix (c7371cf)
gives it the base's, and the change's checks then passed on the same build. A whole
`make signoff` of c7371cf was not run then. A later whole run of the tag (run record
"Release 1.4.1, whole run of the tag", r28) passed every step and check, the change's
checks among them, except sign-off's lock check, which fails all four configurations
because the lock now holds release 1.4.1's testbenches while the tag keeps release 1.4's
files beside the patch. The change keeps +0.325 ns of setup at 6.4 ns and
+1.195 ns at 7.27 ns, and sign-off's frozen check finds 0 cells added, removed, moved or
resized and 18 nets rerouted.

Release 1.4 is the 156.25 MHz grade (6.4 ns) of release 1.3.1 with a base for metal-only
changes: 104 spare cell groups over the rows and the ID's revision bits on tie cells that
metal can rewire. The same layout is the 137.5 MHz part. One `make signoff` on a clean
checkout of commit a8a48ba passes every step, the block (`sfe`) and the two-instance
abutment (`sfe_pair`) are both SIGNOFF PASS, and both pass again with the release bars
(`--release`). The block keeps +0.325 ns of setup at 6.4 ns against its floor of
+0.20 ns, and +1.195 ns at 7.27 ns. `signoff/pending` is empty. The open items are
listed in run records "Release 1.4" and "Release 1.4.1".

## Targets and results

The first table gives release 1.4's base layout. Its figures are from one `make signoff
SIGNOFF_ARGS=--record THREADS=8` on a clean checkout of commit a8a48ba with an empty build
folder (runs/r26_release_1_4.rst), unless another run is named. The second table gives
the change of release 1.4.1 (runs/r27_release_1_4_1.rst). The 7.27 ns figures time the same final layout with the compute period at
7.27 ns (`make slack-grade`).

| Target | Specification | Measured at 6.4 ns | At 7.27 ns | Run, commit |
|---|---|---|---|---|
| Compute clock, slow corner, maximum RC | 6.4 ns (156.25 MHz), setup slack kept at +0.20 ns or more; at 7.27 ns (137.5 MHz), +0.50 ns or more | +0.325 ns | +1.195 ns | r26, a8a48ba |
| Hold, fast corner, minimum RC | slack kept at +0.05 ns or more | +0.101 ns | +0.101 ns | r26, a8a48ba |
| Crossings between the clocks | bounded to one compute period | 6.4 ns on every bound | 7.27 ns | r26, a8a48ba |
| Shift mode, slow corner | 40 ns (25 MHz), setup slack >= 0 | +4.426 ns | | r26, a8a48ba |
| Power on the workload, typical corner | <= 76.5 mW | 74.0 mW | | r26, a8a48ba |
| Cells inserted by the layout, fill, antenna diodes and the spare set aside (own check) | <= 10,000 | 9,215 (466 hold, 0 setup rebuffering, 1,367 fanout, 3,074 slew and load, 2,251 ties, 1,751 clock trees, 296 port buffers, 10 other), 10 synthesized cells removed | | `make count-inserted` in r26, a8a48ba |
| Spare set, final layout (own check) | every cell within 150 um in x plus y of a spare gate of each type and 300 um of a spare flop; at most 2% of the cells | 104 groups, 33 with flops; farthest cell 142.0 um from a spare buffer, 260.3 um from a spare flop; 1,002 of 51,521 cells, 1.94% | | `make check-spares` in r26, a8a48ba |
| Testbenches at 7.27 ns, RTL and both netlists of each level (own check) | every run passes | 96 of 96 | | `make bench-7p27` in r26, a8a48ba |
| Power in a find frame and in an extract frame of the workload (own measurement) | | 104.8 mW, 66.0 mW (73.8 mW over the whole run) | | `make frame-power` on the r26 layout, a8a48ba |
| Clock insertion delay | <= 2.7 ns | 1.741 to 2.060 ns at slow, maximum RC | | r26, a8a48ba |
| Clock skew | <= 0.6 ns | 0.319 ns with the SRAM pins (own check) | | r26, a8a48ba |
| Port registers against the mean clock arrival | 2% of the period or 300 ps | 0.086 ns | | r26, a8a48ba |
| Register clock pin slew, typical | <= 150 ps | 61.6 ps | | r26, a8a48ba |
| Clock tree slew, every corner and mode (own check) | <= 0.12 ns | 0.1089 ns at slow, 0.0693 ns at typical, 0.0462 ns at fast | | r26, a8a48ba |
| Static IR drop, block share | <= 2.0% | 0.069% | | r26, a8a48ba |
| DRC, LVS, router markers | clean | 0, pass, 0 | | r26, a8a48ba |
| Throughput | 2.0 pixels a cycle | 2.0000 | | r26, a8a48ba |
| Extraction rate | at most 5.0 cycles a spot | 4.9996 | | r26, a8a48ba |
| Size | about 32,000 logic cells, ceiling 64,000 | 39,558 | | r26, a8a48ba |
| Outline | die 2,442,400 to 2,442,600 um2 | 1,906.08 x 1,281.42 um, 2,442,489 um2 | | r26, a8a48ba |
| Coverage | 90% lines and branches | 99.4%, 99.2% | | r26, a8a48ba |
| Mutants, block, own bench alone | 85% all, 70% control | 90%, 75% (96.7%, 90% with the extra testbenches) | | r26, a8a48ba |
| Port registers next to their pins, final layout (own check) | within 30 um | 24.3 um farthest | | `make check-floorplan-final` in r26, a8a48ba |
| Liberty views against the routed block, functional and shift (own check) | within 5% or 50 ps | +4 ps worst functional, -12 ps shift, all arcs pass | | r26, a8a48ba |
| Hand-off parasitics against sign-off's extraction (own check) | each net within 1% or 0.01 fF | pass at every corner | | r26, a8a48ba |
| Scan shift through every chain (own check) | 8 chains shift | pass, 9,006 flops (66 of them spare), longest 1,179 | | r26, a8a48ba |
| Four-state reset (own check) | no unknown control output | pass | | r26, a8a48ba |
| Extract-frame enables of the find path (own check) | filter, peak finder and response SRAM enables low in every extract frame | pass, 5 runs | | r26, a8a48ba |
| Pair timing on the block views | slack >= 0 | +0.612 ns setup, +0.124 ns hold | | r26, a8a48ba |
| Halo hop, flat | slack >= 0 | +4.069 ns setup at slow | | r26, a8a48ba |
| Pair IR drop, TopMetal2 share | <= 1.0% | 0.288% | | r26, a8a48ba |
| Pair size | ceiling 2,800 cells | 1,390 | | r26, a8a48ba |
| Pair testbench, coverage and mutants | every locked run passes; 90%, 85% and 70% | every run passes on RTL and both netlists; 98.7% lines, 97.7% branches; mutants 93.3% of all and 95% of control by the pair testbench alone, 30 of 30 and 19 of 20 with the test-pin testbench | | r26, a8a48ba |
| TopMetal2 spacing of wide lines (own check) | 5 um | no space under 5 um | | r26, a8a48ba |
| Sign-off, block | SIGNOFF PASS, release bars | SIGNOFF PASS, 29 checks; with `--release`, SIGNOFF PASS, 30 checks | | r26, a8a48ba |
| Sign-off, pair | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 checks; with `--release`, SIGNOFF PASS, 31 checks | | r26, a8a48ba |

| Release 1.4.1, the change's layout | Specification | Measured at 6.4 ns | At 7.27 ns | Run, commit |
|---|---|---|---|---|
| Compute clock, slow corner, maximum RC | setup +0.20 ns or more at 6.4 ns, +0.50 ns at 7.27 ns | +0.325 ns | +1.195 ns | r27, dd92a52 |
| Hold, fast corner, minimum RC | +0.05 ns or more | +0.101 ns | +0.101 ns | r27, dd92a52 |
| Power on the workload, typical corner | <= 76.5 mW | 74.0 mW | | r27, dd92a52 |
| Cells added, removed, moved and resized against release 1.4 (sign-off's frozen check) | 0 | 0, 0, 0, 0 | | r27, dd92a52 |
| Nets rerouted against release 1.4 | at most 50 | 18 | | r27, dd92a52 |
| Base layers, clock tree, pins, pin order, outline, TopVia1, TopMetal1 against release 1.4 | unchanged | 0 changes | | r27, dd92a52 |
| Spare cells taken, revision ties moved | | 5 (1 flop, 1 inverter, 1 AOI, 2 muxes), 2 | | r27, dd92a52 |
| Equivalence with the resynthesized patched RTL | every register and output | 8,941 of 8,941 registers, 121 of 121 outputs | | r27, dd92a52 |
| Coverage, mutants, block, own bench alone | 90%; 85% all, 70% control | 99.4%, 99.2%; 90%, 75% | | r27, dd92a52 |
| Static IR drop, block share | <= 2.0% | 0.069% | | r27, dd92a52 |
| DRC, LVS | clean | 0, pass | | r27, dd92a52 |
| Hand-off views against the routed change, functional and shift (own check) | within 5% or 50 ps | +4 ps worst functional, -12 ps shift | | r27, dd92a52 |
| Hand-off parasitics against sign-off's extraction (own check) | each net within 1% or 0.01 fF | pass at every corner | | r27, dd92a52 |
| Pair on the change's views, setup and hold | slack >= 0 | +0.773 ns, +0.125 ns | | r27, dd92a52 |
| Halo hop, flat, on the change | slack >= 0 | +4.045 ns setup at slow | | `make eco1-checks` on the r27 build, c7371cf |
| Pair IR drop, TopMetal2 share | <= 1.0% | 0.290% | | r27, dd92a52 |
| Sign-off, change and its pair | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 and 30 checks; with `--release`, SIGNOFF PASS, 31 and 31 checks | | r27, dd92a52 |

## Release 1.4.1

Release 1.4.1 is the commit tagged `release-1.4.1`, which carries this README. Its figures
come from the clean `make signoff` of commit dd92a52, which built and signed off release
1.4's layout and the change on it, and are recorded in `runs/signoff.csv` and run record
"Release 1.4.1" (r27). The commits after dd92a52 give the change's checks the base's placement log
(c7371cf, run again on the same build, r27) and change documents and run records. The
interface of release 1.4.1 is the interface document of that tag's patched copy
(its `make eco1-source` writes it to `build/eco1/src/doc/interface.rst`): trailer bit 29
in extract mode and the ID. On main the patch is applied to the project's own files, and
the names below are those of the tag. Release 1.4 stays buildable as it was: its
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

Release 1.4 is the commit tagged `release-1.4` (18c06fc), which carried its README. Its figures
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

Release 1.3.1 is the commit tagged `release-1.3.1`, which carried its README. Its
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

Release 1.3 is commit 30fd901, tagged `release-1.3`. Its figures come from the clean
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

Release 1.2 is commit 6ea87c4, tagged `release-1.2`, whose README gives its figures. Its figures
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

Release 1.1 is commit e334f20, tagged `release-1.1`, whose README gives its figures. Its figures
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
| `make handoff` | the hand-off folder `build/handoff/`: GDS, LEF, functional Liberty views at three corners and shift views at two, netlists with and without supplies, parasitics at three corners, stand-alone SDC of each mode and a manifest, with its completeness check |
| `make eco-pair`, `make final-pair`, `make gds-pair` | the pair's layout on the block's views, with its ECO stage |
| `make check-floorplan`, `make check-floorplan-final`, `make scan-shift`, `make reset-x`, `make check-clocks`, `make check-views`, `make check-spef`, `make check-tm2`, `make check-flat-pair` | the project's own checks |
| `make check-spares` | the final layout's spare set against the floorplan's plan: every spare cell where the plan put it and fixed, its inputs on its own group's tie cells, the spare flops' clock, compute reset and scan enable through buffers alone and each flop on a scan chain, every other cell within 150 um in x plus y of a spare gate of each kind and 300 um of a spare flop, the set at most 2% of the cells (fill, decap and antenna diodes aside), and the 16 revision tie cells fixed with the ID's value read; `SPARES_STAGE=place` checks the placed layout |
| `make check-spares-faults` | the spare check on copies of the final layout with a group moved, a group removed and a spare flop taken off its chain, into `build/sfe/spare_faults/`; passes when the check fails on each |
| `make spare-picture` | a picture of the final layout's spare groups (flop groups in red), the revision ties and each group's 150 um reach over the macros, into `build/sfe/reports/spares.png` |
| `make spares-left` | the spare cells that no change has taken in a change's final layout (`SPARES_LEFT_DEF`, the build's final layout by default), by role and by region of a 3 x 3 grid of the core, less those that the change records (`SPARES_LEFT_RECORDS`) name; fails on a missing or unparsed file and on a record that names a cell missing from the layout |
| `make slack-grade` | sign-off's slack check of the final layout at the 137.5 MHz period (`GRADE_PERIOD`, 7.27 ns), into `build/signoff/sfe_7p27/` |
| `make bench-7p27` | every run of the block's and the pair's benches and extra benches at the 137.5 MHz grade's period (`GRADE_PERIOD`, 7.27 ns), on the RTL and on the synthesized and final netlists of each level, the pair's netlists with the block's RTL in both stripes as in sign-off, into `build/signoff/bench_7p27/`; it fails on any failed run |
| `make unit-paths`, `make clock-subtrees` | the worst setup slack of each register group at a saved stage (`PATHS_STAGE`), and the clock's insertion delay by subtree at the tree stage or on the final layout (`SUBTREE_STAGE`) |
| `make power-probes` | the mode change testbench with the enables of the find datapath watched through every extract frame, on `RTL_FILES`; it needs the RTL of the power change, whose peak finder has a clock gate |
| `make count-inserted` | the cells that the layout inserted, by the repair that made them, and the synthesized cells that it removed, into `build/sfe/reports/inserted.txt`; fails above `INSERTED_MAX` (10,000). The spare set is counted on a line of its own, outside that bar |
| `make power-breakdown` | power of the last block sign-off run by class and by unit |
| `make stage-slack` | each stage's estimate of the final layout against a sign-off run's slacks (`SIGNOFF_TIMING`), endpoint by endpoint, the measurement behind the repair margins; `STAGE_ENDPOINTS` and `STAGE_PATHS` write the listed endpoints' paths pin by pin |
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
