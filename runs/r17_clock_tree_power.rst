Clock tree for power
====================

On the release 1.1 layout (run record "Release 1.1") the clock trees took 15.21 mW of
the block's 90.0 mW on the workload run, by sign-off's power group at the typical
corner. The trees had 2,428 cells, and 1,994 of them were leaves, buffers that drive
only register or SRAM clock pins: 4.2 sinks a leaf for 8,458 registers and 8 SRAM clock
pins. The free part of ``clk``, below and above the response row, had 896 leaves, which
took 5.45 mW. This run plans the leaves from the sinks' density and measures the tree
on the RTL that puts the filter, the response buffer and the peak finder's data stages
behind clock gates.

Each layout below was built with ``make final THREADS=4``, timed by
``signoff run signoff/sfe.toml --only timing`` and ``--only power`` into folders of
their own, and read by ``make check-clocks``. Leaves, sinks per leaf and tree cells are
counted on the final database, tree power is sign-off's clock power, and the levels are
the tree builder's path depth of ``clk``.

Why the leaves held four sinks
------------------------------

The tree builder measures a leaf's span as the half-perimeter of its sinks, and the
flow limited it to 60 um, a square of about 30 um a side. A leaf takes the sinks of one
net only, and the gated and the free registers lie mixed. In a 30 um square round a sink
there were 3 other sinks of its own net at the median, and in a 60 um square 15. The
size limit of eight was therefore not reached in most of the block, and the span set
the leaves, not the density or the gates' fanouts: 1,005 of the 1,994 leaves had four
sinks, and nine in ten spanned 55 um or less. With the span at 120 um and nothing else
changed, the leaves averaged 7.0 sinks. The builder's message names only the slew aim
and the size limit:

::

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 92.4 ps
   at the registers (set_max_transition -clock_path, within twice the libraries' pace)
   and drive 8 pin(s) at most (-sink_clustering_size).

Leaf rule
---------

The flow counts, for every sink, the sinks of its own net in the 60 um square round it,
and lets a leaf span the half-perimeter of the square that holds eight sinks at the
median of these densities, in whole microns:

::

   flow: 8468 sinks, own-net density 4444 per mm2 at the median, 2778 at the lower
   quartile, leaves of 8 sinks span 85 um

Where registers lie denser, leaves fill to eight within a shorter span, and where they
lie sparser, the span bounds them. The span is held under the response row's height
(119 um), so that no leaf can reach across an SRAM row, and the split of the gates and
the clock crossing at the response row are unchanged. One leaf's sinks reach round the
corner of a raw SRAM. The tree builder takes one span for all leaves, so a sparse
net's leaves share the span of the median density.

With spans of 80 to 120 um the builder made 358 to 492 of its leaves from inverters.
The tree is now built from a list of the ``sg13g2_buf`` sizes alone, so that every way
from a clock to its registers has the same cells and edges, as in release 1.1.

The driver sizing after the tree did not raise a trunk ``sg13g2_buf_8`` whose seven
loads read 0.095 ns, because the builder had put an ``sg13g2_buf_1`` ahead of it to
balance delay, and that buffer's output would have gone over the limit. Its loads then
read 0.1220 ns at sign-off's slow corner before the change stage, 8 pins over. The
sizing now raises the small buffer with it, and in every later layout no tree pin was
over the limit before the change stage.

Gated subtrees
--------------

The flow records the gate behind every sink before the tree is built, by the gate's
enable net, so that a gate and its copy count as one. It stops if any sink is behind
another gate or none afterwards. On the current RTL:

::

   flow: 1522 sinks behind u_log_filter.u_gate.u_cell, u_log_filter.u_gate.u_cell_above
   flow: 778 sinks behind u_peak_finder.u_gate.u_cell
   flow: 264 sinks behind u_response_buffer.u_gate.u_cell
   flow: 8468 clock sinks keep their gates

Every register of the filter's and the peak finder's gated stages is clocked from its
gate, and each gate copy drives sinks of its own gate only. The registers of the peak
finder's and the response buffer's gates lie on one side of the response row, so these
gates were not split. The check was seen to fail once: a filter register moved onto a
leaf of the free clock gave ``flow: 1 clock sinks changed their gate in the tree``.

Figures
-------

Layout A is release 1.1. B is the new tree on the release 1.1 netlist (commit 42ef252),
so that A and B differ in the tree alone. C is the release 1.1 tree on the RTL with the
new gates, and D is the new tree on that RTL (commit 7cde340, whose final layout equals
that of 35dfec8). The figures of the slow corner are at maximum RC, those of the fast
corner at minimum RC.

==============================================  ============  ============  ============  ============
Figure                                          A (r15)       B             C             D
==============================================  ============  ============  ============  ============
Tree cells                                      2,428         1,621         2,321         1,600
Leaves                                          1,994         1,282         1,858         1,288
Sinks a leaf                                    4.2           6.6           4.6           6.6
Leaves of the free ``clk``                      896           530           605           366
Levels of ``clk``                               9 to 11       8 to 10       9 to 11       10 to 12
Tree power                                      15.21 mW      14.59 mW      11.25 mW      10.98 mW
Block power                                     90.0 mW       89.1 mW       62.5 mW       62.2 mW
Insertion delay ``clk`` (limit 2.7 ns)          1.501-1.852   1.494-1.831   not read      1.572-1.901
Skew ``clk``, clock check (limit 0.6 ns)        0.350 ns      0.338 ns      not read      0.328 ns
Skew ``clk``, sign-off                          0.199 ns      0.231 ns      0.235 ns      0.228 ns
SRAM pin to its read registers (limit 0.6 ns)   0.266 ns      not read      not read      0.281 ns
Tree slew, slow (limit 0.12 ns)                 0.1096 ns     0.1158 ns     0.1151 ns     0.1145 ns
Tree slew, typical                              0.0698 ns     0.0731 ns     not read      0.0713 ns
Tree slew, fast                                 0.0458 ns     0.0478 ns     not read      0.0450 ns
Setup, slow, func (at least +0.50 ns)           +0.981 ns     +0.984 ns     +1.025 ns     +0.990 ns
Hold, fast (at least +0.05 ns)                  +0.151 ns     +0.132 ns     +0.150 ns     +0.119 ns
Cell area                                       957,524 um2   939,478 um2   not read      946,511 um2
==============================================  ============  ============  ============  ============

C is the layout of the run record "Find path stopped in extract frames" (r20), built
again here with the same power, and its timing comes from that record. Its tree slew is
the change stage's reading at sign-off's wire values. D's clock check passed at every
corner in both modes, and sign-off's timing group passed with a port skew of 0.125 ns
against 0.5 ns. D's block power is under the sign-off goal of 76.5 mW.

The new tree has a third fewer cells, but saves only 0.62 mW on the release 1.1 netlist
and 0.27 mW on the gated RTL. Leaf power is set by the sinks and their wires, which
stay, and the builder sizes each leaf for them: D's leaves are mostly ``sg13g2_buf_4``,
with 151 ``sg13g2_buf_16``, where C's were mostly ``sg13g2_buf_2``. D's leaves took
6.97 mW against C's 6.59 mW, and D's trunk 3.95 mW against 4.59 mW. Most of the fall of
the block's power, from 90.0 to 62.2 mW, comes from the gated units, which stop in
extract frames together with their subtrees (C against A).

The worst tree pin at the slow corner is the input of the two ``sg13g2_buf_16`` below
the copy of ``u_patch_buffer.g_entry[1].u_gate`` above the response row. The gate drives
one ``sg13g2_buf_8``, which cannot be raised, because the gate cell has a single size.
That pin is 5.5 ps under the limit, against 10.4 ps at release 1.1's worst pin.

What did not work
-----------------

* The leaves follow small changes of the span closely. The unrounded span of 84.85 um
  gave 1,436 leaves, 1,778 tree cells and 11.16 mW, where 85 um gave 1,288, 1,600 and
  10.98 mW. The span is given in whole microns, and the result of any one span should
  not be taken as its trend.
* ``-load_ratio 1.2`` built the same tree as before: the leaves' slew aim stayed at
  92.4 ps.
* A span of 120 um gave 7.0 sinks a leaf, but leaves up to 110 um wide in one direction
  and inverter leaves. It was not routed.
* The trunk did not lose levels on the gated RTL. ``clk`` runs through three single
  buffers from its port at the south edge and splits by two and three before the last
  levels, and the new gates' subtrees keep it at 10 to 12 levels. Its drive, its wide
  rule and the sizing targets of 0.09 and 0.10 ns were kept.

Not checked
-----------

The layouts were not taken through the whole sign-off, the equivalence check, the views,
the scan shift or the pair, and C's clock check was not run. The SRAM clock pins were
not delayed toward their gated read registers. On the layout, the stopping of the gated
units is shown by the tree's structure and by the power on the workload only. D's hold
at the fast corner, +0.119 ns, is just under the 0.12 ns that the change stage aims at
in the block, and the pair's flat timing, which reads a block's hold a few ps worse,
was not run on it.
