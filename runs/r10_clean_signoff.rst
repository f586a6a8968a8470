Sign-off from a clean checkout
==============================

Commit 707eeff was cloned into a new folder with an empty build folder, and
``make signoff SIGNOFF_ARGS=--record THREADS=8`` was run once. It built the block from
synthesis to GDS and views, ran the block's whole sign-off, the scan shift simulation
of the final netlist, the clock and view checks, the hand-off folder, the pair's layout
and whole sign-off, the TopMetal2 spacing check, the flat and view-based pair timing and
the four-state reset simulation. It took 42 minutes 10 seconds on 8 threads. Both
sign-off runs wrote their figures to ``runs/signoff.csv``, which is committed with this
record.

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sfe_pair: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 8 passed, 1 failed

The failing step is the project's clock check, at the slow corner with maximum RC:

::

   clocks: slow func: FAIL  clock tree slew: worst 0.1242 ns at clkbuf_leaf_245__00517_/A over 13032 pins, limit 0.12, 3 over
   clocks: slow shift: FAIL  clock tree slew: worst 0.1242 ns at clkbuf_leaf_245__00517_/A over 13032 pins, limit 0.12, 3 over
   check-clocks: FAIL in 2 sessions

Its cause and the trials made on it are in the record "Clock tree slew at maximum RC
and the reset tree" (r08). It stays in ``signoff/pending``, and the design is therefore
not signed off as a whole, although both sign-off runs pass.

The other own checks:

::

   scan-shift: PASS, 8 chains, 8458 scan flops, longest 1179, build/sfe/final.v, 2 s
   views: worst of all: slow setup scan_in[3] rise against clk, view -0.359 ns, block -0.361 ns (+2 ps, tolerance 50 ps, u_record_fifo.pin_data[17]$_DFF_P_/SCD)
   check-views: PASS
   handoff-check: PASS, 12 views in build/handoff
   tm2: PASS, no space under 5.0 um beside a line wider than 5.0 um over 50.0 um
   check-flat-pair: PASS
   reset-x: PASS, 26 edges in reset and 5909 after, no unknown control output

Halo hop
--------

The pair check times the halo links in both directions, flat from both levels'
netlists and parasitics, and on the block's functional views as the pair's sign-off
does. Flat and view figures agree within 3 ps.

==================================  ===========  ===========  ===========  ===========
Link, worst path                    Setup slow   Setup slow   Hold fast    Hold fast
                                    flat         views        flat         views
==================================  ===========  ===========  ===========  ===========
``u_stripe0`` into ``u_stripe1``    +5.102 ns    +5.100 ns    +0.391 ns    +0.391 ns
``u_stripe1`` into ``u_stripe0``    +4.613 ns    +4.610 ns    +0.478 ns    +0.478 ns
==================================  ===========  ===========  ===========  ===========

The check was seen to fail on a view in which ``halo_w_in_start`` was renamed, so that
one link had no timed path: "37 timed setup paths over 38 and 38 link pins, 38
expected".

Before the port registers were placed at their pins, the flat hop read +3.963 ns of
setup at slow and +0.426 ns of hold at fast in the session of the run record "Port
registers at their pins and clock tree slew" (r07), which timed the hop's worst path
without the per-link count.

Figures
-------

==========================================  ==============  ==============  ===============
Figure                                      Before (r05,    Block           Pair
                                            r06)
==========================================  ==============  ==============  ===============
Setup slack, slow                           +0.408, +0.510  +0.534 ns       +1.167 ns
Hold slack, fast                            +0.067, +0.130  +0.116 ns       +0.112 ns
Setup slack, shift mode, slow               +4.919          +5.057 ns       -
Clock latency (mean arrival, slow)          1.572           1.582 ns        2.069 ns
Clock skew, port skew                       0.213, 0.111    0.320, 0.138    0.080, 0.041
Clock pin slew, typical                     65.8 ps         61.6 ps         59.1 ps
Static IR drop                              0.106%, 0.298%  0.090%          0.311%
Power                                       93.8, 193.6 mW  98.0 mW         201.9 mW
Logic cells of synthesis                    38,241          38,482          1,268
Utilization                                 64.1%           64.9%           -
Coverage, lines and branches                99.4%, 98.8%    99.4%, 99.0%    98.8%, 97.7%
Mutants, all and control                    90%, 85%;       90%, 95%        93%, 95%
                                            67%, 85%
DRC, LVS, router markers                    0, pass, 0      0, pass, 0      0, pass, 0
==========================================  ==============  ==============  ===============

Not run: ``signoff run --release``, since the clock check's item is open.
