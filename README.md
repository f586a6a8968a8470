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

Figures are from the first whole sign-off of the block (runs/r04_block_signoff.rst:
RTL c094ecc, flow a8b8010) unless another run is named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Compute clock, slow corner | 7.27 ns, setup slack >= 0 | +0.408 ns | whole sign-off, a8b8010 |
| Hold, fast corner | slack >= 0 | +0.067 ns | whole sign-off, a8b8010 |
| Shift mode, slow corner | 40 ns, setup slack >= 0 | +4.919 ns | whole sign-off, a8b8010 |
| Clock insertion delay | <= 2.7 ns | 1.572 ns | whole sign-off, a8b8010 |
| Clock skew | <= 0.6 ns | 0.213 ns | whole sign-off, a8b8010 |
| Static IR drop, block share | <= 2.0% | 0.106% | whole sign-off, a8b8010 |
| DRC, LVS, router markers | clean | 0, pass, 0 | whole sign-off, a8b8010 |
| Throughput | 2.0 pixels a cycle | 2.0000 | bench workload, 47e6816 |
| Extraction rate | at most 5.0 cycles a spot | 4.9996 | bench workload, 47e6816 |
| Size | about 32,000 logic cells | 38,241, PATCH_ENTRIES 2 | first synthesis and sign-off |
| Outline | 3:2 from 54% utilization | core 1,886.88 x 1,258.74 um | RTL freeze, c07a84e |
| Coverage | 90% lines and branches | 99.4%, 98.8% | bench, 47e6816 |
| Mutants | 85% all, 70% control | 90%, 85% | bench, 47e6816 |

The block passed 27 checks of its first whole sign-off and failed three that lie
outside the layout (an unread input now listed, the mutant bar since met, and the
missing record row). The pair level is routed and in sign-off. The design is not
signed off yet: open items stand in `signoff/pending`. The RTL is frozen at commit
c094ecc (doc/plan.rst, section RTL freeze).

## Using the repository

The project needs the installed `signoff` command, the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, which lists their
versions and which step each runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench at both levels, the reset simulation, the flow through global placement, the floorplan check, the scan shift simulation, equivalence and the early sign-off runs |
| `make synth`, `make floorplan`, `make place` | the block's flow stages into `build/sfe/` |
| `make check-floorplan`, `make scan-shift`, `make reset-x` | the project's own checks |
| `signoff run signoff/sfe.toml` | the block's sign-off |

`build/` may be a link to a folder elsewhere. Every stage rebuilds from the committed
files.

## Documents

- `doc/plan.rst`: the specification's implementation plan, with floorplan, clocking,
  sizes and margins
- `doc/interface.rst`: ports, formats, registers, resets and outcomes
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: the runs table and a record of each run that decided something
