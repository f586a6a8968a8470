Release 1.4.1
=============

Release 1.4.1 is a metal-only functional change on release 1.4's routed block. In
extract mode, bit 29 of a trailer reads 1 when a result sent for the frame before its
trailer carries a status other than measured, and the ID reads 0x5FE00002. Release 1.4's
RTL, scripts, model and testbenches are unchanged in the project. The change's RTL,
model, testbench and interface hunks are ``eco/eco1.patch``, which ``make eco1-source``
applies to a copy in ``build/eco1/src``. One ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` ran on a fresh clone of commit dd92a52 with an empty build folder. It built
release 1.4's layout and signed it off, built the change on it and signed that off, and
laid out and signed off the pair on each, in 91 min 41 s:

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sfe_pair: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: base 15 passed, 0 failed
   SIGNOFF PASS sfe_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sfe_pair_eco1: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan-shift: FAIL, trace exit 1, simulation exit 0, build/eco1/sfe/final.v, 3 s
   signoff: step eco1-checks failed
   signoff: change 4 passed, 1 failed

The one failed step, ``eco1-checks``, failed in its scan shift check. The shift itself
passed on all eight chains, but the chain trace reads the expected chain lengths from the
placement log, and the change's build folder has none. Commit c7371cf gives the change's
checks the base's placement log. ``make eco1-checks`` on the same build then passed every
check: the floorplan check, the scan shift (``scan-shift: PASS, 8 chains, 9006 scan flops,
longest 1179``), the clock check and the flat pair check. A whole ``make signoff`` of
c7371cf was not run.

``signoff run --release`` on the same build:

::

   SIGNOFF PASS sfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sfe_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sfe_pair: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sfe_pair_eco1: 31 passed; not applicable: frozen, rebuilt, faults

``make eco1-slack-grade`` (sign-off's slack check of the change's layout at 7.27 ns) passed
inside ``make signoff``: setup +1.195 ns, hold +0.101 ns. ``signoff/pending`` is empty.
``duplicates --change --base release-1.4`` (18c06fc) finds one same-shape run, the file opening of
``scripts/spares_left.py`` and ``scripts/check_spares.py``, left as is.

Logic difference
----------------

The patched RTL adds one register to the result queue, ``unmeasured_sent``, with its
next state on a pop and bit 29 of the head's trailer word. Synthesis of the copy
(``make synth`` into ``build/eco1/sfe``) against release 1.4's:

==========================================  ============  ===============================================
Synthesized netlist                         Release 1.4   Patched RTL
==========================================  ============  ===============================================
Registers                                   8,940         8,941 (``u_result_queue.unmeasured_sent``)
Logic cells, buffers and ties aside         39,558        39,649
==========================================  ============  ===============================================

Synthesis builds the new cone afresh, so the patched netlist differs in 91 cells. The
change maps the function onto the base's own nets instead:

* next = pop ? !(trailer | (measured & !flag)) : flag, where pop, trailer and measured
  are the result queue's head pop and the read multiplexers of its trailer marks and
  measured flags;
* bit 29 of a status beat, formed in the base by an ``o21ai`` as the inverse of status
  bit 5 where the head is not a trailer, now passes a mux that gives the inverted flag
  on a trailer.

The change stage (``flow/sfe/eco1.tcl``) finds every net by query: the pop is the enable
that toggles ``read_pointer[0]``, the trailer and measured signals are the nets whose
cones hold exactly the 16 entries and the read pointer, and the bit 29 gate is the one
behind the inverted trailer mark whose cone holds status bit 5 of every entry::

   metal eco: head pop _03787_, trailer _03780_, measured _03723_
   metal eco: bit 29 of a status beat is _03782_ from _36124_, read by _36125_/B

Spare cells taken
-----------------

Each new gate takes the free spare of its type nearest to the centroid of the cells that
it connects (``reports/eco1_changes.tsv``):

====================  ====================  ==========================================  ========
Cell                  Type                  Function                                    Distance
====================  ====================  ==========================================  ========
``spare_8_flop0``     ``sg13g2_sdfrbpq_1``  the flag                                    139.8 um
``spare_8_inv``       ``sg13g2_inv_1``      the flag inverted                           7.6 um
``spare_8_aoi``       ``sg13g2_a21oi_1``    no trailer, and not measured or flagged     68.1 um
``spare_8_mux``       ``sg13g2_mux2_1``     the flag kept or changed by the pop         53.6 um
``spare_14_mux``      ``sg13g2_mux2_1``     bit 29 of the head, trailer or status       39.3 um
``g_bit[0].u_low``    ``sg13g2_tielo``      revision bit 0 to 0
``g_bit[1].u_high``   ``sg13g2_tiehi``      revision bit 1 to 1
====================  ====================  ==========================================  ========

The flop keeps its clock leaf (``clknet_leaf_359_clk``), its compute reset and its place
on its scan chain, between ``u_result_queue.entry_status[112]`` and ``spare_8_flop1``, so
the tree's sinks do not change. 16 nets were changed and routed alone
(``reports/eco1_nets.txt``): the five new output nets, the head signals and the flag's
net that gained loads, the bit 29 net that lost its reader, the spare tie nets that lost
loads, and the four nets of the two revision bits. The router left 0 markers and 0
antenna violations.

Frozen figures
--------------

Sign-off's ``frozen`` check compares the change's final layout with release 1.4's final
DEF (``build/sfe/final.def``)::

   pass base_layers 0 changes
   pass clock_tree 0 changes
   pass pins 0 changes
   pass pin_order 0 changes
   pass outline 0 changes
   pass layer/TopVia1 0 changes
   pass layer/TopMetal1 0 changes
   pass cells_added 0 (at most 0)
   pass cells_removed 0 (at most 0)
   pass cells_moved 0 (at most 0)
   pass cells_resized 0 (at most 0)
   pass nets_rerouted 18 (at most 50)

Sign-off counts 18 nets rerouted against the 16 that the stage changed. A comparison of
the two DEFs that the check wrote (``frozen/start.def`` and ``frozen/final.def``) gives
the two more as ``net65490`` and ``u_config.snapshot_counters[32]``, neighbours whose
wires the detailed router moved to make room.

The change rewires Metal1 to Metal5 and Via1 to Via4. Sign-off holds every layer that
the configuration lists unchanged, so ``layers`` names TopVia1 and TopMetal1, which the
change leaves alone, and the layers that it changes are given in a comment there.
``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` are unchanged.

Changed paths
-------------

On the change stage's own extraction, at the slow corner for setup and the fast corner
for hold (``reports/eco1_paths_before.txt`` and ``reports/eco1_paths.txt``):

======================================  =====================  ===========  ===========
Path                                    Endpoint               Release 1.4  Release 1.4.1
======================================  =====================  ===========  ===========
Setup through bit 29 of the head        ``res_tdata[29]``      +1.964 ns    +1.530 ns
Hold through bit 29 of the head         ``skid_data[29]``      +0.552 ns    +0.473 ns
Setup into the flag                     ``spare_8_flop0``                   +2.694 ns
Hold into the flag, from itself         ``spare_8_flop0``                   +0.257 ns
======================================  =====================  ===========  ===========

The mux in the bit 29 path costs 0.434 ns of setup and 0.079 ns of hold where the block
has 6.4 ns and at least 0.1 ns to spare, so no hold or slew fix was needed and no spare
buffer was taken. The stage's worst slacks stay at +0.260 ns setup and +0.086 ns hold on
its own extraction (``metal eco: setup 0.260 to 0.260 ns, hold 0.086 to 0.086 ns``).

Figures against release 1.4
---------------------------

The change's figures are sign-off's on the change's layout, and the release 1.4 figures
those of the base in the same run, which equal r26's. Changes over 20 ps, 0.5 mW or 100
cells are explained.

=====================================  ==============  ==============  ===========================
Figure                                 Release 1.4     Release 1.4.1   Cause
=====================================  ==============  ==============  ===========================
Setup at 6.4 ns, slow, maximum RC      +0.325 ns       +0.325 ns       the same worst path, the
                                                                       record FIFO read
Setup at 7.27 ns, same layout          +1.195 ns       +1.195 ns
Hold, fast, minimum RC                 +0.1006 ns      +0.1006 ns
Power, workload, typical               73.97 mW        73.97 mW
Cells added, removed, moved, resized                   0, 0, 0, 0
Nets rerouted                                          18
Timed endpoints                        40,008          40,010          the flag's D, no longer
                                                                       tied; the other not
                                                                       traced
Pair setup / hold on the views         +0.612 /        +0.773 /        the pair is laid out
                                       +0.124 ns       +0.125 ns       afresh on the change's
                                                                       views; its halo inputs
                                                                       carry different hold
                                                                       padding (not traced)
Halo hop setup, flat                   +4.069 ns       +4.045 ns       the pair's new layout
IR drop, block / pair                  0.069 /         0.069 /
                                       0.288%          0.290%
=====================================  ==============  ==============  ===========================

The hand-off folder of the change (``build/eco1/handoff``) passes its completeness check
(14 views), its Liberty views pass against the routed change (``check-views: PASS``,
worst -12 ps in shift mode against 144 ps) and its parasitics against sign-off's
extraction (``spef: PASS``).

Open
----

* A whole ``make signoff`` of c7371cf, with the change's checks passing inside it, was not
  run; the change's checks passed on the r27 build after the fix.
* The new run ``reset_cut`` is an extra bench of the change's sign-off, so sign-off runs it
  for coverage and mutants on the RTL but not on the netlists; the design description
  holds the twelve runs that sign-off allows. ``make bench-7p27`` runs the project's
  benches, not the patched copy's, so the patched benches were not run at 7.27 ns.
* Sign-off's mutation run draws 30 mutants, and none of them is known to hit the flag. The
  two flag mutants (reset removed, set and clear swapped) were run by hand on scratch
  copies, where the patched benches caught both.
* The pair on the change's views is a new pair layout; its hold padding differs from the
  release 1.4 pair's and was not traced.
* ``make check-spares`` holds only the base to the spare plan; on the change's layout the
  taken cells would fail its tie rule, so ``make spares-left`` counts what is left.
* Open items of release 1.4 stay open (run record "Release 1.4").
