Content stamps of the flow stages
=================================

The make flow used to compare file dates. A clone gives every file the date of the
checkout, so after a fresh clone every stage was redone, even with a build folder
copied from a run of the same commit. Each stage now depends on a stamp that holds
SHA-256 hashes of what the stage reads: its scripts and the files they source, the
RTL, the constraints, the database or netlist of the stage before it, and its
settings, such as the tool command as written. ``scripts/stamp.py`` writes the wanted
hashes before the stage, and the recipe's last line copies them, with the hashes of
the outputs, into ``stamps/STAGE.sha`` once the stage has succeeded. A stage runs when
the two differ, when an output is missing or no longer matches its stamp, or, under
``make -n``, when a stage before it is due. The scheme is described in the design
plan, section Flow stages.

::

   input 80008027e59beaaef5d7f27e91ae54a4c43486f153ab8f870ba3896c4fcb9c5d build/sfe/place.odb
   input 55f2397fe2df1484fb2b04e3e6c679c3ceafa9cb468e565987f16fcc792c4fe8 flow/sfe/clock.tcl
   setting 416a804e9ffb6def113844fdf3d3eab7a514b2aaf4baf61170d574836270cb81 LAYOUT
   output 82a5993822ff56aa7fac74ec59ff9346d49c2b87e561b546b98f5edc9e41fb42 build/sfe/cts.odb

Empty build folder
------------------

``make -n final`` from an empty build folder lists every stage from synthesis to the
final database, each with "reruns, no stamp". ``make final gds views THREADS=4`` at
commit a232518 then built all twelve stages (synthesis, floorplan, placement, clock
tree, routing, final database, GDS and the five views) in 6 minutes 30 seconds. The
flow's own figures: final setup WNS +0.522 ns, hold WNS +0.108 ns, 0 router markers,
974,901 um2 of cells, the same cell area as the run record "Sign-off from a clean
checkout". Run again in the same folder, make checked the twelve stamps in 2.4 s and
ran nothing. ``make handoff`` built the hand-off folder in 47 s and passed its
completeness check, and a second ``make handoff`` found all thirteen hand-off stamps up
to date. ``make final-pair gds-pair THREADS=2`` built the pair's seven stages from its
empty folder in 18 s (final setup WNS +1.034 ns, hold WNS +0.112 ns, 0 router
markers), and a second run found them up to date.

Restored build folder
---------------------

The build folder was copied with ``cp -r``, which gives every file a new date, and a
fresh clone of commit 20012e4 was pointed at the copy. 20012e4 differs from a232518 in
the stamp script's handling of ``make -n`` and in documents, and in no file that a stage
hashes. ``make final gds views`` ran no stage:

::

   synth: up to date in build/sfe
   ...
   route: up to date in build/sfe
   final: up to date in build/sfe
   gds: up to date in build/sfe
   views_slow_1p08V_125C: up to date in build/sfe
   ...
   views_shift_fast_1p32V_m40C: up to date in build/sfe

The previous Makefile, given the same clone and copy, would have redone every stage
(``make -n`` listed six layout and synthesis sessions, the GDS merge and five view
sessions). Touching every flow script, RTL file, constraint file and tool hook without
changing its content left all twelve stages up to date. ``make final-pair gds-pair``
in the same clone found the block's and the pair's sixteen stamps up to date, and
``make -n handoff`` showed no hand-off file as due.

A comment was then changed in ``flow/sfe/route.tcl`` of the clone. ``make -n final gds
views`` showed routing and every later stage as due, and the stages before routing as up
to date:

::

   cts: up to date in build/sfe
   route: reruns, changed flow/sfe/route.tcl in build/sfe
   final: reruns, waits for build/sfe/route in build/sfe
   gds: reruns, waits for build/sfe/final in build/sfe
   views_slow_1p08V_125C: reruns, waits for build/sfe/final in build/sfe

The real run (``make final gds views THREADS=2``, 5 minutes 34 seconds) reran routing,
which wrote a database with the same hash as before, so the final database, the GDS and
the views were kept as up to date. The first version of the script let a stage under
``make -n`` look up to date when only the stage before it was due, so the GDS and the
views were not listed. Commit 20012e4 fixed that by a run mark in the wanted hashes,
which only a successful run copies into the stamp.

A comment changed in ``flow/sfe_pair/route.tcl`` gave the same result at the pair
level: the pair's routing reran and its final database and GDS were kept.

A later stage does run when the database before it changes. In a scratch clone the
south pin pitch in ``flow/sfe/pins.tcl`` was changed, and ``make place`` reran the
floorplan and then placement with "reruns, changed build/sfe/floorplan.odb".

Failing stage
-------------

In a scratch clone a Tcl ``error`` was added after ``save_stage floorplan``, so the
stage failed after writing ``floorplan.def``. No ``floorplan.sha`` was written, and the
next ``make floorplan`` ran the stage again ("floorplan: reruns, no stamp"). With the
line removed, the stage ran, was stamped, and a third run found it up to date. The
previous Makefile, given the same planted failure, answered the second ``make
floorplan`` with "Nothing to be done", since the DEF of the failed run was newer than
its inputs.

========================================  ============================  ============================
Case                                      Date-based Makefile           Content stamps
========================================  ============================  ============================
Empty build folder                        every stage                   every stage, 6 min 30 s
Same folder, second run                   nothing                       nothing, 2.4 s of checks
Restored copy in a fresh clone            every stage                   nothing, 2.3 s of checks
Every input touched, content unchanged    every stage                   nothing
Comment changed in the routing script     routing and later stages      routing, later stages kept
                                                                        on an unchanged database
Stage failed after writing its output     stage taken as up to date     stage runs again
========================================  ============================  ============================

Not covered
-----------

``make signoff`` and ``make ci`` were not run in full with the stamps, only
``make -n signoff``, which showed every stage up to date in the restored clone. The
hand-off files were not restored on their own, because the manifest names the commit
and is written again at every new commit. The PDK, the installed tools and the sign-off
installation are not hashed, and the thread count is left out on purpose, since the
layout scripts set their own.
