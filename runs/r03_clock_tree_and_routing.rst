Clock tree and routing
======================

All runs below start from one placed database (RTL with two patch entries, setup
+0.879 ns at placement). Flow figures use the router's own extraction at nominal RC;
sign-off figures come from its slack, electrical and clocks checks, which extract at
the slow corner with the maximum RC. The decisions are taken in the order the runs
found the faults.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup / hold (ns)
     - Sign-off result
   * - 1
     - flat global-route adjustment of 0.2, three repair rounds at global route
     - -0.077 / -0.052
     - slack and electrical fail (27 slew pins)
   * - 2
     - slew and load margins of 20%, setup and hold margins of 0.2 ns
     - +0.106 / +0.124
     - electrical fails (59 slew pins), clock pin slew 198 ps
   * - 3
     - repair on extracted wires after detailed routing
     - +0.081 / +0.139
     - recovery -0.151 ns on the reset tree, 7 slew pins
   * - 4
     - hold margin back to 0.1 ns, route-session slew limit 1.5 ns
     - +0.263 / +0.130
     - slew on a buffered constant net, clock pin slew 733 ps
   * - 5
     - constant networks replaced by local tie cells
     - +0.240 / +0.124
     - 2 slew pins
   * - 6
     - route-session slew limit 0.9 ns
     - +0.290 / +0.125
     - clock pin slew 266 ps on a register below the response SRAMs
   * - 7
     - sink clusters within 60 um, clock-path slew limit 0.12 ns
     - +0.209 / +0.127
     - recovery -0.013 ns on the reset tree
   * - 8
     - setup margin 0.35 ns in the repair after routing
     - +0.359 / +0.127
     - slack, electrical and clocks pass

Global route first overflowed with the kit's suggested layer adjustments (2,631 gcell
edges over the adjusted capacity). A flat adjustment of 0.2 left 550 and converged
best under repair. The setup misses at the first global route, -3.7 to -5.3 ns, came
from detours. The four macro rows block Metal1 to Metal4, so only TopMetal1 crosses
them upright, and a filter net whose driver sat below the response row ran 4.4 mm::

   u_log_filter.centre_row[33] -> class0[9]: guide to x = 1613 um and back, 0.43 pF, 5.9 ns slew

Three rounds of repair with incremental global routing closed those paths. Placement
had also left 1,383 nets of buffers behind tie cells, up to 1.17 mm long, which the
timer gives no slew and no repair sees; sign-off measured 3.07 ns on one of them. The
clock stage now ties every constant locally (3,235 tie cells in, 2,757 cells out).

The tree first hung single registers below the response row on leaves 300 um away in
the raw channel, which gave clock pin slews of 198 to 733 ps against the 150 ps limit.
Bounding the sink clusters to 60 um put every register within 100 um of its leaf.
The SRAM clock pins sit on the register tree, at 1.18 to 1.31 ns against a register
mean of 1.44 ns, so their read registers are balanced with them.

The flow's own extraction is optimistic against sign-off's slow corner, which reads
far-end slews up to 2.5 times higher on long wires. The route session therefore limits
slew to 0.9 ns on data and 0.12 ns on clocks, and the repair after routing keeps
0.35 ns of setup margin.

Not run: an ECO stage, the strict antenna deck, IR drop with the chip's real bump
positions.
