Release 1.4.1, whole run of the tag
===================================

Release 1.4.1 was recorded from commit dd92a52, whose ``make signoff`` had one failed
step, and the fix c7371cf had not been run in a whole ``make signoff``. This run closes
that gap. A fresh clone of the tag ``release-1.4.1`` (59f3e62) ran ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` into an empty build folder, from 01:43 to 03:20 UTC on
27 December 2026 (1 h 37 min). It rebuilt release 1.4's layout, signed it off, built the
change on it and signed that off, and laid out and signed off the pair on each.

::

   SIGNOFF FAIL sfe (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL sfe_pair (not signed off): 28 passed; failed: lock, levels; not applicable: frozen, rebuilt, faults, record
   signoff: base 13 passed, 2 failed
   SIGNOFF FAIL sfe_eco1 (not signed off): 29 passed; failed: lock; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL sfe_pair_eco1 (not signed off): 28 passed; failed: lock, levels; not applicable: frozen, rebuilt, faults, record
   signoff: change 3 passed, 2 failed

Every failure is the lock check, and the pair's ``levels`` check, which fails because
the block's own report says FAIL. The lock now holds release 1.4.1's content of the pair
testbench and its package, the pair test-pin testbench and the power and stream
testbenches, which the release carried only as hunks of ``eco/eco1.patch`` on a copy,
while the tag's own files are still release 1.4's:

::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 5 of 8 locked files are missing or changed: tb/sfe_pair_tb.sv,
           tb/sfe_pair_tb_pkg.sv, tb/sfe_pair_test_tb.sv, tb/sfe_power_tb.sv, tb/sfe_stream_tb.sv

The lock was renewed after the tag, for release 1.5, whose first commit applies the patch
to the project's own files. The tag is not moved. Every other check of the four
configurations passed, and their figures equal run record "Release 1.4.1" (r27):

=============================  ==============  ==============  ==============  ==============
Figure                         sfe             sfe_pair        sfe_eco1        sfe_pair_eco1
=============================  ==============  ==============  ==============  ==============
Setup slack, 6.4 ns            +0.325 ns       +0.612 ns       +0.325 ns       +0.773 ns
Hold slack                     +0.1006 ns      +0.1243 ns      +0.1006 ns      +0.1247 ns
Power, workload                73.97 mW        154.81 mW       73.97 mW        154.81 mW
=============================  ==============  ==============  ==============  ==============

The project's own checks all passed, the change's among them with the fix c7371cf:

::

   spares: PASS, 21 checks, 1002 spare cells in 104 groups as planned, build/sfe/final.def
   scan-shift: PASS, 8 chains, 9006 scan flops, longest 1179, build/sfe/final.v, 4 s
   check-clocks: PASS
   check-views: PASS
   handoff-check: PASS, 14 views in build/handoff
   tm2: PASS, no space under 5.0 um beside a line wider than 5.0 um over 50.0 um
   check-flat-pair: PASS
   reset-x: PASS, 29 edges in reset and 5800 after, no unknown control output
   power-probes: PASS, 5 runs, 2 s
   count: PASS 9215 inserted, limit 10000, 10 removed
   bench-period: 96 passed, 0 failed
   scan-shift: PASS, 8 chains, 9006 scan flops, longest 1179, build/eco1/sfe/final.v, 4 s
   check-flat-pair: PASS (eco1-checks)
   PASS  slack        42 of 42 items passed (eco1-slack-grade, 7.27 ns)

So c7371cf's fix holds in a whole run: ``eco1-checks`` passed its scan shift check from
the base's placement log. ``--release`` was not run on this build, since every
configuration already fails its lock. ``runs/signoff.csv`` is not renewed from it.
