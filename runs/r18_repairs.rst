Repairs in proportion
=====================

Release 1.1 inserted about 15,400 cells into the 40,300 of synthesis. This run brings
that under 10,000 by removing the causes of the repairs that sign-off did not need
(murun-SFE design plan, Repairs).

``make count-inserted`` (``scripts/count_inserted.py``) counts the cells of the final
netlist that synthesis did not make, by the name that each repair gives its cells, and
the synthesized cells that the layout removed. Fill cells and antenna diodes are counted
apart. The script stops with exit 1 on a netlist statement that it cannot read and on an
inserted cell of no known class. It failed as it should on a copy of the release 1.1
netlist with one statement's ``;`` removed, and on one with an ``sg13g2_buf_1`` named
``spare7``:

::

   count: FAIL bad_syntax.v:53656: instance ANTENNA_1 goes on after its connections
   count: FAIL 1 inserted cells of no known class, such as spare7 (sg13g2_buf_1)

``scripts/compare_stage_slack.py`` failed in the same way on a stage table with a short
line and on a sign-off table without hold slacks.

The release 1.1 figures come from the r15 build. The flow changes were first run on the
release 1.1 RTL at commit a388318. The block was then built from synthesis with
``make final THREADS=4`` at f9d464d, the merge of main with the extract frame stop
(r20) and the clock tree for power (r17), and timed with sign-off's timing and power
groups (``signoff run signoff/sfe.toml --only timing --out build/so_timing``, then
``--only power --out build/so_power``) and the clock check (``make check-clocks``).

Cells by class
--------------

==========================  ===========  ====================  ====================
Class                       r15          a388318, r15 RTL      f9d464d
==========================  ===========  ====================  ====================
Hold                        2,829        587                   621
Setup rebuffering           5,335        0                     0
Fanout                      1,452        1,334                 1,318
Slew and load               421          2,789                 2,912
Ties                        2,420        2,198                 2,193
Clock trees                 2,442        1,932                 1,533
Port buffers                296          296                   296
Other                       180          11                    10
Inserted                    15,375       9,147                 8,883
Removed from synthesis      2,374        10                    10
==========================  ===========  ====================  ====================

"Other" holds the cells that setup repair rebuilt (``remap``, 172 in r15), the scan
output gates and the scan output buffers of the chain stitching. The clock trees are the
clock tree engineer's (r17), and their count follows that work as well as the placement.

Causes and fixes
----------------

Setup rebuffering. 6,918 ``rebuffer`` cells stood in the placed netlist of r15, none of
them from the repair after placement: the timing-driven placer repairs in passes of its
own and keeps the result. Retying the constant networks removed 1,583 of them at the
clock tree stage, and 5,335 reached the final netlist. With
``global_placement -keep_resize_below_overflow 0`` the placer adds no cell, and
``repair_design`` builds the fanout trees of ``scan_en`` (1,655 cells now) and of the
resets. A first run with only that change still put 1,492 ``rebuffer`` cells in at the
clock tree stage, where setup repair found 61 endpoints under its margin, every one a
scan enable pin:

::

   0 |  0 |  0 |  0 | 0 | 0 | +0.0% | -0.287 | -7.1 | 61 | u_ring_node.active_copy\[63\]$_DFFE_PP_/SCE

These are paths from ``scan_en``, which the layout's constraints time at the 7.27 ns
clock and, into the ring registers, under the 7.27 ns bound of the clock crossings. No
sign-off mode times them, because each holds ``scan_en`` constant. They also set the
change stage's worst setup in r15 (+0.485 ns at ``u_ring_node.ring_out_sop``) where
sign-off read +0.981 ns. The flow now bounds the enable's paths at the tester's 40 ns
period. Setup repair also resized and rebuffered the whole netlist for area whenever an
endpoint failed (1,597 buffers out and 1,539 in at the clock tree stage of that run),
so every setup repair now works on failing paths alone (``repair_failing_setup`` of the
layout steps, described in the tools guide).

Hold. The change stage of r15 made 2,418 of its 2,829 hold cells: 1,271 in the router's
repair for 52 endpoints, and 1,147 in one round that lifted two endpoints from +0.112 ns
to the 0.12 ns margin. The repair pads endpoints that meet hold narrowly unless told not
to (``repair_missed_hold`` of the layout steps), and on the scaled extraction only 82 endpoints read under
0.10 ns before that stage. Scan hops took 1,606 of the hold cells, most of them a single
``sg13g2_buf_1``. Hold now keeps the measured margins without padding. The delay cell
step put 84 delay cells ahead of 74 inputs at the clock tree stage, 37 of them at SRAM
data and address pins, and found no need of one delay cell on the global routes. Of the
621 hold cells, 218 are delay cells (111 ``sd3``, 62 ``sd2``, 45 ``sd1``), and 24 inputs
still have a chain of two or three hold cells.

Slew and load on global routes. The route stage's ``repair_design`` put a buffer on 700
to 1,000 nets of seven to nine loads in each run, with or without its 20% margins, though
none of them broke the fanout limit of 8 or a slew limit (1,003 buffers in 999 nets,
reported as 1,295 fanout violations at the margin). The change stage now repairs slew and
load at sign-off's wire values: 1,720 slew violators against the flow's 0.9 ns limit on
entry, 0 at the end. The slew and load class still rose from 421 to 2,912, because the
buffer trees of the high-fanout nets, which the placer built as ``rebuffer`` cells in r15,
are now built by ``repair_design``.

Ties. Cell inputs of one value share tie cells in groups of up to eight, split until each
spans at most 160 um, in place of 20 um bins. The cell ties fell from 1,120 to 893, 833
of them with eight loads. The farthest load sits 31 um from its tie at the median (30 um
in r15), 50 um at the 90th percentile (45 um) and 152 um at most (70 um). Each of the
1,300 SRAM pins keeps a tie of its own: the router's repair split every shared SRAM tie
(``RSZ-9912``), and with the nets held whole it warned that they hold too many pins or
too much wire (``RSZ-9918``).

Power recovery. After setup repair at the clock tree stage, ``repair_timing
-recover_power 100`` sizes cells down where setup keeps 0.55 ns. With its buffering,
buffer removal and pin swaps allowed, it rebuilt 1,166 synthesized cells into 1,493
``rebuffer`` cells and took the count to 10,011, so it runs with sizing alone. On the
layout before the second merge it took the cell area down by 10,300 um2, the power from
64.15 to 63.81 mW and the cells from 9,407 to 9,297, and raised setup at sign-off from
+0.865 to +0.919 ns and hold from +0.088 to +0.093 ns. A slew buffer in the change stage
then took one endpoint's hold back to +0.047 ns in its last round, so that stage now runs
up to five rounds.

Margins
-------

``make stage-slack`` timed the r15 final layout with each stage's estimate and compared
every endpoint with r15's sign-off, on the endpoints within 1.0 ns of the setup floor
(+0.50 ns) and 0.15 ns of the hold floor (+0.05 ns). The margins in the plan follow from
these figures:

::

   stage, check             ends     mean      99%     most    stage  signoff   only
   placement setup           489   -0.094   +0.052   +0.118   +0.409   +0.981   8480
   placement hold           4232   -0.001   +0.044   +0.301   +0.123   +0.151   7301
   global_route setup        489   -0.074   +0.044   +0.377   +0.456   +0.981   8480
   global_route hold        4232   -0.005   +0.021   +0.106   +0.110   +0.151   7301
   nominal setup             489   -0.063   +0.019   +0.106   +0.800   +0.981   8481
   nominal hold             4232   -0.003   +0.022   +0.058   +0.148   +0.151   7301
   extraction setup          489   -0.094   +0.021   +0.022   +0.485   +0.981   8480
   extraction hold          4232   -0.005   +0.011   +0.030   +0.149   +0.151   7301

The 8,480 setup endpoints that only the stages time are the scan enable pins. The same
comparison on the final layout of this run:

::

   stage, check             ends     mean      99%     most    stage  signoff   only
   placement setup           511   -0.080   +0.846   +0.921   +0.580   +0.841   8483
   placement hold           4915   -0.003   +0.091   +0.222   +0.078   +0.101   7304
   global_route setup        511   -0.062   +0.219   +0.257   +0.630   +0.841   8483
   global_route hold        4915   -0.008   +0.026   +0.228   +0.068   +0.101   7304
   nominal setup             511   -0.069   +0.233   +0.252   +0.722   +0.841   8483
   nominal hold             4915   -0.005   +0.028   +0.074   +0.080   +0.101   7304
   extraction setup          511   -0.127   +0.015   +0.016   +0.579   +0.841   8483
   extraction hold          4915   -0.008   +0.011   +0.040   +0.081   +0.101   7304

The change stage's extraction stays within 0.016 ns of sign-off on setup and 0.040 ns on
hold, inside the margins of its rounds. The earlier estimates now read far above
sign-off on a few endpoints (placement setup +0.85 ns at the 99th percentile, several
of them in the patch buffer), and the cause was not traced. The change stage repaired
what they missed, from +0.099 ns of setup on entry to +0.580 ns. The margins were not
derived again from this layout.

Timing and power at sign-off
----------------------------

==========================================  ===========  ==================  ==================
Figure                                      r15          a388318, r15 RTL    f9d464d
==========================================  ===========  ==================  ==================
Setup, slow corner, maximum RC              +0.981 ns    +0.809 ns           +0.841 ns
Hold, fast corner, minimum RC               +0.151 ns    +0.080 ns           +0.101 ns
Setup, shift mode, slow corner              +5.226 ns    not kept            +5.381 ns
Clock skew ``clk``, clock check, slow       0.350 ns     not read            0.515 ns
Power on the workload                       90.01 mW     93.67 mW            62.33 mW
Cell area without macros                    957,524 um2  not kept            925,420 um2
==========================================  ===========  ==================  ==================

Power by class, from ``scripts/power_breakdown.py`` on the instance reports. Run r20 is
the new RTL with the release 1.1 flow, and r17's layout D the new RTL with the new clock
tree and the release 1.1 repairs (62.2 mW):

===========================  ==========  ==========  ==================  ==========
Class                        r15 (mW)    r20 (mW)    a388318, r15 RTL    This run
===========================  ==========  ==========  ==================  ==========
Registers                    42.19       29.26       42.71               29.11
SRAMs                        23.16       16.37       23.18               16.37
Clock trees                  15.16       11.20       17.46               10.16
Logic                        4.65        2.69        5.79                3.31
Setup repair                 2.82        1.83        0                   0
Slew and load repair         1.07        0.52        2.69                2.05
Fanout repair                0.26        0.07        1.37                0.98
Hold repair                  0.45        0.30        0.28                0.10
Ports, scan, clock gates     0.24        0.25        0.20                0.25
Whole block                  90.01       62.49       93.67               62.33
===========================  ==========  ==========  ==================  ==========

The repair cells take 3.13 mW against 2.72 mW in r20, and the logic 0.62 mW more,
because the logic is no longer resized by the placer's own passes and only the power
recovery sizes it down. The clock trees take 1.04 mW less, most of it from the new
tree (r17). On the release 1.1 RTL the flow took 3.7 mW more than r15, 2.3 mW of it
in the clock trees, whose placement changed with the placer's repairs. The power goal of
76.5 mW is met.

The clock check passed at every corner and mode, but its skew of ``clk`` at the slow
corner rose to 0.515 ns of the 0.6 ns limit, with ``u_resp1`` earliest and the latest
register in the filter (2.036 ns). Ten tree pins read over 0.12 ns on entry to the change
stage (0.1387 ns at most), and the stage sized two trunk drivers and buffered the far
loads of three nets, which adds a stage ahead of part of the filter's subtree (run record
"Change stage after routing"). Run r17's layout had no tree pin over the limit before
that stage and read 0.328 ns, and this flow on the gated RTL with the release 1.1 tree,
before the second merge, read 0.343 ns. The interplay of the new tree with this placement was not traced further.

Not run
-------

The whole sign-off was not run, so DRC, LVS, IR drop, equivalence, the gate-level runs,
the record and the release bars are unchecked on this layout. The pair was not laid out
on the new views, and the view, hand-off, scan shift and floorplan checks were not run.
The advance of the SRAM clocks was weighed and not taken (plan, Memories).
