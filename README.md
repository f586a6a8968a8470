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

Both sign-off runs of the clean checkout give SIGNOFF PASS: the block (`sfe`, 29
checks) and the two-instance abutment on the block's views (`sfe_pair`, 30 checks).
Every own check passes but one. The project's clock check reads 3 of 13,032 clock tree
pins at up to 0.1242 ns against the flow's 0.12 ns clock-path slew limit at the slow
corner with maximum RC, on two tree nets that cross the SRAM rows. That item stands in
`signoff/pending` with its cause, so `make signoff` ends with one failed step and the
design is not signed off as a whole. Release 1.0 goes out from this layout with that
item open.

## Targets and results

Figures are from one `make signoff` on a clean checkout of commit 707eeff with an
empty build folder (runs/r10_clean_signoff.rst), unless another run is named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Compute clock, slow corner, maximum RC | 7.27 ns (137.5 MHz), setup slack >= 0 | +0.534 ns | r10, 707eeff |
| Hold, fast corner, minimum RC | slack >= 0 | +0.116 ns | r10, 707eeff |
| Shift mode, slow corner | 40 ns (25 MHz), setup slack >= 0 | +5.057 ns | r10, 707eeff |
| Clock insertion delay | <= 2.7 ns | 1.484 to 1.783 ns at slow, maximum RC | r10, 707eeff |
| Clock skew | <= 0.6 ns | 0.320 ns | r10, 707eeff |
| Port registers against the mean clock arrival | 2% of the period or 300 ps | 0.138 ns | r10, 707eeff |
| Register clock pin slew, typical | <= 150 ps | 61.6 ps | r10, 707eeff |
| Clock tree slew, every corner and mode (own check) | <= 0.12 ns | 0.1242 ns at slow, 3 pins over: open | r10, 707eeff; r08 |
| Static IR drop, block share | <= 2.0% | 0.090% | r10, 707eeff |
| DRC, LVS, router markers | clean | 0, pass, 0 | r10, 707eeff |
| Throughput | 2.0 pixels a cycle | 2.0000 | r10, 707eeff |
| Extraction rate | at most 5.0 cycles a spot | 4.9996 | r10, 707eeff |
| Size | about 32,000 logic cells, ceiling 64,000 | 38,482 | r10, 707eeff |
| Outline | die 2,442,400 to 2,442,600 um2 | 1,906.08 x 1,281.42 um, 2,442,489 um2 | r10, 707eeff |
| Coverage | 90% lines and branches | 99.4%, 99.0% | r10, 707eeff |
| Mutants, block | 85% all, 70% control | 90%, 95% | r10, 707eeff |
| Port registers next to their pins (own check) | within 30 um | 25.5 um farthest | floorplan check on the r10 layout, 707eeff |
| Liberty views against the routed block, functional and shift (own check) | within 5% or 50 ps | +2 ps worst functional, -15 ps of 159 ps worst shift, all arcs pass | r13, 6acfb27 |
| Hand-off parasitics against sign-off's extraction (own check) | each net within 30% or 2.5 fF, sum within 5% | worst net at 0.93 of its bound, sum +3.47% | r13, 6acfb27 |
| Scan shift through every chain (own check) | 8 chains shift | pass, 8,458 flops, longest 1,179 | r10, 707eeff |
| Four-state reset (own check) | no unknown control output | pass | r10, 707eeff |
| Pair timing on the block views | slack >= 0 | +1.167 ns setup, +0.112 ns hold | r10, 707eeff |
| Halo hop, flat and on the views | slack >= 0 | +4.610 ns setup at slow, +0.391 ns hold at fast | r10, 707eeff |
| Pair IR drop, TopMetal2 share | <= 1.0% | 0.311% | r10, 707eeff |
| Pair size | ceiling 2,800 cells | 1,392 | r10, 707eeff |
| Mutants, pair | 85% all, 70% control | 93%, 95% | r10, 707eeff |
| TopMetal2 spacing of wide lines (own check) | 5 um | no space under 5 um | r10, 707eeff |
| Sign-off, block | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r10, 707eeff |
| Sign-off, pair | SIGNOFF PASS | SIGNOFF PASS, 30 checks | r10, 707eeff |

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`, which carries this README. Its figures
come from the clean `make signoff` of commit 707eeff and are recorded in
`runs/signoff.csv`. The commits after 707eeff change documents, run records, the wording of
the pending list and the hand-off scripts' file hashing, none of which the layout or
the sign-off runs read. The
release holds the RTL, both benches, the constraints, the flow and the sign-off
configurations, from which `make signoff` and `make handoff` rebuild the GDS, LEF,
functional Liberty views, netlists, parasitics and SDC that the chip takes
(`doc/integration.rst`, Hand-off views).

Signed off by the sign-off command: the block and the pair (SIGNOFF PASS at both
levels). Not signed off: the design as a whole, since `signoff/pending` keeps one own
item, `check-clocks`, 3 clock tree pins at up to 0.1242 ns against the 0.12 ns
clock-path slew limit at the slow corner with maximum RC, where two tree nets cross
the SRAM rows from drivers already at the largest size. Seven changes to the tree were
tried and none closed it (runs/r08, r10). The sign-off
command's release run (`signoff run --release`) was not made, since an item is open.

## Using the repository

The project needs the installed `signoff` command, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which lists their
versions and which step each runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench at both levels, the reset simulation, the flow through global placement, the floorplan check, the scan shift simulation, equivalence and the early sign-off runs |
| `make synth`, `make floorplan`, `make place` | the block's flow stages into `build/sfe/` |
| `make cts`, `make route`, `make final`, `make gds`, `make views` | the block's clock tree, routing, final database and timing views (functional views at slow, typical and fast, shift views at slow and fast) |
| `make handoff` | the hand-off folder `build/handoff/`: GDS, LEF, functional Liberty views at three corners and shift views at two, netlists with and without supplies, parasitics at three corners, stand-alone SDC of each mode and a manifest, with its completeness check |
| `make final-pair`, `make gds-pair` | the pair's layout on the block's views |
| `make check-floorplan`, `make scan-shift`, `make reset-x`, `make check-clocks`, `make check-views`, `make check-spef`, `make check-tm2`, `make check-flat-pair` | the project's own checks |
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
