Trial placement at 7.27 ns
==========================

The first floorplan follows the data flow (the plan's floorplan section). The core is
set from the synthesized area at 54% utilization in a 3:2 rectangle. The flow swaps
every flop for a scan flop, builds the grid, places globally, stitches eight chains by
location and repairs timing with ideal clocks and placement-estimated wires.

=========================  ====================  ====================
Figure                     PATCH_ENTRIES 4       PATCH_ENTRIES 2
=========================  ====================  ====================
Core (um)                  1,912.80 x 1,277.64   1,886.88 x 1,258.74
Setup WNS before repair    -0.901                -0.462
Setup WNS after repair     +0.702                +0.879
Setup TNS after repair     0                     0
Cell area (um2)            931,517               884,589
Scan flops                 9,062                 8,445
=========================  ====================  ====================

Before repair, the worst paths with two entries ran from ``scan_en`` to the scan
enable pins of the response buffer's read registers, which sit against the macro pins
far from the south edge:

::

   u_response_buffer.rows_read[0]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)   6.345   6.807  -0.462 (VIOLATED)
   u_response_buffer.rows_read[2]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)   6.345   6.806  -0.461 (VIOLATED)
   u_response_buffer.write_data[23]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1) 6.359 6.432  -0.073 (VIOLATED)

The layout SDC leaves ``scan_en`` free so that shift paths get hold repair, so these
paths are timed in the layout although sign-off's functional mode holds ``scan_en``
at 0. Repair buffered the enable tree and closed them. After repair the worst paths
are arithmetic stages of the extractor and the filter, with about 0.9 ns to spare:

::

   u_extractor.s1_product_b[79]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.681    5.802    0.879 (MET)
   u_log_filter.low_pairs[138]$_DFF_P_/D (sg13g2_sdfrbpq_1)     6.695    5.773    0.922 (MET)
   halo_e_out_data[13] (output)                                 3.050    2.116    0.934 (MET)

With four entries, the worst path before repair ended at the clock-gate enables of the
patch buffer, from the capture's row cursor through about 20 cells. The gate sits
about 0.9 ns earlier in the tree than its launching register once the tree is built,
so that path needs watching after clock tree synthesis.

The floorplan check passed on the placed design (outline, keep-outs, pin sides and
heights, macro orientation, supplies, layers and the eight chains), and the placed
netlist after scan was proved equal to the RTL with ``scan_en`` held at 0. The
placement-stage goal of no worse than -0.36 ns is met with margin, so no RTL change
was made for timing.

Not run: clock tree synthesis, routing and extraction. Figures rest on placement
estimates and ideal clocks. The SRAM models are the kit's slow Liberty views.
