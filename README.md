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

Release 1.3.1 is the 156.25 MHz grade (6.4 ns), on the outline, pins, SRAMs, function and
constraints of release 1.3, and the same layout is the 137.5 MHz part. The grade is
signed off as a whole. One `make signoff` on a clean checkout of commit 8955458 passes
every step, the block (`sfe`) and the two-instance abutment (`sfe_pair`) are both
SIGNOFF PASS, and both pass again with the release bars (`--release`). The block keeps
+0.353 ns of setup at 6.4 ns against its floor of +0.20 ns, and +1.223 ns at 7.27 ns.
`signoff/pending` is empty. The open items are listed in run record "Release 1.3.1".

## Targets and results

Figures are from one `make signoff SIGNOFF_ARGS=--record THREADS=8` on a clean checkout
of commit 8955458 with an empty build folder (runs/r25_release_1_3_1.rst), unless another
run is named. The 7.27 ns figures time the same final layout with the compute period at
7.27 ns (`make slack-grade`).

| Target | Specification | Measured at 6.4 ns | At 7.27 ns | Run, commit |
|---|---|---|---|---|
| Compute clock, slow corner, maximum RC | 6.4 ns (156.25 MHz), setup slack kept at +0.20 ns or more; at 7.27 ns (137.5 MHz), +0.50 ns or more | +0.353 ns | +1.223 ns | r25, 8955458 |
| Hold, fast corner, minimum RC | slack kept at +0.05 ns or more | +0.094 ns | +0.094 ns | r25, 8955458 |
| Crossings between the clocks | bounded to one compute period | 6.4 ns on every bound | 7.27 ns | r25, 8955458 |
| Shift mode, slow corner | 40 ns (25 MHz), setup slack >= 0 | +4.406 ns | | r25, 8955458 |
| Power on the workload, typical corner | <= 76.5 mW | 72.5 mW | | r25, 8955458 |
| Cells inserted by the layout, fill and antenna diodes aside (own check) | <= 10,000 | 9,366 (664 hold, 0 setup rebuffering, 1,318 fanout, 2,856 slew and load, 2,254 ties, 1,967 clock trees, 296 port buffers, 11 other), 10 synthesized cells removed | | `make count-inserted` in r25, 8955458 |
| Power in a find frame and in an extract frame of the workload (own measurement) | | 103.7 mW, 64.3 mW (72.4 mW over the whole run) | | `make frame-power` on the r25 layout, 8955458 |
| Clock insertion delay | <= 2.7 ns | 1.658 to 2.071 ns at slow, maximum RC | | r25, 8955458 |
| Clock skew | <= 0.6 ns | 0.310 ns (sign-off), 0.413 ns with the SRAM pins (own check) | | r25, 8955458 |
| Port registers against the mean clock arrival | 2% of the period or 300 ps | 0.117 ns | | r25, 8955458 |
| Register clock pin slew, typical | <= 150 ps | 64.6 ps | | r25, 8955458 |
| Clock tree slew, every corner and mode (own check) | <= 0.12 ns | 0.1084 ns at slow, 0.0695 ns at typical, 0.0463 ns at fast | | r25, 8955458 |
| Static IR drop, block share | <= 2.0% | 0.058% | | r25, 8955458 |
| DRC, LVS, router markers | clean | 0, pass, 0 | | r25, 8955458 |
| Throughput | 2.0 pixels a cycle | 2.0000 | | r25, 8955458 |
| Extraction rate | at most 5.0 cycles a spot | 4.9996 | | r25, 8955458 |
| Size | about 32,000 logic cells, ceiling 64,000 | 39,627 | | r25, 8955458 |
| Outline | die 2,442,400 to 2,442,600 um2 | 1,906.08 x 1,281.42 um, 2,442,489 um2 | | r25, 8955458 |
| Coverage | 90% lines and branches | 99.4%, 99.2% | | r25, 8955458 |
| Mutants, block, own bench alone | 85% all, 70% control | 90%, 75% (96.7%, 90% with the extra testbenches) | | r25, 8955458 |
| Port registers next to their pins, final layout (own check) | within 30 um | 26.7 um farthest | | `make check-floorplan-final` in r25, 8955458 |
| Liberty views against the routed block, functional and shift (own check) | within 5% or 50 ps | +7 ps worst in both modes, all arcs pass | | r25, 8955458 |
| Hand-off parasitics against sign-off's extraction (own check) | each net within 1% or 0.01 fF | pass at every corner | | r25, 8955458 |
| Scan shift through every chain (own check) | 8 chains shift | pass, 8,940 flops, longest 1,179 | | r25, 8955458 |
| Four-state reset (own check) | no unknown control output | pass | | r25, 8955458 |
| Extract-frame enables of the find path (own check) | filter, peak finder and response SRAM enables low in every extract frame | pass, 5 runs | | r25, 8955458 |
| Pair timing on the block views | slack >= 0 | +0.676 ns setup, +0.087 ns hold | | r25, 8955458 |
| Halo hop, flat | slack >= 0 | +3.791 ns setup at slow | | r25, 8955458 |
| Pair IR drop, TopMetal2 share | <= 1.0% | 0.294% | | r25, 8955458 |
| Pair size | ceiling 2,800 cells | 1,390 | | r25, 8955458 |
| Pair testbench, coverage and mutants | every locked run passes; 90%, 85% and 70% | every run passes on RTL and both netlists; 98.7% lines, 97.7% branches; mutants 93.3% of all and 95% of control by the pair testbench alone, 30 of 30 and 19 of 20 with the test-pin testbench | | r25, 8955458 |
| TopMetal2 spacing of wide lines (own check) | 5 um | no space under 5 um | | r25, 8955458 |
| Sign-off, block | SIGNOFF PASS, release bars | SIGNOFF PASS, 29 checks; with `--release`, SIGNOFF PASS, 30 checks | | r25, 8955458 |
| Sign-off, pair | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 checks; with `--release`, SIGNOFF PASS, 31 checks | | r25, 8955458 |

## Release 1.3.1

Release 1.3.1 is the commit tagged `release-1.3.1`, which carries this README. Its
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
| `make ci` | the test command: the bench at both levels, the reset simulation, the extract-frame enable checks, the flow through global placement, the floorplan check, the scan shift simulation, equivalence and the early sign-off runs |
| `make synth`, `make floorplan`, `make place` | the block's flow stages into `build/sfe/` |
| `make cts`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the block's clock tree, routing, ECO stage, final database and timing views (functional views at slow, typical and fast, shift views at slow and fast) |
| `make handoff` | the hand-off folder `build/handoff/`: GDS, LEF, functional Liberty views at three corners and shift views at two, netlists with and without supplies, parasitics at three corners, stand-alone SDC of each mode and a manifest, with its completeness check |
| `make eco-pair`, `make final-pair`, `make gds-pair` | the pair's layout on the block's views, with its ECO stage |
| `make check-floorplan`, `make check-floorplan-final`, `make scan-shift`, `make reset-x`, `make check-clocks`, `make check-views`, `make check-spef`, `make check-tm2`, `make check-flat-pair` | the project's own checks |
| `make check-spares` | the final layout's spare set against the floorplan's plan: every spare cell where the plan put it and fixed, its inputs on its own group's tie cells, the spare flops' clock, compute reset and scan enable through buffers alone and each flop on a scan chain, every other cell within 150 um in x plus y of a spare gate of each kind and 300 um of a spare flop, the set at most 2% of the cells (fill, decap and antenna diodes aside), and the 16 revision tie cells fixed with the ID's value read; `SPARES_STAGE=place` checks the placed layout |
| `make check-spares-faults` | the spare check on copies of the final layout with a group moved, a group removed and a spare flop taken off its chain, into `build/sfe/spare_faults/`; passes when the check fails on each |
| `make slack-grade` | sign-off's slack check of the final layout at the 137.5 MHz period (`GRADE_PERIOD`, 7.27 ns), into `build/signoff/sfe_7p27/` |
| `make bench-7p27` | every run of the block's and the pair's benches and extra benches at the 137.5 MHz grade's period (`GRADE_PERIOD`, 7.27 ns), on the RTL and on the synthesized and final netlists of each level, the pair's netlists with the block's RTL in both stripes as in sign-off, into `build/signoff/bench_7p27/`; it fails on any failed run |
| `make unit-paths`, `make clock-subtrees` | the worst setup slack of each register group at a saved stage (`PATHS_STAGE`), and the clock's insertion delay by subtree at the tree stage or on the final layout (`SUBTREE_STAGE`) |
| `make power-probes` | the mode change testbench with the enables of the find datapath watched through every extract frame, on `RTL_FILES`; it needs the RTL of the power change, whose peak finder has a clock gate |
| `make count-inserted` | the cells that the layout inserted, by the repair that made them, and the synthesized cells that it removed, into `build/sfe/reports/inserted.txt`; fails above `INSERTED_MAX` (10,000). The spare set is counted on a line of its own, outside that bar |
| `make power-breakdown` | power of the last block sign-off run by class and by unit |
| `make stage-slack` | each stage's estimate of the final layout against a sign-off run's slacks (`SIGNOFF_TIMING`), endpoint by endpoint, the measurement behind the repair margins; `STAGE_ENDPOINTS` and `STAGE_PATHS` write the listed endpoints' paths pin by pin |
| `make formal`, `make formal-control` | the record FIFO's count proof and a write reached at a count of 16, and the control run that must fail without the output's accounting (`formal/README.rst`) |
| `make frame-power` | the block's power on the final netlist in a find frame, an extract frame and over the whole workload run, into `build/power/` |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs, the hand-off folder and the own checks (`SIGNOFF_ARGS=--record` or `--release` passes an option to both sign-off runs) |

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
- `doc/design_review.rst`: review findings and the runs that cover them
- `tb/README.rst`: the testbenches, their runs and their known limits
- `runs/`: the runs table and a record of each run that decided something
