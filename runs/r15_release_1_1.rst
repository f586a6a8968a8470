Release 1.1
===========

The release was built by ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a fresh
clone of commit e05c851 with an empty build folder, in 50 min 41 s. The same build was
then judged by ``signoff run signoff/sfe.toml --release`` and ``signoff run
signoff/sfe_pair.toml --release`` (11 min 55 s and 7 min 48 s). ``runs/signoff.csv``
comes from the first run, and the release runs compared their figures with it (record
passed at both levels). The
layout of this release differs from release 1.0 in the floorplan (one channel through
both SRAM rows), in the clock trees (split at the response row) and in the new change
stage after routing; the RTL, the constraints and the outline are unchanged.

Verdicts
--------

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sfe_pair: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 10 passed, 0 failed

With the release bars on the same build:

::

   SIGNOFF PASS sfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sfe_pair: 31 passed; not applicable: frozen, rebuilt, faults

The ten steps of ``make signoff`` were signoff-block, scan-shift-final, check-clocks,
check-views, handoff, check-spef, signoff-pair, check-tm2, check-flat-pair and reset-x.

Change stage
------------

The block's change stage printed::

   eco: sfe setup +0.488 to +0.485 ns, hold +0.016 to +0.149 ns, slew violators 210 to 0,
   capacitance violators 0 to 0, fanout violators 0 to 0, clock tree slew 0.1100 to
   0.1100 ns (0 to 0 over), 2459 inserted, 87 resized, 56 moved, 0 removed cells,
   4333 nets rerouted, 0 router markers, 0 antenna violations

Of the 2,459 new cells, 2,417 are hold buffers and the rest slew buffers. The router's
repair on extracted wires made most of them, and one round at sign-off's wire values
raised hold from +0.114 ns to the stage's 0.12 ns margin. No clock tree pin needed a
fix. The pair's stage resized and moved one cell and rerouted two nets, taking its
worst tree pin from 0.1172 to 0.1144 ns, under the 3 ps margin that the stage keeps.

Figures against release 1.0
---------------------------

==================================================  ===================  ===================
Figure                                              Release 1.0 (r10)    Release 1.1
==================================================  ===================  ===================
Block setup slack, func, slow, maximum RC           +0.534 ns            +0.981 ns
Block hold slack, fast, minimum RC                  +0.116 ns            +0.151 ns
Block setup slack, shift, slow                      +5.057 ns            +5.226 ns
Insertion delay ``clk``, slow (clock check)         1.484 to 1.783 ns    1.501 to 1.852 ns
Skew ``clk``, sign-off / clock check                0.320 / 0.299 ns     0.199 / 0.350 ns
Port skew                                           0.138 ns             0.107 ns
Register clock pin slew, typical                    61.6 ps              58.9 ps
Clock tree slew, slow, maximum RC                   0.1242 ns, 3 over    0.1096 ns, 0 over
Clock tree slew, typical / fast                     0.0849 / 0.0609 ns   0.0698 / 0.0458 ns
Cell area, utilization                              974,901 um2, 64.9%   957,524 um2, 64.1%
Power on the workload                               98.0 mW              90.0 mW
Static IR drop, block                               0.090%               0.044%
Port register to its pin, farthest                  25.5 um              25.8 um
Pair setup / hold on the block's views              +1.167 / +0.112 ns   +0.696 / +0.114 ns
Pair clock skew, port skew                          0.080, 0.041 ns      0.127, 0.065 ns
Halo hop setup at slow, views / flat                +4.610 / +4.613 ns   +4.886 / +4.886 ns
Halo hop hold at fast, views / flat                 +0.391 / +0.391 ns   +0.476 / +0.476 ns
Static IR drop, pair's TopMetal2 grid               0.311%               0.263%
Power of the pair                                   201.9 mW             186.0 mW
Hand-off parasitics, worst net against its bound    not compared         0.86
==================================================  ===================  ===================

The block's setup rose because no net crosses the SRAM rows round their ends any more,
and hold because the change stage holds 0.12 ns at sign-off's wire values. The pair's
setup fell from +1.167 to +0.696 ns. Its worst path now ends at the skid register of
stripe 1's spot slice (``u_s1_spot_slice.skid_data[5]``), a pair-level path that
sign-off reads on the block's new views; it was not traced further. Sign-off's clock
skew of the block fell, while the clock check's, which counts the SRAM clock pins,
rose by 51 ps: the SRAM of ``u_response_buffer.u_resp0`` is clocked earliest.

The view check passed in both modes (worst functional arc +3 ps against 50 ps, worst
shift arc -18 ps against 207 ps), the hand-off folder held 14 views, the scan shift
passed on all eight chains (8,458 flops), and the four-state reset simulation passed.

Not run
-------

The fault simulation of scan capture, a shift view at the typical corner and timing of
the scan capture mode are not part of the sign-off, as in release 1.0. The change
stage's planted-fault run (r11) was made on the release 1.0 floorplan and not repeated
on this one.
