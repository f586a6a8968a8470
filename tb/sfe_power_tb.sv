// murun-SFE mode change and test mode testbench

module sfe_power_tb;

  import sfe_model_pkg::*;
  import sfe_tb_pkg::*;

  localparam realtime WATCHDOG_NS = 12_000_000.0;
  localparam int QUIET_DELAY = 3;

  string test_name;
  int seed;
  real period_ns;
  sfe_bench bench;
  frame_item sent[$];

  // Pins, named as the ports so that the block connects by name
  logic clk, ring_clk, rst_n, ring_rst_n;
  logic scan_en, test_mode;
  logic [7:0] scan_in, scan_out;
  logic pix_tvalid, pix_tuser, pix_tlast;
  logic [31:0] pix_tdata;
  logic spot_tvalid, spot_tlast, spot_tready;
  logic [31:0] spot_tdata;
  logic res_tvalid, res_tlast, res_tready;
  logic [31:0] res_tdata;
  logic halo_w_in_valid, halo_w_in_start, halo_w_out_valid, halo_w_out_start;
  logic [35:0] halo_w_in_data, halo_w_out_data;
  logic halo_e_in_valid, halo_e_in_start, halo_e_out_valid, halo_e_out_start;
  logic [35:0] halo_e_in_data, halo_e_out_data;
  logic ring_in_valid, ring_in_sop, ring_out_valid, ring_out_sop;
  logic [7:0] ring_in_data, ring_out_data;

  sfe dut (.*);

  longint cycle = 0;
  longint ring_cycle = 0;
  longint reset_cycle = -1;
  event clock_fell;
  event ring_fell;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Hand the outputs to the bench and drive what it plans for the next edge
  always @(negedge clk) begin
    if (bench != null && bench.started) begin
      bench.cycle = cycle;
      bench.now = $realtime;
      {bench.rst_n, bench.ring_rst_n} = {rst_n, ring_rst_n};
      bench.scan_out = scan_out;
      bench.spot_tready = spot_tready;
      {bench.res_tvalid, bench.res_tlast, bench.res_tdata} = {res_tvalid, res_tlast, res_tdata};
      {bench.halo_w_out_valid, bench.halo_w_out_start, bench.halo_w_out_data} =
        {halo_w_out_valid, halo_w_out_start, halo_w_out_data};
      {bench.halo_e_out_valid, bench.halo_e_out_start, bench.halo_e_out_data} =
        {halo_e_out_valid, halo_e_out_start, halo_e_out_data};
      bench.clock_negedge();
      {pix_tvalid, pix_tuser, pix_tlast, pix_tdata} = {bench.pix_tvalid, bench.pix_tuser, bench.pix_tlast, bench.pix_tdata};
      {spot_tvalid, spot_tlast, spot_tdata} = {bench.spot_tvalid, bench.spot_tlast, bench.spot_tdata};
      res_tready = bench.res_tready;
      {halo_w_in_valid, halo_w_in_start, halo_w_in_data} =
        {bench.halo_w_in_valid, bench.halo_w_in_start, bench.halo_w_in_data};
      {halo_e_in_valid, halo_e_in_start, halo_e_in_data} =
        {bench.halo_e_in_valid, bench.halo_e_in_start, bench.halo_e_in_data};
      if (!rst_n) reset_cycle = cycle;
`ifdef POWER_PROBES
      check_probes();
`endif
    end
    -> clock_fell;
  end

  always @(negedge ring_clk) begin
    if (bench != null && bench.started) begin
      bench.ring_cycle = ring_cycle;
      bench.now = $realtime;
      {bench.rst_n, bench.ring_rst_n} = {rst_n, ring_rst_n};
      {bench.ring_out_valid, bench.ring_out_sop, bench.ring_out_data} = {ring_out_valid, ring_out_sop, ring_out_data};
      bench.ring_negedge();
      {ring_in_valid, ring_in_sop, ring_in_data} = {bench.ring_in_valid, bench.ring_in_sop, bench.ring_in_data};
    end
    -> ring_fell;
  end

  // Wait on the events of handled falls, never on a clock, as the block testbench does
  task automatic wait_clk(int count);
    repeat (count) @(clock_fell);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(ring_fell);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) wait_clk(1);
  endtask

  // Register ring
  task automatic ring_command(int opcode, int address, bit [31:0] data, output bit [31:0] data_out,
                              output bit [1:0] flags_out);
    bit [7:0] tx[8];
    bit [7:0] rx[8];
    bit [7:0] rx_valid;
    int id;
    bench.ring_bytes(opcode, 0, 0, address, data, 2'b00, tx);
    id = bench.ring_request(tx, 8'hFF, 0);
    while (!bench.ring_done(id)) wait_ring(1);
    bench.ring_result(id, rx, rx_valid);
    bench.command_result(opcode, 0, 2'b00, tx, rx, rx_valid, data_out, flags_out);
  endtask

  task automatic reg_read(int address, output bit [31:0] value);
    bit [1:0] flags;
    ring_command(OP_READ, address, bench.rng.word(), value, flags);
    if (flags !== 2'b01) bench.fail($sformatf("read of %h: flags %b", address, flags));
  endtask

  // Make cfg the set of the next frame
  task automatic configure(sfe_config cfg);
    int addresses[$];
    bit [31:0] values[$];
    bit [31:0] data_out;
    bit [1:0] flags;
    bit unsure;
    bit predicted;
    longint deadline;
    int target;
    if (bench.same_config(cfg, bench.upcoming_config())) return;
    bench.config_writes(cfg, addresses, values);
    foreach (addresses[i]) begin
      ring_command(OP_WRITE, addresses[i], values[i], data_out, flags);
      bench.write_result(addresses[i], values[i], data_out, flags);
    end
    deadline = cycle + DRAIN_LIMIT;
    while ((bench.pending_valid || bench.scheduled.size() > 0) && cycle < deadline) wait_clk(8);
    if (bench.pending_valid) bench.fail("bench: a waiting commit was never applied");
    target = (bench.frame_counter + 1) & 255;
    predicted = bench.commit_predict(target, unsure);
    ring_command(OP_COMMIT, 0, {24'd0, 8'(target)}, data_out, flags);
    if (!bench.commit_result(target, flags, predicted, unsure)) bench.fail($sformatf("commit for frame %0d refused", target));
    bench.frame_counter = target;
  endtask

  task automatic send(frame_item f, longint earliest = 0);
    bench.send_frame(f, earliest);
    sent.push_back(f);
  endtask

  task automatic drain();
    longint deadline;
    deadline = cycle + DRAIN_LIMIT;
    while (bench.busy() && cycle < deadline) wait_clk(16);
    bench.report_stuck(DRAIN_LIMIT);
  endtask

  // Resets, released clear of both clock edges
  task automatic reset_block(bit compute, bit ring);
    wait_clk(1);
    #1.013;
    if (compute) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    if (compute) bench.drop_unsent_list();
    #(RESET_MIN_NS + 40.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (compute) begin
      bench.compute_release_time = $realtime;
      bench.clear_plans();
    end
    if (ring) begin
      bench.ring_plan.delete();
      wait_ring(SNAPSHOT_WAIT);
    end
    wait_clk(80);
  endtask

`ifdef POWER_PROBES
  // Extract frames hold the find datapath off
  // The quiet span runs from QUIET_DELAY edges after an accepted extract frame's first beat to the edge before
  // the next accepted frame's first beat, and ends at a compute reset.
`ifndef PEAK_GATE_ENABLE
`define PEAK_GATE_ENABLE dut.u_peak_finder.u_gate.enable
`endif
  longint probe_checks = 0;

  function automatic bit extract_quiet();
    frame_item latest;
    latest = null;
    foreach (sent[i]) begin
      if (sent[i].state == FRAME_ACCEPTED && sent[i].first_cycle <= cycle) latest = sent[i];
    end
    if (latest == null || !latest.extract()) return 0;
    return cycle >= latest.first_cycle + QUIET_DELAY && latest.first_cycle > reset_cycle;
  endfunction

  function automatic void check_probes();
    logic [3:0] enables;
    if (!extract_quiet()) return;
    enables = {dut.u_log_filter.u_gate.enable, `PEAK_GATE_ENABLE, dut.u_response_buffer.u_resp0.memory_enable,
               dut.u_response_buffer.u_resp1.memory_enable};
    probe_checks++;
    if (enables !== 4'b0000) begin
      bench.fail($sformatf("power probe: enables filter %b peak %b resp0 %b resp1 %b in an extract frame",
                           enables[3], enables[2], enables[1], enables[0]));
    end
  endfunction
`endif

  // Common steps of the runs

  function automatic frame_item find_frame(string label);
    frame_item f;
    f = bench.new_frame(label);
    sfe_scene::clusters(f.scene, bench.rng, f.cfg.width * f.cfg.height / 40 + 2, 150);
    return f;
  endfunction

  function automatic bit same_words(bit [31:0] a[$], bit [31:0] b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // Records of an image under the active set
  function automatic void model_records(sfe_image image, sfe_config cfg, ref bit [31:0] records[$]);
    peak_t peaks[$];
    records.delete();
    sfe_model::find(image, cfg, peaks);
    sfe_model::records(peaks, 0, cfg.width, records);
  endfunction

  // Compare the beats of an unchecked frame with a list of words and a trailer
  function automatic void compare_captured(frame_item f, bit [31:0] words[$], bit [31:0] trailer, string rule);
    int errors_before;
    errors_before = bench.errors;
    if (f.captured.size() != words.size() + 1) begin
      bench.fail($sformatf("%s: %0d beats, %0d expected (%s)", f.name(), f.captured.size(), words.size() + 1, rule));
      return;
    end
    foreach (words[i]) begin
      if (f.captured[i] !== {1'b0, words[i]}) begin
        bench.fail($sformatf("%s beat %0d: expected %h, got %h (%s)", f.name(), i, words[i], f.captured[i][31:0], rule));
      end
    end
    if (f.captured[words.size()] !== {1'b1, trailer}) begin
      bench.fail($sformatf("%s trailer: expected %h, got %h", f.name(), trailer, f.captured[words.size()][31:0]));
    end
    if (bench.errors == errors_before) $display("[%0t] %s: %0d beats as expected (%s)", $realtime, f.name(), f.captured.size(), rule);
  endfunction

  // Frames whose mode changes at the minimum gap, with ready and spot gaps at random
  // Only the mode changes from frame to frame, so that one write and a commit fit into each frame.
  task automatic test_traffic();
    bit modes[14];
    sfe_config cfg;
    int at_minimum;
    modes = '{0, 1, 0, 1, 1, 0, 0, 1, 0, 1, 1, 0, 1, 0};
    cfg = bench.make_config(0, 32, 12);
    sfe_settings::random_filter(cfg, bench.rng);
    sfe_settings::random_weights(cfg, bench.rng);
    cfg.threshold = bench.rng.range(50, 300);
    bench.ready_kind = READY_RANDOM;
    bench.ready_percent = 85;
    bench.spot_gap_percent = 30;
    at_minimum = 0;
    $display("traffic: %0d frames, alternating modes, ready and spot beats at random", $size(modes));
    foreach (modes[i]) begin
      frame_item f;
      longint earliest;
      cfg = cfg.copy();
      cfg.mode = modes[i];
      earliest = bench.next_frame_earliest;
      configure(cfg);
      f = bench.new_frame(modes[i] ? "extract in traffic" : "find in traffic");
      if (modes[i]) bench.plan_conforming_list(f, 5, 40, 1);
      else sfe_scene::clusters(f.scene, bench.rng, 32 * 12 / 40 + 2, 200);
      send(f);
      if (i > 0 && f.first_cycle == earliest) at_minimum++;
    end
    drain();
    $display("[%0t] traffic: %0d of %0d mode changes at the minimum gap", $realtime, at_minimum, $size(modes) - 1);
    if (at_minimum < $size(modes) / 2) bench.fail("bench: too few frames at the minimum gap");
    bench.ready_kind = READY_ALWAYS;
    bench.spot_gap_percent = 0;
  endtask

  // Each mode change as the first frame after a compute reset, and after both resets
  task automatic test_after_reset();
    sfe_config find_set;
    sfe_config extract_set;
    frame_item f;
    bit [31:0] status;
    bit [31:0] spots[$];

    find_set = bench.make_config(0, 32, 8);
    find_set.threshold = 80;
    extract_set = bench.make_config(1, 32, 8);
    sfe_settings::random_weights(extract_set, bench.rng);

    // Check that a compute reset clears the last frame number
    // STATUS bits 7:0 must read 0 until a frame is accepted after the compute reset.
    $display("after_reset: STATUS after a compute reset");
    configure(find_set);
    do begin
      f = find_frame("before a compute reset");
      send(f);
      drain();
    end while (f.number == 0);
    reset_block(1, 0);
    wait_ring(SNAPSHOT_WAIT);
    reg_read(8'h12, status);
    if (status[9:0] !== 10'h200) bench.fail($sformatf("STATUS %h after a compute reset, last frame %0d", status, f.number));
    else $display("[%0t] STATUS %h after a compute reset that followed frame %0d", $realtime, status, f.number);

    $display("after_reset: find set loaded, first frame extract");
    configure(extract_set);
    f = bench.new_frame("extract first after a reset");
    bench.plan_conforming_list(f, 5, 50, 1);
    send(f);
    drain();

    $display("after_reset: extract set loaded, first frame find");
    reset_block(1, 0);
    configure(find_set);
    f = find_frame("find first after a reset");
    send(f);
    drain();

    // Cut an extract frame while spots are captured, then start from row 0 group 0
    // The capture's window follows the line buffer's slots, and a reset in an open window must not leave the
    // frame after it with an open window at row 0, group 0.
    $display("after_reset: compute reset in an open capture window, then find and extract");
    configure(extract_set);
    f = bench.new_frame("extract cut in its capture");
    bench.plan_conforming_list(f, 5, 90, 0);
    send(f);
    wait_until_cycle(f.row_last_cycle[2] + bench.rng.range(1, 5 * (32 / 2 + 24)));
    reset_block(1, 0);
    configure(find_set);
    f = find_frame("find first after a reset in a capture");
    send(f);
    configure(extract_set);
    f = bench.new_frame("extract with a spot at row 0 group 0");
    spots.delete();
    spots.push_back(spot_word(1, 0, 0, 0));
    sfe_lists::conforming(bench.rng, 32, 8, 32 / 2 + 24, 5, PATCH_ENTRIES, 40, spots);
    begin
      bit [31:0] kept[$];
      sfe_lists::conform(spots, 32, 8, 32 / 2 + 24, 5, PATCH_ENTRIES, kept);
      bench.lists.push_list(f.number, kept);
    end
    send(f);
    drain();

    $display("after_reset: extract before both resets, find and extract after them");
    f = bench.new_frame("extract before both resets");
    bench.plan_conforming_list(f, 5, 50, 1);
    send(f);
    drain();
    reset_block(1, 1);
    configure(find_set);
    f = find_frame("find first after both resets");
    send(f);
    configure(extract_set);
    f = bench.new_frame("extract after both resets");
    bench.plan_conforming_list(f, 5, 50, 1);
    send(f);
    drain();

    $display("after_reset: find set of the defaults after both resets, first frame extract");
    reset_block(1, 1);
    configure(extract_set);
    f = bench.new_frame("extract first after both resets");
    bench.plan_conforming_list(f, 5, 50, 1);
    send(f);
    configure(find_set);
    f = find_frame("find after extract after both resets");
    send(f);
    drain();
  endtask

  // Find frames right after extract frames, with peaks in their first rows
  task automatic test_find_after_extract();
    int widths[3];
    widths = '{16, 32, 64};
    bench.flag_wanted = '{1, 1};
    foreach (widths[i]) begin
      sfe_config extract_set;
      sfe_config find_set;
      frame_item e;
      frame_item f;
      int width;
      width = widths[i];
      $display("find_after_extract: extract then find at %0d columns, peaks in rows 0 and 1", width);
      extract_set = bench.make_config(1, width, 6);
      extract_set.threshold = 100;
      sfe_settings::random_weights(extract_set, bench.rng);
      find_set = extract_set.copy();
      find_set.mode = 0;
      configure(extract_set);
      e = bench.new_frame("extract before a find frame");
      bench.plan_conforming_list(e, 5, 60, 1);
      send(e);
      configure(find_set);
      f = bench.new_frame("find with peaks in its first rows");
      sfe_scene::noise(f.scene, bench.rng, 0, 60);
      for (int x = 1; x < width - 1; x += 5) sfe_scene::blob(f.scene, x, x % 2, bench.rng.range(1500, 4000), 1.0);
      send(f);
      if (f.first_cycle != e.last_cycle + 1 + 3 * width / 2 + 100) bench.fail("bench: find frame not at the minimum gap");

      $display("find_after_extract: find then extract at %0d columns, spots in rows 0 and 1", width);
      configure(extract_set);
      e = bench.new_frame("extract right after find");
      bench.plan_conforming_list(e, 5, 60, 0);
      send(e);
      drain();
    end
  endtask

  // An extract frame's results held by ready low into the next find frame
  // The find frame's peaks lie below row 6, so that every record comes after the release and the FIFO's turn.
  task automatic test_mode_change_held();
    for (int variant = 0; variant < 2; variant++) begin
      sfe_config extract_set;
      sfe_config find_set;
      frame_item e;
      frame_item f;
      frame_item g;
      bit [31:0] records[$];
      $display("mode_change_held: results held from %s into the find frame",
               variant == 0 ? "the extract frame's row 1" : "after the extract frame's last beat");
      extract_set = bench.make_config(1, 32, 12);
      extract_set.threshold = 100;
      sfe_settings::random_weights(extract_set, bench.rng);
      find_set = extract_set.copy();
      find_set.mode = 0;
      configure(extract_set);
      e = bench.new_frame("extract whose results are held");
      e.allow_full = 1;
      bench.plan_conforming_list(e, 5, 20, 1);
      send(e);

      // Hold ready low from the chosen point until row 4 of the find frame
      fork
        begin
          wait_until_cycle(variant == 0 ? e.row_last_cycle[1] : e.last_cycle + 4);
          bench.ready_forced_low = 1;
        end
      join_none
      configure(find_set);
      f = bench.new_frame("find after held results");

      // Place the find frame's peaks in rows 7 to 10
      do begin
        sfe_scene::noise(f.scene, bench.rng, 0, 40);
        for (int k = 0; k < 6; k++) sfe_scene::blob(f.scene, bench.rng.range(1, 30), bench.rng.range(7, 10), 3000, 1.0);
        model_records(f.scene, find_set, records);
      end while (records.size() == 0 || spot_y(records[0]) < 6);
      send(f);
      wait_until_cycle(f.row_last_cycle[3]);
      if (e.finished) bench.fail($sformatf("%s finished while ready was low", e.name()));
      bench.ready_forced_low = 0;
      $display("[%0t] ready released in row 4 of %s, %0d results of %s received so far", $realtime, f.name(),
               e.received, e.name());
      configure(extract_set);
      g = bench.new_frame("extract after the held change");
      bench.plan_conforming_list(g, 5, 40, 1);
      send(g);
      drain();
      if (e.exact_measured < 1) bench.fail($sformatf("%s: no intensity crossed the change", e.name()));
      $display("[%0t] %s: %0d intensities exact, %0d full", $realtime, e.name(), e.exact_measured, e.full_seen);
    end
  endtask

  // Test mode holds the memories off
  task automatic test_test_mode_memories();
    sfe_config find_set;
    sfe_config extract_set;
    frame_item a;
    frame_item b;
    bit [31:0] held[$];
    bit [31:0] exact[$];
    bit [31:0] first_list[$];
    bit [31:0] second_list[$];
    sfe_image hybrid;
    result_t results[$];
    bit held_flag;
    int split;

    // Stream row 0 of a find frame in test mode
    // A row that streams in while test_mode is high is not stored, so the rows after it must see the row that the
    // line buffer held in its place, here row 4 of the frame before.
    $display("test_mode_memories: row 0 of a find frame streamed in test mode");
    find_set = bench.make_config(0, 32, 8);
    find_set.threshold = 100;
    configure(find_set);
    a = bench.new_frame("find before test mode");
    sfe_scene::noise(a.scene, bench.rng, 0, 60);
    send(a);
    drain();
    b = bench.new_frame("find with row 0 in test mode");
    b.unchecked = 1;
    bench.halo_ignore = 1;
    b.line_gap[0] = 60;
    sfe_scene::noise(b.scene, bench.rng, 0, 60);
    for (int x = 2; x < 30; x += 6) sfe_scene::blob(b.scene, x, 0, 3500, 1.0);
    send(b);

    // Expect row 4 of the frame before in place of row 0
    hybrid = new(32, 8);
    for (int y = 0; y < 8; y++) begin
      for (int x = -3; x <= 34; x++) hybrid.set(x, y, y == 0 ? a.image.get(x, 4) : b.image.get(x, y));
    end
    model_records(hybrid, find_set, held);
    model_records(b.image, find_set, exact);
    if (same_words(held, exact)) bench.fail("bench: row 0 in test mode would not change the records");

    // Raise test_mode over row 0 and its east halo slot
    wait_until_cycle(b.first_cycle - 4);
    test_mode = 1'b1;
    wait_until_cycle(b.row_last_cycle[0] + 40);
    test_mode = 1'b0;
    drain();
    compare_captured(b, held, trailer_word(held.size(), b.number, 0), "row 0 not stored in test mode");
    bench.halo_ignore = 0;

    // Write the tail of a spot list in test mode
    // List beats that arrive while test_mode is high are not stored, so the FIFO must read in their place the words
    // of the list before, here the same spots with their first offsets.
    $display("test_mode_memories: the tail of a spot list written in test mode");
    extract_set = bench.make_config(1, 32, 10);
    foreach (extract_set.weight[n]) extract_set.weight[n] = bench.rng.range(0, 255);
    reset_block(1, 0);
    configure(extract_set);
    a = bench.new_frame("extract before test mode");
    do begin
      first_list.delete();
      sfe_lists::conforming(bench.rng, 32, 10, 32 / 2 + 24, 5, PATCH_ENTRIES, 40, first_list);
    end while (first_list.size() < 16);
    bench.lists.push_list(a.number, first_list);
    send(a);
    drain();
    reset_block(1, 0);

    // Keep the first ten spots and turn the offsets of the others
    split = 10;
    foreach (first_list[i]) begin
      bit [31:0] word;
      word = first_list[i];
      if (i >= split) word = spot_word(spot_x(word), spot_y(word), spot_qx(word) > 0 ? -2 : 2, spot_qy(word) > 0 ? -2 : 2);
      second_list.push_back(word);
    end
    b = bench.new_frame("extract with a list tail written in test mode");
    b.unchecked = 1;
    bench.halo_ignore = 1;

    // Fill the FIFO's read buffer before test mode
    // The buffer reads ahead, and a read while test_mode is high returns the last word read, not the stored one.
    bench.lists.push(header_word(b.number), 0);
    for (int i = 0; i < split; i++) bench.lists.push(second_list[i], 0);
    while (bench.spot_sent < bench.lists.beats.size()) wait_clk(1);
    wait_clk(20);
    test_mode = 1'b1;
    wait_clk(2);
    for (int i = split; i < second_list.size(); i++) bench.lists.push(second_list[i], i == second_list.size() - 1);
    while (bench.spot_sent < bench.lists.beats.size()) wait_clk(1);
    wait_clk(4);
    test_mode = 1'b0;
    wait_clk(4);
    send(b);
    drain();

    // Expect the results of the list before
    sfe_model::extract(b.image, extract_set, first_list, 0, results);
    held_flag = status_flag(results);
    held.delete();
    foreach (results[i]) held.push_back(result_word(results[i].status, int'(results[i].intensity)));
    results.delete();
    sfe_model::extract(b.image, extract_set, second_list, 0, results);
    exact.delete();
    foreach (results[i]) exact.push_back(result_word(results[i].status, int'(results[i].intensity)));
    if (same_words(held, exact)) bench.fail("bench: the list tail in test mode would not change the results");
    compare_captured(b, held, trailer_word(held.size(), b.number, held_flag), "list tail not stored in test mode");
  endtask

  // Run
  initial begin
    seed = 1;
    test_name = "traffic";
    period_ns = 7.27;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $timeformat(-9, 1, " ns", 12);
    $display("sfe_power_tb: test=%s seed=%0d clk period %0.3f ns", test_name, seed, period_ns);
    bench = new(test_name, seed, period_ns);

    {clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, scan_in} = '0;
    {pix_tvalid, pix_tuser, pix_tlast, pix_tdata, spot_tvalid, spot_tlast, spot_tdata, res_tready} = '0;
    {halo_w_in_valid, halo_w_in_start, halo_w_in_data, halo_e_in_valid, halo_e_in_start, halo_e_in_data} = '0;
    {ring_in_valid, ring_in_sop, ring_in_data} = '0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #13.1;
        forever #20.0 ring_clk = ~ring_clk;
      end
      begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL: watchdog");
        $fatal(1, "BENCH FAIL");
      end
    join_none

    // Power up with both resets
    #1;
    bench.started = 1;
    #(RESET_MIN_NS + 40.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    bench.compute_release_time = $realtime;
    wait_ring(SNAPSHOT_WAIT);
    wait_clk(1);

    case (test_name)
      "traffic": test_traffic();
      "after_reset": test_after_reset();
      "find_after_extract": test_find_after_extract();
      "mode_change_held": test_mode_change_held();
      "test_mode_memories": test_test_mode_memories();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    wait_ring(8);
`ifdef POWER_PROBES
    $display("sfe_power_tb: %0d cycles of extract frames probed", probe_checks);
`endif
    bench.check_trailer_flags();
    $display("sfe_power_tb: %0d result beats, %0d errors", bench.res_beat_count, bench.errors);
    if (bench.errors > 0) begin
      $display("BENCH FAIL: %0d errors in test=%s seed=%0d", bench.errors, test_name, seed);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
