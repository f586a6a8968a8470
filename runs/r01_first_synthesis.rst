First synthesis and the sizing parameter
========================================

The whole block was synthesized at the slow corner and 7.27 ns, once for each value
of ``PATCH_ENTRIES``, with registers kept by name as the equivalence and RTL checks
need. Logic cells are counted without buffers and tie cells.

==============  ===========  =========
PATCH_ENTRIES   Logic cells  Registers
==============  ===========  =========
2               38,183       8,445
3               38,746       8,754
4               39,300       9,062
5               39,777       9,371
6               40,347       9,678
==============  ===========  =========

Each entry costs about 280 cells and 310 registers, so no value of the parameter
brings the block near the planned 32,000. Two entries come nearest and were chosen.
The planned size is corrected to about 38,000 logic cells rather than cutting
function. The largest units at the unit-level synthesis were the filter (about
10,900 cells) and the extractor (about 9,000), which together hold most of the
multipliers and adders.

With four entries the netlist had 41,045 cells in all (1,733 buffers, 2 ties),
9,062 registers, 9 clock gates and 7 macros, and a synthesized area of
1,316,973 um2 with 566,027 um2 of macros. Synthesis estimated a worst slack of
-0.88 ns from fan-out alone, before placement.

Not run: synthesis with other settings. The locked cell limit of 64,000 is a
ceiling and is not at risk.
