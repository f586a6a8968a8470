murun-SFE metal-only ECO guide
==============================

From release 1.4 on, the base masks of murun-SFE (``sfe``) are fixed, and a functional
change must be made in metal and vias alone. The block carries spare cells over its rows
and reads its revision number from tie cells, so that a small change and its new
revision are made by rewiring the routed layout of the release. The first such change,
release 1.4.1, adds a trailer flag in extract mode. Bit 29 of a trailer is set when a
result of its frame was sent with a status other than *measured*, and the revision
becomes 0x02. It takes a spare flop, an inverter, an AOI and two muxes, and moves
revision bits 0 and 1 to their other ties. This guide uses that change as the example
for the next one.

Figures of the spare set come from run record "Release 1.4" (r26), and figures of change
1 from run record "Release 1.4.1" (r27), the sign-off of commit dd92a52 from a clean
checkout.

Change 1 is folded into the RTL from release 1.5 on: ``eco/eco1.patch`` is applied to the
project's own files, and the change's stage script ``flow/sfe/eco1.tcl``, its
configurations ``signoff/sfe_eco1.toml`` and ``signoff/sfe_pair_eco1.toml``, the
``eco1-*`` make targets and CI's run of the patched copy are no longer on main. Release
1.4.1 builds from commit 59f3e62 (tag ``release-1.4.1``), with that commit's README and
``make signoff``, and the file and target names of change 1 in this guide are those of
that commit. The procedures of ``flow/lib/metal_eco.tcl``, the ``ECO_START`` build of
the make file and ``make spares-left`` stay on main for changes on the release 1.5
base, whose spare set and revision ties the same scripts plan again on the new layout.

Spare cells and revision field
------------------------------

The floorplan stage places 104 spare groups, 33 of them with two flops, and fixes them
before the power grid. Every group holds the gates below on one row and two tie cells
that hold every input low. A flop group holds its flops on the row above the gates. The
design plan (section "Spare cells and revision field") derives the grid and the choice
of cells.

=============  ======================  ======  ==========================================
Role           Cell                    Count   State in release 1.4
=============  ======================  ======  ==========================================
inv            ``sg13g2_inv_1``        104     inputs tied low, output open
nand           ``sg13g2_nand2_1``      104     inputs tied low, output open
nor            ``sg13g2_nor2_1``       104     inputs tied low, output open
aoi            ``sg13g2_a21oi_1``      104     inputs tied low, output open
xnor           ``sg13g2_xnor2_1``      104     inputs tied low, output open
mux            ``sg13g2_mux2_1``       104     inputs tied low, output open
buf            ``sg13g2_buf_4``        104     input tied low, output open
flop0, flop1   ``sg13g2_sdfrbpq_1``    66      clocked, reset and on a scan chain, D tied
tie0, tie1     ``sg13g2_tielo``        208     hold the group's inputs, 8 loads at most
=============  ======================  ======  ==========================================

A cell is named ``spare_<group>_<role>``. Every standard cell has a spare gate of each
type within 150 um in x plus y, and a spare flop within 300 um (``make check-spares``,
142.0 um and 260.3 um at most in run record "Release 1.4"). A spare flop takes ``clk``
at the port's net, the compute reset after its synchronizer and ``scan_en``, so a flop
that you take is already clocked, reset and on its chain. Gates, ties and tie nets are
``dont_touch``, so no repair has moved or resized them.

The revision is ID bits 7:0. Each bit has a ``sg13g2_tiehi`` and a ``sg13g2_tielo``
(``u_ring_node.u_revision.g_bit[N].u_high`` and ``.u_low``) fixed beside the gate that
reads the bit. One of the two drives the read logic and the other has its output open,
so that a bit is changed by moving its wire to the other tie. Release 1.4 reads 0x01.

.. image:: sfe_spares.png
   :width: 100%

The picture shows the groups, flop groups and revision ties of the release 1.4 layout
over the macros, with each group's 150 um reach (``make spare-picture``, run record
"Release 1.4").

Writing the change
------------------

Release 1.4's own files stay unchanged. The base layout must be rebuilt exactly from
them, since every metal-only change starts from it and sign-off compares the change with
it. The change is written as one patch, ``eco/eco1.patch`` for change 1, against the
release's sources. It contains:

- the RTL change, with the new revision value in the ID constant of the package
  (``ID_VALUE``, ``32'h5FE0_0002`` for change 1)
- the model, so that the benches predict the new behaviour
- every testbench that sees the ID or the changed field, the pair's included, and a run
  for each new case (for change 1, an extract frame cut by a compute reset after a
  result that is not measured, whose next trailer must read bit 29 at 0)
- the interface specification: the changed field and the ID register's revision

``make eco1-source`` copies the sources to ``build/eco1/src/`` and applies the patch
there. The copy's design descriptions (``designs/sfe.json`` and ``designs/sfe_pair.json``
in the copy) name the copy's files from the project's root, such as
``build/eco1/src/rtl/sfe_result_queue.sv``. Synthesis, the benches and sign-off then
run from the project's root on the patched copy, and sign-off's lock still sees the
release's own files unchanged.

Keep the change small enough for the spares near the logic that it touches. Prefer
state that needs few registers (change 1 keeps one flag, not one for each queued
trailer), and form new outputs where the existing logic already forms them.

Mapping the change
------------------

``make eco1-layout`` synthesizes the copy's RTL into ``build/eco1/sfe/synth.v``. This
netlist is what sign-off's equivalence compares the change with. Nothing of it is
placed, because synthesis of the changed RTL gives a netlist that differs far beyond the
change (41,409 cells and 8,941 registers against 41,314 and 8,940 of the base in the
release sign-off, r27).

You find the logic difference in the RTL. Write the new logic as next-state and output
equations of existing signals, and map them by hand onto the spare types. For change 1:

::

   flag_next = head_pop ? !(head_trailer | (head_measured & !flag)) : flag
   bit29_n   = head_trailer ? !flag : bit29_gate

The first equation takes an inverter (``!flag``), an AOI (``a21oi``, the inverse of
``A1 & A2 | B1``) and a mux on the pop. The reader of bit 29 takes it inverted from an
existing gate, which gives the inverse of status bit 5 on a status beat and 1 on a
trailer, so the second equation takes a mux whose select is the trailer mark and which
passes the inverted flag on a trailer. The flag itself is a spare flop, whose reset and
scan are already in place. Prefer a form in which every new gate stands near the signals
that it reads, because a spare can be up to 150 um away.

The change stage is a script of its own (``flow/sfe/eco1.tcl``), which ``ECO_SCRIPT``
names and which reads the base layout that ``ECO_START`` names. It times the base as
sign-off does, then finds the nets, takes the spares, rewires them, routes, times the
result again and writes the change record. The procs of the metal-only change library
do the work:

=========================================  ================================================
Proc                                       Use
=========================================  ================================================
``eco_inst name``                          an instance, with its brackets escaped or not
``pin_net inst pin``                       the net on a pin
``net_driver net``                         the cell that drives a net
``input_nets inst``                        a cell's input pins and their nets
``cone_registers net depth``               the registers in a net's fan-in within ``depth``
                                           cells, or none if the cone is deeper
``array_read_net array count pointer``     the output of a register array's read
                                           multiplexer, whose cone holds the array and the
                                           read pointer alone
``toggle_enable_net register``             the enable of a register toggled through an XNOR
``nearest_spare role point``               the free spare of a role nearest to a point
``take_spare role function inputs loads``  takes the free spare of a role nearest to the
                                           drivers of its inputs and the loads given,
                                           connects its inputs and gives it an output net
``rewire inst pin net``                    moves an input pin to another net
``flip_revision_bit bit``                  moves every load of a revision bit to the
                                           other tie
``route_changed_nets``                     routes the changed nets alone
=========================================  ================================================

Find every net by query, not by name. Synthesis names combinational nets by number
(the pop of change 1 is ``_03787_`` in release 1.4's netlist), and those names change
with every synthesis of the base. Registers keep their RTL names, so start from a
register and follow the structure. Change 1 takes the pop from the read pointer's toggle
enable, the trailer mark and measured flag from the read multiplexers of their entry
arrays, and the bit 29 gate as the gate that reads the inverted trailer mark and whose
cone holds status bit 5 of all 16 entries. A query that finds nothing, or more than one
load where one is expected, stops the stage with an error.

``take_spare`` places each new gate at the spare nearest to the centroid of the cells
that it connects, in x plus y, and records the distance. Take the flop first with
``nearest_spare``, and give it as a load of the gates that feed it, so that they gather
near it. Every net that ``rewire`` and ``flip_revision_bit`` touch is noted for routing,
and ``rewire`` clears ``dont_touch`` on the net that a pin leaves (a spare tie net).
``flip_revision_bit`` flips whichever tie is in use, so the same call sets a 0 or a 1.
Change 1 calls it for bits 0 and 1 (0x01 to 0x02).

Taken cells and the new revision ties are set ``dont_touch`` again before routing. The
stage stops if the cell count differs from the base's.

Routing the change
------------------

``route_changed_nets`` destroys the wires of the noted nets and leaves every other wire
as it stands. The global route is incremental: the stage starts it after timing the base
(``global_route -start_incremental``) and ends it after the changes, without congestion
iterations. The detailed route then routes the open nets, and its markers go to
``reports/eco1_drc.rpt`` in the build folder. Change 1 routes 16 nets. In the
release sign-off (r27) the router's first pass left one violation, and its next pass left
none. Signal routing may use Metal2 to TopMetal1, as in the release. The changed nets of
change 1 lie on Metal1 to Metal5 in the final DEF, and the two nets that the revision
bits left have no wire.

Timing and sign-off
-------------------

The change is built and signed off in ``build/eco1`` with these targets:

=========================  ======================================================================
Target                     Work
=========================  ======================================================================
``eco1-source``            copies the sources to ``build/eco1/src`` and applies the patch
``eco1-layout``            builds the base layout in ``build/sfe``, synthesizes the copy, runs the
                           change stage on ``build/sfe/final.odb`` and writes the final database,
                           stream and views in ``build/eco1/sfe``
``signoff-eco1``           signs off the change with ``signoff/sfe_eco1.toml``
``eco1-handoff``           writes the hand-off folder ``build/eco1/handoff`` from the change's
                           layout and checks its views and parasitics
``signoff-pair-eco1``      lays out the pair on the change's views in ``build/eco1/sfe_pair``
                           and signs it off with ``signoff/sfe_pair_eco1.toml``
``eco1-checks``            the floorplan, scan shift, clock and flat pair checks on the change
=========================  ======================================================================

Run ``make signoff-eco1`` before the hand-off and the pair. The parasitics check of
``eco1-handoff`` compares with sign-off's extraction in
``build/signoff/sfe_eco1/parasitics``, and the pair's configuration reads the block's
sign-off report.

The block's configuration is the release's with the copy's design description, the
copy's benches, and a ``[frozen]`` table that compares the final layout with the base's
``build/sfe/final.def``. It keeps the base layers (the same cells in the same places,
fill included), the clock tree, the pins, their order and the outline. Sign-off holds
every layer that ``layers`` lists unchanged, so the list holds TopVia1 and TopMetal1,
which the change leaves alone, and leaves out Metal1 to Metal5 and Via1 to Via4, which
it rewires. The goals of a metal-only change are:

==================  =====
Figure              Limit
==================  =====
``cells_added``     0
``cells_removed``   0
``cells_moved``     0
``cells_resized``   0
``nets_rerouted``   50
==================  =====

The timing, power and slack goals are the release's. Equivalence compares the final
netlist, register by register, with the copy's synthesized netlist, in functional mode
with ``scan_en`` held at 0. Registers are matched by their next states as well as by
name, so the taken flop need not carry the new register's name, and the spares left
drive nothing that the comparison sees. The RTL check compares the final netlist with
the copy's Verilog.

The pair is laid out afresh on the change's views, so its configuration has no frozen
table. It reads the stripe's views, stream and sign-off report from ``build/eco1/sfe``
and ``build/signoff/sfe_eco1``, and runs the copy's pair bench. The hand-off views come
from the change's final database, never from the base.

The change stage's timing of change 1 (r27), on its own extraction at
the slow and fast corners, with the changed paths from ``reports/eco1_paths.txt``:

==================================================  =========  ===========
Figure (the change's layout, r27)                   Base (ns)  Change (ns)
==================================================  =========  ===========
Worst setup slack                                   0.260      0.260
Worst hold slack                                    0.086      0.086
Setup into the flag (from the read pointer)                    2.694
Hold into the flag (from itself)                               0.257
Setup through the bit 29 mux (to ``res_tdata``)                1.530
Hold through the bit 29 mux (to the skid register)             0.473
==================================================  =========  ===========

Checks by hand
--------------

Sign-off proves the function and the frozen layout. Check these yourself in the change's
build folder:

- The ``metal eco:`` lines of ``eco.log`` name the nets found by query. Look each one up
  in the base netlist and confirm that it is the signal that the equation means, since
  a query can match a wrong net of the same shape. Equivalence fails on a wrong net,
  but only after the route and at length.
- The change record ``reports/eco1_changes.tsv`` gives the distance of each taken spare
  from the cells that it connects. Change 1's flop is 139.8 um away. A long distance
  adds wire on the changed path, so compare the path slacks in ``reports/eco1_paths.txt``.
- ``reports/eco1_drc.rpt``, ``eco_check.rpt`` and ``eco_antenna.rpt`` must be empty. The
  antenna check warns about nets with guides and no wire. In change 1 these are the two
  nets of the ties that the revision bits left (``_01220_`` and ``_01281_``), which now
  hold the tie's output alone.
- A warning that a spare input joins a net whose parasitics lack it is expected before
  the route, because the stage extracts again once the nets are routed.
- The two revision rows of the change record name the tie that each bit now reads.
  Check in the final netlist that the other tie of each bit has its output open.
- ``make check-spares`` checks the base set against the floorplan's plan and is not a
  step of ``eco1-checks``. For the change's layout, use the spares left below.

For the next change, start from the base layout of the release that it changes
(``ECO_START`` on that release's ``final.odb``, and the frozen start on its DEF), with a
patch against that release's sources. ``nearest_spare`` takes only a spare whose data inputs are
all still on the spare set's tie nets, so the cells of change 1 are passed over although
they keep their spare names. Set ``metal_eco_name`` in the change's script (``eco1`` in
change 1): the procs name new nets ``<name>_<cell>`` and ``<name>_revision_<bit>`` and
write the router's markers to ``reports/<name>_drc.rpt``.

Spare cells left
----------------

``make spares-left`` reads a final DEF and the change records, and counts the spare cells
that no change has taken, by role and by region. The core, taken from the DEF's rows, is
split into a 3 x 3 grid, and a cell counts in the region of its placed origin. Ties are
left out, since they hold inputs and are not taken. Give the records of every change
made so far:

::

   make spares-left SPARES_LEFT_DEF=build/eco1/sfe/final.def \
       SPARES_LEFT_RECORDS="build/eco1/sfe/reports/eco1_changes.tsv"

The spares left after change 1, on the change's layout of the release sign-off (r27)
(1,886.88 x 1,258.74 um core from 558 rows):

===========  ===  ====  ===  ===  ====  ===  ===  ====  =====
Region       inv  nand  nor  aoi  xnor  mux  buf  flop  Total
===========  ===  ====  ===  ===  ====  ===  ===  ====  =====
north-west    11    11   11   11    11   11   11     8     85
north         10    10   10   10    10   10   10     6     76
north-east    14    14   14   14    14   14   14     8    106
west           8     8    8    8     8    8    8     8     64
centre         9     9    9    9     9    9    9     4     67
east          10    10   10   10    10   10   10     8     78
south-west    14    14   14   14    14   14   14     8    106
south         13    13   13   13    13   13   13     6     97
south-east    14    15   15   14    15   13   15     9    110
all regions  103   104  104  103   104  102  104    65    789
taken          1     0    0    1     0    2    0     1      5
===========  ===  ====  ===  ===  ====  ===  ===  ====  =====

Change 1 took group 8's flop, inverter, AOI and mux and group 14's mux, all in the
south-east. Before the change that region held 15 cells of each gate type and 10 flops,
so its columns now differ by the cells taken.

The script fails, and prints the reason, on a DEF or record that is missing or that it
cannot parse, on a record whose cell is not in the DEF or has another master there, and
on a cell that two records take. A record with a planted row for ``spare_999_nand``
gives::

   spares left: FAIL: /tmp/spares_bad/eco1_changes.tsv:9: spare_999_nand is not in the DEF
