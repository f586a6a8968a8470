Paths and clock tree at 6.4 ns
==============================

The release 1.2 RTL was laid out at the 156.25 MHz grade before any RTL change, to
read which paths the shorter period calls on and to trace the clock skew of release
1.2. The constraints were at 6.4 ns from commit 66732b3. Each build ran
``make final BUILD=build/base64 THREADS=8`` from the same synthesis, and sign-off's
slack group timed it (``signoff run signoff/sfe.toml --only timing`` or
``--only slack`` with ``-D build=build/base64``, each into a folder of its own). The
clock check (``make check-clocks``) and ``make clock-subtrees`` read the same layouts.

Paths at placement
------------------

At placement, before the clock tree, ``make unit-paths`` read a worst setup slack of
-0.284 ns. The groups under +0.25 ns, with their endpoints under +1 ns:

========================================  ==========  =========  ===================================
Register group                            Worst       Under 1    Worst startpoint
========================================  ==========  =========  ===================================
``u_extractor.s0_pixels_a``               -0.284 ns   6          ``u_patch_buffer.read_pointer``
``u_log_filter.far_rows``                 -0.232 ns   26         ``u_window.window_phase``
``u_record_fifo.occupancy``               -0.179 ns   6          ``res_tready``
``u_record_fifo.list_frame``              -0.061 ns   16         ``u_spot_capture.result_push``
``u_log_filter.class4_near``              +0.015 ns   7          ``u_log_filter.near_rows``
``u_record_fifo.stored``                  +0.023 ns   9          ``u_result_out.skid_valid``
``u_record_fifo.result_count``            +0.061 ns   20         ``u_spot_capture.result_push``
``u_result_queue.result_room``            +0.089 ns   1          ``u_result_out.skid_valid``
``u_extractor.s1_product_a``              +0.112 ns   29         ``u_extractor.s0_pixels_a``
``u_extractor.result``                    +0.158 ns   96         ``u_result_out.skid_valid``
``u_extractor.s0_pixels_b``               +0.166 ns   4          ``u_patch_buffer.read_pointer``
``u_log_filter.class1``                   +0.201 ns   8          ``u_log_filter.near_rows``
``u_result_out.res_tdata``                +0.225 ns   32         ``res_tready``
========================================  ==========  =========  ===================================

These agree with sign-off's reading of the release 1.2 layout scaled to 6.4 ns: the
result stream behind ``res_tready``, the extractor's products and sum, and the
filter's sums. Placement adds the patch read (a read pointer that selects 600 bits
through a weakly driven mux) and the filter's phase select ahead of ``far_rows``,
which routing had hidden at 7.27 ns. The SRAM read registers read +0.28 to +0.29 ns
at placement with ideal clocks.

Skew of release 1.2
-------------------

``make clock-subtrees`` gives each subtree's insertion delay at the slow corner. On the
release 1.2 layout (clock check's slow extraction, 1.12 times nominal capacitance),
every subtree above the response row came out 0.13 to 0.20 ns later than its
counterpart below, although the tree stage had balanced them within 0.01 ns on
placement estimates:

=====================================  ===============  ===============
Subtree, mean insertion delay          Tree stage       Final layout
=====================================  ===============  ===============
Free tree below the row                1.830 ns         1.785 ns
Free tree above the row                1.829 ns         1.944 ns
Filter gate, below                     1.834 ns         1.853 ns
Filter gate copy, above                1.876 ns         1.991 ns
``u_resp1`` clock pin                  1.606 ns         1.521 ns
=====================================  ===============  ===============

The cause is the crossing of the row. The tree builder drew its last net to the
crossing buffer in the middle of the gap, 211 um from its driver. Routed, that net
read 0.1387 ns at the buffer's input, the worst tree pin, and the change stage mended
it with one more ``sg13g2_buf_16`` (``eco_clkbuf66918``), which delays every sink
above the row by about 0.13 ns. The SRAM pins lie on short branches below, so the
spread from ``u_resp1`` (earliest) to the filter registers above the row (latest) grew
from 0.309 ns at the tree stage to 0.515 ns.

The tree's build now puts a second buffer at the row's foot (``clkcross_foot_clk``),
so that the tree ends below the row and one net runs up the gap.
On the release 1.2 RTL at 6.4 ns the change stage then found no tree pin to fix
(``eco:`` clock tree slew 0.1151 to 0.1151 ns, 0 over), the two sides stayed within
0.05 ns, and the clock check read a skew of 0.399 ns.

Sign-off at 6.4 ns
------------------

==============================================  ============  ============  ============
Build                                           Setup         Hold          Clock check
                                                                            skew
==============================================  ============  ============  ============
1. Foot buffer                                  +0.319 ns     +0.090 ns     0.399 ns
2. and read registers fixed at the pins         +0.332 ns     +0.086 ns     not run
3. and the SRAM pins one tree level early       +0.331 ns     +0.069 ns     0.627 ns
4. Foot buffer and read registers (kept)        +0.286 ns     +0.103 ns     0.365 ns
==============================================  ============  ============  ============

After build 1 the three SRAM reads were the worst paths: the response SRAMs'
``rows_read`` (+0.319 ns), the record FIFO's ``read_register`` (+0.333 ns) and the raw
SRAMs' ``slot_raw`` (+0.425 ns). The macros' clock to output is 5.50 to 5.58 ns with
the derate, and a scan flop takes 0.32 to 0.35 ns of setup. The worst response read
ended on a register that the placer had put across the response row, behind a
``sg13g2_buf_16`` and 0.19 ns of wire. Build 2 fixes every read register beside its
data pin before global placement (``place_read_registers``), and ``rows_read`` rose to
+0.496 ns.

Build 3 moved each SRAM clock pin from its leaf buffer to the net above it. The moved
pins now hung on longer wires, the change stage found three tree pins over 0.12 ns and
mended them with buffers, one of which made a patch-buffer subtree 0.2 ns later, and
the skew reached 0.627 ns, over its limit. The advance was taken out again, so the
macros get no advance of the flow's own (design review P-4).

Build 4 is build 2 again with the port and read registers held in place while the
placement stage legalizes, since legalizing had moved one port register to 37.7 um
from its pin in build 2. The farthest port register is now 21.9 um from its pin. The
read paths in build 4 were +0.286 ns (``read_register``), +0.390 ns (``slot_raw``) and
+0.486 ns (``rows_read``), and the logic groups were all above +0.59 ns, the worst being
``u_record_fifo.occupancy`` behind ``res_tready``.

What was not run
----------------

These builds were studies of the flow and the reading. Power, the views, the pair and
the other sign-off groups were not run on them, and build 2 had no clock check.
