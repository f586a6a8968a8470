# murun-SFE

murun-SFE is the cluster spot finder and intensity extractor of a sequencing
instrument's image processor. One instance owns a 1,000-column stripe of the camera
image. In find mode it filters the stripe with a 5x5 Laplacian-of-Gaussian, keeps the
local maxima above a threshold and sends one record per cluster. In extract mode it
takes the list back and sends a Gaussian-weighted intensity for each cluster. The
block is built in IHP SG13G2 at 137.5 MHz with seven SRAM macros, and four instances
are abutted on the chip.

![Routed block](doc/sfe_layout.png)

## Status

Release 1.2 is signed off as a whole. One `make signoff` on a clean checkout passes
every step: the block (`sfe`, SIGNOFF PASS with 29 checks), the two-instance abutment on
the block's views (`sfe_pair`, SIGNOFF PASS with 30 checks) and every own check. Both
sign-off runs pass their release bars (`signoff run --release`), and `signoff/pending`
is empty. The block draws 62.3 mW on the workload run, 30.8% under release 1.1, and the
layout inserts 8,883 cells, against 15,375 before.

## Targets and results

Figures are from one `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit
710f0a3 with an empty build folder (runs/r22_release_1_2.rst), unless another run is
named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Compute clock, slow corner, maximum RC | 7.27 ns (137.5 MHz), setup slack >= 0, kept at +0.50 ns or more | +0.841 ns | r22, 710f0a3 |
| Hold, fast corner, minimum RC | slack >= 0, kept at +0.05 ns or more | +0.101 ns | r22, 710f0a3 |
| Shift mode, slow corner | 40 ns (25 MHz), setup slack >= 0 | +5.381 ns | r22, 710f0a3 |
| Power on the workload | <= 76.5 mW, 15% under release 1.1's 90.0 mW | 62.3 mW | r22, 710f0a3 |
| Cells inserted by the layout, fill and antenna diodes aside (own check) | <= 10,000 | 8,883 (621 hold, 0 setup rebuffering, 1,318 fanout, 2,912 slew and load, 2,193 ties, 1,533 clock trees, 296 port buffers, 10 other), 10 synthesized cells removed | `make count-inserted` on the r22 build, 710f0a3 |
| Power in a find frame and in an extract frame of the workload (own measurement) | | 87.9 mW, 55.3 mW | `make frame-power` on the r22 layout, 00b2442 |
| Clock insertion delay | <= 2.7 ns | 1.521 to 2.036 ns at slow, maximum RC | r22, 710f0a3 |
| Clock skew | <= 0.6 ns | 0.334 ns (sign-off), 0.515 ns with the SRAM pins (own check) | r22, 710f0a3 |
| Port registers against the mean clock arrival | 2% of the period or 300 ps | 0.105 ns functional, 0.156 ns shift | r22, 710f0a3 |
| Register clock pin slew, typical | <= 150 ps | 57.3 ps | r22, 710f0a3 |
| Clock tree slew, every corner and mode (own check) | <= 0.12 ns | 0.1089 ns at slow, 0.0691 ns at typical, 0.0448 ns at fast | r22, 710f0a3 |
| Static IR drop, block share | <= 2.0% | 0.056% | r22, 710f0a3 |
| DRC, LVS, router markers | clean | 0, pass, 0 | r22, 710f0a3 |
| Throughput | 2.0 pixels a cycle | 2.0000 | r22, 710f0a3 |
| Extraction rate | at most 5.0 cycles a spot | 4.9996 | r22, 710f0a3 |
| Size | about 32,000 logic cells, ceiling 64,000 | 38,551 | r22, 710f0a3 |
| Outline | die 2,442,400 to 2,442,600 um2 | 1,906.08 x 1,281.42 um, 2,442,489 um2 | r22, 710f0a3 |
| Coverage | 90% lines and branches | 99.4%, 99.0% | r22, 710f0a3 |
| Mutants, block, own bench alone | 85% all, 70% control | 90%, 90% (96.7%, 95% with the mode change testbench) | r22, 710f0a3 |
| Port registers next to their pins (own check) | within 30 um | 24.6 um farthest | floorplan check in CI on the placed block of 710f0a3, equal to r22's |
| Liberty views against the routed block, functional and shift (own check) | within 5% or 50 ps | +8 ps worst in both modes, all arcs pass | r22, 710f0a3 |
| Hand-off parasitics against sign-off's extraction (own check) | each net within 1% or 0.01 fF, 99th percentile of nets over 1 fF within 0.5%, sum within 0.5% | 0.00% on the median net, at the 99th percentile and in sum, every corner | r22, 710f0a3 |
| Scan shift through every chain (own check) | 8 chains shift | pass, 8,460 flops, longest 1,179 | r22, 710f0a3 |
| Four-state reset (own check) | no unknown control output | pass | r22, 710f0a3 |
| Extract-frame enables of the find path (own check) | filter, peak finder and response SRAM enables low in every extract frame | pass, 5 runs | r22, 710f0a3 |
| Pair timing on the block views | slack >= 0 | +1.155 ns setup, +0.073 ns hold | r22, 710f0a3 |
| Halo hop, flat and on the views | slack >= 0 | +5.091 ns setup at slow, +0.391 ns hold at fast | r22, 710f0a3 |
| Pair IR drop, TopMetal2 share | <= 1.0% | 0.250% | r22, 710f0a3 |
| Pair size | ceiling 2,800 cells | 1,392 | r22, 710f0a3 |
| Mutants, pair | 85% all, 70% control | 90%, 95% | r22, 710f0a3 |
| TopMetal2 spacing of wide lines (own check) | 5 um | no space under 5 um | r22, 710f0a3 |
| Sign-off, block | SIGNOFF PASS, release bars | SIGNOFF PASS, 29 checks; with `--release`, SIGNOFF PASS, 30 checks | r22, 710f0a3 |
| Sign-off, pair | SIGNOFF PASS, release bars | SIGNOFF PASS, 30 checks; with `--release`, SIGNOFF PASS, 31 checks | r22, 710f0a3 |

## Release 1.2

Release 1.2 is the commit tagged `release-1.2`, which carries this README. Its figures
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

Release 1.1 is the commit tagged `release-1.1`, which carries this README. Its figures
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
`$PDK_ROOT`, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which lists their
versions and which step each runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench at both levels, the reset simulation, the extract-frame enable checks, the flow through global placement, the floorplan check, the scan shift simulation, equivalence and the early sign-off runs |
| `make synth`, `make floorplan`, `make place` | the block's flow stages into `build/sfe/` |
| `make cts`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the block's clock tree, routing, ECO stage, final database and timing views (functional views at slow, typical and fast, shift views at slow and fast) |
| `make handoff` | the hand-off folder `build/handoff/`: GDS, LEF, functional Liberty views at three corners and shift views at two, netlists with and without supplies, parasitics at three corners, stand-alone SDC of each mode and a manifest, with its completeness check |
| `make eco-pair`, `make final-pair`, `make gds-pair` | the pair's layout on the block's views, with its ECO stage |
| `make check-floorplan`, `make scan-shift`, `make reset-x`, `make check-clocks`, `make check-views`, `make check-spef`, `make check-tm2`, `make check-flat-pair` | the project's own checks |
| `make power-probes` | the mode change testbench with the enables of the find datapath watched through every extract frame, on `RTL_FILES`; it needs the RTL of the power change, whose peak finder has a clock gate |
| `make count-inserted` | the cells that the layout inserted, by the repair that made them, and the synthesized cells that it removed, into `build/sfe/reports/inserted.txt`; fails above `INSERTED_MAX` (10,000) |
| `make power-breakdown` | power of the last block sign-off run by class and by unit |
| `make stage-slack` | each stage's estimate of the final layout against a sign-off run's slacks (`SIGNOFF_TIMING`), endpoint by endpoint, the measurement behind the repair margins |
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
