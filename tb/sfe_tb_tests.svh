// murun-SFE testbench runs

  // Common tasks of the runs

  // Time of a rising edge of each clock
  function automatic realtime cycle_time(longint edge_number);
    return (real'(edge_number) - 0.5) * period_ns;
  endfunction

  function automatic realtime ring_cycle_time(longint edge_number);
    return 13.1 + real'(edge_number - 1) * 40.0;
  endfunction

  // Targets end in 0.013 ns, so that a reset pin never changes in the slot of a clock edge, which the bench
  // samples on the falls and the block on the rises.
  task automatic wait_until_time(realtime target);
    if (target > $realtime) #(target - $realtime);
  endtask

  // Hold rst_n low for about 30 cycles and release it at a fraction of the clk period after a rising edge
  // Edge base + 1 is then the first rising edge after the release.
  task automatic release_compute_at(real phase, output longint base);
    wait_clk(1);
    rst_n = 1'b0;
    wait_until_time(cycle_time(cycle + 30) + phase * period_ns + 0.013);
    rst_n = 1'b1;
    base = cycle;
    bench.compute_release_time = $realtime;
    bench.clear_plans();
  endtask

  // Hold ring_rst_n low for about six ring cycles and release it likewise
  task automatic release_ring_at(real phase, output longint base);
    wait_ring(1);
    ring_rst_n = 1'b0;
    wait_until_time(ring_cycle_time(ring_cycle + 6) + phase * 40.0 + 0.013);
    ring_rst_n = 1'b1;
    base = ring_cycle;
    bench.ring_plan.delete();
  endtask

  // Check a read of ID whose first byte came on ring edge read_edge after a ring release, 0 for none
  // The ring domain takes its first byte on edge FIRST_TAKEN_EDGE. Bytes before it are ignored, so the packet
  // leaves cut at the front and is passed on without being acted upon.
  task automatic check_first_read(int id, bit [7:0] tx[8], int read_edge);
    ring_byte_t received[$];
    if (id < 0) return;
    while (!bench.ring_done(id)) wait_ring(1);
    bench.ring_result_raw(id, received);
    if (read_edge == 0 || read_edge >= FIRST_TAKEN_EDGE) begin
      for (int k = 0; k < 8; k++) begin
        if (!received[k].valid) bench.fail($sformatf("read from ring edge %0d after a release: byte %0d missing", read_edge, k));
      end
      if (!received[0].sop || {received[6].data, received[5].data, received[4].data, received[3].data} !== ID_VALUE ||
          received[7].data !== 8'h01) begin
        bench.fail($sformatf("read of ID from ring edge %0d after a release: sop %b data %h%h%h%h flags %h", read_edge,
                             received[0].sop, received[6].data, received[5].data, received[4].data, received[3].data,
                             received[7].data));
      end
      if (read_edge > 0) $display("[%0t] read from ring edge %0d after the ring release answered", $realtime, read_edge);
      return;
    end
    $display("[%0t] read from ring edge %0d after the ring release cut at the front", $realtime, read_edge);
    for (int k = 0; k < 8; k++) begin
      bit taken;
      taken = read_edge + k >= FIRST_TAKEN_EDGE;
      if (received[k].valid !== taken) begin
        bench.fail($sformatf("read from ring edge %0d after the ring release: byte %0d on edge %0d %s", read_edge, k,
                             read_edge + k, string'(taken ? "not passed on" : "passed on")));
      end
      if (received[k].valid && received[k].sop) bench.fail($sformatf("read cut by a ring reset: byte %0d with sop", k));
      if (received[k].valid && k >= 2 && k <= 6 && received[k].data !== tx[k]) begin
        bench.fail($sformatf("read cut by a ring reset: byte %0d changed from %h to %h", k, tx[k], received[k].data));
      end
      if (received[k].valid && k == 7 && received[k].data !== tx[7]) begin
        bench.fail($sformatf("read cut by a ring reset acted upon: flags %h", received[k].data));
      end
    end
  endtask

  // Phase of a release, in the high or the low half of the period
  function automatic real release_phase(bit low_half);
    return real'(low_half ? bench.rng.range(60, 90) : bench.rng.range(10, 40)) / 100.0;
  endfunction

  task automatic ready_low_pulses(longint from_cycle, int count, int low_cycles);
    wait_until_cycle(from_cycle);
    repeat (count) begin
      wait_clk(bench.rng.range(30, 80));
      bench.ready_forced_low = 1;
      wait_clk(low_cycles);
      bench.ready_forced_low = 0;
    end
  endtask

  // Sort spots into raster order
  function automatic void raster_sort(ref bit [31:0] spots[$]);
    for (int i = 1; i < spots.size(); i++) begin
      bit [31:0] word;
      int j;
      word = spots[i];
      j = i - 1;
      while (j >= 0 && {spots[j][21:10], spots[j][9:0]} > {word[21:10], word[9:0]}) begin
        spots[j + 1] = spots[j];
        j--;
      end
      spots[j + 1] = word;
    end
  endfunction

  // Bursts of up to PATCH_ENTRIES spots where rows meet
  function automatic void plan_row_end_list(frame_item f);
    bit [31:0] candidates[$];
    bit [31:0] spots[$];
    int w;
    w = f.cfg.width;
    for (int y = 0; y < f.cfg.height; y++) begin
      int count;
      count = bench.rng.range(0, PATCH_ENTRIES);
      for (int i = 0; i < count; i++) candidates.push_back(sfe_lists::spot(bench.rng, 4 * (i / 2) + bench.rng.range(0, 3), y));
      if (bench.rng.chance(30)) candidates.push_back(sfe_lists::spot(bench.rng, bench.rng.range(8, w - 1), y));
      count = bench.rng.range(0, PATCH_ENTRIES);
      for (int i = 0; i < count; i++) candidates.push_back(sfe_lists::spot(bench.rng, w - 4 + bench.rng.range(0, 3), y));
    end
    raster_sort(candidates);
    sfe_lists::conform(candidates, w, f.cfg.height, w / 2 + 24, 5, PATCH_ENTRIES, spots);
    bench.lists.push_list(f.number, spots);
  endfunction

  // Send a frame that the next first beat closes at a row boundary; that next frame is skipped
  task automatic send_closed_frame(frame_item f, int rows, longint earliest = 0);
    longint closer;
    f.rows = rows;
    f.partial_beats = 0;
    bench.send_frame(f, earliest);
    closer = f.last_cycle + 1 + 24;
    bench.send_raw_beats(closer, 1, 1);
    bench.counter_expect[COUNTER_SKIPPED]++;
    bench.next_frame_earliest = closer + 1 + 3 * f.cfg.width / 2 + 100;
    $display("[%0t] %s closed after %0d rows by a first beat at cycle %0d", $realtime, f.name(), rows, closer);
  endtask

  function automatic int random_halo_action();
    int draw;
    draw = bench.rng.range(0, 99);
    if (draw < 50) return HALO_NORMAL;
    if (draw < 62) return HALO_NONE;
    if (draw < 74) return HALO_LATE;
    if (draw < 86) return HALO_WRONG_START;
    return HALO_DOUBLE;
  endfunction

  // Keep the width and height fields in their ranges, other bits as given
  function automatic bit [31:0] in_range(int address, bit [31:0] value);
    if (address == 8'h02) value[9:0] = 10'(4 * bench.rng.range(2, 250));
    if (address == 8'h03 && value[11:0] < 3) value[11:0] = 12'd3;
    return value;
  endfunction

  function automatic void packet_sequence(bit [7:0] tx[8], int length, ref ring_byte_t byte_stream[$]);
    for (int k = 0; k < length; k++) byte_stream.push_back({1'b1, k == 0, tx[k]});
  endfunction

  // find
  task automatic test_find();
    bit [31:0] filter_sets[28];
    sfe_config cfg;
    frame_item f;
    $readmemh("tests/cases/filter_sets.hex", filter_sets);
    $display("find: frames with the filter sets of the test cases, then random sets, widths and images");
    for (int i = 0; i < 24; i++) begin
      int width;
      int height;
      width = i == 3 ? 1000 : bench.random_width();
      height = width == 1000 ? 3 : bench.rng.range(3, 16);
      cfg = bench.make_config(0, width, height);
      sfe_settings::random_filter(cfg, bench.rng);
      if (i < 7) begin
        for (int k = 0; k < 4; k++) cfg.coef[k] = signed_byte(filter_sets[4 * i][8 * k +: 8]);
        for (int k = 0; k < 2; k++) cfg.coef[4 + k] = signed_byte(filter_sets[4 * i + 1][8 * k +: 8]);
        cfg.shift = int'(filter_sets[4 * i + 2][3:0]);
        cfg.threshold = int'($signed(filter_sets[4 * i + 3][15:0]));
      end
      cfg.has_west = bench.rng.chance(70);
      cfg.has_east = bench.rng.chance(70);
      configure(cfg);
      f = bench.new_frame("find");
      bench.random_gaps(f);

      // Put bright rectangles under the strong filter, so that responses saturate at their edges
      if (i == 6) begin
        sfe_scene::noise(f.scene, bench.rng, 0, 50);
        for (int k = 0; k < width * height / 40 + 1; k++) begin
          sfe_scene::plateau(f.scene, bench.rng.range(-3, width), bench.rng.range(0, height - 1), bench.rng.range(3, 6),
                             bench.rng.range(3, 6), 4095);
        end
      end
      bench.send_frame(f);
    end

    $display("find: a frame of 3,100 rows and one after it");
    cfg = bench.make_config(0, 8, 3100);
    cfg.coef = '{16, 8, 0, -4, -3, -2};
    cfg.shift = 4;
    cfg.threshold = 0;
    configure(cfg);
    f = bench.new_frame("3,100 rows");
    sfe_scene::clusters(f.scene, bench.rng, 600, 100);
    bench.send_frame(f);
    cfg = bench.make_config(0, 32, 5);
    configure(cfg);
    f = bench.new_frame("after 3,100 rows");
    sfe_scene::clusters(f.scene, bench.rng, 8, 100);
    bench.send_frame(f);
    check_registers("find");
  endtask

  // extract
  task automatic test_extract();
    $display("extract: in-order lists, bursts of up to two at row ends");
    bench.flag_wanted = '{1, 1};
    for (int i = 0; i < 16; i++) begin
      sfe_config cfg;
      frame_item f;
      int width;
      int height;
      width = i == 0 ? 64 : bench.random_width();
      height = bench.rng.range(3, 14);
      cfg = bench.make_config(1, width, height);
      sfe_settings::random_weights(cfg, bench.rng);
      cfg.has_west = bench.rng.chance(80);
      cfg.has_east = bench.rng.chance(80);
      configure(cfg);
      f = bench.new_frame(string'(i % 3 == 2 ? "row-end bursts" : "extract"));
      if (bench.rng.chance(50)) bench.random_gaps(f);
      if (i % 3 == 2) plan_row_end_list(f);
      else bench.plan_conforming_list(f, 5, bench.rng.range(10, 70), bench.rng.range(0, 3));
      bench.send_frame(f);
    end

    $display("extract: spots and clusters at the corners of the frame");
    for (int i = 0; i < 4; i++) begin
      sfe_config cfg;
      frame_item f;
      bit [31:0] spots[$];
      int widths[4];
      int w;
      int h;
      widths = '{8, 32, 64, 200};
      w = widths[i];
      h = bench.rng.range(3, 8);
      cfg = bench.make_config(1, w, h);
      sfe_settings::random_weights(cfg, bench.rng);
      configure(cfg);
      f = bench.new_frame("corners");
      sfe_scene::noise(f.scene, bench.rng, 0, 200);
      sfe_scene::blob(f.scene, 0, 0, 3000, 1.0);
      sfe_scene::blob(f.scene, w - 1, 0, 3000, 1.0);
      sfe_scene::blob(f.scene, 0, h - 1, 3000, 1.0);
      sfe_scene::blob(f.scene, w - 1, h - 1, 3000, 1.0);
      sfe_scene::blob(f.scene, w - 2, h - 2, 2000, 1.0);
      spots.push_back(sfe_lists::spot(bench.rng, 0, 0));
      spots.push_back(sfe_lists::spot(bench.rng, w - 1, 0));
      spots.push_back(sfe_lists::spot(bench.rng, 1, h - 2));
      spots.push_back(sfe_lists::spot(bench.rng, w - 2, h - 2));
      spots.push_back(sfe_lists::spot(bench.rng, 0, h - 1));
      spots.push_back(sfe_lists::spot(bench.rng, w - 1, h - 1));
      bench.lists.push_list(f.number, spots);
      bench.send_frame(f);
    end

    // Spots at x = 4g+k, 4g+k+1 and 4g+k+2 test the column group of the capture for every k. A measured spot may
    // come back as patch buffer full, since a group of three is a burst beyond PATCH_ENTRIES, but never as passed.
    $display("extract: three spots in one row at every residue of x mod 4");
    for (int i = 0; i < 2; i++) begin
      sfe_config cfg;
      frame_item f;
      bit [31:0] spots[$];
      int groups[2];
      cfg = bench.make_config(1, 64, 12);
      sfe_settings::random_weights(cfg, bench.rng);
      configure(cfg);
      f = bench.new_frame("three spots of a row");
      f.group_check = 1;
      for (int y = 0; y < 12; y++) begin
        int k;
        k = (y + i) % 4;
        // Assign each element alone: Verilator 5.046 gave 0 for the second element of an array literal of
        // function results.
        groups[0] = i == 0 && y == 2 ? 0 : bench.rng.range(0, 5);
        groups[1] = bench.rng.range(8, 13);
        foreach (groups[j]) begin
          for (int n = 0; n < 3; n++) spots.push_back(sfe_lists::spot(bench.rng, 4 * groups[j] + k + n, y));
        end
      end
      bench.lists.push_list(f.number, spots);
      bench.send_frame(f);
    end
    check_registers("extract");
  endtask

  // backpressure
  task automatic test_backpressure();
    bit [15:0] patterns[4];
    int periods[4];
    patterns = '{16'b10, 16'b1100, 16'b110, 16'b1000};
    periods = '{2, 4, 3, 4};
    bench.spot_gap_percent = 30;

    $display("backpressure: find frames under mixed ready patterns, pixel bubbles");
    bench.ready_kind = READY_MIXED;
    for (int i = 0; i < 6; i++) begin
      sfe_config cfg;
      frame_item f;
      cfg = bench.make_config(0, bench.random_width(), bench.rng.range(4, 12));
      sfe_settings::random_filter(cfg, bench.rng);
      cfg.threshold = bench.rng.range(-50, 100);
      configure(cfg);
      f = bench.new_frame("find under backpressure");
      sfe_scene::clusters(f.scene, bench.rng, cfg.width * cfg.height / 12, 200);
      if (bench.rng.chance(60)) begin
        f.bubble_row = bench.rng.range(0, cfg.height - 1);
        f.bubble_beat = bench.rng.range(1, cfg.width / 2 - 1);
        f.bubble_length = bench.rng.range(1, 6);
      end
      bench.send_frame(f);
    end
    drain();

    $display("backpressure: extract frames with ready low for at most %0d cycles", 5 * PATCH_ENTRIES);
    bench.ready_kind = READY_RUNS;
    bench.ready_low_max = 5 * PATCH_ENTRIES;
    for (int i = 0; i < 6; i++) begin
      sfe_config cfg;
      frame_item f;
      cfg = bench.make_config(1, bench.random_width(), bench.rng.range(4, 12));
      sfe_settings::random_weights(cfg, bench.rng);
      configure(cfg);
      f = bench.new_frame("extract under backpressure");
      if (bench.rng.chance(50)) begin
        f.bubble_row = bench.rng.range(0, cfg.height - 1);
        f.bubble_beat = bench.rng.range(1, cfg.width / 2 - 1);
        f.bubble_length = bench.rng.range(1, 6);
      end
      bench.plan_conforming_list(f, 10, 40, 1);
      bench.send_frame(f);
    end
    drain();

    $display("backpressure: fixed two-cycle patterns");
    bench.ready_kind = READY_PATTERN;
    for (int p = 0; p < 4; p++) begin
      sfe_config cfg;
      frame_item f;
      bench.ready_pattern = patterns[p];
      bench.ready_period = periods[p];
      cfg = bench.make_config(0, 32, 8);
      cfg.threshold = 0;
      configure(cfg);
      f = bench.new_frame($sformatf("find, ready pattern %b", patterns[p]));
      sfe_scene::clusters(f.scene, bench.rng, 24, 200);
      bench.send_frame(f);
      cfg = bench.make_config(1, 32, 8);
      configure(cfg);
      f = bench.new_frame($sformatf("extract, ready pattern %b", patterns[p]));
      bench.plan_conforming_list(f, 10, 40, 1);
      bench.send_frame(f);
      drain();
    end
    bench.ready_kind = READY_ALWAYS;
    bench.spot_gap_percent = 0;
    drain();

    // Hold ready low from the capture of each row for one more cycle than in the row before, so that the
    // extractor's queue of intensities is full and ready rises in every cycle around the last intensity's end
    $display("backpressure: ready low for 6 to 45 cycles in successive rows with a spot every three cycles");
    begin
      sfe_config cfg;
      frame_item f;
      bit [31:0] spots[$];
      cfg = bench.make_config(1, 64, 42);
      sfe_settings::random_weights(cfg, bench.rng);
      configure(cfg);
      f = bench.new_frame("ready low in every row");
      f.allow_full = 1;
      for (int y = 0; y < 42; y++) begin
        for (int x = 0; x < 62; x += 6) spots.push_back(sfe_lists::spot(bench.rng, x + bench.rng.range(0, 1), y));
      end
      bench.lists.push_list(f.number, spots);
      bench.send_frame(f);
      for (int r = 0; r + 2 < 42; r++) begin
        wait_until_cycle(f.beat1_cycle[r + 2]);
        bench.ready_forced_low = 1;
        wait_clk(6 + r);
        bench.ready_forced_low = 0;
      end
      drain();
    end
    check_registers("backpressure");
  endtask

  // list_faults
  task automatic test_list_faults();
    sfe_config cfg;
    sfe_config dense;
    frame_item f;
    frame_item g;
    frame_item h;
    bit [31:0] base[$];
    bit [31:0] spots[$];
    int w;
    int hgt;
    w = 48;
    hgt = 10;
    cfg = bench.make_config(1, w, hgt);
    sfe_settings::random_weights(cfg, bench.rng);
    configure(cfg);
    bench.flag_wanted = '{1, 1};

    $display("list_faults: bursts of eight and six spots");
    f = bench.new_frame("bursts beyond two");
    f.allow_full = 1;
    sfe_lists::conforming(bench.rng, w, hgt, w / 2 + 24, 10, PATCH_ENTRIES, 20, base);
    for (int i = 0; i < 8; i++) base.push_back(sfe_lists::spot(bench.rng, 8 + 4 * (i / 2) + bench.rng.range(0, 3), 3));
    for (int i = 0; i < 6; i++) base.push_back(sfe_lists::spot(bench.rng, w - 12 + 4 * (i / 2) + bench.rng.range(0, 3), 6));
    raster_sort(base);
    for (int i = 0; i < base.size(); i++) begin
      spots.push_back(base[i]);
    end
    bench.lists.push_list(f.number, spots);
    bench.send_frame(f);

    $display("list_faults: result ready low for 25 cycles");
    f = bench.new_frame("ready low 25 cycles");
    f.allow_full = 1;
    bench.plan_conforming_list(f, 5, 60, 0);
    bench.send_frame(f);
    fork
      ready_low_pulses(f.first_cycle + 2 * (w / 2 + 24), 5, 25);
    join_none
    drain();

    $display("list_faults: spots out of order, third spots of a group, spots outside");
    f = bench.new_frame("out of order and third spots");
    spots.delete();
    spots.push_back(spot_word(5, 2, 1, -1));
    spots.push_back(spot_word(6, 2, 0, 0));
    spots.push_back(spot_word(7, 2, -2, 2));
    spots.push_back(spot_word(10, 1, 0, 1));
    spots.push_back(spot_word(0, 3, 2, 0));
    spots.push_back(spot_word(0, 3, 2, 0));
    spots.push_back(spot_word(1, 3, 0, 0));
    spots.push_back(spot_word(21, 3, -1, -1));
    spots.push_back(spot_word(20, 3, 1, 1));
    spots.push_back(spot_word(4, 3, 0, 0));
    spots.push_back(spot_word(3, hgt + 2, 0, 0));
    spots.push_back(spot_word(w + 3, 4, 0, 0));
    spots.push_back(spot_word(1023, 4, 0, 0));
    spots.push_back(spot_word(20, 5, 0, 2));
    spots.push_back(spot_word(20, 4, 0, 0));
    spots.push_back(spot_word(w - 1, hgt - 1, 2, 2));
    spots.push_back(spot_word(w - 2, hgt - 1, -2, -2));
    spots.push_back(spot_word(w - 4, hgt - 1, 0, 0));
    spots.push_back(spot_word(0, hgt - 1, 0, 0));
    spots.push_back(spot_word(5, 4095, 0, 0));
    bench.lists.push_list(f.number, spots);
    bench.send_frame(f);

    $display("list_faults: spots out of order within one capture window");
    f = bench.new_frame("order within a window");
    spots.delete();
    spots.push_back(spot_word(4, 2, 0, 0));
    spots.push_back(spot_word(3, 2, 0, 0));
    spots.push_back(spot_word(12, 4, 1, 0));
    spots.push_back(spot_word(11, 4, 0, 1));
    spots.push_back(spot_word(28, 6, 0, 0));
    spots.push_back(spot_word(27, 6, -1, -1));
    bench.lists.push_list(f.number, spots);
    bench.send_frame(f);

    $display("list_faults: empty list");
    f = bench.new_frame("empty list");
    spots.delete();
    bench.lists.push_list(f.number, spots);
    bench.send_frame(f);

    $display("list_faults: stray beats and an earlier list before the frame's own");
    f = bench.new_frame("stray beats and an earlier list");
    bench.lists.push(spot_word(1, 1, 0, 0), 0);
    bench.lists.push(spot_word(2, 2, 0, 0), 1);
    bench.lists.push(spot_word(3, 3, 0, 0), 0);
    spots.delete();
    for (int i = 0; i < 5; i++) spots.push_back(spot_word(4 * i, i, 0, 0));
    bench.lists.push_list((f.number - 3) & 255, spots);
    bench.plan_conforming_list(f, 5, 30, 1);
    bench.send_frame(f);

    $display("list_faults: a later header leaves two frames with empty lists");
    f = bench.new_frame("later header, empty list");
    g = bench.new_frame("later header, empty list");
    h = bench.new_frame("list after two empty frames");
    bench.plan_conforming_list(h, 5, 30, 0);
    bench.send_frame(f);
    bench.send_frame(g);
    bench.send_frame(h);
    drain();

    $display("list_faults: a list that comes after its frame's capture");
    f = bench.new_frame("late list");
    f.list_late = 1;
    bench.send_frame(f);
    wait_until_cycle(f.last_cycle + 3 * w / 2 + 400);
    bench.plan_conforming_list(f, 5, 40, 2);
    drain();

    $display("list_faults: compute reset in the middle of a list");
    f = bench.new_frame("reset in mid-list");
    bench.plan_conforming_list(f, 5, 80, 0);
    bench.spot_gap_percent = 85;
    bench.send_frame(f);
    wait_until_cycle(f.first_cycle + 4 * (w / 2 + 24));
    compute_reset(RESET_MIN_NS + 40.0);
    wait_clk(120);
    bench.spot_gap_percent = 0;
    g = bench.new_frame("list after the reset");
    bench.plan_conforming_list(g, 5, 40, 0);
    bench.send_frame(g);
    drain();

    // The skipped frame's list holds about one spot per five cycles of its frame time, and in the second variant an
    // empty list of an earlier frame comes before it. Both must be gone before the next frame starts, so that the
    // next frame's list is measured in full.
    $display("list_faults: a skipped frame with a long list, then a frame whose list must be measured in full");
    for (int variant = 0; variant < 2; variant++) begin
      sfe_config wide;
      wide = bench.make_config(1, 200, 16);
      sfe_settings::random_weights(wide, bench.rng);
      configure(wide);
      f = bench.new_frame(string'(variant == 0 ? "one row short" : "before a frame that starts early"));
      spots.delete();
      sfe_lists::conforming(bench.rng, 200, 14, 200 / 2 + 24, 5, PATCH_ENTRIES, 30, spots);
      bench.lists.push_list(f.number, spots);
      if (variant == 0) f.rows = 15;
      bench.send_frame(f);
      g = bench.new_frame("skipped with a long list");
      g.expect_skip = 1;
      spots.delete();
      if (variant == 1) bench.lists.push_list((g.number - 5) & 255, spots);
      sfe_lists::conforming(bench.rng, 200, 16, 200 / 2 + 24, 5, PATCH_ENTRIES, 100, spots);
      bench.lists.push_list(g.number, spots);
      bench.next_frame_earliest = 0;
      if (variant == 0) bench.send_frame(g, f.last_cycle + 25);
      else bench.send_frame(g, f.last_cycle + 3 * 200 / 2 + FRAME_READY_CYCLES - 1);
      $display("[%0t] %s has a list of %0d spots", $realtime, g.name(), spots.size());
      h = bench.new_frame("after a skipped frame's list");
      bench.plan_conforming_list(h, 5, 60, 0);
      bench.send_frame(h);
      drain();
    end

    // A compute reset early in a long list leaves its tail without a header. The tail is sent in full well
    // before the next frame, whose list must then be measured in full.
    $display("list_faults: compute reset early in a long list, its tail sent after the reset");
    f = bench.new_frame("reset early in a long list");
    spots.delete();
    sfe_lists::conforming(bench.rng, 200, 16, 200 / 2 + 24, 5, PATCH_ENTRIES, 100, spots);
    bench.lists.push_list(f.number, spots);
    bench.spot_gap_percent = 85;
    bench.send_frame(f);
    wait_until_cycle(f.first_cycle + 2 * (200 / 2 + 24));
    compute_reset(RESET_MIN_NS + 40.0);
    bench.spot_gap_percent = 0;
    $display("[%0t] %0d beats of the list follow the compute reset", $realtime, bench.lists.beats.size() - bench.spot_sent);
    g = bench.new_frame("list after a long tail");
    bench.plan_conforming_list(g, 5, 60, 0);
    bench.send_frame(g);
    drain();

    $display("list_faults: find frame that overflows the record FIFO");
    dense = bench.make_config(0, 200, 20);
    dense.threshold = -32768;
    dense.coef = '{16, 8, 0, -4, -3, -2};
    dense.shift = 4;
    configure(dense);
    f = bench.new_frame("FIFO overflow");
    sfe_scene::noise(f.scene, bench.rng, 0, 4095);
    f.allow_drop = 1;
    f.prefix_min = 256;
    bench.ready_forced_low = 1;
    bench.send_frame(f);
    wait_until_cycle(f.last_cycle + 3 * 200 / 2 + 600);
    bench.ready_forced_low = 0;
    drain();

    $display("list_faults: extract again after the overflow");
    configure(cfg);
    f = bench.new_frame("extract after the overflow");
    bench.plan_conforming_list(f, 5, 40, 1);
    bench.send_frame(f);
    check_registers("list_faults");
  endtask

  // ring
  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] data_out;
    bit [31:0] earlier_value;
    bit [1:0] flags;
    bit accepted;
    sfe_config cfg;
    sfe_config other;
    frame_item f;
    int last;
    int target;
    int addresses[];
    int hops[];
    bit [7:0] tx[8];
    bit [7:0] rx[8];
    bit [7:0] rx_valid;
    ring_byte_t byte_stream[$];
    ring_byte_t received[$];

    $display("ring: identity, defaults, status and unknown addresses");
    check_register(8'h00, value);
    for (int a = 1; a <= 8'h0E; a++) check_register(a, value);
    check_register(8'h10, value);
    check_register(8'h12, value);
    for (int i = 0; i < COUNTERS; i++) check_register(8'h20 + i, value);
    addresses = '{8'h0F, 8'h13, 8'h1F, 8'h29, 8'h3F, 8'h80, 8'hFF};
    foreach (addresses[i]) check_register(addresses[i], value);

    $display("ring: write and read back every programmed register");
    for (int a = 1; a <= 8'h0E; a++) begin
      reg_write(a, in_range(a, bench.rng.word()));
      check_register(a, value);
    end
    for (int a = 1; a <= 8'h0E; a++) begin
      reg_write(a, in_range(a, 32'hFFFF_FFFF));
      check_register(a, value);
      reg_write(a, in_range(a, 32'h0));
      check_register(a, value);
    end

    $display("ring: writes to read-only and unknown addresses are refused");
    addresses = '{8'h00, 8'h0F, 8'h10, 8'h11, 8'h12, 8'h20, 8'h28, 8'h40, 8'hFF};
    foreach (addresses[i]) begin
      reg_write(addresses[i], bench.rng.word());
      check_register(addresses[i], value);
    end

    $display("ring: packets for other instances, incoming flags, opcode none");
    hops = '{1, 2, 127, 255};
    foreach (hops[i]) begin
      ring_command(OP_WRITE, 0, hops[i], 8'h04, bench.rng.word(), 2'b00, data_out, flags);
      if (flags !== 2'b00) bench.fail($sformatf("write for hop %0d acted upon: flags %b", hops[i], flags));
      check_register(8'h04, value);
    end
    ring_command(OP_READ, 0, 3, 8'h00, 32'h1234_5678, 2'b00, data_out, flags);
    if (data_out !== 32'h1234_5678 || flags !== 2'b00) bench.fail($sformatf("read for hop 3 answered: %h %b", data_out, flags));
    ring_command(OP_READ, 0, 0, 8'h00, bench.rng.word(), 2'b10, data_out, flags);
    if (data_out !== ID_VALUE || flags !== 2'b11) bench.fail($sformatf("read with refused flag in: %h %b", data_out, flags));
    ring_command(OP_NONE, 0, 0, 8'h04, 32'hCAFE_F00D, 2'b01, data_out, flags);
    if (data_out !== 32'hCAFE_F00D || flags !== 2'b01) bench.fail($sformatf("opcode none: %h %b", data_out, flags));
    ring_command(OP_NONE, 0, 0, 8'h04, 32'h0BAD_CAFE, 2'b00, data_out, flags);
    if (data_out !== 32'h0BAD_CAFE || flags !== 2'b00) bench.fail($sformatf("opcode none: %h %b", data_out, flags));
    ring_command(OP_WRITE, 0, 2, 8'h04, bench.rng.word(), 2'b11, data_out, flags);
    if (flags !== 2'b11) bench.fail($sformatf("flags 11 passed on as %b", flags));
    check_register(8'h04, value);

    $display("ring: broadcast packets");
    value = bench.rng.word();
    ring_command(OP_WRITE, 1, 7, 8'h05, value, 2'b00, data_out, flags);
    if (flags !== 2'b01) bench.fail($sformatf("broadcast write: flags %b", flags));
    bench.programmed[8'h05] = value & sfe_config::writable_bits(8'h05);
    check_register(8'h05, value);
    ring_command(OP_READ, 1, 0, 8'h00, 32'hA5A5_5A5A, 2'b00, data_out, flags);
    if (data_out !== 32'hA5A5_5A5A || flags !== 2'b00) bench.fail($sformatf("broadcast read answered: %h %b", data_out, flags));
    ring_command(OP_READ, 1, 5, 8'h04, 32'h1234_5678, 2'b10, data_out, flags);
    if (data_out !== 32'h1234_5678 || flags !== 2'b10) bench.fail($sformatf("broadcast read answered: %h %b", data_out, flags));
    target = (bench.frame_counter + 3) & 255;
    ring_command(OP_COMMIT, 1, 9, 0, {24'd0, 8'(target)}, 2'b00, data_out, flags);
    if (flags !== 2'b01) bench.fail($sformatf("broadcast commit: flags %b", flags));
    bench.commit_state = 1;
    bench.commit_frame = target;
    bench.commit_refused = 0;
    bench.pending_valid = 1;
    bench.pending_frame = target;
    bench.pending_cfg = new();
    bench.pending_cfg.load(bench.programmed);
    check_register(8'h10, value);
    ring_command(OP_CANCEL, 1, 4, 0, 0, 2'b00, data_out, flags);
    if (flags !== 2'b01) bench.fail($sformatf("broadcast cancel: flags %b", flags));
    wait_ring(16);
    bench.pending_valid = 0;
    bench.commit_state = 3;
    check_register(8'h10, value);

    $display("ring: commits against the last accepted frame");
    cfg = bench.make_config(0, 32, 6);
    cfg.threshold = 100;
    configure(cfg);
    f = bench.new_frame("ring");
    bench.send_frame(f);
    drain();
    wait_ring(SNAPSHOT_WAIT);
    last = bench.last_accepted;
    reg_commit(last, accepted);
    reg_commit(last + 1, accepted);
    reg_commit(last + 128, accepted);
    reg_commit(last + 127, accepted);
    reg_commit(last + 2, accepted);
    check_register(8'h10, value);
    reg_cancel(accepted);
    check_register(8'h10, value);
    reg_cancel(accepted);
    check_register(8'h10, value);

    $display("ring: a refused commit changes nothing");
    other = cfg.copy();
    other.threshold = 300;
    other.coef = '{24, 10, 2, -4, -3, -2};
    configure(other);
    reg_write(8'h04, 32'd5);
    reg_commit((bench.frame_counter + 4) & 255, accepted);
    f = bench.new_frame("set of the first commit");
    bench.send_frame(f);
    drain();
    wait_ring(SNAPSHOT_WAIT);
    check_register(8'h10, value);
    check_register(8'h11, value);

    $display("ring: malformed packets are passed on and not acted upon");
    earlier_value = bench.programmed[8'h04];
    bench.ring_bytes(OP_WRITE, 0, 0, 8'h04, 32'h0000_1111, 2'b00, tx);
    ring_packet(tx, 8'b1110_1111, rx, rx_valid);
    if (rx_valid !== 8'hFF || rx[7] !== 8'h00) bench.fail($sformatf("write with a gap: valid %b flags %h", rx_valid, rx[7]));
    ring_packet(tx, 8'b1111_0111, rx, rx_valid);
    if (rx_valid !== 8'hFF || rx[7] !== 8'h00) bench.fail($sformatf("write with a gap: valid %b flags %h", rx_valid, rx[7]));
    bench.ring_bytes(OP_READ, 0, 0, 8'h00, 32'h0, 2'b00, tx);
    ring_packet(tx, 8'b1111_0111, rx, rx_valid);
    if (rx[7] !== 8'h00) bench.fail($sformatf("read with a gap acknowledged: %h", rx[7]));
    byte_stream.delete();
    bench.ring_bytes(OP_WRITE, 0, 0, 8'h04, 32'h0000_2222, 2'b00, tx);
    packet_sequence(tx, 7, byte_stream);
    bench.ring_bytes(OP_READ, 0, 0, 8'h04, 32'h0, 2'b00, tx);
    packet_sequence(tx, 8, byte_stream);
    ring_raw(byte_stream, received);
    value = {received[13].data, received[12].data, received[11].data, received[10].data};
    if (value !== earlier_value || received[14].data !== 8'h01) begin
      bench.fail($sformatf("read after a seven-byte write: %h flags %h, register holds %h", value, received[14].data, earlier_value));
    end
    byte_stream.delete();
    byte_stream.push_back({1'b1, 1'b0, 8'h5A});
    byte_stream.push_back({1'b1, 1'b0, 8'hA5});
    bench.ring_bytes(OP_WRITE, 0, 0, 8'h04, 32'h0000_3333, 2'b00, tx);
    packet_sequence(tx, 3, byte_stream);
    packet_sequence(tx, 8, byte_stream);
    ring_raw(byte_stream, received);
    if (received[12].data !== 8'h01) bench.fail($sformatf("write after a restarted packet: flags %h", received[12].data));
    bench.programmed[8'h04] = 32'h0000_3333;
    check_register(8'h04, value);
    reg_write(8'h04, earlier_value);

    $display("ring: cancel at the start of the named frame, at offsets of -8 to 8 ring cycles");
    for (int attempt = 0; attempt < 17; attempt++) begin
      other = cfg.copy();
      other.threshold = 700 + attempt;
      sfe_settings::random_filter(other, bench.rng);
      other.width = cfg.width;
      other.height = cfg.height;
      other.mode = 0;
      begin
        int addresses[$];
        bit [31:0] values[$];
        longint cancel_at;
        bench.config_writes(other, addresses, values);
        foreach (addresses[i]) reg_write(addresses[i], values[i]);
        target = (bench.frame_counter + 1) & 255;
        reg_commit(target, accepted);
        bench.frame_counter = target;
        bench.pending_race = 1;
        f = bench.new_frame("cancel race");
        bench.send_frame(f, cycle + 400);
        cancel_at = ring_cycle + longint'(real'(f.first_cycle - cycle) * period_ns / 40.0) - 8 + attempt - 8;
        bench.ring_bytes(OP_CANCEL, 0, 0, 0, 0, 2'b00, tx);
        ring_packet(tx, 8'hFF, rx, rx_valid, cancel_at);
        bench.commit_refused = rx[7][1];
        wait_ring(20);
        reg_read(8'h10, value);
        if (value[1:0] == 2) begin
          $display("[%0t] cancel came too late: the commit was applied", $realtime);
          bench.pending_race = 0;
          bench.apply_commit();
        end else if (value[1:0] == 3 && !rx[7][1]) begin
          $display("[%0t] cancel withdrew the commit", $realtime);
          bench.pending_race = 0;
          bench.pending_valid = 0;
          bench.commit_state = 3;
          f.cfg = bench.compute_cfg.copy();
        end else begin
          bench.fail($sformatf("COMMIT_STATUS %h after a cancel with flags %b", value, rx[7][1:0]));
          bench.pending_race = 0;
          bench.pending_valid = 0;
          bench.commit_state = value[1:0];
        end
        bench.planned_cfg = bench.compute_cfg.copy();
        f.hold = 0;
      end
      drain();
    end

    $display("ring: frames continue under ring traffic");
    for (int i = 0; i < 3; i++) begin
      f = bench.new_frame("under ring traffic");
      bench.send_frame(f);
    end
    for (int i = 0; i < 12; i++) check_register(bench.rng.range(0, 14), value);
    check_registers("frames under ring traffic");

    // The named frame is skipped because the frame before it is one row short, so that its first beat closes that
    // frame, or because it starts one edge before the block is ready. The next accepted frame, numbered one or
    // four later, must apply the commit.
    $display("ring: a commit whose named frame is skipped applies at the next accepted frame");
    for (int variant = 0; variant < 2; variant++) begin
      frame_item earlier;
      frame_item skipped;
      int addresses[$];
      bit [31:0] values[$];
      cfg = bench.make_config(0, 64, 10);
      cfg.threshold = 100;
      configure(cfg);
      other = cfg.copy();
      other.threshold = -300 + 50 * variant;
      other.coef = '{24, 10, 2, -4, -3, -2};
      bench.config_writes(other, addresses, values);
      foreach (addresses[i]) reg_write(addresses[i], values[i]);
      earlier = bench.new_frame(string'(variant == 0 ? "one row short" : "before a frame that starts early"));
      sfe_scene::clusters(earlier.scene, bench.rng, 20, 150);
      if (variant == 0) earlier.rows = cfg.height - 1;
      bench.send_frame(earlier);
      wait_until_cycle(earlier.first_cycle + 2);
      wait_ring(16);
      target = (bench.frame_counter + 1) & 255;
      reg_commit(target, accepted);
      if (!accepted) bench.fail($sformatf("commit for frame %0d refused", target));
      bench.frame_counter = target;
      skipped = bench.new_frame("named by the commit, skipped");
      skipped.expect_skip = 1;
      bench.next_frame_earliest = 0;
      if (variant == 0) bench.send_frame(skipped, earlier.last_cycle + 25);
      else bench.send_frame(skipped, earlier.last_cycle + 3 * cfg.width / 2 + FRAME_READY_CYCLES - 1);
      if (variant == 1) bench.frame_counter = (bench.frame_counter + 3) & 255;
      f = bench.new_frame("first accepted frame after the named one");
      sfe_scene::clusters(f.scene, bench.rng, 20, 150);
      bench.send_frame(f);
      drain();
      wait_ring(SNAPSHOT_WAIT);
      check_register(8'h10, value);
      $display("[%0t] COMMIT_STATUS %h after the named frame %0d was skipped and frame %0d accepted", $realtime, value,
               target, f.number);
      check_register(8'h11, value);
    end
    ring_bist();
    check_registers("ring");
  endtask

  // mode_change
  task automatic test_mode_change();
    sfe_config a;
    sfe_config b;
    frame_item f;
    frame_item g;
    frame_item h;
    bit [31:0] spots[$];

    $display("mode_change: first frame after power-up on the default set, closed after four rows");
    f = bench.new_frame("default set after power-up");
    send_closed_frame(f, 4);
    check_registers("after a frame closed early");

    $display("mode_change: two find frames at the minimum gap, commit during the first");
    a = bench.make_config(0, 64, 10);
    configure(a);
    f = bench.new_frame("find before a commit");
    bench.send_frame(f);
    b = bench.make_config(0, 48, 6);
    sfe_settings::random_filter(b, bench.rng);
    b.threshold = bench.rng.range(0, 500);
    configure(b);
    g = bench.new_frame("find after the commit");
    bench.send_frame(g);
    if (g.first_cycle != f.last_cycle + 1 + 3 * 64 / 2 + 100) bench.fail("bench: second frame not at the minimum gap");

    $display("mode_change: extract frames at the minimum gap with a weight change");
    a = bench.make_config(1, 48, 8);
    sfe_settings::random_weights(a, bench.rng);
    configure(a);
    f = bench.new_frame("extract before a weight change");
    bench.plan_conforming_list(f, 5, 50, 1);
    bench.send_frame(f);
    b = a.copy();
    sfe_settings::random_weights(b, bench.rng);
    configure(b);
    g = bench.new_frame("extract after a weight change");
    bench.plan_conforming_list(g, 5, 50, 1);
    bench.send_frame(g);
    drain();

    $display("mode_change: find to extract with records queued and ready low");
    a = bench.make_config(0, 64, 10);
    a.threshold = 50;
    configure(a);
    f = bench.new_frame("find with records queued");
    sfe_scene::clusters(f.scene, bench.rng, 40, 150);
    f.allow_drop = 1;
    bench.send_frame(f);
    b = bench.make_config(1, 64, 10);
    configure(b);
    g = bench.new_frame("extract while records drain");
    g.allow_passed = 1;
    bench.plan_conforming_list(g, 5, 50, 1);
    bench.send_frame(g);
    wait_until_cycle(f.row_last_cycle[6]);
    bench.ready_forced_low = 1;
    wait_until_cycle(g.row_last_cycle[4]);
    bench.ready_forced_low = 0;
    drain();

    $display("mode_change: a find frame's lone trailer held by ready low across the change to extract");
    a = bench.make_config(0, 32, 6);
    a.threshold = 32767;
    configure(a);
    f = bench.new_frame("find without records");
    bench.send_frame(f);
    b = bench.make_config(1, 32, 6);
    configure(b);
    g = bench.new_frame("extract after a held trailer");
    g.allow_passed = 1;
    bench.plan_conforming_list(g, 5, 50, 0);
    bench.send_frame(g);
    wait_until_cycle(f.row_last_cycle[5]);
    bench.ready_forced_low = 1;
    wait_until_cycle(g.row_last_cycle[3]);
    bench.ready_forced_low = 0;
    drain();

    $display("mode_change: an extract frame's lone trailer held by ready low across the change to find");
    a = bench.make_config(1, 32, 6);
    configure(a);
    f = bench.new_frame("extract with an empty list");
    spots.delete();
    bench.lists.push_list(f.number, spots);
    bench.send_frame(f);
    bench.ready_forced_low = 1;
    b = bench.make_config(0, 32, 6);
    b.threshold = 50;
    configure(b);
    g = bench.new_frame("find after a held extract trailer");
    sfe_scene::clusters(g.scene, bench.rng, 20, 150);
    g.allow_drop = 1;
    bench.send_frame(g, f.last_cycle + 1 + 3 * 32 / 2 + 300);
    wait_until_cycle(g.first_cycle + 30);
    bench.ready_forced_low = 0;
    drain();

    $display("mode_change: a frame skipped while the change before it waits for a held trailer");
    a = bench.make_config(1, 32, 4);
    configure(a);
    f = bench.new_frame("extract whose trailer is held");
    spots.delete();
    for (int i = 0; i < 6; i++) spots.push_back(spot_word(4 * i + 1, i % 4, 0, 0));
    raster_sort(spots);
    bench.lists.push_list(f.number, spots);
    bench.send_frame(f);
    b = bench.make_config(0, 32, 4);
    configure(b);
    g = bench.new_frame("find while the change waits");
    g.allow_drop = 1;
    bench.send_frame(g);
    h = bench.new_frame("skipped, the change not started");
    h.expect_skip = 1;
    bench.send_frame(h);
    wait_until_cycle(f.row_last_cycle[0]);
    bench.ready_forced_low = 1;
    wait_until_cycle(h.first_cycle + 100);
    bench.ready_forced_low = 0;
    drain();

    $display("mode_change: extract to find with a list left in the FIFO");
    a = bench.make_config(1, 48, 8);
    configure(a);
    f = bench.new_frame("extract before find");
    bench.plan_conforming_list(f, 5, 40, 0);
    spots.delete();
    for (int i = 0; i < 4; i++) spots.push_back(spot_word(4 * i, i, 0, 0));
    bench.lists.push_list((f.number + 9) & 255, spots);
    bench.send_frame(f);
    b = bench.make_config(0, 48, 8);
    configure(b);
    g = bench.new_frame("find after extract");
    bench.send_frame(g);
    drain();

    // The list covers rows 0 to 4 in time, and its end, every column of rows 5 to 9, comes after the find frame
    // has started: sent from 40 cycles into the find frame, queued from 20 cycles after the extract frame's last
    // beat, or sent slowly throughout. Spots that come after the capture are passed, and the extract frame's
    // trailer follows them. The FIFO then turns, so that the find frame may lose records and the next find frame
    // must lose none.
    for (int variant = 0; variant < 3; variant++) begin
      bit [31:0] tail[$];
      $display("mode_change: extract to find with the end of the extract frame's list %s",
               variant == 0 ? "sent after the find frame starts" :
               variant == 1 ? "queued across the find frame's start" : "sent slowly through both frames");
      a = bench.make_config(1, 64, 10);
      sfe_settings::random_weights(a, bench.rng);
      configure(a);
      f = bench.new_frame("extract whose list ends late");
      spots.delete();
      sfe_lists::conforming(bench.rng, 64, 5, 64 / 2 + 24, 5, PATCH_ENTRIES, 40, spots);
      for (int y = 5; y < 10; y++) begin
        for (int x = 0; x < 64; x++) tail.push_back(sfe_lists::spot(bench.rng, x, y));
      end
      sfe_lists::add_outside(bench.rng, 64, 10, 4, tail);
      if (variant < 2) begin
        bench.lists.push(header_word(f.number), 0);
        foreach (spots[i]) bench.lists.push(spots[i], 0);
        f.late_from = spots.size();
      end else begin
        foreach (tail[i]) spots.push_back(tail[i]);
        bench.lists.push_list(f.number, spots);
        f.allow_passed = 1;
        bench.spot_gap_percent = 85;
      end
      bench.send_frame(f);
      b = bench.make_config(0, 64, 10);
      b.threshold = 50;
      configure(b);
      g = bench.new_frame("find while the extract list ends");
      sfe_scene::clusters(g.scene, bench.rng, 30, 150);
      g.allow_drop = 1;
      bench.send_frame(g);
      // A frame that starts before the find frame's mode change has started is skipped, so with the slow list the
      // next find frame waits for the extract frame's trailer.
      h = bench.new_frame("find after the late list");
      sfe_scene::clusters(h.scene, bench.rng, 30, 150);
      if (variant < 2) begin
        bench.send_frame(h);
        wait_until_cycle(variant == 0 ? g.first_cycle + 40 : f.last_cycle + 20);
        foreach (tail[i]) bench.lists.push(tail[i], i == tail.size() - 1);
        $display("[%0t] the last %0d beats of the list of %s follow", $realtime, tail.size(), f.name());
      end else begin
        while (!f.finished && cycle < f.first_cycle + DRAIN_LIMIT) wait_clk(16);
        bench.send_frame(h);
      end
      drain();
      bench.spot_gap_percent = 0;
      if (!h.finished || h.received != h.records.size()) begin
        bench.fail($sformatf("%s sent %0d of %0d records after a late extract list", h.name(), h.received, h.records.size()));
      end
      a = bench.make_config(1, 64, 10);
      configure(a);
      f = bench.new_frame("extract after the late list");
      bench.plan_conforming_list(f, 5, 40, 1);
      bench.send_frame(f);
      drain();
    end

    $display("mode_change: a frame of different size and content after another");
    a = bench.make_config(0, 64, 14);
    configure(a);
    f = bench.new_frame("taller frame");
    sfe_scene::noise(f.scene, bench.rng, 3000, 4095);
    bench.send_frame(f);
    b = bench.make_config(0, 64, 5);
    configure(b);
    g = bench.new_frame("shorter frame after a bright one");
    bench.send_frame(g);
    mode_change_bist();
    check_registers("mode_change");
  endtask

  // reset_compute
  task automatic test_reset_compute();
    sfe_config cfg;
    sfe_config other;
    frame_item f;
    frame_item g;
    bit [31:0] value;
    bit [31:0] saved[12];
    int snapshots[12];
    longint target;
    bit accepted;

    snapshots = '{8'h10, 8'h11, 8'h12, 8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27, 8'h28};
    cfg = bench.make_config(1, 64, 10);
    sfe_settings::random_weights(cfg, bench.rng);
    configure(cfg);

    $display("reset_compute: reset in mid-traffic, accesses in the first cycle after it");
    bench.ready_kind = READY_RANDOM;
    bench.ready_percent = 70;
    f = bench.new_frame("cut by a compute reset");
    bench.plan_conforming_list(f, 5, 60, 0);
    bench.send_frame(f);
    g = bench.new_frame("first beat right after the reset");
    g.maybe = 1;
    bench.plan_conforming_list(g, 5, 40, 0);
    wait_until_cycle(f.row_last_cycle[5] + bench.rng.range(0, 20));
    fork
      begin
        bit [31:0] id;
        wait_ring(1);
        reg_read(8'h00, id);
        if (id !== ID_VALUE) bench.fail($sformatf("ID read across a compute reset: %h", id));
      end
    join_none
    #(bench.rng.range(0, 30));
    compute_reset(RESET_MIN_NS + 40.0);
    bench.clear_plans();
    bench.send_frame(g, cycle + 2);
    wait_clk(2);
    begin
      bit [31:0] id;
      reg_read(8'h00, id);
      if (id !== ID_VALUE) bench.fail($sformatf("ID read after a compute reset: %h", id));
    end
    drain();
    bench.ready_kind = READY_ALWAYS;
    f = bench.new_frame("after the cut");
    bench.plan_conforming_list(f, 5, 40, 0);
    bench.send_frame(f);
    drain();

    $display("reset_compute: frames before and at 400 ns after the release");
    compute_reset(RESET_MIN_NS + 40.0);
    f = bench.new_frame("100 ns after the release");
    f.maybe = 1;
    bench.plan_conforming_list(f, 5, 30, 0);
    bench.next_frame_earliest = 0;
    bench.send_frame(f, cycle + longint'(100.0 / period_ns));
    drain();
    wait_clk(3 * 64 / 2 + 100);
    compute_reset(RESET_MIN_NS);
    target = longint'($floor((bench.compute_release_time + LOAD_TIME_NS) / period_ns));
    while ((real'(target) - 0.5) * period_ns < bench.compute_release_time + LOAD_TIME_NS) target++;
    f = bench.new_frame("400 ns after the release");
    bench.plan_conforming_list(f, 5, 30, 0);
    bench.next_frame_earliest = 0;
    bench.send_frame(f, target);
    drain();

    $display("reset_compute: a first beat and a west halo beat on the second or the third clk edge after the release");
    for (int i = 0; i < 4; i++) begin
      longint base;
      int edge_number;
      bit [35:0] halo;
      edge_number = i % 2 == 0 ? FIRST_TAKEN_EDGE - 1 : FIRST_TAKEN_EDGE;
      release_compute_at(release_phase(i >= 2), base);
      f = bench.new_frame($sformatf("after a west halo beat on edge %0d", edge_number));
      f.west_action[0] = HALO_NONE;
      bench.plan_conforming_list(f, 5, 40, 0);
      bench.next_frame_earliest = 0;
      bench.send_frame(f, base + 80);

      // Present a first beat and the west halo of row 0 on one edge
      halo = halo_word(f.scene.get(-3, 0), f.scene.get(-2, 0), f.scene.get(-1, 0));
      bench.west_plan[base + edge_number] = {1'b1, halo};
      bench.send_raw_beats(base + edge_number, 1, 1);
      if (edge_number >= FIRST_TAKEN_EDGE) begin
        bench.counter_expect[COUNTER_SKIPPED]++;
        if (f.cfg.has_west) f.west_misses--;
        for (int x = -3; x < 0; x++) f.image.set(x, 0, f.scene.get(x, 0));
      end
      $display("[%0t] release after edge %0d, beats on edge %0d, which must be %s", $realtime, base, base + edge_number,
               string'(edge_number >= FIRST_TAKEN_EDGE ? "taken" : "ignored"));
      check_registers($sformatf("beats on edge %0d after a compute release", edge_number));
    end

    $display("reset_compute: compute resets while spots are being captured");
    for (int k = 0; k < 4; k++) begin
      f = bench.new_frame("cut while capturing");
      bench.plan_conforming_list(f, 5, 80, 0);
      bench.send_frame(f);
      wait_until_cycle(f.row_last_cycle[2] + bench.rng.range(0, 6 * (64 / 2 + 24)));
      rst_n = 1'b0;
      bench.drop_unsent_list();
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      bench.compute_release_time = $realtime;
      bench.clear_plans();
      wait_clk(80);
      g = bench.new_frame("after a reset in the capture");
      bench.plan_conforming_list(g, 5, 50, 0);
      bench.send_frame(g);
      drain();
    end

    $display("reset_compute: ring reads while the compute domain is held in reset");
    check_registers("before a long compute reset");
    for (int i = 0; i < 12; i++) reg_read(snapshots[i], saved[i]);
    rst_n = 1'b0;
    wait_ring(SNAPSHOT_WAIT + 10);
    for (int i = 0; i < 12; i++) begin
      reg_read(snapshots[i], value);
      if (value !== saved[i]) bench.fail($sformatf("register %h changed in compute reset: %h to %h", snapshots[i], saved[i], value));
    end
    rst_n = 1'b1;
    bench.compute_release_time = $realtime;
    check_registers("after a long compute reset");

    $display("reset_compute: a waiting commit, a refused one, then a compute reset");
    other = cfg.copy();
    sfe_settings::random_weights(other, bench.rng);
    other.width = 32;
    other.height = 7;
    configure(other);
    reg_write(8'h02, 32'd16);
    reg_write(8'h08, bench.rng.word());
    reg_commit((bench.frame_counter + 2) & 255, accepted);
    compute_reset(RESET_MIN_NS + 80.0);
    wait_clk(80);
    f = bench.new_frame("named by a commit that waited across a reset");
    bench.plan_conforming_list(f, 5, 40, 0);
    bench.send_frame(f);
    drain();

    $display("reset_compute: a frame and its list sent while the compute domain is in reset");
    rst_n = 1'b0;
    wait_clk(4);
    f = bench.new_frame("sent in reset");
    bench.plan_conforming_list(f, 5, 40, 0);
    bench.next_frame_earliest = 0;
    bench.send_frame(f);
    wait_until_cycle(f.last_cycle + 4);
    rst_n = 1'b1;
    bench.compute_release_time = $realtime;
    wait_clk(80);
    g = bench.new_frame("after a frame in reset");
    bench.plan_conforming_list(g, 5, 40, 0);
    bench.send_frame(g);
    reset_compute_bist();
    check_registers("reset_compute");
  endtask

  // reset_cut
  // An extract frame is cut by a compute reset once a result that is not measured has been sent, so the status
  // flag holds a 1 that no trailer has read. The next extract frame measures every spot and must read bit 29 at 0.
  task automatic test_reset_cut();
    sfe_config cfg;
    frame_item f;
    frame_item g;
    bit [31:0] spots[$];
    longint deadline;
    bit [7:0] status;
    cfg = bench.make_config(1, 64, 10);
    sfe_settings::random_weights(cfg, bench.rng);
    configure(cfg);
    bench.flag_wanted = '{1, 1};

    for (int variant = 0; variant < 2; variant++) begin
      status = variant == 0 ? STATUS_OUTSIDE : STATUS_PASSED;
      $display("reset_cut: extract frame cut after a result of status %h has been sent", status);

      // Send an outside spot first, or a passed one behind a measured spot, and a late spot that keeps the trailer back
      spots.delete();
      if (variant == 0) begin
        spots.push_back(spot_word(bench.rng.range(64, 1000), 1, 0, 0));
      end else begin
        spots.push_back(spot_word(12, 2, 0, 0));
        spots.push_back(spot_word(12, 1, 0, 0));
      end
      spots.push_back(spot_word(bench.rng.range(20, 40), 9, 0, 0));
      f = bench.new_frame($sformatf("cut after status %h", status));
      sfe_scene::noise(f.scene, bench.rng, 0, 200);
      bench.lists.push_list(f.number, spots);
      bench.send_frame(f);

      // Cut the frame once the result has left the block
      deadline = cycle + DRAIN_LIMIT;
      while (f.not_measured == 0 && !f.finished && cycle < deadline) wait_clk(1);
      if (f.not_measured == 0 || f.finished) begin
        bench.fail($sformatf("%s: no result of status %h before the trailer", f.name(), status));
      end
      if (f.last_status != status) bench.fail($sformatf("%s: last result %h, expected %h", f.name(), f.last_status, status));
      $display("[%0t] %s: compute reset after %0d results", $realtime, f.name(), f.received);
      compute_reset(RESET_MIN_NS + 40.0);
      bench.clear_plans();
      bench.drop_unsent_list();
      wait_clk(int'(LOAD_TIME_NS / period_ns) + 40);

      // Measure every spot of the next frame
      g = bench.new_frame($sformatf("after the cut after status %h", status));
      bench.plan_conforming_list(g, 5, 40, 0);
      bench.send_frame(g);
      drain();
      if (!g.finished) bench.fail($sformatf("%s has no trailer", g.name()));
      else if (g.not_measured != 0) bench.fail($sformatf("bench: %s has %0d results not measured", g.name(), g.not_measured));
      else if (g.matched) $display("[%0t] %s: trailer with bit 29 at 0 after the cut", $realtime, g.name());
    end

    // Read bit 29 at 1 from a frame that is not cut
    $display("reset_cut: extract frame with an outside spot, not cut");
    g = bench.new_frame("outside spot, not cut");
    bench.plan_conforming_list(g, 5, 40, 1);
    bench.send_frame(g);
    drain();
    check_registers("reset_cut");
  endtask

  // reset_ring
  task automatic test_reset_ring();
    sfe_config cfg;
    sfe_config other;
    frame_item f;
    frame_item g;
    bit [31:0] value;
    bit accepted;
    bit [7:0] tx[8];
    longint start;

    cfg = bench.make_config(0, 64, 10);
    configure(cfg);

    $display("reset_ring: ring reset in mid-traffic");
    f = bench.new_frame("running through a ring reset");
    bench.send_frame(f);
    g = bench.new_frame("running through a ring reset");
    bench.send_frame(g);
    wait_until_cycle(f.row_last_cycle[4]);
    bench.ring_bytes(OP_READ, 0, 0, 8'h00, 32'h0, 2'b00, tx);
    start = ring_cycle + 3;
    for (int k = 0; k < 8; k++) bench.ring_plan[start + k] = {1'b1, k == 0, tx[k]};
    wait_ring(5);
    ring_reset(RESET_MIN_NS);
    bench.ring_plan.delete();
    bench.ring_free = ring_cycle + 8;
    wait_ring(10);
    reg_commit((bench.frame_counter + 1) & 255, accepted);
    wait_ring(SNAPSHOT_WAIT);
    for (int a = 1; a <= 8'h0E; a++) check_register(a, value);
    check_register(8'h10, value);
    drain();

    $display("reset_ring: ring reset in each cycle of a commit transfer");
    for (int k = 0; k < 12; k++) begin
      int named;
      other = cfg.copy();
      other.threshold = bench.rng.range(0, 2000);
      begin
        bit [31:0] values[REGISTER_COUNT];
        sfe_settings::registers(other, values);
        for (int a = 1; a <= 8'h0E; a++) if (((bench.programmed[a] ^ values[a]) & sfe_config::writable_bits(a)) != 0) reg_write(a, values[a]);
      end
      named = (bench.frame_counter + 1) & 255;
      bench.ring_bytes(OP_COMMIT, 0, 0, 0, {24'd0, 8'(named)}, 2'b00, tx);
      wait_ring(1);
      start = ring_cycle + 2;
      for (int b = 0; b < 8; b++) bench.ring_plan[start + b] = {1'b1, b == 0, tx[b]};
      while (ring_cycle < start + k - 1) wait_ring(1);
      #(bench.rng.range(0, 30));
      ring_reset(RESET_MIN_NS);
      if (k < 8) bench.ring_plan.delete();
      bench.ring_free = ring_cycle + 4;
      wait_ring(SNAPSHOT_WAIT);
      check_register(8'h10, value);
      bench.frame_counter = named;
      f = bench.new_frame($sformatf("named by a commit cut in cycle %0d", k));
      bench.send_frame(f);
      drain();
    end

    $display("reset_ring: compute reset after a ring reset alone loads the defaults");
    compute_reset(RESET_MIN_NS + 40.0);
    wait_clk(80);
    f = bench.new_frame("defaults after a ring reset and a compute reset");
    send_closed_frame(f, 3);
    drain();

    $display("reset_ring: both resets at the minimum length in mid-traffic");
    cfg = bench.make_config(1, 48, 8);
    sfe_settings::random_weights(cfg, bench.rng);
    configure(cfg);
    bench.ready_kind = READY_RANDOM;
    bench.ready_percent = 60;
    f = bench.new_frame("cut by both resets");
    bench.plan_conforming_list(f, 5, 60, 0);
    bench.send_frame(f);
    g = bench.new_frame("cut by both resets");
    bench.plan_conforming_list(g, 5, 60, 0);
    bench.send_frame(g);
    bench.ring_bytes(OP_WRITE, 0, 0, 8'h04, 32'h0, 2'b00, tx);
    start = ring_cycle + 3;
    for (int p = 0; p < 6; p++) begin
      for (int k = 0; k < 8; k++) bench.ring_plan[start + 9 * p + k] = {1'b1, k == 0, tx[k]};
    end
    bench.ring_free = start + 60;
    wait_until_cycle(f.first_cycle + bench.rng.range(0, 900));
    #(bench.rng.range(0, 40));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bench.drop_unsent_list();
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    bench.compute_release_time = $realtime;
    bench.clear_plans();
    bench.ring_plan.delete();
    bench.ring_free = ring_cycle + 4;
    bench.ready_kind = READY_ALWAYS;
    wait_ring(SNAPSHOT_WAIT);
    for (int a = 1; a <= 8'h0E; a++) check_register(a, value);
    check_registers("after both resets");
    cfg = bench.make_config(1, 32, 6);
    sfe_settings::random_weights(cfg, bench.rng);
    configure(cfg);
    f = bench.new_frame("after both resets");
    bench.plan_conforming_list(f, 5, 40, 0);
    bench.send_frame(f);
    drain();

    $display("reset_ring: a read whose first byte comes on the second or the third ring edge after the release");
    for (int i = 0; i < 4; i++) begin
      longint base;
      int edge_number;
      int id;
      edge_number = i % 2 == 0 ? FIRST_TAKEN_EDGE - 1 : FIRST_TAKEN_EDGE;
      release_ring_at(release_phase(i >= 2), base);
      bench.ring_bytes(OP_READ, 0, 0, 8'h00, bench.rng.word(), 2'b00, tx);
      id = bench.ring_request_from(tx, base + edge_number);
      check_first_read(id, tx, edge_number);
      wait_ring(SNAPSHOT_WAIT);
    end
    check_registers("read after a ring release");

    // The first accepted frame may start 400 ns after the later of the two releases. The compute domain then holds
    // the defaults, so each frame is closed after three rows.
    $display("reset_ring: rst_n and ring_rst_n released apart, a frame 400 ns after the later release");
    begin
      real delays[4];
      delays = '{400.0, 200.0, 40.0, -400.0};
      foreach (delays[i]) begin
        realtime later;
        longint target;
        wait_clk(1);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        bench.drop_unsent_list();
        #(RESET_MIN_NS + real'(bench.rng.range(0, 39)) + 0.013);
        if (delays[i] >= 0.0) begin
          rst_n = 1'b1;
          #(delays[i]);
          ring_rst_n = 1'b1;
        end else begin
          ring_rst_n = 1'b1;
          #(-delays[i]);
          rst_n = 1'b1;
        end
        later = $realtime;
        bench.compute_release_time = later;
        bench.clear_plans();
        bench.ring_plan.delete();
        bench.ring_free = ring_cycle + 4;
        target = longint'($floor((later + LOAD_TIME_NS) / period_ns));
        while (cycle_time(target) < later + LOAD_TIME_NS) target++;
        f = bench.new_frame($sformatf("400 ns after ring_rst_n, %0.0f ns after rst_n", delays[i]));
        send_closed_frame(f, 3, target);
        $display("[%0t] ring_rst_n released %0.0f ns after rst_n, first beat at edge %0d", $realtime, delays[i], target);
        drain();
        check_registers($sformatf("frame 400 ns after releases %0.0f ns apart", delays[i]));
      end
    end
    reset_ring_bist();
    check_registers("reset_ring");
  endtask

  // frame_end
  task automatic test_frame_end();
    sfe_config cfg;
    frame_item f;
    int widths[3];
    int heights[3];
    bit modes[3];
    widths = '{64, 32, 1000};
    heights = '{8, 6, 3};
    modes = '{0, 1, 0};
    for (int i = 0; i < 3; i++) begin
      cfg = bench.make_config(modes[i], widths[i], heights[i]);
      configure(cfg);
      f = bench.new_frame("single frame before a long idle");
      if (modes[i]) bench.plan_conforming_list(f, 5, 40, 1);
      bench.send_frame(f);
      $display("frame_end: %s frame %0d x %0d, then 30000 idle cycles", string'(modes[i] ? "extract" : "find"), widths[i],
               heights[i]);
      wait_until_cycle(f.last_cycle + 30000);
      if (!f.finished) bench.fail($sformatf("%s: no trailer after a long idle", f.name()));
      else $display("frame_end: trailer %0d cycles after the last beat (frame gap %0d)", f.trailer_cycle - f.last_cycle,
                    3 * widths[i] / 2 + 100);
    end

    // Start frames at the earliest edge, 3W/2 + 71 edges after the edge that took the last beat, and one edge before
    for (int i = 0; i < 2; i++) begin
      frame_item earlier;
      frame_item early;
      int ready;
      cfg = bench.make_config(modes[i + 1], widths[i + 1], heights[i + 1]);
      configure(cfg);
      ready = 3 * widths[i + 1] / 2 + FRAME_READY_CYCLES;
      $display("frame_end: %s frames of width %0d starting %0d and %0d edges after a frame's last beat",
               string'(modes[i + 1] ? "extract" : "find"), widths[i + 1], ready, ready - 1);
      earlier = bench.new_frame("before the earliest start");
      if (modes[i + 1]) bench.plan_conforming_list(earlier, 5, 40, 0);
      bench.send_frame(earlier);
      f = bench.new_frame($sformatf("at %0d edges, accepted", ready));
      if (modes[i + 1]) bench.plan_conforming_list(f, 5, 40, 0);
      bench.next_frame_earliest = 0;
      bench.send_frame(f, earlier.last_cycle + ready);
      early = bench.new_frame($sformatf("at %0d edges, skipped", ready - 1));
      early.expect_skip = 1;
      bench.next_frame_earliest = 0;
      bench.send_frame(early, f.last_cycle + ready - 1);
      drain();
    end
    frame_end_bist();
    check_registers("frame_end");
  endtask

  // Halo beats of every row at fixed times: east a number of cycles after the row's last beat, west before its first
  function automatic void fixed_halo_times(frame_item f, int east_after, int west_before);
    foreach (f.east_offset[r]) begin
      f.east_offset[r] = east_after;
      f.west_offset[r] = west_before;
    end
  endfunction

  // halo_misses
  task automatic test_halo_misses();
    sfe_config cfg;
    frame_item f;
    longint stray;

    // A neighbour with stagger s takes its beat 1 of a row s + 1 cycles after this stripe's last beat and sends its
    // halo up to 4 cycles later. Every line gap is the minimum of 24 cycles.
    $display("halo_misses: worst legal halo times at the minimum line gap, stagger 16 then 8");
    cfg = bench.make_config(0, 200, 8);
    cfg.threshold = 100;
    configure(cfg);
    f = bench.new_frame("stagger 16");
    sfe_scene::clusters(f.scene, bench.rng, 60, 150);
    fixed_halo_times(f, 16 + 1 + 4, 16 - 4);
    bench.send_frame(f);
    f = bench.new_frame("stagger 8");
    sfe_scene::clusters(f.scene, bench.rng, 60, 150);
    fixed_halo_times(f, 8 + 1 + 4, 8 - 4);
    bench.send_frame(f);

    $display("halo_misses: east halo on the last cycle of its 24-cycle window at the minimum line gap");
    cfg = bench.make_config(0, 64, 10);
    cfg.threshold = 50;
    configure(cfg);
    f = bench.new_frame("east halo at 24 cycles");
    sfe_scene::clusters(f.scene, bench.rng, 20, 150);
    for (int k = 0; k < 6; k++) sfe_scene::blob(f.scene, bench.rng.range(62, 66), bench.rng.range(0, 9), 3000, 1.0);
    fixed_halo_times(f, 24, 16 - 4);
    bench.send_frame(f);
    for (int i = 0; i < 2; i++) begin
      cfg = bench.make_config(1, 64, 10);
      sfe_settings::random_weights(cfg, bench.rng);
      configure(cfg);
      f = bench.new_frame(string'(i == 0 ? "row-end spots, east halo at 24 cycles" : "row-end spots, stagger 8"));
      for (int k = 0; k < 6; k++) sfe_scene::blob(f.scene, bench.rng.range(60, 66), bench.rng.range(0, 9), 3000, 1.0);
      if (i == 0) fixed_halo_times(f, 24, 16 - 4);
      else fixed_halo_times(f, 8 + 1 + 4, 8 - 4);
      plan_row_end_list(f);
      bench.send_frame(f);
    end
    check_registers("after the worst halo times");

    $display("halo_misses: silent, late, doubled and mismatched halos with the neighbours marked present or not");
    for (int i = 0; i < 10; i++) begin
      cfg = bench.make_config(0, i == 0 ? 8 : bench.random_width(), bench.rng.range(4, 12));
      sfe_settings::random_filter(cfg, bench.rng);
      cfg.threshold = bench.rng.range(0, 300);
      cfg.has_west = i % 4 != 3;
      cfg.has_east = i % 4 != 2;
      configure(cfg);
      f = bench.new_frame(string'(i % 5 == 4 ? "silent neighbours" : "halo faults"));
      bench.random_gaps(f);
      foreach (f.west_action[r]) begin
        f.west_action[r] = i % 5 == 4 ? HALO_NONE : random_halo_action();
        f.east_action[r] = i % 5 == 4 ? HALO_NONE : random_halo_action();
        if (i >= 5 && bench.rng.chance(15)) f.tlast_missing[r] = 1;
        if (i >= 5 && bench.rng.chance(15)) f.tlast_extra[r] = bench.rng.range(0, cfg.width / 2 - 2);
      end
      bench.send_frame(f);
    end

    $display("halo_misses: a frame closed early, and beats outside any frame");
    cfg = bench.make_config(0, 32, 12);
    configure(cfg);
    f = bench.new_frame("closed early");
    send_closed_frame(f, 7);
    stray = bench.next_frame_earliest + 50;
    bench.send_raw_beats(stray, 6, 0);
    f = bench.new_frame("after stray beats");
    bench.send_frame(f, stray + 6 + 3 * 32 / 2 + 100);
    check_registers("halo_misses");

    $display("halo_misses: a line gap below the minimum counts a row error");
    f = bench.new_frame("short line gap");
    f.line_gap[2] = 12;
    f.unchecked = 1;
    bench.halo_ignore = 1;
    bench.send_frame(f);
    wait_until_cycle(f.last_cycle + 3 * 32 / 2 + 400);
    wait_ring(SNAPSHOT_WAIT);
    begin
      bit [31:0] value;
      reg_read(8'h22, value);
      if (value !== 32'(bench.counter_expect[COUNTER_ROW_ERRORS])) begin
        bench.fail($sformatf("ROW_ERRORS %0d after a short line gap, expected %0d", value, bench.counter_expect[COUNTER_ROW_ERRORS]));
      end
    end
    compute_reset(RESET_MIN_NS + 40.0);
    bench.halo_ignore = 0;
    wait_clk(80);
    f = bench.new_frame("after the reset");
    bench.send_frame(f);
    check_registers("after the short gap");
  endtask

  // workload
  task automatic test_workload();
    sfe_config cfg;
    frame_item finder;
    frame_item extractor;
    frame_item closer;
    bit [31:0] spots[$];
    longint period;
    int total;
    int placed;
    real cycles_per_spot;

    $display("workload: find frame then extract frame, 1000 x 64 at full rate and minimum gaps");
    cfg = bench.make_config(0, 1000, 64);
    configure(cfg);
    finder = bench.new_frame("workload find");
    sfe_scene::clusters(finder.scene, bench.rng, 1200, 200);
    bench.send_frame(finder);

    cfg = bench.make_config(1, 1000, 64);
    configure(cfg);
    extractor = bench.new_frame("workload extract");
    period = 64 * 500 + 63 * 24 + 3 * 1000 / 2 + 100;
    total = int'((period + 4) / 5);

    // Place ceil(C/5) spots in bursts of PATCH_ENTRIES, at most two per column group
    placed = 0;
    for (int y = 0; y < 64; y++) begin
      int count;
      int bursts;
      count = total / 64 + (y < total % 64 ? 1 : 0);
      bursts = (count + PATCH_ENTRIES - 1) / PATCH_ENTRIES;
      for (int k = 0; k < bursts; k++) begin
        int group;
        group = k * 250 / bursts;
        for (int i = 0; i < PATCH_ENTRIES && i < count - PATCH_ENTRIES * k; i++) begin
          int x;
          x = 4 * (group + i / 2) + (i % 2 == 0 ? bench.rng.range(0, 1) : bench.rng.range(2, 3));
          spots.push_back(sfe_lists::spot(bench.rng, x, y));
          placed++;
        end
      end
    end
    if (placed != total) bench.fail($sformatf("bench: workload list has %0d spots, %0d wanted", placed, total));
    bench.lists.push_list(extractor.number, spots);
    bench.send_frame(extractor);
    closer = bench.new_frame("workload closing frame");
    spots.delete();
    bench.lists.push_list(closer.number, spots);
    bench.send_frame(closer);
    if (closer.first_cycle - extractor.first_cycle != period) begin
      bench.fail($sformatf("bench: extract frame period %0d, planned %0d", closer.first_cycle - extractor.first_cycle, period));
    end
    drain();

    cycles_per_spot = extractor.exact_measured > 0 ? real'(period) / real'(extractor.exact_measured) : 1.0e9;
    $display("workload: %0d spots listed, %0d measured bit-exact, frame period %0d cycles", total,
             extractor.exact_measured, period);
    $display("FIGURE pixels_per_cycle %0.4f", bench.pixel_cycles > 0 ? real'(bench.pixels_matched) / real'(bench.pixel_cycles) : 0.0);
    $display("FIGURE cycles_per_spot %0.4f", cycles_per_spot);
    $display("FIGURE cycles %0d", cycle);
    check_registers("workload");
  endtask

  // reset_both

  localparam int RESET_COMPUTE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  function automatic string reset_name(int kind);
    if (kind == RESET_COMPUTE) return "compute reset";
    if (kind == RESET_RING) return "ring reset";
    return "both resets";
  endfunction

  // First edge of each clock whose inputs the bench can still plan
  function automatic longint open_cycle();
    return clk ? cycle + 1 : cycle + 2;
  endfunction

  function automatic longint open_ring_cycle();
    return ring_clk ? ring_cycle + 1 : ring_cycle + 2;
  endfunction

  // Offer two list beats with an earlier header, so that a spot beat waits at the pins across a reset
  function automatic void offer_stray_list();
    bit [31:0] spots[$];
    spots.push_back(spot_word(1, 1, 0, 0));
    spots.push_back(spot_word(5, 2, 0, 0));
    bench.lists.push_list((bench.frame_counter - 2) & 255, spots);
  endfunction

  function automatic void assert_reset(int kind);
    if (kind != RESET_RING) rst_n = 1'b0;
    if (kind != RESET_COMPUTE) ring_rst_n = 1'b0;
    bench.reset_start_time = $realtime;
  endfunction

  // Release the resets of a kind and access the block in the first cycle after: pixel beats outside a frame,
  // the waiting spot beat, and a read of ID whose first byte comes on the first ring edge the bench can plan
  // read_edge counts that edge from the ring reset's release, and is 0 when the ring domain was not reset.
  task automatic release_reset(int kind, bit ring_access, output int read_id, output bit [7:0] read_tx[8],
                               output int read_edge);
    longint ring_base;
    longint start;
    wait_until_time(bench.reset_start_time + RESET_MIN_NS);
    if (kind != RESET_RING) rst_n = 1'b1;
    if (kind != RESET_COMPUTE) ring_rst_n = 1'b1;
    ring_base = ring_cycle;
    if (kind != RESET_RING) begin
      bench.compute_release_time = $realtime;
      bench.clear_plans();
      bench.send_raw_beats(open_cycle(), 3, 0);
    end
    if (kind != RESET_COMPUTE) bench.ring_plan.delete();
    read_id = -1;
    read_edge = 0;
    if (ring_access) begin
      start = open_ring_cycle();
      bench.ring_bytes(OP_READ, 0, 0, 8'h00, bench.rng.word(), 2'b00, read_tx);
      read_id = bench.ring_request_from(read_tx, start);
      if (kind != RESET_COMPUTE) read_edge = int'(start - ring_base);
    end
  endtask

  // Settle after a reset and check what the ring domain reports
  task automatic after_reset(string where);
    bit [31:0] value;
    drain();
    wait_ring(SNAPSHOT_WAIT);
    check_register(8'h10, value);
    check_register(8'h12, value);
    check_register(8'h20, value);
    check_register(8'h21, value);
  endtask

  // A compute reset alone makes the compute domain load the set that the ring domain holds
  task automatic reload_compute();
    compute_reset(RESET_MIN_NS);
    bench.clear_plans();
    wait_clk(80);
  endtask

  // An extract frame checked against the model
  task automatic checked_frame(sfe_config cfg, string label);
    frame_item f;
    configure(cfg);
    f = bench.new_frame(label);
    bench.plan_conforming_list(f, 5, 50, 1);
    bench.send_frame(f);
    drain();
  endtask

  // A reset in ring cycle offset of a commit's application, which starts at the first beat of the named frame
  // The new set differs only in fields that an extract frame does not use, so the named frame's results do not
  // depend on whether a ring reset came before or after the application.
  task automatic reset_in_commit(sfe_config cfg, int kind, int offset);
    sfe_config next;
    frame_item f;
    bit [31:0] value;
    bit [7:0] tx[8];
    bit accepted;
    int id;
    int read_edge;
    next = cfg.copy();
    next.threshold = bench.rng.range(-1000, 1000);
    foreach (next.coef[k]) next.coef[k] = bench.rng.range(-128, 127);
    configure(next);
    f = bench.new_frame($sformatf("named by a commit, %s at %0d", reset_name(kind), offset));
    bench.plan_conforming_list(f, 5, 40, 0);
    f.hold = 1;
    bench.pending_race = 1;
    bench.send_frame(f);
    offer_stray_list();
    wait_until_time(cycle_time(f.first_cycle) + 40.0 * real'(offset) + real'(bench.rng.range(0, 39)) + 0.013);
    assert_reset(kind);
    release_reset(kind, 1, id, tx, read_edge);
    check_first_read(id, tx, read_edge);
    bench.pending_race = 0;
    f.hold = 0;
    drain();
    wait_ring(SNAPSHOT_WAIT);
    if (kind == RESET_COMPUTE) begin
      reg_read(8'h10, value);
      if (value[1:0] == 2'd2) begin
        bench.apply_commit();
        bench.planned_cfg = bench.compute_cfg.copy();
      end else if (value[1:0] == 2'd1) begin
        $display("[%0t] the commit still waits for its frame, which the reset cut", $realtime);
        reg_cancel(accepted);
      end else begin
        bench.fail($sformatf("COMMIT_STATUS %h after a compute reset in the application", value));
      end
    end
    after_reset("commit");
    if (kind == RESET_RING) reload_compute();
    checked_frame(cfg, $sformatf("after a %s in a commit", reset_name(kind)));
  endtask

  // A reset in ring cycle offset after a compute reset, while the compute domain loads its set
  task automatic reset_in_load(sfe_config cfg, int kind, int offset);
    bit [7:0] tx[8];
    int id;
    int read_edge;
    offer_stray_list();
    assert_reset(RESET_COMPUTE);
    release_reset(RESET_COMPUTE, 0, id, tx, read_edge);
    wait_until_time(bench.compute_release_time + 40.0 * real'(offset) + real'(bench.rng.range(0, 39)) + 0.013);
    assert_reset(kind);
    release_reset(kind, 1, id, tx, read_edge);
    check_first_read(id, tx, read_edge);
    after_reset("load");
    if (kind == RESET_RING) reload_compute();
    checked_frame(cfg, $sformatf("after a %s in a load", reset_name(kind)));
  endtask

  // A reset at ring cycle offset of a snapshot transfer, which repeats all the time
  // A compute reset comes while a counter read passes, which must return the last snapshot.
  task automatic reset_in_snapshot(sfe_config cfg, int kind, int offset);
    bit [7:0] tx[8];
    bit [7:0] rx[8];
    bit [7:0] rx_valid;
    bit [31:0] expected;
    int address;
    int read_id;
    int id;
    int read_edge;
    longint start;
    wait_ring(SNAPSHOT_WAIT);
    start = ring_cycle + 3 + offset;
    read_id = -1;
    if (kind == RESET_COMPUTE) begin
      address = 8'h20 + bench.rng.range(0, COUNTERS - 1);
      void'(bench.expected_register(address, expected));
      bench.ring_bytes(OP_READ, 0, 0, address, bench.rng.word(), 2'b00, tx);
      read_id = bench.ring_request(tx, 8'hFF, start);
    end
    offer_stray_list();
    wait_until_time(ring_cycle_time(start + 3) + real'(bench.rng.range(0, 39)) + 0.013);
    assert_reset(kind);
    release_reset(kind, 1, id, tx, read_edge);
    if (read_id >= 0) begin
      while (!bench.ring_done(read_id)) wait_ring(1);
      bench.ring_result(read_id, rx, rx_valid);
      if (rx_valid !== 8'hFF || rx[7] !== 8'h01 || {rx[6], rx[5], rx[4], rx[3]} !== expected) begin
        bench.fail($sformatf("read of %h across a compute reset: %h flags %h, last snapshot %h", address,
                             {rx[6], rx[5], rx[4], rx[3]}, rx[7], expected));
      end
    end
    check_first_read(id, tx, read_edge);
    after_reset("snapshot");
    checked_frame(cfg, $sformatf("after a %s in a snapshot", reset_name(kind)));
  endtask

  // Find which set the compute domain loaded, the bench's own or the defaults, from one frame that either reads
  // exactly. The frame is planned as four rows of the set, at 500 columns, and is followed 25 cycles later by a first
  // beat. With the defaults the block reads two rows of 1,000 columns (rows 2r and 2r+1 joined), closed at a row
  // boundary by that beat, in find mode. The halo of row 2 west and row 1 east is left out, so that the
  // defaults' halo columns are known as well. Fields that the loaded set's mode does not use never reach an output
  // before the next commit replaces them, so they are not probed.
  task automatic probe_loaded_set(sfe_config own, string label);
    frame_item f;
    sfe_config defaults;
    sfe_image joined;
    bit [31:0] candidates[$];
    bit [31:0] spots[$];
    bit [31:0] records[$];
    result_t results[$];
    peak_t peaks[$];
    bit [32:0] as_own[$];
    bit [32:0] as_defaults[$];
    longint target;
    int measured;
    int earlier_value;
    defaults = new();
    bench.planned_cfg = own.copy();
    f = bench.new_frame(label);
    f.unchecked = 1;
    f.west_action[2] = HALO_NONE;
    f.east_action[1] = HALO_NONE;
    sfe_scene::noise(f.scene, bench.rng, 0, 150);
    for (int k = 0; k < 24; k++) begin
      int x;
      int y;
      x = bench.rng.range(2, 497);
      y = bench.rng.range(0, 3);
      sfe_scene::blob(f.scene, x, y, bench.rng.range(1500, 4000), 1.2);
      candidates.push_back(sfe_lists::spot(bench.rng, x, y));
    end
    for (int k = 0; k < 40; k++) candidates.push_back(sfe_lists::spot(bench.rng, bench.rng.range(0, 499), bench.rng.range(0, 3)));
    raster_sort(candidates);
    sfe_lists::conform(candidates, 500, 4, 500 / 2 + 24, 5, PATCH_ENTRIES, spots);
    bench.lists.push_list(f.number, spots);
    bench.halo_ignore = 1;
    target = longint'($floor((bench.compute_release_time + LOAD_TIME_NS) / period_ns)) + 8;
    bench.next_frame_earliest = 0;
    send_closed_frame(f, 4, target);
    bench.next_frame_earliest = f.last_cycle + 26 + 3 * 1000 / 2 + 100;

    // Outputs with the bench's set
    sfe_model::extract(f.image, own, spots, 0, results);
    measured = 0;
    foreach (results[i]) begin
      as_own.push_back({1'b0, result_word(results[i].status, int'(results[i].intensity))});
      if (results[i].status == STATUS_MEASURED) measured++;
    end
    as_own.push_back({1'b1, trailer_word(results.size(), f.number, status_flag(results))});

    // Outputs with the defaults
    joined = new(1000, 2);
    for (int r = 0; r < 2; r++) begin
      for (int x = 0; x < 500; x++) begin
        joined.set(x, r, f.image.get(x, 2 * r));
        joined.set(x + 500, r, f.image.get(x, 2 * r + 1));
      end
    end
    for (int x = -3; x < 0; x++) joined.set(x, 0, f.image.get(x, 0));
    for (int x = 0; x < 3; x++) joined.set(1000 + x, 1, f.image.get(500 + x, 3));
    sfe_model::find(joined, defaults, peaks);
    sfe_model::records(peaks, 0, 1000, records);
    foreach (records[i]) as_defaults.push_back({1'b0, records[i]});
    as_defaults.push_back({1'b1, trailer_word(records.size(), f.number, 0)});

    drain();
    bench.halo_ignore = 0;
    if (f.captured == as_own) begin
      $display("[%0t] %s: the compute domain loaded the set before the ring reset (%0d results)", $realtime, f.name(),
               results.size());
      bench.counter_expect[COUNTER_SPOTS_MEASURED] += measured;
      bench.counter_expect[COUNTER_SPOTS_DROPPED] += results.size() - measured;
      earlier_value = bench.lists.discarded;
      if (!bench.lists.take(f.number, spots)) bench.fail("bench: probe list incomplete");
      bench.counter_expect[COUNTER_LISTS_DISCARDED] += bench.lists.discarded - earlier_value;
    end else if (f.captured == as_defaults) begin
      $display("[%0t] %s: the compute domain loaded the defaults (%0d records)", $realtime, f.name(), records.size());
      bench.counter_expect[COUNTER_WEST_MISSES] -= f.west_misses;
      bench.counter_expect[COUNTER_EAST_MISSES] -= f.east_misses;
      bench.counter_expect[COUNTER_ROW_ERRORS] += 3;
      bench.compute_cfg = new();
      bench.planned_cfg = new();
    end else begin
      bench.fail($sformatf("%s: %0d beats match neither the set before the ring reset (%0d) nor the defaults (%0d)",
                           f.name(), f.captured.size(), as_own.size(), as_defaults.size()));
      for (int i = 0; i < f.captured.size() && i < 6; i++) begin
        $display("  beat %0d: %h, set before %h, defaults %h", i, f.captured[i],
                 i < as_own.size() ? as_own[i] : 33'h0, i < as_defaults.size() ? as_defaults[i] : 33'h0);
      end
    end
  endtask

  task automatic test_reset_both();
    sfe_config cfg;
    bit [7:0] tx[8];
    int id;
    int read_edge;

    $display("reset_both: both resets for %0.0f ns after a random start, accesses in the first cycle after", RESET_MIN_NS);
    offer_stray_list();
    release_reset(RESET_BOTH, 1, id, tx, read_edge);
    check_first_read(id, tx, read_edge);
    after_reset("power-up");
    bist_check_idle("after the power-up resets");
    cfg = bench.make_config(1, 16, 4);
    sfe_settings::random_weights(cfg, bench.rng);
    checked_frame(cfg, "after the power-up resets");
    check_registers("after the power-up resets");

    for (int kind = 0; kind < 3; kind++) begin
      $display("reset_both: %s in each cycle of a commit's application", reset_name(kind));
      for (int offset = -1; offset <= 8; offset++) reset_in_commit(cfg, kind, offset);
      check_registers($sformatf("after the %s in commits", reset_name(kind)));
    end
    for (int kind = 0; kind < 3; kind++) begin
      $display("reset_both: %s in each cycle of the load after a compute reset", reset_name(kind));
      for (int offset = 0; offset < 10; offset++) reset_in_load(cfg, kind, offset);
      check_registers($sformatf("after the %s in loads", reset_name(kind)));
    end
    for (int kind = 0; kind < 3; kind++) begin
      $display("reset_both: %s at 12 successive ring cycles of the snapshot transfers", reset_name(kind));
      for (int offset = 0; offset < 12; offset++) reset_in_snapshot(cfg, kind, offset);
      check_registers($sformatf("after the %s in snapshots", reset_name(kind)));
    end

    // The set before the ring reset differs from the defaults in every field
    $display("reset_both: ring reset in each ring cycle of the load after a compute reset, the loaded set probed");
    begin
      sfe_config own;
      bit [7:0] tx[8];
      int id;
      int read_edge;
      own = bench.make_config(1, 500, 4);
      own.threshold = 1234;
      own.shift = 7;
      own.coef = '{20, 9, 1, -5, -2, -1};
      foreach (own.weight[n]) own.weight[n] = (37 * n + 11) % 251;
      for (int offset = 0; offset < 10; offset++) begin
        frame_item f;
        configure(own, 1);
        f = bench.new_frame("applies the set before the ring reset");
        bench.plan_conforming_list(f, 5, 30, 0);
        bench.send_frame(f);
        drain();
        wait_ring(SNAPSHOT_WAIT);
        assert_reset(RESET_COMPUTE);
        release_reset(RESET_COMPUTE, 0, id, tx, read_edge);
        wait_until_time(bench.compute_release_time + 40.0 * real'(offset) + real'(bench.rng.range(0, 39)) + 0.013);
        assert_reset(RESET_RING);
        release_reset(RESET_RING, 0, id, tx, read_edge);
        bench.compute_release_time = $realtime;
        probe_loaded_set(own, $sformatf("probe after a ring reset %0d ring cycles into the load", offset));
        after_reset("load probe");
      end
      check_registers("after the probed loads");
    end

    $display("reset_both: a cancel while the compute domain is held in reset");
    begin
      bit [31:0] value;
      bit accepted;
      reg_write(8'h04, 32'(bench.rng.range(0, 2000)));
      reg_commit((bench.frame_counter + 2) & 255, accepted);
      rst_n = 1'b0;
      wait_ring(4);
      reg_cancel(accepted);
      check_register(8'h10, value);
      rst_n = 1'b1;
      bench.compute_release_time = $realtime;
      bench.clear_plans();
      wait_clk(80);
    end

    $display("reset_both: a find frame and an extract frame after the last reset");
    begin
      sfe_config finder;
      frame_item f;
      finder = bench.make_config(0, 32, 8);
      finder.threshold = 100;
      configure(finder);
      f = bench.new_frame("find after the resets");
      sfe_scene::clusters(f.scene, bench.rng, 12, 150);
      bench.send_frame(f);
      checked_frame(cfg, "extract after the resets");
    end
    reset_both_bist();
    check_registers("reset_both");
  endtask

  // Memory self-test

  realtime bist_started_at;
  bit bist_refused_in_run;

  // Longest time from a start to the read that sees RUNNING fall: the run, both crossings, a snapshot and two reads
  function automatic realtime bist_limit_ns();
    return real'(BIST_RUN_CYCLES + BIST_RUN_MARGIN) * period_ns + 80.0 * 40.0;
  endfunction

  // Write BIST_CONTROL
  // A write without the start bit is always taken, and a taken start moves the held copy to the next run number.
  task automatic bist_write(bit [31:0] value, output bit taken);
    bit [31:0] data_out;
    bit [1:0] flags;
    ring_command(OP_WRITE, 0, 0, BIST_CONTROL_ADDRESS, value, 2'b00, data_out, flags);
    if (data_out !== value) bench.fail($sformatf("write of BIST_CONTROL: data changed from %h to %h", value, data_out));
    if (flags[0] !== 1'b1) bench.fail($sformatf("write of BIST_CONTROL %h not acknowledged: flags %b", value, flags));
    taken = flags == 2'b01;
    if (!value[0] && !taken) bench.fail($sformatf("write of BIST_CONTROL %h without the start bit refused", value));
    if (taken) begin
      bench.bist_control = value & BIST_CONTROL_BITS;
      if (value[0]) bench.bist_number = !bench.bist_number;
    end
  endtask

  // Ask for a run; expect_taken 1 or 0 for the ring domain's answer, 2 where either is allowed
  task automatic bist_start(sfe_bist_request request, int expect_taken, output bit taken);
    bist_write(request.control(1), taken);
    if (expect_taken != 2 && taken != expect_taken) begin
      bench.fail($sformatf("start of a %s %s by the ring domain", request.describe(),
                           string'(taken ? "taken" : "refused")));
    end
    $display("[%0t] start of a %s %s", $realtime, request.describe(), string'(taken ? "taken" : "refused by the ring domain"));
  endtask

  // Check the run number, which counts from 0 at each ring reset
  function automatic void bist_check_number(bit [31:0] status, string where);
    if (!bench.bist_number_known) begin
      bench.bist_number = status[15];
      bench.bist_number_known = 1;
      $display("[%0t] run number %0d taken from BIST_STATUS %s", $realtime, status[15], where);
    end else if (status[15] !== bench.bist_number) begin
      bench.fail($sformatf("%s: BIST_STATUS %s belongs to run %0d, the last start was run %0d", where,
                           bist_status_text(status), status[15], bench.bist_number));
    end
  endfunction

  // Poll BIST_STATUS until RUNNING falls
  // Every read before shows RUNNING, and the first without it must belong to the last start, so that no poll
  // returns an earlier run's result.
  task automatic bist_wait(string where, output bit [31:0] status, input realtime limit_ns = 0.0);
    realtime deadline;
    int reads;
    deadline = $realtime + (limit_ns > 0.0 ? limit_ns : bist_limit_ns());
    reads = 0;
    do begin
      reg_read(BIST_STATUS_ADDRESS, status);
      reads++;
    end while (status[0] === 1'b1 && $realtime < deadline);
    if (status[0] !== 1'b0) begin
      bench.fail($sformatf("%s: BIST_STATUS %s after %0.0f ns", where, bist_status_text(status), $realtime - bist_started_at));
    end else begin
      bist_check_number(status, where);
    end
    $display("[%0t] %s: RUNNING fell %0.0f ns after the start, after %0d reads", $realtime, where,
             $realtime - bist_started_at, reads);
  endtask

  // BIST_CONTROL and BIST_FAIL as they must read now
  task automatic bist_check_registers(string where, bit [31:0] fail_expected);
    bit [31:0] value;
    reg_read(BIST_FAIL_ADDRESS, value);
    if (value !== fail_expected) bench.fail($sformatf("%s: BIST_FAIL %h, expected %h", where, value, fail_expected));
    check_register(BIST_CONTROL_ADDRESS, value);
  endtask

  // All three self-test registers at 0, as after both resets
  task automatic bist_check_idle(string where);
    bit [31:0] value;
    reg_read(BIST_STATUS_ADDRESS, value);
    if (value !== 32'd0) bench.fail($sformatf("%s: BIST_STATUS %s, expected 0", where, bist_status_text(value)));
    bist_check_registers(where, 32'd0);
  endtask

  // Start a run that the ring domain must take, and read RUNNING right after
  task automatic bist_begin(sfe_bist_request request);
    bit taken;
    bit [31:0] status;
    bench.bist_fall_cycle = -1;
    bench.bist_rise_cycle = -1;
    bench.bist_watch = bench.spot_tready === 1'b1;
    bist_refused_in_run = 0;
    bist_started_at = $realtime;
    bist_start(request, 1, taken);
    reg_read(BIST_STATUS_ADDRESS, status);
    if (status[0] !== 1'b1) bench.fail($sformatf("BIST_STATUS %s right after a taken start", bist_status_text(status)));
  endtask

  // Wait for the end of a run and check both registers by field, and the run's length
  // With the record FIFO facing the spot stream, spot_tready falls at the start's acceptance and rises once the
  // pins are idle, which gives the length in cycles.
  task automatic bist_finish(sfe_bist_request request, string where);
    bit [31:0] status;
    bit [31:0] expected;
    realtime took;
    bist_wait(where, status);
    took = $realtime - bist_started_at;
    if (took < real'(BIST_OPERATIONS) * period_ns) begin
      bench.fail($sformatf("%s: RUNNING fell %0.0f ns after the start, less than %0d operations", where, took,
                           BIST_OPERATIONS));
    end
    expected = request.done_status(bench.bist_number);
    expected[12] = bist_refused_in_run;
    if (status !== expected) begin
      bench.fail($sformatf("%s: BIST_STATUS %s, expected %s", where, bist_status_text(status), bist_status_text(expected)));
    end
    bist_check_registers(where, request.done_fail());
    if (bench.bist_watch) begin
      longint low;
      bench.bist_watch = 0;
      low = bench.bist_rise_cycle - bench.bist_fall_cycle;
      if (bench.bist_fall_cycle < 0 || bench.bist_rise_cycle < 0) begin
        bench.fail($sformatf("%s: spot_tready did not fall and rise again around the run", where));
      end else if (low < BIST_RUN_CYCLES - BIST_RUN_MARGIN || low > BIST_RUN_CYCLES + BIST_RUN_MARGIN) begin
        bench.fail($sformatf("%s: spot_tready low for %0d cycles, the run takes %0d", where, low, BIST_RUN_CYCLES));
      end else begin
        $display("[%0t] %s: spot_tready low for %0d cycles from cycle %0d", $realtime, where, low, bench.bist_fall_cycle);
      end
    end
    $display("[%0t] %s: %s", $realtime, where, bist_status_text(status));
  endtask

  task automatic bist_run(sfe_bist_request request, string where);
    bist_begin(request);
    bist_finish(request, where);
  endtask

  // A start that the ring domain takes and the compute domain refuses: no run, REFUSED with the new run number
  // The request would fail a run, so a run that was not refused shows as FAILED or as still running.
  task automatic bist_refused_run(string where);
    sfe_bist_request request;
    bit taken;
    bit [31:0] status;
    bit [31:0] expected;
    request = new(1, 3, 0, 2, 8'h5A);
    bist_started_at = $realtime;
    bist_start(request, 1, taken);
    bist_wait(where, status, 120.0 * 40.0);
    expected = bist_status(0, 0, 0, 7'd0, 1, 0, 0, bench.bist_number);
    if (status !== expected) begin
      bench.fail($sformatf("%s: BIST_STATUS %s, expected %s", where, bist_status_text(status), bist_status_text(expected)));
    end
    bist_check_registers(where, 32'd0);
    $display("[%0t] %s: start refused by the compute domain", $realtime, where);
  endtask

  // A start during a run is refused by the ring domain and changes no field; a write without the start bit is
  // taken, while the run keeps the fields of its own start
  task automatic bist_touch_in_run(sfe_bist_request other);
    bit taken;
    bit [31:0] value;
    bist_start(other, 0, taken);
    bist_refused_in_run = 1;
    check_register(BIST_CONTROL_ADDRESS, value);
    reg_read(BIST_STATUS_ADDRESS, value);
    if (value[0] !== 1'b1 || value[12] !== 1'b1) begin
      bench.fail($sformatf("BIST_STATUS %s after a start refused in a run", bist_status_text(value)));
    end
    bist_write(other.control(0), taken);
    check_register(BIST_CONTROL_ADDRESS, value);
    $display("[%0t] in a run: a start refused, then %h written and read back", $realtime, value);
  endtask

  function automatic sfe_bist_request bist_request(bit diag, int memory, bit port, int step, int address);
    sfe_bist_request request;
    request = new(diag, memory, port, step, address);
    return request;
  endfunction

  // A run whose one inverted compare is the last read of the test, so that a cut run never reaches it
  function automatic sfe_bist_request bist_late_request();
    return bist_request(1, 4, 0, 4'hD, 8'hFF);
  endfunction

  // Hold a reset of the given kind for its minimum length from now, and access the block in the first cycle after
  // The compute domain takes a frame's first beat on the third clk edge after rst_n, and skips that frame, since it
  // is not configured yet. BIST_STATUS is read from the third ring edge after the release.
  task automatic bist_pulse(int kind, output int read_id);
    bit [7:0] tx[8];
    longint compute_base;
    longint ring_base;
    longint start;
    bench.bist_watch = 0;
    if (kind != RESET_RING) rst_n = 1'b0;
    if (kind != RESET_COMPUTE) ring_rst_n = 1'b0;
    bench.reset_start_time = $realtime;
    #(RESET_MIN_NS);
    if (kind != RESET_RING) rst_n = 1'b1;
    if (kind != RESET_COMPUTE) ring_rst_n = 1'b1;
    compute_base = cycle;
    ring_base = ring_cycle;
    if (kind != RESET_RING) begin
      bench.compute_release_time = $realtime;
      bench.clear_plans();
      bench.send_raw_beats(compute_base + FIRST_TAKEN_EDGE, 1, 1);
      bench.counter_expect[COUNTER_SKIPPED]++;
    end
    if (kind != RESET_COMPUTE) bench.ring_plan.delete();
    start = ring_base + FIRST_TAKEN_EDGE;
    if (start < open_ring_cycle()) start = open_ring_cycle();
    if (start < bench.ring_free) start = bench.ring_free;
    bench.ring_bytes(OP_READ, 0, 0, BIST_STATUS_ADDRESS, bench.rng.word(), 2'b00, tx);
    read_id = bench.ring_request_from(tx, start);
    $display("[%0t] %s released, BIST_STATUS read from ring edge %0d after the release", $realtime, reset_name(kind),
             start - ring_base);
  endtask

  // The read planned by bist_pulse
  task automatic bist_first_read(int read_id, output bit [31:0] value);
    bit [7:0] rx[8];
    bit [7:0] rx_valid;
    while (!bench.ring_done(read_id)) wait_ring(1);
    bench.ring_result(read_id, rx, rx_valid);
    if (rx_valid !== 8'hFF || rx[7] !== 8'h01 || rx[2] !== 8'(BIST_STATUS_ADDRESS)) begin
      bench.fail($sformatf("read of BIST_STATUS in the first cycle after a reset: valid %b address %h flags %h", rx_valid,
                           rx[2], rx[7]));
    end
    value = {rx[6], rx[5], rx[4], rx[3]};
  endtask

  // Check BIST_STATUS after a run cut by a reset, then run a good test
  // taken is 1 when the start was taken, or 2 where a ring reset cut the packet's answer off, and number is the
  // start's run number. A ring reset that comes before the compute domain has seen the request leaves the status
  // of the run before, given in earlier.
  task automatic bist_after_cut(int kind, int taken, bit mid_run, bit number, bit [31:0] earlier, int read_id,
                                string where);
    sfe_bist_request good;
    bit [31:0] first;
    bit [31:0] settled;
    bit [31:0] cut;
    bist_first_read(read_id, first);
    wait_ring(SNAPSHOT_WAIT);
    reg_read(BIST_STATUS_ADDRESS, settled);
    if (kind == RESET_COMPUTE) begin
      cut = bist_status(0, 0, 0, 7'd0, 0, 1, 0, number);
      if (first !== cut || settled !== cut) begin
        bench.fail($sformatf("%s: BIST_STATUS %s in the first cycle and %s later, expected %s", where,
                             bist_status_text(first), bist_status_text(settled), bist_status_text(cut)));
      end
    end else if (kind == RESET_RING) begin
      cut = bist_status(0, 0, 0, 7'd0, 0, 0, 1, taken == 2 ? settled[15] : number);
      if (settled !== cut && (mid_run || settled !== earlier)) begin
        bench.fail($sformatf("%s: BIST_STATUS %s once the snapshots settled, expected %s%s", where,
                             bist_status_text(settled), bist_status_text(cut),
                             string'(mid_run ? "" : $sformatf(" or %s", bist_status_text(earlier)))));
      end
      if (first !== 32'd0 && first !== settled) begin
        bench.fail($sformatf("%s: BIST_STATUS %s in the first cycle after the ring reset, expected 0 or %s", where,
                             bist_status_text(first), bist_status_text(settled)));
      end
    end else begin
      if (first !== 32'd0 || settled !== 32'd0) begin
        bench.fail($sformatf("%s: BIST_STATUS %s in the first cycle and %s later, expected 0", where,
                             bist_status_text(first), bist_status_text(settled)));
      end
    end
    bist_check_registers(where, 32'd0);
    $display("[%0t] %s: BIST_STATUS %s in the first cycle, %s later", $realtime, where, bist_status_text(first),
             bist_status_text(settled));
    good = new();
    bist_run(good, $sformatf("good run after the %s", where));
  endtask

  // Cut a run in mid-run
  task automatic bist_cut_in_run(int kind);
    bit [31:0] earlier;
    bit number;
    int read_id;
    string where;
    where = $sformatf("%s in mid-run", reset_name(kind));
    reg_read(BIST_STATUS_ADDRESS, earlier);
    bist_begin(bist_late_request());
    number = bench.bist_number;
    wait_clk(bench.rng.range(1000, 4000));
    wait_until_time(cycle_time(cycle + 2) + real'(bench.rng.range(0, 63)) / 10.0 + 0.013);
    $display("[%0t] %s after %0.0f ns of the run", $realtime, where, $realtime - bist_started_at);
    bist_pulse(kind, read_id);
    bist_after_cut(kind, 1, 1, number, earlier, read_id, where);
  endtask

  // Cut a run after_ns after the ring edge that takes the start's last byte, while the start crosses to the
  // compute domain and its acknowledge comes back
  task automatic bist_cut_in_transfer(int kind, real after_ns);
    bit [7:0] tx[8];
    bit [7:0] rx[8];
    bit [7:0] rx_valid;
    bit [31:0] earlier;
    longint start;
    int id;
    int read_id;
    int taken;
    bit number;
    string where;
    where = $sformatf("%s %0.1f ns after the start's last byte", reset_name(kind), after_ns);
    reg_read(BIST_STATUS_ADDRESS, earlier);
    bench.ring_bytes(OP_WRITE, 0, 0, BIST_CONTROL_ADDRESS, bist_late_request().control(1), 2'b00, tx);
    wait_ring(1);
    start = open_ring_cycle();
    if (start < bench.ring_free) start = bench.ring_free;
    id = bench.ring_request_from(tx, start);
    bist_started_at = $realtime;
    number = !bench.bist_number;
    bench.bist_number = number;
    wait_until_time(ring_cycle_time(start + 7) + 20.0 + after_ns + 0.013);
    bist_pulse(kind, read_id);
    while (!bench.ring_done(id)) wait_ring(1);
    bench.ring_result(id, rx, rx_valid);
    taken = 2;
    if (rx_valid === 8'hFF) begin
      if (rx[7] !== 8'h01) bench.fail($sformatf("%s: start answered with flags %h", where, rx[7]));
      taken = 1;
      if (kind == RESET_COMPUTE) bench.bist_control = bist_late_request().control(0);
    end else if (kind == RESET_COMPUTE) begin
      bench.fail($sformatf("%s: start packet left with valid bytes %b", where, rx_valid));
    end
    bist_after_cut(kind, taken, 0, number, earlier, read_id, where);
  endtask

  // Eight ring cycles from the start's last byte, three times in each: 2 ns after the ring edge, in the middle
  // and near the end of the cycle. The ring edge that takes the write follows the last byte, and the compute
  // domain sees the request some 10 ns later, so the first time of the second cycle cuts a start that was taken
  // and has not crossed. The offsets fall 1.4 ns apart in the clk period, and each ring cycle moves the clk phase
  // by a quarter period.
  task automatic bist_cut_sweep(int kind);
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 3; j++) bist_cut_in_transfer(kind, 40.0 * real'(k) + 2.0 + 14.2 * real'(j));
    end
  endtask

  // Self-test cases of the ring run
  task automatic ring_bist();
    sfe_bist_request good;
    sfe_bist_request cases[$];
    sfe_bist_request other;
    sfe_config cfg;
    frame_item f;
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] values[$];
    int unknown[];
    bit taken;

    drain();
    $display("ring: self-test registers after power-up, and the unknown addresses around them");
    bist_check_idle("after power-up");
    unknown = '{8'h0F, 8'h13, 8'h1F, 8'h29, 8'h3C, 8'h3F, 8'h40, 8'h80, 8'hFF};
    foreach (unknown[i]) begin
      check_register(unknown[i], value);
      reg_write(unknown[i], bench.rng.word());
      check_register(unknown[i], value);
    end
    reg_write(BIST_STATUS_ADDRESS, 32'hFFFF_FFFF);
    reg_write(BIST_FAIL_ADDRESS, 32'hFFFF_FFFF);
    bist_check_idle("after writes to BIST_STATUS and BIST_FAIL");

    $display("ring: BIST_CONTROL reads back its fields, and the start bit reads 0");
    values = '{32'hFFFF_FFFE, 32'h0000_0000, 32'h00FF_0F3E, 32'hFF00_F0C0};
    for (int i = 0; i < 4; i++) values.push_back(bench.rng.word() & ~32'd1);
    foreach (values[i]) begin
      bist_write(values[i], taken);
      check_register(BIST_CONTROL_ADDRESS, value);
    end

    // An extract set makes the record FIFO face the spot stream, so that spot_tready shows each run's length
    $display("ring: a good run after an extract frame");
    cfg = bench.make_config(1, 32, 6);
    sfe_settings::random_weights(cfg, bench.rng);
    configure(cfg);
    f = bench.new_frame("extract before the self-test runs");
    bench.plan_conforming_list(f, 5, 50, 1);
    bench.send_frame(f);
    drain();
    good = new();
    bist_run(good, "good run");

    // Every bit of the memory, port, step and address fields, and every FAIL_MEMORY bit, is 0 in one failing run and
    // 1 in another. The last three requests meet no read and must pass.
    $display("ring: inverted compares on every memory, both ports, both backgrounds and several addresses");
    cases.push_back(bist_request(1, 0, 0, 4'h1, 8'h00));
    cases.push_back(bist_request(1, 1, 0, 4'h2, 8'hFF));
    cases.push_back(bist_request(1, 2, 0, 4'h3, 8'h5A));
    cases.push_back(bist_request(1, 3, 0, 4'h4, 8'hA5));
    cases.push_back(bist_request(1, 4, 0, 4'h9, 8'h0F));
    cases.push_back(bist_request(1, 5, 0, 4'hD, 8'hF0));
    cases.push_back(bist_request(1, 6, 1, 4'hC, 8'h81));
    cases.push_back(bist_request(1, 6, 1, 4'hA, 8'h3C));
    cases.push_back(bist_request(1, 6, 0, 4'h5, 8'h42));
    cases.push_back(bist_request(1, 7, 0, 4'h1, 8'h00));
    cases.push_back(bist_request(1, 2, 0, 4'h8, 8'h10));
    foreach (cases[i]) begin
      bist_begin(cases[i]);
      if (i == 2 || i == 6) begin
        int memory;
        bit port;
        memory = 6 - cases[i].memory;
        port = !cases[i].port;
        other = bist_request(1, memory, port, 4'hB, 8'h77);
        wait_ring(bench.rng.range(20, 400));
        bist_touch_in_run(other);
      end
      bist_finish(cases[i], cases[i].describe());
    end

    $display("ring: a start in test mode is refused, and test mode raised in a run fails it");
    test_mode = 1'b1;
    wait_clk(4);
    bist_refused_run("start in test mode");
    test_mode = 1'b0;
    bist_begin(good);
    bench.bist_watch = 0;
    wait_ring(bench.rng.range(100, 600));
    test_mode = 1'b1;
    wait_clk(bench.rng.range(20, 200));
    test_mode = 1'b0;
    bist_wait("test mode in a run", status);
    if (status[2:0] !== 3'b110) bench.fail($sformatf("run with test mode raised: BIST_STATUS %s", bist_status_text(status)));
    bist_run(good, "good run after test mode");

    $display("ring: an extract frame after the runs");
    f = bench.new_frame("extract after the self-test runs");
    bench.plan_conforming_list(f, 5, 50, 1);
    bench.send_frame(f);
    drain();
  endtask

  // Self-test cases of the mode_change run
  task automatic mode_change_bist();
    sfe_bist_request good;
    sfe_config finder;
    sfe_config extractor;
    frame_item f;
    frame_item g;
    frame_item skipped;
    int sent;
    bit accepted;
    good = new();

    // The commit names the frame that starts in the run, so it applies at the next one
    drain();
    $display("mode_change: a find frame, then a run with a commit to extract mode and a frame that starts in it");
    finder = bench.make_config(0, 48, 6);
    finder.threshold = 50;
    configure(finder);
    f = bench.new_frame("find before a self-test run");
    sfe_scene::clusters(f.scene, bench.rng, 12, 150);
    bench.send_frame(f);
    drain();
    bist_begin(good);
    extractor = bench.make_config(1, 48, 6);
    sfe_settings::random_weights(extractor, bench.rng);
    configure(extractor);
    skipped = bench.new_frame("first beat in a self-test run");
    skipped.expect_skip = 1;
    bench.send_frame(skipped);
    g = bench.new_frame("first accepted frame after the run, named by the commit");
    bench.plan_conforming_list(g, 5, 50, 1);
    bist_finish(good, "run with a commit and a frame in it");
    if (skipped.last_cycle >= cycle) bench.fail("bench: the frame in the run ended after the run");
    bench.send_frame(g);
    drain();

    // The list of the frame after the run comes during the run; the FIFO faces the spot stream, yet spot_tready
    // must stay low until the run ends
    $display("mode_change: a spot list, a commit, a cancel and a weight commit that come during a run");
    extractor = extractor.copy();
    sfe_settings::random_weights(extractor, bench.rng);
    bist_begin(good);
    configure(extractor);
    reg_cancel(accepted);
    if (!accepted) bench.fail("cancel during a self-test run refused");
    configure(extractor);
    g = bench.new_frame("extract whose list came during a run");
    bench.plan_conforming_list(g, 5, 60, 1);
    sent = bench.spot_sent;
    wait_clk(1000);
    if (bench.spot_sent != sent) bench.fail($sformatf("%0d spot beats taken during a self-test run", bench.spot_sent - sent));
    bist_finish(good, "run with a list offered");
    bench.send_frame(g);
    drain();

    $display("mode_change: a start while a spot list comes in, or waits in the FIFO, is refused");
    g = bench.new_frame("extract whose list met a start");
    bench.spot_gap_percent = 90;
    bench.plan_conforming_list(g, 5, 80, 1);
    wait_clk(20);
    bist_refused_run("start while a spot list comes in");
    bench.spot_gap_percent = 0;
    while (bench.spot_sent < bench.lists.beats.size()) wait_clk(8);
    bist_refused_run("start while a spot list waits in the FIFO");
    bench.send_frame(g);
    drain();

    $display("mode_change: a find frame after the runs");
    configure(finder);
    f = bench.new_frame("find after the self-test runs");
    sfe_scene::clusters(f.scene, bench.rng, 12, 150);
    bench.send_frame(f);
    drain();
  endtask

  // Self-test cases of the frame_end run
  // The datapath is busy from a frame's first beat until its trailer has been sent.
  task automatic frame_end_bist();
    sfe_bist_request good;
    sfe_config cfg;
    frame_item f;
    longint deadline;
    good = new();

    drain();
    $display("frame_end: starts during a frame, after its last beat and while its trailer waits are refused");
    cfg = bench.make_config(0, 200, 8);
    cfg.threshold = 50;
    configure(cfg);
    f = bench.new_frame("find frame met by starts");
    sfe_scene::clusters(f.scene, bench.rng, 30, 150);
    bench.send_frame(f);
    wait_until_cycle(f.row_last_cycle[1]);
    bist_refused_run("start during a frame's rows");
    wait_until_cycle(f.last_cycle - 40);
    bench.ready_forced_low = 1;
    bist_refused_run("start after a frame's last beat, ready low");
    if (bench.res_tvalid !== 1'b1) bench.fail("bench: no result waits while ready is low");
    bist_refused_run("start while a result waits");
    bench.ready_forced_low = 0;

    // A host that starts a run once it has seen the trailer
    deadline = cycle + DRAIN_LIMIT;
    while (!f.finished && cycle < deadline) wait_clk(1);
    bist_run(good, "good run right after a find frame's trailer");
    f = bench.new_frame("find after a run");
    sfe_scene::clusters(f.scene, bench.rng, 30, 150);
    bench.send_frame(f);
    drain();

    $display("frame_end: a start right after an extract frame's trailer is taken");
    cfg = bench.make_config(1, 64, 6);
    sfe_settings::random_weights(cfg, bench.rng);
    configure(cfg);
    f = bench.new_frame("extract before a run");
    bench.plan_conforming_list(f, 5, 50, 1);
    bench.send_frame(f);
    deadline = cycle + DRAIN_LIMIT;
    while (!f.finished && cycle < deadline) wait_clk(1);
    bist_run(good, "good run right after an extract frame's trailer");
    f = bench.new_frame("extract after a run");
    bench.plan_conforming_list(f, 5, 50, 1);
    bench.send_frame(f);
    drain();

    // The compute domain decides a start on the fourth or fifth clk edge after the ring edge that follows its last
    // byte. A first beat accepted up to that edge makes it refuse the start; a later one is skipped, as the run has
    // begun. Either way exactly one of the two goes ahead.
    $display("frame_end: a frame's first beat on each clk edge around the decision on a start");
    cfg = bench.make_config(0, 32, 4);
    cfg.threshold = 50;
    configure(cfg);
    for (int offset = -2; offset <= 5; offset++) begin
      bit [7:0] tx[8];
      bit [7:0] rx[8];
      bit [7:0] rx_valid;
      bit [31:0] status;
      longint start;
      longint decide;
      int id;
      drain();
      wait_ring(4);
      bench.ring_bytes(OP_WRITE, 0, 0, BIST_CONTROL_ADDRESS, good.control(1), 2'b00, tx);
      start = open_ring_cycle() + 2;
      if (start < bench.ring_free) start = bench.ring_free;
      id = bench.ring_request_from(tx, start);
      decide = longint'($ceil(ring_cycle_time(start + 8) / period_ns + 0.5)) + 3;
      f = bench.new_frame($sformatf("first beat %0d edges from a start's decision", offset));
      f.maybe = 1;
      sfe_scene::clusters(f.scene, bench.rng, 6, 150);
      bench.next_frame_earliest = 0;
      bench.send_frame(f, decide + offset);
      bist_started_at = $realtime;
      while (!bench.ring_done(id)) wait_ring(1);
      bench.ring_result(id, rx, rx_valid);
      if (rx_valid !== 8'hFF || rx[7] !== 8'h01) bench.fail($sformatf("start near a first beat: valid %b flags %h", rx_valid, rx[7]));
      bench.bist_number = !bench.bist_number;
      bench.bist_control = good.control(0);
      bist_wait($sformatf("start with a first beat %0d edges from its decision", offset), status);
      if (f.state == FRAME_ACCEPTED && status !== bist_status(0, 0, 0, 7'd0, 1, 0, 0, bench.bist_number)) begin
        bench.fail($sformatf("%s accepted, and BIST_STATUS %s", f.name(), bist_status_text(status)));
      end else if (f.state == FRAME_SKIPPED && status !== good.done_status(bench.bist_number)) begin
        bench.fail($sformatf("%s skipped, and BIST_STATUS %s", f.name(), bist_status_text(status)));
      end else if (f.state == FRAME_UNKNOWN) begin
        bench.fail($sformatf("bench: %s neither accepted nor skipped", f.name()));
      end
      bist_check_registers("start near a first beat", 32'd0);
      $display("[%0t] first beat %0d edges from the decision: frame %s, start %s", $realtime, offset,
               string'(f.state == FRAME_ACCEPTED ? "accepted" : "skipped"), string'(status[1] ? "ran" : "refused"));
    end
  endtask

  // Self-test cases of the reset_compute run
  task automatic reset_compute_bist();
    sfe_bist_request good;
    sfe_bist_request request;
    bit [31:0] value;
    bit taken;
    good = new();

    drain();
    $display("reset_compute: a failing run's outcome kept across a compute reset");
    request = bist_request(1, 5, 0, 4'h3, 8'h3C);
    bist_run(request, request.describe());
    compute_reset(RESET_MIN_NS);
    bench.clear_plans();
    wait_ring(SNAPSHOT_WAIT);
    reg_read(BIST_STATUS_ADDRESS, value);
    if (value !== request.done_status(bench.bist_number)) begin
      bench.fail($sformatf("BIST_STATUS %s after a compute reset with no run, expected %s", bist_status_text(value),
                           bist_status_text(request.done_status(bench.bist_number))));
    end
    bist_check_registers("after a compute reset with no run", request.done_fail());

    $display("reset_compute: memory self-test cut by rst_n in mid-run and in each cycle of the start's transfer");
    bist_run(good, "good run before the cuts");
    bist_cut_in_run(RESET_COMPUTE);
    bist_cut_sweep(RESET_COMPUTE);

    $display("reset_compute: a start while rst_n is low is refused by the ring domain");
    request = bist_late_request();
    rst_n = 1'b0;
    wait_ring(8);
    bist_start(request, 0, taken);
    check_register(BIST_CONTROL_ADDRESS, value);
    reg_read(BIST_STATUS_ADDRESS, value);
    if (value[0] !== 1'b0 || value[12] !== 1'b1 || value[14:13] !== 2'b00) begin
      bench.fail($sformatf("BIST_STATUS %s after a start refused in a compute reset", bist_status_text(value)));
    end
    rst_n = 1'b1;
    bench.compute_release_time = $realtime;
    bench.clear_plans();
    wait_clk(80);
    bist_run(good, "good run after a start refused in a compute reset");

    // The ring domain sees the compute domain alive again before the packet ends, and the compute domain may
    // still be loading its set, so the start is refused by either domain or runs in full
    $display("reset_compute: a start whose first byte comes on the third ring edge after rst_n");
    begin
      bit [7:0] tx[8];
      bit [7:0] rx[8];
      bit [7:0] rx_valid;
      bit [31:0] status;
      longint ring_base;
      int id;
      compute_reset(RESET_MIN_NS);
      bench.clear_plans();
      ring_base = ring_cycle;
      bench.ring_bytes(OP_WRITE, 0, 0, BIST_CONTROL_ADDRESS, good.control(1), 2'b00, tx);
      id = bench.ring_request_from(tx, ring_base + FIRST_TAKEN_EDGE);
      bist_started_at = $realtime;
      while (!bench.ring_done(id)) wait_ring(1);
      bench.ring_result(id, rx, rx_valid);
      if (rx_valid !== 8'hFF || rx[7][0] !== 1'b1) bench.fail($sformatf("start after rst_n: valid %b flags %h", rx_valid, rx[7]));
      if (rx[7][1]) begin
        reg_read(BIST_STATUS_ADDRESS, status);
        if (status[0] !== 1'b0 || status[12] !== 1'b1) begin
          bench.fail($sformatf("BIST_STATUS %s after a start refused by the ring domain", bist_status_text(status)));
        end
        $display("[%0t] start after rst_n refused by the ring domain: %s", $realtime, bist_status_text(status));
      end else begin
        bench.bist_number = !bench.bist_number;
        bench.bist_control = good.control(0);
        bist_wait("start after rst_n", status);
        if (status !== good.done_status(bench.bist_number) &&
            status !== bist_status(0, 0, 0, 7'd0, 1, 0, 0, bench.bist_number)) begin
          bench.fail($sformatf("BIST_STATUS %s after a start right after rst_n", bist_status_text(status)));
        end
        $display("[%0t] start after rst_n taken: %s", $realtime, bist_status_text(status));
      end
      bist_check_registers("start after rst_n", 32'd0);
    end
    bist_run(good, "good run after a start right after rst_n");
  endtask

  // Starts after a ring reset that came 2 ns after the ring edge that took an earlier start, before it crossed
  // The compute domain then still holds the outcome of the run before, and the new start can carry that run's
  // number. The new start comes in each of eight successive ring cycles after the release, which span a snapshot
  // transfer, so that a snapshot of the older outcome meets it; RUNNING must hold until the new run has ended.
  task automatic bist_stale_sweep();
    sfe_bist_request good;
    bit [7:0] tx[8];
    longint start;
    longint ring_base;
    int id;
    good = new();
    for (int delay = 0; delay < 8; delay++) begin
      bench.ring_bytes(OP_WRITE, 0, 0, BIST_CONTROL_ADDRESS, bist_late_request().control(1), 2'b00, tx);
      wait_ring(1);
      start = open_ring_cycle();
      if (start < bench.ring_free) start = bench.ring_free;
      id = bench.ring_request_from(tx, start);
      wait_until_time(ring_cycle_time(start + 8) + 20.0 + 2.013);
      ring_rst_n = 1'b0;
      #(RESET_MIN_NS);
      ring_rst_n = 1'b1;
      ring_base = ring_cycle;
      bench.ring_plan.delete();
      while (!bench.ring_done(id)) wait_ring(1);
      bench.ring_free = ring_base + FIRST_TAKEN_EDGE + delay;
      bist_run(good, $sformatf("good run from %0d ring cycles after a ring reset that cut a start", delay + FIRST_TAKEN_EDGE));
    end
  endtask

  // Self-test cases of the reset_ring run
  task automatic reset_ring_bist();
    sfe_bist_request good;
    sfe_config cfg;
    frame_item f;
    bit [7:0] tx[8];
    bit [7:0] rx[8];
    bit [7:0] rx_valid;
    bit [31:0] status;
    longint ring_base;
    longint start;
    int id;
    good = new();

    drain();
    $display("reset_ring: memory self-test cut by ring_rst_n in mid-run, a frame from the third clk edge after");
    cfg = bench.make_config(0, 32, 6);
    cfg.threshold = 50;
    configure(cfg);
    f = bench.new_frame("find before the self-test cuts");
    sfe_scene::clusters(f.scene, bench.rng, 10, 150);
    bench.send_frame(f);
    drain();
    bist_run(good, "good run before the cuts");
    bist_begin(bist_late_request());
    wait_clk(bench.rng.range(1000, 4000));
    wait_until_time(cycle_time(cycle + 2) + real'(bench.rng.range(0, 63)) / 10.0 + 0.013);
    ring_rst_n = 1'b0;
    bench.bist_watch = 0;
    #(RESET_MIN_NS);
    ring_rst_n = 1'b1;
    bench.ring_plan.delete();
    bench.ring_free = ring_cycle + 4;
    f = bench.new_frame("find from the third clk edge after a run cut by ring_rst_n");
    sfe_scene::clusters(f.scene, bench.rng, 10, 150);
    bench.next_frame_earliest = 0;
    bench.send_frame(f, cycle + FIRST_TAKEN_EDGE);
    drain();
    wait_ring(SNAPSHOT_WAIT);
    reg_read(BIST_STATUS_ADDRESS, status);
    if (status !== bist_status(0, 0, 0, 7'd0, 0, 0, 1, bench.bist_number)) begin
      bench.fail($sformatf("BIST_STATUS %s after a run cut by ring_rst_n", bist_status_text(status)));
    end
    bist_check_registers("after a run cut by ring_rst_n", 32'd0);

    $display("reset_ring: a start whose first byte comes on the third ring edge after a ring reset in mid-run");
    bist_begin(bist_late_request());
    wait_clk(bench.rng.range(1000, 4000));
    wait_until_time(cycle_time(cycle + 2) + real'(bench.rng.range(0, 63)) / 10.0 + 0.013);
    ring_rst_n = 1'b0;
    bench.bist_watch = 0;
    #(RESET_MIN_NS);
    ring_rst_n = 1'b1;
    ring_base = ring_cycle;
    bench.ring_plan.delete();
    start = ring_base + FIRST_TAKEN_EDGE;
    if (start < open_ring_cycle()) start = open_ring_cycle();
    bench.ring_bytes(OP_WRITE, 0, 0, BIST_CONTROL_ADDRESS, good.control(1), 2'b00, tx);
    id = bench.ring_request_from(tx, start);
    bist_started_at = $realtime;
    while (!bench.ring_done(id)) wait_ring(1);
    bench.ring_result(id, rx, rx_valid);
    if (rx_valid !== 8'hFF || rx[7] !== 8'h01) begin
      bench.fail($sformatf("start from ring edge %0d after a ring reset: valid %b flags %h", start - ring_base, rx_valid, rx[7]));
    end
    bench.bist_number = !bench.bist_number;
    bench.bist_control = good.control(0);
    bist_refused_in_run = 0;
    bist_finish(good, $sformatf("good run started from ring edge %0d after a ring reset", start - ring_base));

    bist_cut_in_run(RESET_RING);
    bist_cut_in_run(RESET_BOTH);
    $display("reset_ring: ring_rst_n in each cycle of the start's transfer");
    bist_cut_sweep(RESET_RING);
    $display("reset_ring: starts over a snapshot period after a ring reset that cut a start before it crossed");
    bist_stale_sweep();
  endtask

  // Self-test cases of the reset_both run
  task automatic reset_both_bist();
    bit [7:0] tx[8];
    bit [7:0] rx[8];
    bit [7:0] rx_valid;
    bit [31:0] value;
    longint ring_base;
    int id;
    drain();
    $display("reset_both: memory self-test cut by both resets in mid-run and in each cycle of the start's transfer");
    bist_cut_in_run(RESET_BOTH);
    bist_cut_sweep(RESET_BOTH);

    // The ring domain sees the compute domain's alive flag low, so the start is refused whole
    $display("reset_both: a start from the third ring edge after ring_rst_n while rst_n is still low");
    wait_ring(1);
    #(real'(bench.rng.range(0, 39)) + 0.013);
    assert_reset(RESET_BOTH);
    #(RESET_MIN_NS);
    ring_rst_n = 1'b1;
    ring_base = ring_cycle;
    bench.ring_plan.delete();
    bench.ring_bytes(OP_WRITE, 0, 0, BIST_CONTROL_ADDRESS, bist_late_request().control(1), 2'b00, tx);
    id = bench.ring_request_from(tx, ring_base + FIRST_TAKEN_EDGE);
    while (!bench.ring_done(id)) wait_ring(1);
    bench.ring_result(id, rx, rx_valid);
    if (rx_valid !== 8'hFF || rx[7] !== 8'h03) begin
      bench.fail($sformatf("start from ring edge %0d after ring_rst_n in a compute reset: valid %b flags %h",
                           FIRST_TAKEN_EDGE, rx_valid, rx[7]));
    end
    reg_read(BIST_STATUS_ADDRESS, value);
    if (value !== bist_status(0, 0, 0, 7'd0, 1, 0, 0, 1'b0)) begin
      bench.fail($sformatf("BIST_STATUS %s after a start refused in a compute reset", bist_status_text(value)));
    end
    check_register(BIST_CONTROL_ADDRESS, value);
    rst_n = 1'b1;
    bench.compute_release_time = $realtime;
    bench.clear_plans();
    wait_ring(SNAPSHOT_WAIT);
    bist_run(bist_request(0, 0, 0, 0, 0), "good run after a start refused in a compute reset");
  endtask


  // Read the frame counters through the ring once every frame has produced its outputs
  task automatic read_frame_counters(output int accepted, output int skipped);
    bit [31:0] value;
    drain(30000);
    wait_ring(SNAPSHOT_WAIT);
    reg_read(8'h20, value);
    accepted = int'(value[15:0]);
    reg_read(8'h21, value);
    skipped = int'(value[15:0]);
  endtask

  // Check that each frame sent since the counters read accepted_before and skipped_before was accepted or skipped
  task automatic check_frames_sent(string where, int accepted_before, int skipped_before, int sent);
    int accepted;
    int skipped;
    read_frame_counters(accepted, skipped);
    accepted = (accepted - accepted_before) & 16'hFFFF;
    skipped = (skipped - skipped_before) & 16'hFFFF;
    $display("[%0t] %s: %0d frames sent, %0d accepted and %0d skipped", $realtime, where, sent, accepted, skipped);
    if (accepted + skipped != sent) begin
      bench.fail($sformatf("%s: FRAMES_ACCEPTED rose by %0d and FRAMES_SKIPPED by %0d for %0d frames sent", where,
                           accepted, skipped, sent));
    end
  endtask

  // Draw exactly count spots at random places of a frame, in raster order
  function automatic void random_spots(int width, int height, int count, ref bit [31:0] spots[$]);
    int places;
    int wanted;
    spots.delete();
    places = width * height;
    wanted = count;
    for (int p = 0; p < width * height; p++) begin
      if (bench.rng.range(0, places - 1) < wanted) begin
        spots.push_back(sfe_lists::spot(bench.rng, p % width, p / width));
        wanted--;
      end
      places--;
    end
  endfunction

  // Take each column with probability 1/4 and at most two of a column group, in raster order
  function automatic void quarter_spots(int width, int height, ref bit [31:0] spots[$]);
    spots.delete();
    for (int y = 0; y < height; y++) begin
      for (int g = 0; g < width / 4; g++) begin
        int taken;
        taken = 0;
        for (int k = 0; k < 4; k++) begin
          if (taken < 2 && bench.rng.chance(25)) begin
            spots.push_back(sfe_lists::spot(bench.rng, 4 * g + k, y));
            taken++;
          end
        end
      end
    end
  endfunction

  // Describe a frame's outcome for the log
  function automatic string outcome(frame_item f);
    if (f.state == FRAME_SKIPPED) return "skipped";
    if (f.state == FRAME_UNKNOWN) return "never decided";
    if (f.finished) return $sformatf("accepted, trailer after %0d beats", f.received);
    return "accepted, no trailer";
  endfunction

  // extract_backlog
  task automatic test_extract_backlog();
    sfe_config cfg;
    frame_item frames[5];
    frame_item f;
    bit [31:0] spots[$];
    int sizes[4];
    int accepted;
    int skipped;

    // Case A: the lists of the last four frames come after the fifth frame's first beat, so that the second and
    // third frames are still open when the fourth and fifth start, which must therefore be skipped
    $display("extract_backlog: five frames of 28 x 4 at the minimum gaps, four lists after the fifth frame's start");
    sizes = '{12, 7, 3, 9};
    cfg = bench.make_config(1, 28, 4);
    sfe_settings::random_weights(cfg, bench.rng);
    configure(cfg);
    read_frame_counters(accepted, skipped);
    foreach (frames[i]) begin
      frames[i] = bench.new_frame($sformatf("lists behind, %0d of 5", i + 1));
      if (i == 0) bench.lists.push_list(frames[i].number, spots);
      if (i >= 1) frames[i].list_late = 1;
      if (i >= 3) frames[i].expect_skip = 1;
      bench.send_frame(frames[i]);
    end
    wait_until_cycle(frames[4].first_cycle + 3);
    for (int i = 1; i < 5; i++) begin
      random_spots(28, 4, sizes[i - 1], spots);
      bench.lists.push_list(frames[i].number, spots);
    end
    drain(30000);
    foreach (frames[i]) $display("extract_backlog: %s %s", frames[i].name(), outcome(frames[i]));
    f = bench.new_frame("after lists behind");
    bench.plan_conforming_list(f, 5, 40, 0);
    bench.send_frame(f);
    check_frames_sent("extract_backlog, lists behind", accepted, skipped, 6);

    // Case B: ready low across five frames whose lists come as they start
    $display("extract_backlog: five frames of 24 x 3 with ready low from before the first to after the last");
    cfg = bench.make_config(1, 24, 3);
    sfe_settings::random_weights(cfg, bench.rng);
    configure(cfg);
    read_frame_counters(accepted, skipped);
    bench.ready_forced_low = 1;
    foreach (frames[i]) begin
      frames[i] = bench.new_frame($sformatf("ready held, %0d of 5", i + 1));
      frames[i].allow_full = 1;
      if (i >= 2) frames[i].maybe = 1;
      bench.send_frame(frames[i]);
    end
    foreach (frames[i]) begin
      wait_until_cycle(frames[i].first_cycle);
      quarter_spots(24, 3, spots);
      bench.lists.push_list(frames[i].number, spots);
    end
    wait_until_cycle(frames[4].last_cycle + 3 * 24 / 2 + 200);
    bench.ready_forced_low = 0;
    drain(30000);
    foreach (frames[i]) $display("extract_backlog: %s %s", frames[i].name(), outcome(frames[i]));
    f = bench.new_frame("after ready held");
    bench.plan_conforming_list(f, 5, 40, 0);
    bench.send_frame(f);
    check_frames_sent("extract_backlog, ready held", accepted, skipped, 6);
    check_registers("extract_backlog");
  endtask

  // Plan the outcome of find frames under a stall that began with the FIFO empty: each frame keeps records while
  // the FIFO has room, its trailer waits when the records filled it, and every frame after that is skipped
  function automatic int plan_stall(frame_item frames[$]);
    int room;
    int dropping;
    room = 256;
    dropping = 0;
    foreach (frames[i]) begin
      peak_t peaks[$];
      bit [31:0] records[$];
      int kept;
      if (dropping > 0) begin
        frames[i].expect_skip = 1;
        dropping++;
      end else begin
        sfe_model::find(frames[i].image, frames[i].cfg, peaks);
        sfe_model::records(peaks, 0, frames[i].cfg.width, records);
        kept = records.size() < room ? records.size() : room;
        room -= kept;
        if (kept < records.size()) begin
          frames[i].allow_drop = 1;
          frames[i].prefix_min = kept;
        end
        if (room > 0) room--;
        else dropping = 1;
        $display("find_backlog: %s keeps %0d of %0d records, trailer %s", frames[i].name(), kept, records.size(),
                 string'(dropping > 0 ? "waits" : "written"));
      end
    end
    return dropping > 0 ? dropping - 1 : 0;
  endfunction

  // find_backlog
  task automatic test_find_backlog();
    sfe_config cfg;
    frame_item frames[$];
    frame_item f;
    int widths[2];
    int heights[2];
    int counts[2];
    int accepted;
    int skipped;
    widths = '{200, 64};
    heights = '{30, 14};
    counts = '{3, 6};

    // Random pixels under a threshold of -32,768 give a record for about one pixel in ten
    for (int k = 0; k < 2; k++) begin
      $display("find_backlog: %0d find frames of %0d x %0d at the minimum gaps with ready low throughout", counts[k],
               widths[k], heights[k]);
      cfg = bench.make_config(0, widths[k], heights[k]);
      cfg.coef = '{16, 8, 0, -4, -3, -2};
      cfg.shift = 0;
      cfg.threshold = -32768;
      cfg.has_west = 0;
      cfg.has_east = 0;
      configure(cfg);
      read_frame_counters(accepted, skipped);
      bench.ready_forced_low = 1;
      frames.delete();
      for (int i = 0; i < counts[k]; i++) begin
        f = bench.new_frame($sformatf("ready low, %0d of %0d", i + 1, counts[k]));
        sfe_scene::noise(f.scene, bench.rng, 0, 4095);
        bench.send_frame(f);
        frames.push_back(f);
      end
      if (plan_stall(frames) == 0) bench.fail("bench: no frame of the stall waits behind a held trailer");
      wait_until_cycle(frames[counts[k] - 1].last_cycle + 3 * widths[k] / 2 + 300);
      bench.ready_forced_low = 0;
      drain(30000);
      foreach (frames[i]) $display("find_backlog: %s %s", frames[i].name(), outcome(frames[i]));
      f = bench.new_frame("after ready low");
      sfe_scene::noise(f.scene, bench.rng, 0, 4095);
      bench.send_frame(f);
      check_frames_sent("find_backlog", accepted, skipped, counts[k] + 1);
    end
    check_registers("find_backlog");
  endtask

  // halo_after_close
  task automatic test_halo_after_close();
    sfe_config closed;
    sfe_config after;
    frame_item f;
    longint closer;
    int accepted;
    int skipped;

    // No response can exceed a threshold of 32,767, so a frame closed inside a row still has exact outputs
    closed = bench.make_config(0, 16, 6);
    closed.threshold = 32767;
    after = bench.make_config(0, 16, 6);
    after.threshold = 100;
    read_frame_counters(accepted, skipped);
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 0) begin
        $display("halo_after_close: a frame closed one beat into row 3, then a frame after the gap");
        configure(closed);
        f = bench.new_frame("closed one beat into row 3");
        f.rows = 3;
        f.scene.set(0, 3, 'h111);
        f.scene.set(1, 3, 'h222);
      end else begin
        $display("halo_after_close: a frame of one first beat alone, then a frame after the gap");
        f = bench.new_frame("one first beat alone");
        f.rows = 0;
      end
      f.partial_beats = 1;
      bench.send_frame(f);

      // Send the west halo of the partial row too, since the block takes it at the row's first beat
      bench.west_plan[f.last_cycle - bench.rng.range(3, 16)] = {f.rows == 0, 36'(bench.rng.next())};
      closer = f.last_cycle + 30;
      bench.send_raw_beats(closer, 1, 1);
      bench.counter_expect[COUNTER_SKIPPED]++;
      bench.next_frame_earliest = closer + 1 + 3 * 16 / 2 + 100;
      if (variant == 0) configure(after);
      f = bench.new_frame("after the close");
      sfe_scene::clusters(f.scene, bench.rng, 4, 100);
      f.scene.set(0, 0, 'h700);
      f.scene.set(1, 0, 'h701);
      f.scene.set(2, 0, 'h702);
      bench.send_frame(f);
    end
    check_frames_sent("halo_after_close", accepted, skipped, 6);
    check_registers("halo_after_close");
  endtask

  // Add a burst of PATCH_ENTRIES spots in row y, two in a beat of every other beat, and one more spot at the first
  // beat five or more cycles after the burst's first whose column group is free. Both readings of a span of T
  // cycles, t(last) - t(first) or one more, then allow the list.
  function automatic void burst_and_one(int y, ref bit [31:0] spots[$]);
    for (int i = 0; i < PATCH_ENTRIES; i++) spots.push_back(spot_word(4 * (i / 2) + i % 2, y, 0, 0));
    spots.push_back(spot_word(PATCH_ENTRIES / 2 > 2 ? 4 * (PATCH_ENTRIES / 2) : 10, y, 0, 0));
  endfunction

  // patch_at_start
  task automatic test_patch_at_start();
    sfe_config cfg;
    frame_item f;
    bit [31:0] none[$];
    bit [31:0] spots[$];
    string variants[3];
    variants = '{"east halo 1 to 24 cycles after each row", "east halo 24 cycles after each row", "east halo missing"};

    // Each list is measured in full under the rule: no span of T cycles of frame time holds more than
    // PATCH_ENTRIES + T/5 spots
    $display("patch_at_start: %0d patch entries", PATCH_ENTRIES);
    cfg = bench.make_config(1, 156, 13);
    sfe_settings::random_weights(cfg, bench.rng);
    configure(cfg);
    for (int variant = 0; variant < 3; variant++) begin
      $display("patch_at_start: spots (153, 1), (155, 1), (1, 2) and (3, 2) after an empty list, %s",
               variants[variant]);
      f = bench.new_frame("empty list");
      bench.lists.push_list(f.number, none);
      bench.send_frame(f);
      f = bench.new_frame("two bursts of two where rows 3 and 4 meet");
      spots.delete();
      spots.push_back(spot_word(153, 1, 0, 0));
      spots.push_back(spot_word(155, 1, 0, 0));
      spots.push_back(spot_word(1, 2, 0, 0));
      spots.push_back(spot_word(3, 2, 0, 0));
      bench.lists.push_list(f.number, spots);
      foreach (f.east_offset[r]) begin
        if (variant == 0) f.east_offset[r] = bench.rng.range(1, 24);
        else if (variant == 1) f.east_offset[r] = 24;
        else f.east_action[r] = HALO_NONE;
      end
      bench.send_frame(f);
    end

    $display("patch_at_start: spots (153, 1) and (155, 1), then a burst of %0d and one more spot in row 2",
             PATCH_ENTRIES);
    f = bench.new_frame("burst where rows 3 and 4 meet");
    spots.delete();
    spots.push_back(spot_word(153, 1, 0, 0));
    spots.push_back(spot_word(155, 1, 0, 0));
    burst_and_one(2, spots);
    bench.lists.push_list(f.number, spots);
    foreach (f.east_offset[r]) f.east_offset[r] = bench.rng.range(1, 24);
    bench.send_frame(f);

    $display("patch_at_start: a burst of %0d and a spot five cycles later, at the frame's start and in row 6",
             PATCH_ENTRIES);
    f = bench.new_frame("burst at the start");
    spots.delete();
    burst_and_one(0, spots);
    burst_and_one(6, spots);
    bench.lists.push_list(f.number, spots);
    bench.send_frame(f);
    check_registers("patch_at_start");
  endtask

  // late_spots
  task automatic test_late_spots();
    sfe_config wide;
    sfe_config narrow;
    frame_item first;
    frame_item later;
    bit [31:0] spots[$];

    // The list of the first frame comes after its capture and waits behind a full result queue until the next
    // frame, two numbers on with a set of 60 x 4, has finished its capture. Every spot must read as passed.
    $display("late_spots: a late list of a 100 x 8 frame held by ready low past a 60 x 4 frame's capture");
    wide = bench.make_config(1, 100, 8);
    sfe_settings::random_weights(wide, bench.rng);
    configure(wide);
    first = bench.new_frame("late list, width 100");
    first.list_late = 1;
    bench.send_frame(first);
    narrow = bench.make_config(1, 60, 4);
    sfe_settings::random_weights(narrow, bench.rng);
    configure(narrow);
    later = bench.new_frame("two frames on, width 60");
    later.list_late = 1;
    wait_until_cycle(first.last_cycle + 3 * 100 / 2 + 100);
    bench.ready_forced_low = 1;
    spots.delete();
    for (int y = 0; y < 8; y++) begin
      for (int x = 2; x <= 98; x += 8) spots.push_back(sfe_lists::spot(bench.rng, x, y));
    end
    bench.lists.push_list(first.number, spots);
    bench.send_frame(later);
    spots.delete();
    for (int y = 0; y < 6; y++) begin
      for (int x = 5; x < 100; x += 15) spots.push_back(sfe_lists::spot(bench.rng, x, y));
    end
    bench.lists.push_list(later.number, spots);
    wait_until_cycle(later.last_cycle + 3 * 60 / 2 + 100);
    bench.ready_forced_low = 0;
    drain(30000);
    configure(wide);
    first = bench.new_frame("after the late list");
    bench.plan_conforming_list(first, 5, 40, 1);
    bench.send_frame(first);
    check_registers("late_spots");
  endtask


  // Give every weight a value of its own, so that two sets differ in each intensity
  function automatic void fresh_weights(sfe_config cfg);
    foreach (cfg.weight[n]) cfg.weight[n] = bench.rng.range(1, 255);
  endfunction

  // weights_held
  task automatic test_weights_held();
    sfe_config old_set;
    sfe_config new_set;
    frame_item filler;
    frame_item waiting;
    frame_item next;
    frame_item after;
    bit [31:0] spots[$];
    bit [31:0] value;
    int named;

    // With res_tready low, eight spots fill the extractor's results and the result output and a ninth waits at the
    // head of the patch buffer. The next frame's first patch then waits behind it until three cycles after the named
    // frame has started on the new set, and must still be measured with its own frame's weights.
    old_set = bench.make_config(1, 32, 8);
    fresh_weights(old_set);
    new_set = old_set.copy();
    new_set.height = 6;
    fresh_weights(new_set);
    bench.ready_kind = READY_ALWAYS;
    for (int stalled = 0; stalled < 2; stalled++) begin
      $display("weights_held: nine spots, three spots, then a frame named by a commit of 32 x 6 with new weights, %s",
               string'(stalled ? "res_tready low from the first frame until the named frame starts" : "res_tready high"));
      drain();
      configure(old_set);
      if (stalled) bench.ready_forced_low = 1;

      // Send two frames on the old set
      filler = bench.new_frame("nine spots");
      spots.delete();
      for (int y = 0; y < 5; y++) begin
        spots.push_back(sfe_lists::spot(bench.rng, 6, y));
        if (y < 4) spots.push_back(sfe_lists::spot(bench.rng, 22, y));
      end
      bench.lists.push_list(filler.number, spots);
      filler.allow_full = stalled;
      bench.send_frame(filler);
      waiting = bench.new_frame("three spots");
      spots.delete();
      for (int y = 0; y < 6; y += 2) spots.push_back(sfe_lists::spot(bench.rng, 10, y));
      bench.lists.push_list(waiting.number, spots);
      waiting.allow_full = stalled;
      bench.send_frame(waiting);

      // Commit the new set for the next frame and send that frame
      configure(new_set);
      named = bench.pending_frame;
      next = bench.new_frame("named");
      if (next.number != named || !bench.same_config(next.cfg, new_set))
        bench.fail($sformatf("bench: frame %0d is not the named frame %0d on the new set", next.number, named));
      spots.delete();
      for (int y = 1; y < next.cfg.height; y += 2) begin
        spots.push_back(sfe_lists::spot(bench.rng, 6, y));
        spots.push_back(sfe_lists::spot(bench.rng, 22, y));
      end
      bench.lists.push_list(next.number, spots);
      bench.send_frame(next);
      wait_until_cycle(next.first_cycle + 3);
      bench.ready_forced_low = 0;

      // Read the applied commit while the named frame is the last one started
      wait_ring(32);
      check_register(8'h10, value);
      $display("[%0t] weights_held: COMMIT_STATUS %h after frame %0d started", $realtime, value, next.number);
      check_register(8'h11, value);

      // Send one more frame, which keeps the new set
      after = bench.new_frame("after the named frame");
      spots.delete();
      for (int y = 0; y < after.cfg.height; y += 2) spots.push_back(sfe_lists::spot(bench.rng, 14, y));
      bench.lists.push_list(after.number, spots);
      bench.send_frame(after);
      drain();
      if (stalled && waiting.measured == 0) bench.fail("bench: no spot of the frame with three spots was measured");
      $display("weights_held: commit for frame %0d; %s %0d measured, %s %0d measured, %s %0d measured", named,
               filler.name(), filler.measured, waiting.name(), waiting.measured, next.name(), next.measured);
      check_registers("weights_held");
    end
  endtask

  // Run the tests of +test one after the other, in one simulation when the names are separated by commas
  // Each test keeps a process of its own, since Verilator had not compiled one process that called them all after
  // 40 minutes.
  // The processes wait on a number, because a wait on a string comparison did not compile in Verilator 5.046.
  string test_names[19] = '{"find", "extract", "backpressure", "list_faults", "ring", "mode_change", "reset_compute",
                             "reset_cut", "reset_ring", "frame_end", "halo_misses", "workload", "reset_both",
                             "extract_backlog", "find_backlog", "halo_after_close", "patch_at_start", "late_spots",
                             "weights_held"};
  int running_test = -1;

  initial begin
    string names[$];
    int first;
    int index;
    wait (tests_go);

    // Split the list, and expand frame_limits into its five tests
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (test_name.substr(first, i - 1) == "frame_limits") begin
          names.push_back("extract_backlog");
          names.push_back("find_backlog");
          names.push_back("halo_after_close");
          names.push_back("patch_at_start");
          names.push_back("late_spots");
        end else begin
          names.push_back(test_name.substr(first, i - 1));
        end
        first = i + 1;
      end
    end

    // Hand each test to its process and wait for its end
    foreach (names[k]) begin
      index = -1;
      foreach (test_names[t]) if (test_names[t] == names[k]) index = t;
      if (index < 0) begin
        bench.fail($sformatf("unknown test %s", names[k]));
      end else begin
        $display("[%0t] sfe_tb: test %s", $realtime, names[k]);
        running_test = index;
        wait (running_test < 0);
      end
    end
    tests_done = 1;
  end

  initial begin
    forever begin
      wait (running_test == 0);
      test_find();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 1);
      test_extract();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 2);
      test_backpressure();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 3);
      test_list_faults();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 4);
      test_ring();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 5);
      test_mode_change();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 6);
      test_reset_compute();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 7);
      test_reset_cut();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 8);
      test_reset_ring();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 9);
      test_frame_end();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 10);
      test_halo_misses();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 11);
      test_workload();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 12);
      test_reset_both();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 13);
      test_extract_backlog();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 14);
      test_find_backlog();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 15);
      test_halo_after_close();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 16);
      test_patch_at_start();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 17);
      test_late_spots();
      running_test = -1;
    end
  end

  initial begin
    forever begin
      wait (running_test == 18);
      test_weights_held();
      running_test = -1;
    end
  end
