Release 1.4
===========

Release 1.4 is the base for metal-only changes. It adds 104 spare cell groups over the
block's rows and reads the ID's revision bits from tie cells that metal can rewire. The
function, outline, pins, SRAMs, constraints and targets are those of release 1.3.1. One
``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a fresh clone of commit a8a48ba
with an empty build folder in 66 min 35 s and wrote ``runs/signoff.csv``. The
``--release`` runs, ``make slack-grade``, ``make frame-power`` and ``make spare-picture``
then ran on that build.

::

   SIGNOFF PASS sfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sfe_pair: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 15 passed, 0 failed

``signoff run --release`` on the same build:

::

   SIGNOFF PASS sfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sfe_pair: 31 passed; not applicable: frozen, rebuilt, faults

``signoff/pending`` is empty. The commits after a8a48ba change documents, pictures and
run records, and share the kit's model list between three simulation scripts, which
then passed ``make reset-x``, ``make power-probes`` and the block's synthesized netlist
runs of ``make bench-7p27`` (19 of 19) again.

Spare set and revision field
----------------------------

The floorplan stage plans the groups from the rows that the macros, halos and port
register columns leave (design plan, Spare cells and revision field) and prints::

   spares: lattice at (228, 98) um, 85 points, 111 groups before dropping those that others cover
   spares: 104 groups at the best offset
   spares: 104 groups, 33 with flops, farthest sample 129.9 um from a group and 264.1 um from flops
   spares: 104 groups, 1002 cells, 66 flops

``make check-spares`` (a step of ``make signoff``) on the final layout::

   spares: pass  1522 spare inputs on their own group's ties, gate outputs open
   spares: pass  clock clk reaches 66 of 66 spare flops' CLK through 11 to 12 buffers
   spares: pass  compute reset _03347_ reaches 66 of 66 spare flops' RESET_B through 3 to 20 buffers
   spares: pass  66 of 66 spare flops on the 8 scan chains
   spares: pass  buf: farthest cell input30277 142.0 um from spare_42_buf, limit 150 um
   spares: pass  flop: farthest cell output30379 260.3 um from spare_52_flop0, limit 300 um
   spares: pass  spare set 1002 of 51521 cells, 1.94%, limit 2%
   spares: pass  revision 0x01: 16 ties FIXED, the value's tie of each bit read, the other open
   spares: PASS, 21 checks, 1002 spare cells in 104 groups as planned, build/sfe/final.def

The farthest cells from the other gate types are 132.7 to 137.6 um. ``make
check-spares-faults`` plants three faults in copies of the final layout and the check
fails on each: a group moved 10.08 um east (``spare cells keep the plan's master,
location and orientation: 11 differ``), a group removed (``993 of 1002 planned spare
cells in the layout``, and the distance rule fails for all seven gate types), and a
spare flop taken off its chain (``65 of 66 spare flops on the 8 scan chains; on none:
spare_102_flop0``).

The clock stage's re-tie passes over the spare set and the revision ties, which keep
their own. Its line reads ``ties: 2267 tie cells in, 1300 of them at SRAM pins, 2233
buffers, inverters and ties out`` (2271 and 2234 in r25), so none of the 208 spare ties
and 16 revision ties is among them. ``make count-inserted`` gives the set a line of its
own, outside the 10,000-cell bar::

   inserted                9215
   spare set (aside)       1002 (728 gates, 66 flops, 208 ties)
   count: PASS 9215 inserted, limit 10000, 10 removed

Port register held through the clock stage
------------------------------------------

The first build with the spare set (a33fb03) passed sign-off at both levels, but its
floorplan check on the final layout failed::

   check: u_halo.halo_w_out_data\[12\]$_DFFE_PP_ 31.6 um from halo_w_out_data[12]
   check: FAIL  1 port registers over 30.0 um from their pins, farthest 31.6 um

The register stood at its slot after placement (x = 12.48 um). The tree builder, whose
clustering changed with the 66 spare flops, put ``clkbuf_9_0_0_clk`` (a
``sg13g2_buf_16``) on that slot, and the clock stage's legalizing pushed the register to
x = 23.52 um. The clock stage now holds every port register at its place while it
legalizes, as placement does, and the farthest port register is 24.3 um from its pin.

Figures against release 1.3.1
-----------------------------

======================================  ==============  ==============  =================================
Figure                                  r25             r26             Cause of a change over 20 ps,
                                                                        0.5 mW or 100 cells
======================================  ==============  ==============  =================================
Setup at 6.4 ns, slow, maximum RC       +0.353 ns       +0.325 ns       the tree, rebuilt with 66 more
                                                                        sinks, reaches the record FIFO's
                                                                        clock pin 0.137 ns later and its
                                                                        read register 0.068 ns later
Setup at 7.27 ns, same layout           +1.223 ns       +1.195 ns       the same path
Hold, fast, minimum RC                  +0.0945 ns      +0.1006 ns
Skew, clock check with SRAM pins        0.413 ns        0.319 ns        the record FIFO's clock pin, the
                                                                        earliest sink in r25, is later
Insertion delay, slow                   1.658-2.071 ns  1.741-2.060 ns
Power, workload, typical                72.53 mW        73.97 mW        clock tree +0.62 mW, spare set
                                                                        0.45 mW (its flops' clock
                                                                        pins), slew repair +0.27 mW
Frame power, find / extract / whole     103.7 / 64.3 /  104.8 / 66.0 /  as the workload's power
                                        72.4 mW         73.8 mW
Cells inserted (spare set aside)        9,366           9,215           hold -198, clock trees -216,
                                                                        slew repair +218 (not traced)
Spare set                               none            1,002
Shift setup, slow                       +4.406 ns       +4.426 ns
Pair setup / hold on the views          +0.676 /        +0.612 /        the views' mean clock arrival
                                        +0.087 ns       +0.124 ns       rose from 1.799 to 1.889 ns; the
                                                                        pair's tree follows it, and its
                                                                        halo inputs carry a fourth hold
                                                                        cell
Halo hop setup, flat                    +3.791 ns       +4.069 ns       the port registers stay at their
                                                                        pins
IR drop, block / pair                   0.058 /         0.069 /
                                        0.294%          0.288%
======================================  ==============  ==============  =================================

The power breakdown (``make power-breakdown``) now gives the spare set a class of its
own. Every figure stays inside the grade's bars: setup +0.20 ns at 6.4 ns and +0.50 ns
at 7.27 ns, hold +0.05 ns, 76.5 mW and 10,000 inserted cells.

Bench runs at 7.27 ns
---------------------

``make bench-7p27`` is a step of ``make signoff`` now. It runs every run of the block's
and the pair's testbenches and extra testbenches at 7.27 ns on the RTL and on the
synthesized and final netlists, the pair's netlists with the block's RTL in both stripes
as in sign-off's pair runs::

   bench-period: 96 passed, 0 failed

Open
----

* The SRAM reads are still the grade's ceiling (+0.325 ns, record FIFO read).
* The open items of release 1.3.1 that this release does not touch stay open: 54 pins
  over 0.9 ns at sign-off's parasitics, the change stage's start (-0.367 ns now), the
  Liberty revisions of the flow and sign-off, the cut test of the pair testbench, the
  partial equivalence proof (257 of 28,691 points on random cycles), no typical shift
  view, scan capture untimed and no SRAM test access.
* The spare check counts 1.94% of the layout's cells against 2%, so a layout with about
  600 cells fewer would exceed the bound with the same set.
