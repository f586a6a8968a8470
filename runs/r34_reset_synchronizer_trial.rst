Reset synchronizer at its pin, trial
====================================

This trial ran after release 1.6's sign-off, on its commit 645161c with
``runs/r34_reset_synchronizer.patch`` applied (``git apply`` in a clean checkout; the
patch, written with ``git diff``, is outside the build and CI). On the clean build of
commit 645161c the placer put ``u_reset_sync.stage1`` at (1,356.5,
238.1) um and ``u_reset_sync.stage2`` at (1,263.4, 1,035.7) um, while ``rst_n`` enters
at (1,502.4, 0.5) on the south edge. The wire from the pin took 16 slew buffers, and its
recovery check at ``stage2`` became the block's worst path at sign-off. The block's
Liberty view then carried a ``rst_n`` setup arc of +1.24 ns at slow, and the pair failed
setup at slow on its own ``rst_n`` input:

::

   rst_n -> u_reset_sync.stage2$_DFF_PN0_/RESET_B   recovery   +0.2339 ns (block, func slow)
   rst_n -> u_stripe1/rst_n                          setup      -0.3176 ns (pair, func slow)

The port register step did not take the synchronizer, because ``rst_n`` reaches only
the reset pins of both stages and the test-mode bypass multiplexer, with no D pin. The
placement stage now also fixes every flop whose reset pin an input reaches through
buffers alone, on the south rows beside its pin, and holds it there through the clock
stage as it holds the port registers. That takes both stages of ``u_reset_sync`` and of
``u_ring_reset_sync``. The multiplexer and the reset tree behind it are left to the
placer. A port keeps room for its buffer beside its first flop only.

The first layout with the fix, in which each synchronizer flop kept its own buffer room,
stopped at the routing stage's check on the global routes: ``u_extractor.s0_pixels_a[30]``
read -0.629 ns against the stop at -0.6 ns. With the room kept once a port, the second
layout passed that check at -0.043 ns and was carried to the end.

Results
-------

Both layouts were built with ``make final gds views THREADS=8``, the block timed with
``signoff run signoff/sfe.toml --only slack,electrical`` (slack 42 of 42, electrical 19
of 19) and the pair, laid out again with ``make final-pair THREADS=8`` on the new views,
with ``signoff run signoff/sfe_pair.toml --only slack`` (40 of 40). The reset paths come
from a timing session on sign-off's own netlist, extraction and constraints.

================================================  ===============  ===============
Figure                                            645161c          This layout
================================================  ===============  ===============
``stage1``, ``stage2`` places (um)                (1,356, 238),    (1,496, 11),
                                                  (1,263, 1,036)   (1,494, 15)
``rst_n`` to ``stage2`` recovery, func slow       +0.234           +2.297
Worst recovery from ``stage2``, func slow         +0.497           +0.875
Worst ``clk`` path, func slow                     +0.375           +0.279
Block setup, func slow / shift slow               +0.234 / +4.398  +0.279 / +4.095
Block hold, func fast / shift fast                +0.091 / +0.091  +0.091 / +0.091
View's ``rst_n`` setup arc, slow (first entry)    +1.242           -0.825
Pair setup, func slow / fast                      -0.318 / +1.580  +1.002 / +1.684
Pair hold, func fast                              +0.110           +0.115
Clock tree slew at slow (``make check-clocks``)   0.1190           0.1521, 4 pins
Skew of ``clk`` at slow (limit 0.6)               0.566            0.575
================================================  ===============  ===============

The worst ``clk`` path is now the read of the record FIFO's SRAM into
``u_record_fifo.read_register[23]``, 96 ps lower than the earlier worst ``clk`` path,
which is placement spread and not a path that the synchronizer touches.

The clock check fails at the slow corner on four loads of two trunk nets,
``clknet_leaf_0_clk`` (``clkbuf_2_0__f_clk/A`` 0.1521 ns, ``clkbuf_2_1__f_clk/A``
0.1243 ns, ``clkcross_foot_clk/A`` 0.1432 ns) and ``clknet_3_4_0__00527_``
(``clkbuf_4_8__f__00527_/A`` 0.1307 ns). On 645161c the change stage had split the
first net, with ``clkcross_foot_clk`` behind its own buffer, and this time it read
0.1124 ns on the flow's extraction and split nothing. That is the open item on the tree
slew at sign-off's via resistance, which the fix does not address.

The floorplan check (``make check-floorplan``) passed on the placed layout, and the
clock check passed at typical and fast. Not run: the rest of sign-off at either level,
the floorplan check on the final layout, ``make check-views`` and ``make check-flat-pair``.
