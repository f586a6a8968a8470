diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-26 22:20:42.158377254 +0000
+++ b/doc/interface.rst	2026-12-26 22:29:00.913296029 +0000
@@ -314,13 +314,19 @@
 =======  ================================================================
 20:0     records sent (find) or results sent (extract) for the frame
 28:21    frame number
-29       overflow (find mode), 0 in extract mode
+29       overflow (find mode), or not all measured (extract mode)
 31:30    11
 =======  ================================================================
 
 An empty frame still sends its trailer. The trailer of frame F is sent after the last
 record or result of F and before any beat of a later frame.
 
+In extract mode bit 29 is 1 when one or more results of the frame carry a status
+other than measured (0x81, 0x82 or 0x83), and 0 when every result is measured or the
+list is empty. You can therefore skip the statuses of a frame whose trailer shows 0.
+A compute reset that cuts a frame clears what the block has noted for it, so the
+next frame's bit 29 depends on that frame's own results alone.
+
 Spot list
 ---------
 
@@ -557,8 +563,8 @@
 =======  =================  =========================================================
 Address  Name               Fields
 =======  =================  =========================================================
-0x00     ID                 0x5FE00001: bits 31:8 the design (0x5FE000), bits 7:0 the
-                            revision (0x01)
+0x00     ID                 0x5FE00002: bits 31:8 the design (0x5FE000), bits 7:0 the
+                            revision (0x02)
 0x10     COMMIT_STATUS      bits 1:0 state of the last accepted commit (0 none,
                             1 waiting, 2 applied, 3 cancelled), bits 15:8 its frame
                             number, bit 16 the last commit or cancel was refused
diff -ruN a/model/sfe_model.sv b/model/sfe_model.sv
--- a/model/sfe_model.sv	2026-12-26 22:20:42.152832014 +0000
+++ b/model/sfe_model.sv	2026-12-26 22:24:51.884324977 +0000
@@ -9,6 +9,7 @@
   localparam bit [7:0] STATUS_OUTSIDE = 8'h83;
 
   localparam int REGISTER_COUNT = 256;
+  localparam bit [31:0] DESIGN_ID = 32'h5FE0_0002;
   localparam int INTENSITY_MAX = (1 << 24) - 1;
   localparam int RESPONSE_MIN = -32768;
   localparam int RESPONSE_MAX = 32767;
@@ -83,9 +84,15 @@
     return {2'b01, 22'd0, frame[7:0]};
   endfunction
 
-  // Format a trailer
-  function automatic bit [31:0] trailer_word(int count, int frame, bit overflow);
-    return {2'b11, overflow, frame[7:0], count[20:0]};
+  // Format a trailer, with bit 29 the overflow flag of a find frame or the status flag of an extract frame
+  function automatic bit [31:0] trailer_word(int count, int frame, bit flag);
+    return {2'b11, flag, frame[7:0], count[20:0]};
+  endfunction
+
+  // Status flag of an extract trailer for results sent in this order
+  function automatic bit status_flag(result_t results[$]);
+    foreach (results[i]) if (results[i].status != STATUS_MEASURED) return 1;
+    return 0;
   endfunction
 
   // Format an extract result
@@ -93,6 +100,32 @@
     return {status, intensity[23:0]};
   endfunction
 
+  // Status flag of the result stream
+  // A result that is not measured sets it, and the next trailer reads and clears it. A compute reset clears it
+  // too, because a frame that the reset cuts has no trailer of its own.
+  class sfe_status_flag;
+    bit flag;
+
+    function new();
+      flag = 0;
+    endfunction
+
+    function void result(bit [7:0] status);
+      if (status != STATUS_MEASURED) flag = 1;
+    endfunction
+
+    function bit trailer();
+      bit value;
+      value = flag;
+      flag = 0;
+      return value;
+    endfunction
+
+    function void reset();
+      flag = 0;
+    endfunction
+  endclass
+
   // Register set
   class sfe_config;
     bit mode;
diff -ruN a/rtl/sfe_pkg.sv b/rtl/sfe_pkg.sv
--- a/rtl/sfe_pkg.sv	2026-12-26 22:20:42.151816884 +0000
+++ b/rtl/sfe_pkg.sv	2026-12-26 22:28:45.763650083 +0000
@@ -40,7 +40,7 @@
   localparam logic [7:0] REG_STATUS = 8'h12;
   localparam logic [7:0] REG_COUNTER0 = 8'h20;
   localparam int COUNTERS = 9;
-  localparam logic [31:0] ID_VALUE = 32'h5FE0_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5FE0_0002;
 
   // counter indices
   localparam int CNT_FRAMES_ACCEPTED = 0;
diff -ruN a/rtl/sfe_result_queue.sv b/rtl/sfe_result_queue.sv
--- a/rtl/sfe_result_queue.sv	2026-12-26 22:20:42.152162301 +0000
+++ b/rtl/sfe_result_queue.sv	2026-12-26 22:28:45.766920745 +0000
@@ -48,6 +48,7 @@
   logic                     head_trailer;
   logic [7:0]               head_status;
   logic [28:0]              head_fields;
+  logic                     unmeasured_sent;
 
   assign push = result_push || trailer_push;
   assign pop_trailer = head_pop && head_trailer;
@@ -64,6 +65,16 @@
     end
   end
 
+  // Note a popped status other than measured until the frame's trailer is popped
+  // The trailer takes the flag as it is popped, since every result of its frame has been popped before it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      unmeasured_sent <= 1'b0;
+    end else if (head_pop) begin
+      unmeasured_sent <= !head_trailer && (unmeasured_sent || !head_measured);
+    end
+  end
+
   // Count entries with and without the pop, which selects last
   // The capture pushes a status exactly one cycle after it takes the spot, so a spot taken now is the only one
   // whose status is still to come. The room is worked out for each outcome of the take and the pop.
@@ -114,6 +125,6 @@
   assign head_valid = count != 5'd0;
   assign head_last = head_trailer;
   assign head_measured = entry_measured[read_pointer];
-  assign head_data = head_trailer ? {TYPE_TRAILER, 1'b0, head_fields} : {head_status, 24'd0};
+  assign head_data = head_trailer ? {TYPE_TRAILER, unmeasured_sent, head_fields} : {head_status, 24'd0};
 
 endmodule
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 22:20:42.153018844 +0000
+++ b/tb/README.rst	2026-12-26 22:31:10.216793897 +0000
@@ -175,6 +175,14 @@
        held in reset; a waiting commit and a refused one across a compute reset; a
        frame and its list sent during the reset
      - DR-5, R2-2, R2-3
+   * - ``reset_cut``
+     - an extract frame cut by a compute reset after an outside result has been sent,
+       and one cut after a passed result, each followed by an extract frame whose
+       spots are all measured and whose trailer must read bit 29 at 0; an extract
+       frame with an outside spot that is not cut, whose trailer must read 1. The run
+       is listed as an extra bench of the release 1.4.1 sign-off, since the design
+       description holds twelve runs
+     - E-4, E-5
    * - ``reset_ring``
      - a ring reset in mid-traffic and in each cycle of a commit packet and after it;
        commits refused for 32 cycles; a compute reset after a ring reset alone, which
diff -ruN a/tb/sfe_pair_tb.sv b/tb/sfe_pair_tb.sv
--- a/tb/sfe_pair_tb.sv	2026-12-26 22:20:42.153127357 +0000
+++ b/tb/sfe_pair_tb.sv	2026-12-26 22:30:56.982798649 +0000
@@ -168,6 +168,8 @@
   int extra_skipped[STRIPES];
   bit [STRIPES-1:0] ready_random = '1;
   longint ready_held_until[STRIPES];
+  int flag_trailers[2] = '{0, 0};
+  bit flag_wanted[2] = '{0, 0};
 
   // Report a failure
   function automatic void fail(string message);
@@ -179,7 +181,7 @@
   // Name the fields of a result stream word
   function automatic string describe(bit [31:0] word, bit last);
     if (last || word[31:30] == 2'b11) begin
-      return $sformatf("%h (trailer: count %0d frame %0d overflow %0d)", word, word[20:0], word[28:21], word[29]);
+      return $sformatf("%h (trailer: count %0d frame %0d flag %0d)", word, word[20:0], word[28:21], word[29]);
     end
     if (word[31:30] == 2'b10) return $sformatf("%h (status %h intensity %0d)", word, word[31:24], word[23:0]);
     return $sformatf("%h (record: x %0d y %0d qx %0d qy %0d)", word, spot_x(word), spot_y(word), spot_qx(word),
@@ -237,6 +239,7 @@
                      describe(data, last), last));
     end
     frame.beats_checked[stripe]++;
+    if (beat.last && data === beat.data && frame.config_of[stripe].mode) flag_trailers[data[29]]++;
     if (beat.last) begin
       $display("[%0t] frame %0d (%s) stripe %0d: %0d beats checked, %0d mismatches in the frame so far", $realtime,
                frame.number, frame.name, stripe, frame.beats_checked[stripe], frame.mismatches);
@@ -1439,6 +1442,7 @@
     bit [31:0] registers[REGISTER_COUNT];
     pair_frame list_frames[8];
     $display("list_faults: stray beats, an earlier frame's list and a later header, on each stripe");
+    flag_wanted = '{1, 1};
     base_registers(registers);
     registers[ADDRESS_HEIGHT] = 32'd6;
     weight_registers(rng, registers);
@@ -1584,7 +1588,7 @@
       frame.push_expected(stripe, result_word(outside ? STATUS_OUTSIDE : STATUS_PASSED, 0), 1'b0,
                           $sformatf("late result %0d", i));
     end
-    frame.push_expected(stripe, trailer_word(spots.size(), frame.number, 1'b0), 1'b1, "trailer");
+    frame.push_expected(stripe, trailer_word(spots.size(), frame.number, spots.size() > 0), 1'b1, "trailer");
   endfunction
 
   // Spot beats that no header leads, the last with tlast
@@ -1993,6 +1997,10 @@
     if (halo_lag_high > 0) begin
       $display("sfe_pair_tb: outer halo beats left %0d to %0d cycles after their stream beats", halo_lag_low, halo_lag_high);
     end
+    $display("sfe_pair_tb: extract trailers with bit 29 at 0: %0d, at 1: %0d", flag_trailers[0], flag_trailers[1]);
+    foreach (flag_wanted[value]) begin
+      if (flag_wanted[value] && flag_trailers[value] == 0) fail($sformatf("no extract trailer with bit 29 at %0d", value));
+    end
     $display("FIGURE cycles %0d", cycle);
     $display("sfe_pair_tb: %0d and %0d result beats, %0d errors", result_beats[0], result_beats[1], errors);
     if (errors > 0) begin
diff -ruN a/tb/sfe_pair_tb_pkg.sv b/tb/sfe_pair_tb_pkg.sv
--- a/tb/sfe_pair_tb_pkg.sv	2026-12-26 22:20:42.153229438 +0000
+++ b/tb/sfe_pair_tb_pkg.sv	2026-12-26 22:27:09.117471611 +0000
@@ -47,7 +47,7 @@
   localparam int ADDRESS_ACTIVE_FRAME = 8'h11;
   localparam int ADDRESS_STATUS = 8'h12;
   localparam int ADDRESS_COUNTER0 = 8'h20;
-  localparam bit [31:0] ID_WORD = 32'h5FE0_0001;
+  localparam bit [31:0] ID_WORD = DESIGN_ID;
 
   // counters in register order
   localparam int COUNTERS = 9;
@@ -317,7 +317,9 @@
       if (config_of[0].mode == 1'b0) sfe_model::find(image, config_of[0], peaks);
       for (int s = 0; s < STRIPES; s++) begin
         int count;
+        bit flag;
         count = 0;
+        flag = 0;
         if (config_of[s].mode == 1'b0) begin
           bit [31:0] words[$];
           sfe_model::records(peaks, s * STRIPE_COLUMNS, STRIPE_COLUMNS, words);
@@ -336,8 +338,9 @@
             else dropped[s]++;
           end
           count = results.size();
+          flag = status_flag(results);
         end
-        push_expected(s, trailer_word(count, number, 1'b0), 1'b1, "trailer");
+        push_expected(s, trailer_word(count, number, flag), 1'b1, "trailer");
       end
 
       // Count halo misses
diff -ruN a/tb/sfe_pair_test_tb.sv b/tb/sfe_pair_test_tb.sv
--- a/tb/sfe_pair_test_tb.sv	2026-12-26 22:20:42.153297646 +0000
+++ b/tb/sfe_pair_test_tb.sv	2026-12-26 22:27:09.119729718 +0000
@@ -185,7 +185,7 @@
   // Name the fields of a result stream word
   function automatic string describe(bit [31:0] word, bit last);
     if (last || word[31:30] == 2'b11) begin
-      return $sformatf("%h (trailer: count %0d frame %0d overflow %0d)", word, word[20:0], word[28:21], word[29]);
+      return $sformatf("%h (trailer: count %0d frame %0d flag %0d)", word, word[20:0], word[28:21], word[29]);
     end
     if (word[31:30] == 2'b10) return $sformatf("%h (status %h intensity %0d)", word, word[31:24], word[23:0]);
     return $sformatf("%h (record: x %0d y %0d qx %0d qy %0d)", word, spot_x(word), spot_y(word), spot_qx(word),
diff -ruN a/tb/sfe_power_tb.sv b/tb/sfe_power_tb.sv
--- a/tb/sfe_power_tb.sv	2026-12-26 22:20:42.153378377 +0000
+++ b/tb/sfe_power_tb.sv	2026-12-26 22:30:56.981473348 +0000
@@ -384,6 +384,7 @@
   task automatic test_find_after_extract();
     int widths[3];
     widths = '{16, 32, 64};
+    bench.flag_wanted = '{1, 1};
     foreach (widths[i]) begin
       sfe_config extract_set;
       sfe_config find_set;
@@ -484,6 +485,7 @@
     bit [31:0] second_list[$];
     sfe_image hybrid;
     result_t results[$];
+    bit held_flag;
     int split;
 
     // Stream row 0 of a find frame in test mode
@@ -571,6 +573,7 @@
 
     // Expect the results of the list before
     sfe_model::extract(b.image, extract_set, first_list, 0, results);
+    held_flag = status_flag(results);
     held.delete();
     foreach (results[i]) held.push_back(result_word(results[i].status, int'(results[i].intensity)));
     results.delete();
@@ -578,7 +581,7 @@
     exact.delete();
     foreach (results[i]) exact.push_back(result_word(results[i].status, int'(results[i].intensity)));
     if (same_words(held, exact)) bench.fail("bench: the list tail in test mode would not change the results");
-    compare_captured(b, held, trailer_word(held.size(), b.number, 0), "list tail not stored in test mode");
+    compare_captured(b, held, trailer_word(held.size(), b.number, held_flag), "list tail not stored in test mode");
   endtask
 
   // Run
@@ -634,6 +637,7 @@
 `ifdef POWER_PROBES
     $display("sfe_power_tb: %0d cycles of extract frames probed", probe_checks);
 `endif
+    bench.check_trailer_flags();
     $display("sfe_power_tb: %0d result beats, %0d errors", bench.res_beat_count, bench.errors);
     if (bench.errors > 0) begin
       $display("BENCH FAIL: %0d errors in test=%s seed=%0d", bench.errors, test_name, seed);
diff -ruN a/tb/sfe_stream_tb.sv b/tb/sfe_stream_tb.sv
--- a/tb/sfe_stream_tb.sv	2026-12-26 22:20:42.153453648 +0000
+++ b/tb/sfe_stream_tb.sv	2026-12-26 22:30:56.982017046 +0000
@@ -154,6 +154,7 @@
   // Two results wait in the output and skid registers and 15 statuses in the queue, and the trailer then takes
   // the 16th entry while the head status is a measured one.
   task automatic test_queue_full();
+    bench.flag_wanted = '{0, 1};
     for (int variant = 0; variant < 3; variant++) begin
       sfe_config cfg;
       frame_item e;
@@ -192,6 +193,7 @@
     sfe_settings::random_weights(cfg, bench.rng);
     configure(cfg);
     $display("trailers_held: five empty lists with ready low");
+    bench.flag_wanted = '{1, 0};
     foreach (frames[i]) begin
       frames[i] = bench.new_frame($sformatf("empty list %0d", i));
       bench.lists.push_list(frames[i].number, none);
@@ -258,6 +260,7 @@
     endcase
     drain();
     wait_ring(8);
+    bench.check_trailer_flags();
     $display("sfe_stream_tb: %0d result beats, %0d errors", bench.res_beat_count, bench.errors);
     if (bench.errors > 0) begin
       $display("BENCH FAIL: %0d errors in test=%s seed=%0d", bench.errors, test_name, seed);
diff -ruN a/tb/sfe_tb.sv b/tb/sfe_tb.sv
--- a/tb/sfe_tb.sv	2026-12-26 22:20:42.153516716 +0000
+++ b/tb/sfe_tb.sv	2026-12-26 22:28:42.642866904 +0000
@@ -409,13 +409,14 @@
     tests_go = 1;
     wait_clk(1);
     if (!(test_name inside {"find", "extract", "backpressure", "list_faults", "ring", "mode_change", "reset_compute",
-                            "reset_ring", "frame_end", "halo_misses", "workload", "reset_both"})) begin
+                            "reset_cut", "reset_ring", "frame_end", "halo_misses", "workload", "reset_both"})) begin
       bench.fail($sformatf("unknown test %s", test_name));
       tests_done = 1;
     end
     wait (tests_done);
     drain();
     wait_ring(8);
+    bench.check_trailer_flags();
     $display("sfe_tb: %0d result beats, %0d errors", bench.res_beat_count, bench.errors);
     if (bench.errors > 0) begin
       $display("BENCH FAIL: %0d errors in test=%s seed=%0d", bench.errors, test_name, seed);
diff -ruN a/tb/sfe_tb_pkg.sv b/tb/sfe_tb_pkg.sv
--- a/tb/sfe_tb_pkg.sv	2026-12-26 22:20:42.153598148 +0000
+++ b/tb/sfe_tb_pkg.sv	2026-12-26 22:25:13.231840059 +0000
@@ -35,7 +35,7 @@
   localparam int FIRST_TAKEN_EDGE = 3;
   localparam int FRAME_READY_CYCLES = 71;
   localparam real SNAPSHOT_DELAY_NS = 1280.0 + 80.0;
-  localparam bit [31:0] ID_VALUE = 32'h5FE0_0001;
+  localparam bit [31:0] ID_VALUE = DESIGN_ID;
   localparam int OP_NONE = 0;
   localparam int OP_READ = 1;
   localparam int OP_WRITE = 2;
@@ -621,6 +621,11 @@
 
     longint last_trailer_cycle;
 
+    // Status flag of extract trailers
+    sfe_status_flag trailer_flag;
+    int flag_trailers[2];
+    bit flag_wanted[2];
+
     // Workload figures
     longint pixel_cycles;
     longint pixels_matched;
@@ -708,6 +713,9 @@
       ring_last_valid = 0;
       ring_ids = 0;
       last_trailer_cycle = 0;
+      trailer_flag = new();
+      flag_trailers = '{0, 0};
+      flag_wanted = '{0, 0};
       pixel_cycles = 0;
       pixels_matched = 0;
     endfunction
@@ -777,6 +785,7 @@
       east_expect.delete();
       res_beats.delete();
       res_prev_pending = 0;
+      trailer_flag.reset();
       foreach (counter_expect[i]) counter_expect[i] = 0;
       stale_since = accepted_since_reset;
       stale_last = last_accepted;
@@ -1089,6 +1098,8 @@
       data = beat[31:0];
       if (f.unchecked) begin
         f.captured.push_back(beat);
+        if (last) void'(trailer_flag.trailer());
+        else if (f.extract()) trailer_flag.result(data[31:24]);
         if (last) finish_frame(f);
         else f.received++;
         return;
@@ -1097,8 +1108,10 @@
       // Trailer
       if (last) begin
         bit overflow;
+        bit flag;
         bit [31:0] expected;
         overflow = 0;
+        flag = trailer_flag.trailer();
         if (!f.extract()) begin
           if (!f.allow_drop && f.received != f.records.size()) begin
             mismatch(f, $sformatf("trailer after %0d of %0d records", f.received, f.records.size()));
@@ -1109,8 +1122,9 @@
         end else if (f.received != f.results.size()) begin
           mismatch(f, $sformatf("trailer after %0d of %0d results", f.received, f.results.size()));
         end
-        expected = trailer_word(f.received, f.number, overflow);
+        expected = trailer_word(f.received, f.number, f.extract() ? flag : overflow);
         if (data !== expected) mismatch(f, $sformatf("trailer expected %h, got %h", expected, data));
+        else if (f.extract()) flag_trailers[flag]++;
         finish_frame(f);
         return;
       end
@@ -1141,6 +1155,7 @@
       end
 
       // Result of an extract frame
+      trailer_flag.result(data[31:24]);
       if (f.received >= f.results.size()) begin
         mismatch(f, $sformatf("extra result %h", data));
       end else begin
@@ -1172,6 +1187,14 @@
       f.received++;
     endfunction
 
+    // Report the extract trailers by bit 29, and fail when a value that the run must show is missing
+    function void check_trailer_flags();
+      $display("extract trailers: %0d with bit 29 at 0, %0d at 1", flag_trailers[0], flag_trailers[1]);
+      foreach (flag_wanted[value]) begin
+        if (flag_wanted[value] && flag_trailers[value] == 0) fail($sformatf("no extract trailer with bit 29 at %0d", value));
+      end
+    endfunction
+
     function void check_results();
       while (1) begin
         frame_item f;
diff -ruN a/tb/sfe_tb_tests.svh b/tb/sfe_tb_tests.svh
--- a/tb/sfe_tb_tests.svh	2026-12-26 22:20:42.153695591 +0000
+++ b/tb/sfe_tb_tests.svh	2026-12-26 22:30:56.980779720 +0000
@@ -218,6 +218,7 @@
   // extract
   task automatic test_extract();
     $display("extract: in-order lists, bursts of up to two at row ends");
+    bench.flag_wanted = '{1, 1};
     for (int i = 0; i < 16; i++) begin
       sfe_config cfg;
       frame_item f;
@@ -414,6 +415,7 @@
     cfg = bench.make_config(1, w, hgt);
     sfe_settings::random_weights(cfg, bench.rng);
     configure(cfg);
+    bench.flag_wanted = '{1, 1};
 
     $display("list_faults: bursts of eight and six spots");
     f = bench.new_frame("bursts beyond two");
@@ -1237,6 +1239,71 @@
     check_registers("reset_compute");
   endtask
 
+  // reset_cut
+  // An extract frame is cut by a compute reset once a result that is not measured has been sent, so the status
+  // flag holds a 1 that no trailer has read. The next extract frame measures every spot and must read bit 29 at 0.
+  task automatic test_reset_cut();
+    sfe_config cfg;
+    frame_item f;
+    frame_item g;
+    bit [31:0] spots[$];
+    longint deadline;
+    bit [7:0] status;
+    cfg = bench.make_config(1, 64, 10);
+    sfe_settings::random_weights(cfg, bench.rng);
+    configure(cfg);
+    bench.flag_wanted = '{1, 1};
+
+    for (int variant = 0; variant < 2; variant++) begin
+      status = variant == 0 ? STATUS_OUTSIDE : STATUS_PASSED;
+      $display("reset_cut: extract frame cut after a result of status %h has been sent", status);
+
+      // Send an outside spot first, or a passed one behind a measured spot, and a late spot that keeps the trailer back
+      spots.delete();
+      if (variant == 0) begin
+        spots.push_back(spot_word(bench.rng.range(64, 1000), 1, 0, 0));
+      end else begin
+        spots.push_back(spot_word(12, 2, 0, 0));
+        spots.push_back(spot_word(12, 1, 0, 0));
+      end
+      spots.push_back(spot_word(bench.rng.range(20, 40), 9, 0, 0));
+      f = bench.new_frame($sformatf("cut after status %h", status));
+      sfe_scene::noise(f.scene, bench.rng, 0, 200);
+      bench.lists.push_list(f.number, spots);
+      bench.send_frame(f);
+
+      // Cut the frame once the result has left the block
+      deadline = cycle + DRAIN_LIMIT;
+      while (f.not_measured == 0 && !f.finished && cycle < deadline) wait_clk(1);
+      if (f.not_measured == 0 || f.finished) begin
+        bench.fail($sformatf("%s: no result of status %h before the trailer", f.name(), status));
+      end
+      if (f.last_status != status) bench.fail($sformatf("%s: last result %h, expected %h", f.name(), f.last_status, status));
+      $display("[%0t] %s: compute reset after %0d results", $realtime, f.name(), f.received);
+      compute_reset(RESET_MIN_NS + 40.0);
+      bench.clear_plans();
+      bench.drop_unsent_list();
+      wait_clk(int'(LOAD_TIME_NS / period_ns) + 40);
+
+      // Measure every spot of the next frame
+      g = bench.new_frame($sformatf("after the cut after status %h", status));
+      bench.plan_conforming_list(g, 5, 40, 0);
+      bench.send_frame(g);
+      drain();
+      if (!g.finished) bench.fail($sformatf("%s has no trailer", g.name()));
+      else if (g.not_measured != 0) bench.fail($sformatf("bench: %s has %0d results not measured", g.name(), g.not_measured));
+      else if (g.matched) $display("[%0t] %s: trailer with bit 29 at 0 after the cut", $realtime, g.name());
+    end
+
+    // Read bit 29 at 1 from a frame that is not cut
+    $display("reset_cut: extract frame with an outside spot, not cut");
+    g = bench.new_frame("outside spot, not cut");
+    bench.plan_conforming_list(g, 5, 40, 1);
+    bench.send_frame(g);
+    drain();
+    check_registers("reset_cut");
+  endtask
+
   // reset_ring
   task automatic test_reset_ring();
     sfe_config cfg;
@@ -1863,7 +1930,7 @@
       as_own.push_back({1'b0, result_word(results[i].status, int'(results[i].intensity))});
       if (results[i].status == STATUS_MEASURED) measured++;
     end
-    as_own.push_back({1'b1, trailer_word(results.size(), f.number, 0)});
+    as_own.push_back({1'b1, trailer_word(results.size(), f.number, status_flag(results))});
 
     // Outputs with the defaults
     joined = new(1000, 2);
@@ -2059,6 +2126,14 @@
       tests_done = 1;
     end
   end
+
+  initial begin
+    wait (tests_go);
+    if (test_name == "reset_cut") begin
+      test_reset_cut();
+      tests_done = 1;
+    end
+  end
 
   initial begin
     wait (tests_go);
