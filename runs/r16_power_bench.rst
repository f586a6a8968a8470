Mode change testbench and power probes
======================================

The power change stops the filter, the response buffer and the peak finder's data
stages in extract frames. Its review items P-1 and P-2 name two ways in which such a
stop loses outputs: an extractor stopped by a find frame while an extract frame's
results are still held by ``res_tready``, and a gate that opens only on the find
mode, which the register set reaches one cycle after ``frame_start``. The mode change
testbench ``sfe_power_tb`` (``tb/sfe_power_tb.sv``, described in the testbench
README) covers both at the ports, and it is run by block sign-off as an extra bench.
With ``POWER_PROBES`` defined it also watches four enables inside the block, which
``make power-probes`` runs in the simulator.

Functional runs
---------------

The five runs pass in Verilator and in the simulator on the RTL before the power change
(commit e334f20) and on the RTL of the power change (commit 56e4687). Each takes under
0.1 s of wall time in Verilator, 0.3 s together, and 78 us of simulated time at most.
Seeds 2 to 7 of every run also pass in the simulator on both.

=====================  ======================  ======================
Run                    RTL e334f20             RTL 56e4687
=====================  ======================  ======================
traffic                pass, 0.09 s            pass
after_reset            pass, 0.08 s            pass
find_after_extract     pass, 0.04 s            pass
mode_change_held       pass, 0.04 s            pass
test_mode_memories     pass, 0.02 s            pass
=====================  ======================  ======================

The times are Verilator's wall times in the mutant check's build of the bench on
commit 44346f7.

Two planted faults in copies of the power change's RTL show what the runs catch. An
extractor whose clock gate also needs the extract mode (P-1) leaves the held frame
without its last results and trailer, and every later frame is skipped, so
``mode_change_held`` fails. A filter that latches the mode at ``frame_start``, before
the new set is in place (P-2), lets no slot of a find frame that follows an extract
frame into the filter, and ``find_after_extract`` fails::

   p1 mode_change_held: ERROR ... west halo of frame 49 (#2 extract after the held change) row 0 missing
   p1 mode_change_held: BENCH FAIL: 105 errors in test=mode_change_held seed=1
   p2 find_after_extract: ERROR ... frame 47 (#1 find with peaks in its first rows) still waiting after
      300000 cycles: 0 beats received, prepared 1, state 1
   p2 find_after_extract: BENCH FAIL: 84 errors in test=find_after_extract seed=1

The P-2 fault also fails ``traffic``, ``after_reset`` and ``mode_change_held``.

Survivors of the earlier draw
-----------------------------

In ``signoff run signoff/sfe.toml --only mutants`` on commit 44346f7 (201 s with 4
jobs), three of the four earlier survivors are now caught, and the mutant check passes
with 29 of 30 over all modules and 20 of 20 in control logic. An extra bench does not
count at a release, where the block's own bench alone gives 27 of 30 and 19 of 20, as
before.

======  ================================================  ==========================
Mutant  Change                                            Verdict
======  ================================================  ==========================
15      raw SRAM wrapper, ``~test_mode`` stuck at 1 in    caught by
        ``u_line_buffer.u_raw0.memory_enable``            ``test_mode_memories``
19      FIFO SRAM wrapper, ``~test_mode`` stuck at 1 in   caught by
        ``u_record_fifo.u_mem.write_port_enable``         ``test_mode_memories``
25      ``u_spot_capture.window_open`` never reset        survived
92      ``frame_start`` inverted in ``u_config``'s load   caught by ``after_reset``
        of ``last_frame``
======  ================================================  ==========================

Mutants 15 and 19 show only while ``test_mode`` is 1, and mutant 92 only while
``STATUS`` bit 8 is 0 after a compute reset. The specification said nothing about
either, so it now states what the ports show: rows and list beats that arrive in test
mode are not stored, and ``STATUS`` bits 7:0 read 0 until a frame is accepted after a
compute reset.

Mutant 25 cannot be caught at the ports. A compute reset can leave the window flag
high, but only ``frame_start`` and a line buffer slot change it, and the capture reads
it only while active. After the reset no slot comes before the next accepted frame,
and that frame's ``frame_start`` clears the flag one cycle before the capture turns
active. ``after_reset`` still cuts an extract frame in its capture and then sends a
spot at row 0, column group 0, the window that the stale flag would open.

Power probes
------------

``make power-probes`` checks that the filter's and the peak finder's clock gate
enables and both response SRAM enables stay low from the third edge after an accepted
extract frame's first beat to the next accepted frame's first beat.

================================================  ========  ==========================
RTL                                               Result    Extract cycles probed
================================================  ========  ==========================
power change, commit 56e4687                      PASS      13,889 over five runs
copy with the filter's ``find_mode`` qualifier    FAIL      13,889, 9,309 failing
removed                                                     cycles
before the power change, commit e334f20           FAIL      none, the peak finder has
                                                            no clock gate to probe
================================================  ========  ==========================

::

   power-probes: +test=traffic +seed=1
   ERROR test=traffic seed=1 at 13602.2 ns cycle 1871: power probe: enables filter 1 peak 0 resp0 0 resp1 0 in an extract frame
   ERROR test=traffic seed=1 at 13682.1 ns cycle 1882: power probe: enables filter 1 peak 1 resp0 1 resp1 1 in an extract frame
   sfe_power_tb: 4207 cycles of extract frames probed
   BENCH FAIL: 3178 errors in test=traffic seed=1
   power-probes: +test=traffic +seed=1 failed, simulation exit 1
   ...
   power-probes: FAIL, 5 of 5 runs, 2 s

Without ``POWER_PROBES`` the same five runs pass on the planted fault, so it changes
no output and only the probes find it. On the power change's RTL all five runs pass in 2 s::

   power-probes: +test=traffic +seed=1
   sfe_power_tb: 4207 cycles of extract frames probed
   BENCH PASS
   ...
   power-probes: PASS, 5 runs, 2 s

Not checked
-----------

The extra bench has not been run at gate level. Sign-off counts it only in its
coverage and mutant checks, and no netlist of the power change exists yet. The probe window starts three edges after the first beat, which
allows for the pin register and the mode register and is not taken from the
specification.
