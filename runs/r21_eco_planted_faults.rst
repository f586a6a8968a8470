Change stage on planted faults, release 1.2 layout
==================================================

The planted-fault run of the change stage (run record "Change stage after routing")
was repeated on the release 1.2 layout: the gated RTL, the density-planned clock tree
and the proportionate repairs, built by ``make final THREADS=4`` at commit 00b2442.

``scripts/plant_eco_fault.tcl`` read that build's ``eco`` stage with
``PLANT_FROM=build/sfe`` and ``FLOW_BUILD=build/eco_fault``, and the change stage
(``flow/sfe/eco.tcl``) then ran on the faulty route stage in the same folder, both by
the layout tool with four threads. The script sizes the largest clock tree buffer with
the most loads down to ``sg13g2_buf_2`` and removes the hold cell whose register or
macro input is left with the least hold slack:

::

   plant: sized clkbuf_leaf_145_ring_clk from sg13g2_buf_16 to sg13g2_buf_2 (8 loads)
   plant: removed hold_delay66556 (sg13g2_dlygate4sd3_1) ahead of u_record_fifo.u_mem.u_macro/B_ADDR[5], about -0.157 ns of hold slack left without it, and joined its load to u_record_fifo.read_address[5]
   plant: now 0.1295 ns slew at clkbuf_leaf_145_ring_clk/X, hold slack -0.193 ns at u_record_fifo.u_mem.u_macro/B_ADDR[5]
   flow: eco read setup +0.579 ns (0 failing), hold -0.178 ns (1 failing), slew 9, capacitance 0, fanout 0 violators, clock tree slew 0.1343 ns (9 over)
   flow: eco sized clkbuf_leaf_145_ring_clk from sg13g2_buf_2 to sg13g2_buf_4, 0.0828 ns at its loads
   flow: eco round 1 reads setup +0.579 ns (0 failing), hold -0.178 ns (1 failing), slew 0, capacitance 0, fanout 0 violators, clock tree slew 0.1089 ns (0 over)
   flow: eco after the router's repair setup +0.579 ns (0 failing), hold +0.081 ns (0 failing), slew 0, capacitance 0, fanout 0 violators, clock tree slew 0.1089 ns (0 over)
   flow: eco round 2 reads setup +0.579 ns (0 failing), hold +0.101 ns (0 failing), slew 0, capacitance 0, fanout 0 violators, clock tree slew 0.1089 ns (0 over)
   eco: sfe setup +0.579 to +0.579 ns, hold -0.178 to +0.101 ns, slew violators 9 to 0, capacitance violators 0 to 0, fanout violators 0 to 0, clock tree slew 0.1343 to 0.1089 ns (9 to 0 over), 49 inserted, 1 resized, 3 moved, 0 removed cells, 103 nets rerouted, 0 router markers, 0 antenna violations

The clock round sized the ring clock leaf back up, to ``sg13g2_buf_4``, which brings
its loads to 0.0828 ns; the stage does not restore the original size, only what the
limit needs. The repair on extracted wires put new hold cells ahead of ``B_ADDR[5]``,
and the second round took hold to the stage's 0.10 ns margin. Unlike release 1.1, the
slow tree driver put no other endpoint into hold failure, since the ring clock's leaf
drives eight registers and no macro.

The stage ends at the same setup, hold and tree slew as on the unplanted layout
(``eco:`` line of that build: setup +0.580 ns, hold +0.100 ns, clock tree slew
0.1089 ns), with 49 cells inserted. Sign-off was not run on the repaired faulty
layout; the figures above are the stage's own, at sign-off's wire values.
