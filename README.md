# murun-SFE

murun-SFE is the cluster spot finder and intensity extractor of a sequencing
instrument's image processor. One instance owns a 1,000-column stripe of the camera
image. In find mode it filters the stripe with a 5x5 Laplacian-of-Gaussian, keeps the
local maxima above a threshold and sends one record per cluster. In extract mode it
takes the list back and sends a Gaussian-weighted intensity for each cluster. The
block is built in IHP SG13G2 at 137.5 MHz with seven SRAM macros, and four instances
are abutted on the chip.

![Routed block](doc/sfe_layout.png)

## Targets and results

Figures are from the block's whole sign-off (runs/r05_block_signoff_pass.rst: RTL
c094ecc, flow a8b8010, bench 47e6816), which gave SIGNOFF PASS, unless another run is
named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Compute clock, slow corner | 7.27 ns, setup slack >= 0 | +0.408 ns | block sign-off, r05 |
| Hold, fast corner | slack >= 0 | +0.067 ns | block sign-off, r05 |
| Shift mode, slow corner | 40 ns, setup slack >= 0 | +4.919 ns | block sign-off, r05 |
| Clock insertion delay | <= 2.7 ns | 1.572 ns | block sign-off, r05 |
| Clock skew | <= 0.6 ns | 0.213 ns | block sign-off, r05 |
| Static IR drop, block share | <= 2.0% | 0.106% | block sign-off, r05 |
| DRC, LVS, router markers | clean | 0, pass, 0 | block sign-off, r05 |
| Throughput | 2.0 pixels a cycle | 2.0000 | block sign-off, r05 |
| Extraction rate | at most 5.0 cycles a spot | 4.9996 | block sign-off, r05 |
| Size | about 32,000 logic cells | 38,241, PATCH_ENTRIES 2 | first synthesis and sign-off |
| Outline | 3:2 from 54% utilization | core 1,886.88 x 1,258.74 um | RTL freeze, c07a84e |
| Coverage | 90% lines and branches | 99.4%, 98.8% | block sign-off, r05 |
| Mutants | 85% all, 70% control | 90%, 85% | block sign-off, r05 |
| Sign-off, block | SIGNOFF PASS | SIGNOFF PASS, 29 checks | block sign-off, r05 |
| Pair timing on the block views, slow and fast | slack >= 0 | +0.510 ns setup, +0.130 ns hold | pair sign-off, r06 |
| Pair IR drop, TopMetal2 share | <= 1.0% | 0.298% | pair sign-off, r06 |
| TopMetal2 spacing of wide lines | 5 um | no space under 5 um | own check, r06 |
| Liberty views against the routed block | within 5% or 50 ps | 4 of 3,630 arcs at 52 to 55 ps | own check, 420399a |
| Sign-off, pair | SIGNOFF PASS | 28 checks pass; size and mutants open | pair sign-off, r06 |

The block's whole sign-off run gave SIGNOFF PASS. The pair's passed every check but
two: its locked limits plan no cell count for the size check, and its five bench runs
catch 20 of 30 mutants. Of the project's own checks, the clock check misses the
flow's clock-path slew target by 9 ps on 16 tree pins at the slow corner, and the
view check finds one halo input whose setup arcs differ from the routed block by up to
55 ps. These items stand in `signoff/pending`, so the design is not signed off. The
RTL is frozen at commit c094ecc (doc/plan.rst, section RTL freeze).

## Using the repository

The project needs the installed `signoff` command, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which lists their
versions and which step each runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench at both levels, the reset simulation, the flow through global placement, the floorplan check, the scan shift simulation, equivalence and the early sign-off runs |
| `make synth`, `make floorplan`, `make place` | the block's flow stages into `build/sfe/` |
| `make cts`, `make route`, `make final`, `make gds`, `make views` | the block's clock tree, routing, final database and hand-off views |
| `make final-pair`, `make gds-pair` | the pair's layout on the block's views |
| `make check-floorplan`, `make scan-shift`, `make reset-x`, `make check-clocks`, `make check-views`, `make check-tm2`, `make check-flat-pair` | the project's own checks |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the own checks |

`build/` may be a link to a folder elsewhere. Every stage rebuilds from the committed
files.

## Documents

- `doc/plan.rst`: the specification's implementation plan, with floorplan, clocking,
  sizes and margins
- `doc/interface.rst`: ports, formats, registers, resets and outcomes
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: the runs table and a record of each run that decided something
