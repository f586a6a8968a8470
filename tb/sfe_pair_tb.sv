// murun-SFE pair testbench

module sfe_pair_tb;

  import sfe_model_pkg::*;
  import sfe_pair_tb_pkg::*;

  localparam realtime WATCHDOG_NS = 3_000_000.0;
  localparam real RESET_NS = 200.0;
  localparam int ERROR_LIMIT = 40;
  localparam int DRAIN_CYCLES = 60000;
  localparam int QUIET_CYCLES = 400;
  localparam int COMMIT_SETTLE = 64;
  localparam int SNAPSHOT_SETTLE = 80;
  localparam int RING_TIMEOUT = 40;
  localparam int HALO_LEAD_MAX = 12;

  // Run options
  string test_name;
  int seed;
  real period_ns;
  pair_random rng;
  pair_random ready_rng;
  int errors = 0;

  // Common pins
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;

  // Pins of each stripe
  logic [31:0] pix_tdata [STRIPES];
  logic pix_tvalid [STRIPES];
  logic pix_tuser [STRIPES];
  logic pix_tlast [STRIPES];
  logic [31:0] spot_tdata [STRIPES];
  logic spot_tvalid [STRIPES];
  logic spot_tlast [STRIPES];
  logic spot_tready [STRIPES];
  logic [31:0] res_tdata [STRIPES];
  logic res_tvalid [STRIPES];
  logic res_tlast [STRIPES];
  logic res_tready [STRIPES];
  logic [7:0] scan_in [STRIPES];
  logic [7:0] scan_out [STRIPES];

  // Outer edges
  logic [35:0] west_halo_in_data;
  logic west_halo_in_valid;
  logic west_halo_in_start;
  logic [35:0] west_halo_out_data;
  logic west_halo_out_valid;
  logic west_halo_out_start;
  logic [35:0] east_halo_in_data;
  logic east_halo_in_valid;
  logic east_halo_in_start;
  logic [35:0] east_halo_out_data;
  logic east_halo_out_valid;
  logic east_halo_out_start;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic ring_in_sop;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_sop;

  sfe_pair dut (
    .s0_pix_tdata        (pix_tdata[0]),
    .s0_pix_tvalid       (pix_tvalid[0]),
    .s0_pix_tuser        (pix_tuser[0]),
    .s0_pix_tlast        (pix_tlast[0]),
    .s0_spot_tdata       (spot_tdata[0]),
    .s0_spot_tvalid      (spot_tvalid[0]),
    .s0_spot_tlast       (spot_tlast[0]),
    .s0_spot_tready      (spot_tready[0]),
    .s0_res_tdata        (res_tdata[0]),
    .s0_res_tvalid       (res_tvalid[0]),
    .s0_res_tlast        (res_tlast[0]),
    .s0_res_tready       (res_tready[0]),
    .s1_pix_tdata        (pix_tdata[1]),
    .s1_pix_tvalid       (pix_tvalid[1]),
    .s1_pix_tuser        (pix_tuser[1]),
    .s1_pix_tlast        (pix_tlast[1]),
    .s1_spot_tdata       (spot_tdata[1]),
    .s1_spot_tvalid      (spot_tvalid[1]),
    .s1_spot_tlast       (spot_tlast[1]),
    .s1_spot_tready      (spot_tready[1]),
    .s1_res_tdata        (res_tdata[1]),
    .s1_res_tvalid       (res_tvalid[1]),
    .s1_res_tlast        (res_tlast[1]),
    .s1_res_tready       (res_tready[1]),
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .s0_scan_in          (scan_in[0]),
    .s0_scan_out         (scan_out[0]),
    .s1_scan_in          (scan_in[1]),
    .s1_scan_out         (scan_out[1]),
    .s0_halo_w_in_data   (west_halo_in_data),
    .s0_halo_w_in_valid  (west_halo_in_valid),
    .s0_halo_w_in_start  (west_halo_in_start),
    .s0_halo_w_out_data  (west_halo_out_data),
    .s0_halo_w_out_valid (west_halo_out_valid),
    .s0_halo_w_out_start (west_halo_out_start),
    .s0_ring_in_data     (ring_in_data),
    .s0_ring_in_valid    (ring_in_valid),
    .s0_ring_in_sop      (ring_in_sop),
    .s1_halo_e_out_data  (east_halo_out_data),
    .s1_halo_e_out_valid (east_halo_out_valid),
    .s1_halo_e_out_start (east_halo_out_start),
    .s1_halo_e_in_data   (east_halo_in_data),
    .s1_halo_e_in_valid  (east_halo_in_valid),
    .s1_halo_e_in_start  (east_halo_in_start),
    .s1_ring_out_data    (ring_out_data),
    .s1_ring_out_valid   (ring_out_valid),
    .s1_ring_out_sop     (ring_out_sop)
  );

  // Edge counters, and events raised once the bench has handled a falling edge
  longint cycle = 0;
  longint ring_cycle = 0;
  longint handled_cycle = 0;
  longint handled_ring_cycle = 0;
  bit clocks_watched = 0;
  event clock_fell;
  event ring_fell;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Bench state
  bit checks_on = 0;
  pair_frame frames[$];
  expected_beat_t expected[STRIPES][$];
  expected_halo_t expected_west_halo[$];
  expected_halo_t expected_east_halo[$];
  bit [32:0] list_beats[STRIPES][$];
  bit list_gaps = 0;
  bit spot_presented[STRIPES];
  bit spot_taken[STRIPES];
  int ready_low_max = 0;
  int ready_high_min = 1;
  int ready_high_max = 1;
  int ready_left[STRIPES];
  bit ready_level[STRIPES];
  bit result_waiting[STRIPES];
  bit [31:0] result_held_data[STRIPES];
  bit result_held_last[STRIPES];
  int result_beats[STRIPES];
  longint last_beat[STRIPES];
  int started_frames[STRIPES];
  longint pixel_cycles = 0;
  longint pixels_matched = 0;
  longint halo_lag_low = 1000;
  longint halo_lag_high = 0;
  bit [31:0] programmed[STRIPES][REGISTER_COUNT];
  longint ring_seen_cycle[$];
  bit [8:0] ring_seen_byte[$];
  int counted_from = 0;
  int extra_discarded[STRIPES];
  int extra_skipped[STRIPES];
  bit [STRIPES-1:0] ready_random = '1;
  longint ready_held_until[STRIPES];
  int flag_trailers[2] = '{0, 0};
  bit flag_wanted[2] = '{0, 0};

  // Report a failure
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("[%0t] ERROR %s", $realtime, message);
    if (errors == ERROR_LIMIT) $display("[%0t] further errors are counted, not printed", $realtime);
  endfunction

  // Name the fields of a result stream word
  function automatic string describe(bit [31:0] word, bit last);
    if (last || word[31:30] == 2'b11) begin
      return $sformatf("%h (trailer: count %0d frame %0d flag %0d)", word, word[20:0], word[28:21], word[29]);
    end
    if (word[31:30] == 2'b10) return $sformatf("%h (status %h intensity %0d)", word, word[31:24], word[23:0]);
    return $sformatf("%h (record: x %0d y %0d qx %0d qy %0d)", word, spot_x(word), spot_y(word), spot_qx(word),
                     spot_qy(word));
  endfunction

  // Waits
  // Tasks wait on the events of the falling-edge processes and never on a clock itself: a wait on clk that
  // begins in the slot of a clk fall made Verilator 5.046 lose that fall for the process that watches it.
  task automatic wait_cycles(int count);
    repeat (count) @(clock_fell);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) wait_cycles(1);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(ring_fell);
  endtask

  // First cycle that a wait on clock_fell reaches
  // Between a clk rise and the fall after it, the fall still to come belongs to the current cycle.
  function automatic longint next_fall_cycle();
    return handled_cycle == cycle ? cycle + 1 : cycle;
  endfunction

  // Check the result streams
  function automatic bit next_ready(int stripe);
    if (cycle < ready_held_until[stripe]) return 1'b0;
    if (ready_low_max == 0 || !ready_random[stripe]) return 1'b1;
    if (ready_left[stripe] == 0) begin
      ready_level[stripe] = !ready_level[stripe];
      if (ready_level[stripe]) ready_left[stripe] = ready_rng.range(ready_high_min, ready_high_max);
      else ready_left[stripe] = ready_rng.range(1, ready_low_max);
    end
    ready_left[stripe]--;
    return ready_level[stripe];
  endfunction

  function automatic void take_result(int stripe, bit [31:0] data, bit last);
    expected_beat_t beat;
    pair_frame frame;
    result_beats[stripe]++;
    if (expected[stripe].size() == 0) begin
      fail($sformatf("stripe %0d: result beat %s with none expected", stripe, describe(data, last)));
      return;
    end
    beat = expected[stripe].pop_front();
    frame = frames[beat.frame_index];
    if (data !== beat.data || last !== beat.last) begin
      frame.mismatches++;
      fail($sformatf("stripe %0d frame %0d beat %0d (%s): expected %s last %0d, got %s last %0d", stripe,
                     frame.number, frame.beats_checked[stripe], beat.what, describe(beat.data, beat.last), beat.last,
                     describe(data, last), last));
    end
    frame.beats_checked[stripe]++;
    if (beat.last && data === beat.data && frame.config_of[stripe].mode) flag_trailers[data[29]]++;
    if (beat.last) begin
      $display("[%0t] frame %0d (%s) stripe %0d: %0d beats checked, %0d mismatches in the frame so far", $realtime,
               frame.number, frame.name, stripe, frame.beats_checked[stripe], frame.mismatches);
    end
  endfunction

  function automatic void watch_results();
    for (int s = 0; s < STRIPES; s++) begin
      bit ready;
      if (checks_on && rst_n && result_waiting[s]) begin
        if (res_tvalid[s] !== 1'b1 || res_tdata[s] !== result_held_data[s] || res_tlast[s] !== result_held_last[s]) begin
          fail($sformatf("stripe %0d: res beat %s changed or withdrawn before it was taken (now valid %b data %h)", s,
                         describe(result_held_data[s], result_held_last[s]), res_tvalid[s], res_tdata[s]));
        end
      end
      ready = next_ready(s);
      res_tready[s] = ready;
      result_waiting[s] = 1'b0;
      if (!checks_on || !rst_n) continue;
      if (res_tvalid[s] === 1'b1) begin
        if (ready) begin
          take_result(s, res_tdata[s], res_tlast[s]);
        end else begin
          result_waiting[s] = 1'b1;
          result_held_data[s] = res_tdata[s];
          result_held_last[s] = res_tlast[s];
        end
      end else if (res_tvalid[s] !== 1'b0) begin
        fail($sformatf("stripe %0d: res_tvalid is %b", s, res_tvalid[s]));
      end
    end
  endfunction

  // Drive the spot lists
  function automatic void drive_spots();
    for (int s = 0; s < STRIPES; s++) begin
      if (spot_taken[s]) void'(list_beats[s].pop_front());
      spot_taken[s] = 1'b0;
      if (list_beats[s].size() > 0 && (spot_presented[s] || !list_gaps || rng.range(0, 3) != 0)) begin
        spot_tdata[s] = list_beats[s][0][31:0];
        spot_tlast[s] = list_beats[s][0][32];
        spot_tvalid[s] = 1'b1;
        spot_presented[s] = spot_tready[s] !== 1'b1;
        spot_taken[s] = spot_tready[s] === 1'b1;
      end else begin
        spot_tdata[s] = rng.word();
        spot_tlast[s] = rng.word() % 2;
        spot_tvalid[s] = 1'b0;
        spot_presented[s] = 1'b0;
      end
    end
  endfunction

  // Check the outer halo outputs
  function automatic void check_halo(string port, logic valid, logic [35:0] data, logic start,
                                     ref expected_halo_t queue[$]);
    expected_halo_t beat;
    longint lag;
    if (valid === 1'b1) begin
      if (queue.size() == 0) begin
        fail($sformatf("%s: valid with no row to send (data %h start %b)", port, data, start));
        return;
      end
      beat = queue.pop_front();
      lag = cycle - beat.reference_cycle;
      if (lag < halo_lag_low) halo_lag_low = lag;
      if (lag > halo_lag_high) halo_lag_high = lag;
      if (lag < HALO_OUT_EARLIEST || lag > HALO_OUT_LATEST) begin
        fail($sformatf("%s: frame %0d row %0d sent %0d cycles after its stream beat, expected %0d to %0d", port,
                       frames[beat.frame_index].number, beat.row, lag, HALO_OUT_EARLIEST, HALO_OUT_LATEST));
      end
      if (data !== beat.data || start !== beat.start) begin
        fail($sformatf("%s: frame %0d row %0d expected data %h start %b, got %h start %b", port,
                       frames[beat.frame_index].number, beat.row, beat.data, beat.start, data, start));
      end
    end else if (valid !== 1'b0) begin
      fail($sformatf("%s: valid is %b", port, valid));
    end else if (queue.size() > 0 && cycle - queue[0].reference_cycle > HALO_OUT_LATEST) begin
      beat = queue.pop_front();
      fail($sformatf("%s: frame %0d row %0d not sent within %0d cycles", port, frames[beat.frame_index].number,
                     beat.row, HALO_OUT_LATEST));
    end
  endfunction

  function automatic void watch_outer_halo();
    if (checks_on && rst_n) begin
      check_halo("s0_halo_w_out", west_halo_out_valid, west_halo_out_data, west_halo_out_start, expected_west_halo);
      check_halo("s1_halo_e_out", east_halo_out_valid, east_halo_out_data, east_halo_out_start, expected_east_halo);
      for (int s = 0; s < STRIPES; s++) begin
        if (scan_out[s] !== 8'd0) fail($sformatf("s%0d_scan_out is %h in functional use", s, scan_out[s]));
      end
    end
  endfunction

  // Check outputs in reset
  function automatic void watch_reset();
    if (!rst_n && cycle > 4) begin
      for (int s = 0; s < STRIPES; s++) begin
        if (res_tvalid[s] !== 1'b0 || spot_tready[s] !== 1'b0) begin
          fail($sformatf("stripe %0d: res_tvalid %b spot_tready %b while rst_n is low", s, res_tvalid[s], spot_tready[s]));
        end
      end
      if (west_halo_out_valid !== 1'b0 || east_halo_out_valid !== 1'b0) fail("outer halo valid while rst_n is low");
    end
  endfunction

  // Compute clock falls
  always @(negedge clk) begin
    if (clocks_watched && cycle != handled_cycle + 1) fail($sformatf("clk fall after edge %0d not handled", handled_cycle));
    handled_cycle = cycle;
    watch_results();
    drive_spots();
    watch_outer_halo();
    watch_reset();
    -> clock_fell;
  end

  // Collect the ring output
  always @(negedge ring_clk) begin
    if (clocks_watched && ring_cycle != handled_ring_cycle + 1) begin
      fail($sformatf("ring_clk fall after edge %0d not handled", handled_ring_cycle));
    end
    handled_ring_cycle = ring_cycle;
    if (!ring_rst_n && ring_cycle > 4) begin
      if (ring_out_valid !== 1'b0) fail("s1_ring_out_valid high while ring_rst_n is low");
    end else if (checks_on) begin
      if (ring_out_valid === 1'b1) begin
        ring_seen_cycle.push_back(ring_cycle);
        ring_seen_byte.push_back({ring_out_sop, ring_out_data});
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("s1_ring_out_valid is %b", ring_out_valid));
      end
    end
    -> ring_fell;
  end

  // Send one ring packet
  task automatic ring_packet(bit [7:0] transmit[8], output bit [7:0] receive[8], input string what);
    longint start;
    wait_ring(1);
    start = ring_cycle;
    for (int k = 0; k < 8; k++) begin
      if (k > 0) wait_ring(1);
      ring_in_data = transmit[k];
      ring_in_valid = 1'b1;
      ring_in_sop = k == 0;
    end
    wait_ring(1);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = 8'(rng.word());

    // Wait for eight bytes and any stray
    while (ring_seen_byte.size() < 8 && ring_cycle < start + RING_TIMEOUT) wait_ring(1);
    wait_ring(2);
    foreach (receive[k]) receive[k] = 8'h00;
    if (ring_seen_byte.size() != 8) begin
      fail($sformatf("ring %s: %0d bytes came back, expected 8", what, ring_seen_byte.size()));
    end
    for (int k = 0; k < 8 && k < ring_seen_byte.size(); k++) begin
      receive[k] = ring_seen_byte[k][7:0];
      if (ring_seen_byte[k][8] !== (k == 0)) fail($sformatf("ring %s: byte %0d has sop %b", what, k, ring_seen_byte[k][8]));
      if (ring_seen_cycle[k] != start + RING_LATENCY + k) begin
        fail($sformatf("ring %s: byte %0d left %0d ring cycles after it entered, expected %0d", what, k,
                       ring_seen_cycle[k] - start - k, RING_LATENCY));
      end
    end
    ring_seen_byte.delete();
    ring_seen_cycle.delete();
  endtask

  // Send one ring command
  // The hop count comes back two less, one for each stripe.
  task automatic ring_command(int opcode, bit broadcast, int hop, int address, bit [31:0] data, bit [1:0] flags_in,
                              output bit [31:0] data_out, output bit [1:0] flags_out, input string what);
    bit [7:0] transmit[8];
    bit [7:0] receive[8];
    packet_bytes(opcode, broadcast, hop, address, data, flags_in, transmit);
    ring_packet(transmit, receive, what);
    if (receive[0] !== transmit[0]) fail($sformatf("ring %s: byte 0 %h came back as %h", what, transmit[0], receive[0]));
    if (receive[1] !== 8'(hop - 2)) fail($sformatf("ring %s: hop count %0d came back as %0d", what, hop, receive[1]));
    if (receive[2] !== transmit[2]) fail($sformatf("ring %s: address %h came back as %h", what, transmit[2], receive[2]));
    if (receive[7][7:2] !== 6'd0) fail($sformatf("ring %s: byte 7 came back as %h", what, receive[7]));
    data_out = {receive[6], receive[5], receive[4], receive[3]};
    flags_out = receive[7][1:0];
  endtask

  // Register access
  // EVERY_STRIPE sends a broadcast.
  function automatic string target(int stripe);
    return stripe == EVERY_STRIPE ? "both stripes" : $sformatf("stripe %0d", stripe);
  endfunction

  task automatic read_register(int stripe, int address, output bit [31:0] value);
    bit [1:0] flags;
    string what;
    what = $sformatf("read of %h at %s", address, target(stripe));
    ring_command(OPCODE_READ, 1'b0, stripe, address, rng.word(), FLAGS_NONE, value, flags, what);
    if (flags !== FLAGS_ACKNOWLEDGED) fail($sformatf("ring %s: flags %b, expected 01", what, flags));
  endtask

  task automatic expect_register(int stripe, int address, bit [31:0] value, string name);
    bit [31:0] got;
    read_register(stripe, address, got);
    if (got !== value) fail($sformatf("stripe %0d %s (%h): expected %h, got %h", stripe, name, address, value, got));
  endtask

  task automatic write_register(int stripe, int address, bit [31:0] value);
    bit [31:0] data_out;
    bit [1:0] flags;
    bit [1:0] flags_expected;
    bit [31:0] kept;
    string what;
    what = $sformatf("write of %h to %h at %s", value, address, target(stripe));
    ring_command(OPCODE_WRITE, stripe == EVERY_STRIPE, stripe == EVERY_STRIPE ? 0 : stripe, address, value, FLAGS_NONE,
                 data_out, flags, what);
    kept = sfe_config::writable_bits(address);
    flags_expected = kept != 0 ? FLAGS_ACKNOWLEDGED : FLAGS_REFUSED;
    if (flags !== flags_expected) fail($sformatf("ring %s: flags %b, expected %b", what, flags, flags_expected));
    if (data_out !== value) fail($sformatf("ring %s: data came back as %h", what, data_out));
    for (int s = 0; s < STRIPES; s++) begin
      if ((stripe == EVERY_STRIPE || stripe == s) && kept != 0) programmed[s][address] = value & kept;
    end
  endtask

  task automatic commit(int stripe, int frame, bit [1:0] flags_expected, string why);
    bit [31:0] data_out;
    bit [1:0] flags;
    string what;
    what = $sformatf("commit of frame %0d at %s", frame, target(stripe));
    ring_command(OPCODE_COMMIT, stripe == EVERY_STRIPE, stripe == EVERY_STRIPE ? 0 : stripe, 0, {24'd0, 8'(frame)},
                 FLAGS_NONE, data_out, flags, what);
    $display("[%0t] %s: flags %b (%s)", $realtime, what, flags, why);
    if (flags !== flags_expected) fail($sformatf("ring %s: flags %b, expected %b: %s", what, flags, flags_expected, why));
    if (data_out !== {24'd0, 8'(frame)}) fail($sformatf("ring %s: data came back as %h", what, data_out));
  endtask

  task automatic cancel(int stripe, bit [1:0] flags_expected, string why);
    bit [31:0] data;
    bit [31:0] data_out;
    bit [1:0] flags;
    string what;
    what = $sformatf("cancel at %s", target(stripe));
    data = rng.word();
    ring_command(OPCODE_CANCEL, stripe == EVERY_STRIPE, stripe == EVERY_STRIPE ? 0 : stripe, 0, data, FLAGS_NONE,
                 data_out, flags, what);
    $display("[%0t] %s: flags %b (%s)", $realtime, what, flags, why);
    if (flags !== flags_expected) fail($sformatf("ring %s: flags %b, expected %b: %s", what, flags, flags_expected, why));
    if (data_out !== data) fail($sformatf("ring %s: data %h came back as %h", what, data, data_out));
  endtask

  // Register sets
  function automatic sfe_config config_from(bit [31:0] registers[REGISTER_COUNT], bit [2:0] control);
    bit [31:0] values[REGISTER_COUNT];
    sfe_config result;
    values = registers;
    values[ADDRESS_CONTROL] = {29'd0, control};
    result = new();
    result.load(values);
    return result;
  endfunction

  function automatic sfe_config programmed_config(int stripe);
    bit [31:0] values[REGISTER_COUNT];
    sfe_config result;
    foreach (values[a]) values[a] = programmed[stripe][a];
    result = new();
    result.load(values);
    return result;
  endfunction

  // Write a register set
  task automatic program_set(bit [31:0] registers[REGISTER_COUNT], bit [2:0] control0, bit [2:0] control1, string name);
    $display("[%0t] programming %s", $realtime, name);
    for (int a = ADDRESS_WIDTH; a <= ADDRESS_WEIGHT6; a++) write_register(EVERY_STRIPE, a, registers[a]);
    write_register(0, ADDRESS_CONTROL, {29'd0, control0});
    write_register(1, ADDRESS_CONTROL, {29'd0, control1});
  endtask

  // Frames
  function automatic pair_frame new_frame(string name, int number, sfe_config config0, sfe_config config1);
    pair_frame frame;
    frame = new(name, number, frames.size(), config0, config1);
    frames.push_back(frame);
    return frame;
  endfunction

  function automatic void queue_list(int stripe, int number, bit [31:0] spots[$]);
    list_beats[stripe].push_back({spots.size() == 0, header_word(number)});
    foreach (spots[i]) list_beats[stripe].push_back({i == spots.size() - 1, spots[i]});
  endfunction

  function automatic bit [31:0] pixel_beat(pair_frame frame, int stripe, int row, int beat);
    int x;
    bit first;
    bit [31:0] data;
    x = stripe * STRIPE_COLUMNS + 2 * beat;
    first = row == 0 && beat == 0;
    data = rng.word();
    data[11:0] = 12'(frame.image.get(x, row));
    data[27:16] = 12'(frame.image.get(x + 1, row));
    if (first) begin
      data[15:12] = 4'(frame.number);
      data[31:28] = 4'(frame.number >> 4);
    end
    return data;
  endfunction

  function automatic bit [35:0] halo_columns(pair_frame frame, int west_column, int row);
    return {12'(frame.image.get(west_column + 2, row)), 12'(frame.image.get(west_column + 1, row)),
            12'(frame.image.get(west_column, row))};
  endfunction

  // Check the planned stream
  function automatic void check_plan(pair_frame frame, longint start0[], longint start1[], longint west_at[],
                                     longint east_at[], longint opening);
    for (int r = 0; r < frame.rows; r++) begin
      longint stagger;
      if (start0[r] < opening || start1[r] < opening) begin
        fail($sformatf("bench: frame %0d row %0d starts at cycles %0d and %0d, before cycle %0d, the first that is driven",
                       frame.number, r, start0[r], start1[r], opening));
      end
      if (frame.west_emulated && west_at[r] < opening) begin
        fail($sformatf("bench: frame %0d west halo of row %0d due at cycle %0d, before cycle %0d, the first that is driven",
                       frame.number, r, west_at[r], opening));
      end
      if (frame.east_emulated && east_at[r] < opening) begin
        fail($sformatf("bench: frame %0d east halo of row %0d due at cycle %0d, before cycle %0d, the first that is driven",
                       frame.number, r, east_at[r], opening));
      end
      stagger = start1[r] - (start0[r] + ROW_BEATS - 1);
      if (stagger < STAGGER_MIN || stagger > STAGGER_MAX) fail($sformatf("bench: row %0d stagger %0d", r, stagger));
      if (stagger != start1[0] - (start0[0] + ROW_BEATS - 1)) fail($sformatf("bench: row %0d stagger %0d differs from row 0", r, stagger));
      if (r > 0) begin
        if (start0[r] - start0[r - 1] - ROW_BEATS < LINE_GAP) fail($sformatf("bench: stripe 0 line gap at row %0d", r));
        if (start1[r] - start1[r - 1] - ROW_BEATS < LINE_GAP) fail($sformatf("bench: stripe 1 line gap at row %0d", r));
        if (frame.west_emulated && west_at[r] <= start0[r - 1] + ROW_BEATS - 1) fail("bench: west halo before the row end");
      end
      if (frame.west_emulated && west_at[r] >= start0[r]) fail("bench: west halo after the row start");
      if (frame.east_emulated && east_at[r] - (start1[r] + ROW_BEATS - 1) > EAST_HALO_WINDOW) fail("bench: east halo late");
    end
    if (!frame.skipped && start0[0] - last_beat[0] - 1 < FRAME_GAP) fail("bench: stripe 0 frame gap");
    if (!frame.skipped && start1[0] - last_beat[1] - 1 < FRAME_GAP) fail("bench: stripe 1 frame gap");
  endfunction

  // Stream one frame
  // Stripe 1 runs one row behind stripe 0 at a stagger that holds for the whole frame, and the frame says
  // which outer neighbours are emulated. A frame marked cut drives nothing after the cut.
  task automatic send_frame(pair_frame frame);
    longint start0[];
    longint start1[];
    longint west_at[];
    longint east_at[];
    longint opening;
    longint first;
    longint finish;
    int stagger;
    int rows;
    int row0;
    int row1;
    int west_row;
    int east_row;
    int opened0;
    int opened1;
    bit driving;

    // Plan stripe 0's rows and stripe 1's stagger
    rows = frame.rows;
    start0 = new[rows];
    start1 = new[rows];
    west_at = new[rows];
    east_at = new[rows];
    if (frame.stagger >= 0) stagger = frame.stagger;
    else stagger = frame.fixed_stagger ? (STAGGER_MIN + STAGGER_MAX) / 2 : rng.range(STAGGER_MIN, STAGGER_MAX);
    frame.stagger = stagger;

    // Place the first beat so that the earliest west halo of row 0 falls on the first cycle driven
    opening = next_fall_cycle();
    first = opening + HALO_LEAD_MAX;
    if (first < last_beat[0] + FRAME_GAP + 1) first = last_beat[0] + FRAME_GAP + 1;
    if (first + ROW_BEATS - 1 + stagger < last_beat[1] + FRAME_GAP + 1) begin
      first = last_beat[1] + FRAME_GAP + 1 - (ROW_BEATS - 1 + stagger);
    end
    if (!frame.minimum_gaps) first += rng.range(0, 40);

    // Start a frame to be skipped 30 edges before the block is ready for it
    if (frame.skipped) first = last_beat[0] + 3 * STRIPE_COLUMNS / 2 + 71 - 30;
    start0[0] = first;
    start1[0] = first + ROW_BEATS - 1 + stagger;
    for (int r = 1; r < rows; r++) begin
      int gap;
      gap = frame.minimum_gaps ? LINE_GAP : rng.range(LINE_GAP, LINE_GAP + 12);
      start0[r] = start0[r - 1] + ROW_BEATS + gap;
      start1[r] = start0[r] + ROW_BEATS - 1 + stagger;
    end
    for (int r = 0; r < rows; r++) begin
      west_at[r] = start0[r] - rng.range(4, HALO_LEAD_MAX);
      east_at[r] = start1[r] + ROW_BEATS - 1 + rng.range(9, 21);
    end
    check_plan(frame, start0, start1, west_at, east_at, opening);
    finish = east_at[rows - 1] > start1[rows - 1] + ROW_BEATS ? east_at[rows - 1] : start1[rows - 1] + ROW_BEATS;

    // Expect the frame's outputs
    foreach (frame.expected0[i]) expected[0].push_back(frame.expected0[i]);
    foreach (frame.expected1[i]) expected[1].push_back(frame.expected1[i]);

    // Drive every cycle up to the last halo
    // A first beat or an emulated halo beat whose cycle passed unsent fails the run at once.
    row0 = 0;
    row1 = 0;
    west_row = 0;
    east_row = 0;
    opened0 = 0;
    opened1 = 0;
    driving = 1'b0;
    while (cycle < finish && !frame.cut) begin
      longint now;
      bit [STRIPES-1:0] valid;
      wait_cycles(1);
      if (frame.cut) break;
      now = cycle;
      if (!driving && now != opening) begin
        fail($sformatf("bench: frame %0d driven from cycle %0d, planned from cycle %0d", frame.number, now, opening));
      end
      driving = 1'b1;
      if (due_now(frame, "stripe 0 first beat", start0, opened0, now)) opened0++;
      if (due_now(frame, "stripe 1 first beat", start1, opened1, now)) opened1++;

      // Drive both stripes
      valid[0] = drive_stripe(frame, 0, start0, row0, now);
      valid[1] = drive_stripe(frame, 1, start1, row1, now);
      if (valid != 0) pixel_cycles++;

      // Drive the west neighbour one row ahead and the east neighbour one row behind
      drive_neighbour(frame, frame.west_emulated, west_at, -3, west_row, now, west_halo_in_data, west_halo_in_valid,
                      west_halo_in_start);
      drive_neighbour(frame, frame.east_emulated, east_at, IMAGE_COLUMNS, east_row, now, east_halo_in_data,
                      east_halo_in_valid, east_halo_in_start);
    end
    if (frame.cut) begin
      idle_inputs();
      return;
    end
    last_beat[0] = start0[rows - 1] + ROW_BEATS - 1;
    last_beat[1] = start1[rows - 1] + ROW_BEATS - 1;
    frame.last_cycle[0] = last_beat[0];
    frame.last_cycle[1] = last_beat[1];

    // Idle the inputs after the last halo beat
    wait_cycles(1);
    idle_inputs();
  endtask

  // Drive one stripe's pixel input in the cycle now
  // Returns whether a beat is valid. Stripe 0 sends columns 0 to 2 to its west neighbour once beat 1 has
  // brought them, and stripe 1 sends its last three columns to its east neighbour at the row's last beat.
  function automatic bit drive_stripe(pair_frame frame, int stripe, longint start[], inout int row, input longint now);
    int beat;
    while (row < frame.rows && now > start[row] + ROW_BEATS - 1) row++;
    if (row >= frame.rows || now < start[row]) begin
      pix_tdata[stripe] = rng.word();
      pix_tvalid[stripe] = 1'b0;
      pix_tuser[stripe] = rng.word() % 2;
      pix_tlast[stripe] = rng.word() % 2;
      return 1'b0;
    end

    beat = int'(now - start[row]);
    pix_tdata[stripe] = pixel_beat(frame, stripe, row, beat);
    pix_tvalid[stripe] = 1'b1;
    pix_tuser[stripe] = row == 0 && beat == 0;
    pix_tlast[stripe] = beat == ROW_BEATS - 1;
    if (row == 0 && beat == 0) begin
      frame.first_cycle[stripe] = now;
      started_frames[stripe]++;
      $display("[%0t] frame %0d (%s): stripe %0d starts%s", $realtime, frame.number, frame.name, stripe,
               string'(stripe == 0 ? $sformatf(", %0d rows", frame.rows) : ""));
    end

    // Expect the outer halo beat
    if (!frame.skipped && stripe == 0 && beat == 1) expected_west_halo.push_back(outer_halo(frame, 0, row, now));
    if (!frame.skipped && stripe == 1 && beat == ROW_BEATS - 1) begin
      expected_east_halo.push_back(outer_halo(frame, IMAGE_COLUMNS - 3, row, now));
    end
    return 1'b1;
  endfunction

  // Outer halo beat of one row
  function automatic expected_halo_t outer_halo(pair_frame frame, int west_column, int row, longint now);
    expected_halo_t halo;
    halo.reference_cycle = now;
    halo.data = halo_columns(frame, west_column, row);
    halo.start = row == 0;
    halo.frame_index = frame.index;
    halo.row = row;
    return halo;
  endfunction

  // Whether a planned beat of the next row falls due now
  // A due cycle that has passed unsent fails the run, and the rows after it are still sent.
  function automatic bit due_now(pair_frame frame, string what, longint due[], inout int row, input longint now);
    while (row < frame.rows && now > due[row]) begin
      fail($sformatf("bench: frame %0d %s of row %0d due at cycle %0d, not sent by cycle %0d", frame.number, what, row,
                     due[row], now));
      row++;
    end
    return row < frame.rows && now == due[row];
  endfunction

  // Drive one outer neighbour's halo input in the cycle now
  function automatic void drive_neighbour(pair_frame frame, bit emulated, longint due[], int west_column, inout int row,
                                          input longint now, output logic [35:0] data, output logic valid,
                                          output logic start);
    bit send;
    send = 1'b0;
    if (emulated) send = due_now(frame, west_column < 0 ? "west halo" : "east halo", due, row, now);
    if (send) begin
      data = halo_columns(frame, west_column, row);
      valid = 1'b1;
      start = row == 0;
      row++;
    end else begin
      data = emulated || frame.halo_noise ? 36'(rng.word()) : 36'd0;
      valid = 1'b0;
      start = frame.halo_noise ? rng.word() % 2 : 1'b0;
    end
  endfunction

  // Idle the pixel and outer halo inputs
  function automatic void idle_inputs();
    for (int s = 0; s < STRIPES; s++) begin
      pix_tvalid[s] = 1'b0;
      pix_tuser[s] = 1'b0;
      pix_tlast[s] = 1'b0;
    end
    west_halo_in_valid = 1'b0;
    west_halo_in_start = 1'b0;
    west_halo_in_data = '0;
    east_halo_in_valid = 1'b0;
    east_halo_in_start = 1'b0;
    east_halo_in_data = '0;
  endfunction

  // Drain the outputs
  task automatic drain();
    longint deadline;
    deadline = cycle + DRAIN_CYCLES;
    while ((expected[0].size() > 0 || expected[1].size() > 0 || expected_west_halo.size() > 0 ||
            expected_east_halo.size() > 0) && cycle < deadline) begin
      wait_cycles(16);
    end
    for (int s = 0; s < STRIPES; s++) begin
      if (expected[s].size() > 0) begin
        fail($sformatf("stripe %0d: %0d result beats never came, the first %s of frame %0d: %s", s, expected[s].size(),
                       expected[s][0].what, frames[expected[s][0].frame_index].number,
                       describe(expected[s][0].data, expected[s][0].last)));
        expected[s].delete();
      end
    end
    if (expected_west_halo.size() > 0 || expected_east_halo.size() > 0) begin
      fail($sformatf("outer halo beats never sent: %0d west, %0d east", expected_west_halo.size(),
                     expected_east_halo.size()));
    end
    wait_cycles(QUIET_CYCLES);
    foreach (frames[i]) begin
      if (!frames[i].matched && frames[i].mismatches == 0 && frames[i].beats_checked[0] == frames[i].expected0.size() &&
          frames[i].beats_checked[1] == frames[i].expected1.size()) begin
        frames[i].matched = 1'b1;
        pixels_matched += longint'(frames[i].rows) * IMAGE_COLUMNS;
      end
    end
  endtask

  // Check counters and status
  task automatic check_registers(string where, int active_frame);
    int totals[STRIPES][COUNTERS];
    int last_number;
    string line;
    wait_ring(SNAPSHOT_SETTLE);
    foreach (totals[s, k]) totals[s][k] = 0;
    last_number = 0;
    for (int s = 0; s < STRIPES; s++) begin
      totals[s][COUNT_LISTS_DISCARDED] = extra_discarded[s];
      totals[s][COUNT_SKIPPED] = extra_skipped[s];
    end
    foreach (frames[i]) begin
      if (i < counted_from) continue;
      for (int s = 0; s < STRIPES; s++) begin
        totals[s][frames[i].skipped ? COUNT_SKIPPED : COUNT_ACCEPTED]++;
        totals[s][COUNT_LISTS_DISCARDED] += frames[i].discarded[s];
        totals[s][COUNT_WEST_MISSES] += frames[i].west_misses[s];
        totals[s][COUNT_EAST_MISSES] += frames[i].east_misses[s];
        totals[s][COUNT_SPOTS_MEASURED] += frames[i].measured[s];
        totals[s][COUNT_SPOTS_DROPPED] += frames[i].dropped[s];
      end
      if (!frames[i].skipped) last_number = frames[i].number;
    end
    for (int s = 0; s < STRIPES; s++) begin
      line = "";
      for (int k = 0; k < COUNTERS; k++) begin
        bit [31:0] value;
        read_register(s, ADDRESS_COUNTER0 + k, value);
        line = {line, $sformatf(" %0d", value)};
        if (value !== 32'(totals[s][k] & 16'hFFFF)) begin
          fail($sformatf("%s: stripe %0d counter %h is %0d, expected %0d", where, s, ADDRESS_COUNTER0 + k, value,
                         totals[s][k]));
        end
      end
      $display("[%0t] %s: stripe %0d counters%s", $realtime, where, s, line);
      expect_register(s, ADDRESS_STATUS, status_word(last_number, last_number >= 0 && frames.size() > counted_from, 1'b1),
                      "STATUS");
      expect_register(s, ADDRESS_ACTIVE_FRAME, 32'(active_frame & 255), "ACTIVE_FRAME");
    end
  endtask

  // Power-up resets
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(7.0);
    ring_rst_n = 1'b1;
    wait_cycles(8);
    checks_on = 1'b1;
    wait_ring(40);
  endtask

  // Scene with boundary clusters
  function automatic pair_scene boundary_scene(int rows, int clusters, bit outer);
    pair_scene scene;
    scene = new(rows, rng.range(80, 120), 12);
    scene.add_tie(STRIPE_COLUMNS - 1, rows / 2, rng.uniform(1200.0, 2000.0));
    scene.add_blob(STRIPE_COLUMNS - 1.4, 0.8, rng.uniform(800.0, 1500.0), 1.0);
    scene.add_blob(STRIPE_COLUMNS + 0.4, real'(rows) - 1.3, rng.uniform(800.0, 1500.0), 1.2);
    scene.add_blob(STRIPE_COLUMNS + 2.3, 1.6, rng.uniform(800.0, 1500.0), 0.9);
    scene.add_blob(STRIPE_COLUMNS - 3.6, real'(rows) - 2.8, rng.uniform(800.0, 1500.0), 1.1);
    scene.add_blob(0.6, 2.2, rng.uniform(800.0, 1500.0), 1.0);
    scene.add_blob(IMAGE_COLUMNS - 1.3, real'(rows) - 2.5, rng.uniform(800.0, 1500.0), 1.0);
    if (outer) begin
      scene.add_blob(-1.6, real'(rows) - 3.5, 1500.0, 1.0);
      scene.add_blob(IMAGE_COLUMNS + 0.8, 1.5, 1400.0, 1.1);
    end
    scene.add_random(rng, clusters, 0, IMAGE_COLUMNS - 1, 400.0, 3000.0);
    return scene;
  endfunction

  // Check the boundary tie
  function automatic void check_tie(pair_frame frame);
    int row;
    row = frame.rows / 2;
    if (!frame.has_record(0, STRIPE_COLUMNS - 1, row) || frame.has_record(1, 0, row)) begin
      fail($sformatf("bench: the tie of frame %0d does not give a record at column 999 of stripe 0 alone", frame.number));
    end
  endfunction

  function automatic void render(pair_frame frame, pair_scene scene, bit outer);
    frame.west_emulated = outer;
    frame.east_emulated = outer;
    scene.render(frame.image, rng, outer, outer);
  endfunction

  // Run find
  task automatic test_find();
    bit [31:0] registers[REGISTER_COUNT];
    sfe_config set0;
    sfe_config set1;
    pair_frame frame;
    $display("find: two frames of 2000 x 10, outer halos emulated and then tied, minimum frame gap, random res_tready");
    base_registers(registers);
    registers[ADDRESS_HEIGHT] = 32'd10;
    registers[ADDRESS_THRESHOLD] = 32'd300;
    program_set(registers, 3'b110, 3'b110, "find set");
    commit(EVERY_STRIPE, 5, FLAGS_ACKNOWLEDGED, "first commit after reset");
    wait_ring(COMMIT_SETTLE);
    set0 = programmed_config(0);
    set1 = programmed_config(1);
    ready_low_max = 20;
    ready_high_min = 1;
    ready_high_max = 8;

    frame = new_frame("find, outer halos emulated", 5, set0, set1);
    render(frame, boundary_scene(10, 40, 1'b1), 1'b1);
    frame.predict();
    $display("find: frame 5 expects %0d and %0d records, on the stripe edges%s", frame.records[0], frame.records[1],
             frame.boundary_records());
    check_tie(frame);
    send_frame(frame);

    frame = new_frame("find, outer halos tied", 6, set0, set1);
    frame.minimum_gaps = 1;
    render(frame, boundary_scene(10, 40, 1'b0), 1'b0);
    frame.predict();
    $display("find: frame 6 expects %0d and %0d records, on the stripe edges%s", frame.records[0], frame.records[1],
             frame.boundary_records());
    check_tie(frame);
    send_frame(frame);
    drain();
    check_registers("find", 5);
    for (int s = 0; s < STRIPES; s++) begin
      expect_register(s, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_APPLIED, 5, 1'b0), "COMMIT_STATUS");
    end
  endtask

  // Run extract
  task automatic test_extract();
    bit [31:0] registers[REGISTER_COUNT];
    sfe_config set0;
    sfe_config set1;
    pair_frame frame;
    $display("extract: two frames of 2000 x 8, spots on both stripe edges, res_tready low for up to 10 cycles");
    base_registers(registers);
    registers[ADDRESS_HEIGHT] = 32'd8;
    weight_registers(rng, registers);
    program_set(registers, 3'b111, 3'b011, "extract set, west neighbour of stripe 0 marked present but silent");
    commit(EVERY_STRIPE, 7, FLAGS_ACKNOWLEDGED, "first commit after reset");
    wait_ring(COMMIT_SETTLE);
    set0 = programmed_config(0);
    set1 = programmed_config(1);
    ready_low_max = 10;
    ready_high_min = 2;
    ready_high_max = 30;
    list_gaps = 1;

    for (int k = 0; k < 2; k++) begin
      bit [31:0] spots[$];
      frame = new_frame($sformatf("extract %0d", k), 7 + k, set0, set1);
      frame.minimum_gaps = k == 1;
      render(frame, boundary_scene(8, 60, 1'b0), 1'b0);
      for (int s = 0; s < STRIPES; s++) begin
        edge_list(rng, 8, spots);
        spots.push_back(random_spot(rng, 500, 0));
        spots.push_back(random_spot(rng, STRIPE_COLUMNS, 1));
        spots.push_back(random_spot(rng, 10, 8));
        frame.set_spots(s, spots);
        queue_list(s, frame.number, spots);
      end
      frame.predict();
      $display("extract: frame %0d lists %0d and %0d spots, %0d and %0d to be measured", frame.number,
               frame.spots0.size(), frame.spots1.size(), frame.measured[0], frame.measured[1]);
    end
    send_frame(frames[0]);
    send_frame(frames[1]);
    drain();
    check_registers("extract", 7);
  endtask

  // Check that a ring access ended before stripe 1 started the frame
  task automatic window_check(pair_frame frame, string what);
    if (frame.first_cycle[1] >= 0) begin
      fail($sformatf("bench: %s ended after stripe 1 started frame %0d", what, frame.number));
    end
  endtask

  // Run commit
  task automatic test_commit();
    bit [31:0] set_a[REGISTER_COUNT];
    bit [31:0] set_b[REGISTER_COUNT];
    bit [31:0] set_c[REGISTER_COUNT];
    int numbers[6];
    $display("commit: frames 254 to 3, commits sent while stripe 0 runs a frame that stripe 1 has not started");
    base_registers(set_a);
    set_a[ADDRESS_HEIGHT] = 32'd6;
    set_a[ADDRESS_THRESHOLD] = 32'd300;
    set_b = set_a;
    set_b[ADDRESS_HEIGHT] = 32'd8;
    set_b[ADDRESS_THRESHOLD] = 32'd200;
    set_b[ADDRESS_SHIFT] = 32'd5;
    set_b[ADDRESS_COEF0] = coef0_word(20, 10, 1, -5);
    set_b[ADDRESS_COEF1] = coef1_word(-4, -2);
    set_c = set_a;
    set_c[ADDRESS_THRESHOLD] = 32'd100;
    set_c[ADDRESS_SHIFT] = 32'd3;
    program_set(set_a, 3'b100, 3'b010, "set A");
    commit(EVERY_STRIPE, 254, FLAGS_ACKNOWLEDGED, "first commit after reset");
    wait_ring(COMMIT_SETTLE);

    // Frames 254, 255 and 0 on set A, 1 to 3 on set B
    numbers = '{254, 255, 0, 1, 2, 3};
    foreach (numbers[i]) begin
      pair_frame frame;
      bit [31:0] registers[REGISTER_COUNT];
      registers = i < 3 ? set_a : set_b;
      frame = new_frame(i < 3 ? "set A" : "set B", numbers[i], config_from(registers, 3'b100),
                        config_from(registers, 3'b010));
      frame.minimum_gaps = i == 1 || i == 3;
      render(frame, boundary_scene(frame.rows, 20, 1'b0), 1'b0);
      frame.predict();
    end

    fork
      begin
        foreach (frames[i]) send_frame(frames[i]);
      end
      begin
        longint start;

        // Program set B while frame 254 runs
        wait (started_frames[0] >= 1);
        program_set(set_b, 3'b100, 3'b010, "set B");

        // Commit in frame 255
        wait (started_frames[0] >= 2);
        start = frames[1].first_cycle[0];
        if (frames[1].first_cycle[1] >= 0) fail("bench: set B was still being written when stripe 1 started frame 255");
        wait_until_cycle(start + 200);
        commit(EVERY_STRIPE, 255, FLAGS_REFUSED, "stripe 0 runs frame 255 and stripe 1 is one frame before it");
        commit(EVERY_STRIPE, 1, FLAGS_ACKNOWLEDGED, "two frames ahead of stripe 0, three of stripe 1");
        window_check(frames[1], "the commit of frame 1");
        for (int s = 0; s < STRIPES; s++) begin
          expect_register(s, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_WAITING, 1, 1'b0), "COMMIT_STATUS");
        end

        // Read both stripes in frame 1
        // Stripe 0 has applied the commit and stripe 1 still waits.
        wait (started_frames[0] >= 4);
        start = frames[3].first_cycle[0];
        wait_until_cycle(start + 200);
        expect_register(1, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_WAITING, 1, 1'b0), "COMMIT_STATUS");
        window_check(frames[3], "the read of stripe 1's waiting commit");
        expect_register(0, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_APPLIED, 1, 1'b0), "COMMIT_STATUS");
        program_set(set_c, 3'b100, 3'b010, "set C, which no frame may use");

        // Commit and cancel in frame 2
        // Stripe 0 refuses frame 3, stripe 1 takes it, and the cancel withdraws it.
        wait (started_frames[0] >= 5);
        start = frames[4].first_cycle[0];
        wait_until_cycle(start + 340);
        commit(EVERY_STRIPE, 3, FLAGS_REFUSED, "one frame ahead of stripe 0, two of stripe 1");
        window_check(frames[4], "the commit of frame 3");
        cancel(EVERY_STRIPE, FLAGS_REFUSED, "nothing waits in stripe 0, stripe 1 withdraws frame 3");
        wait_ring(20);
        expect_register(0, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_APPLIED, 1, 1'b1), "COMMIT_STATUS");
        expect_register(1, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_CANCELLED, 3, 1'b0), "COMMIT_STATUS");
      end
    join
    drain();
    check_registers("commit", 1);
  endtask

  // Run ring
  task automatic test_ring();
    bit [31:0] defaults[REGISTER_COUNT];
    bit [31:0] value;
    bit [31:0] data_out;
    bit [1:0] flags;
    bit [31:0] data;
    $display("ring: reads and writes of each stripe, broadcasts, passing packets, commits and cancels");
    base_registers(defaults);

    // ID and defaults of both stripes
    for (int s = 0; s < STRIPES; s++) begin
      expect_register(s, ADDRESS_ID, ID_WORD, "ID");
      for (int a = ADDRESS_CONTROL; a <= ADDRESS_WEIGHT6; a++) expect_register(s, a, defaults[a], "default");
      expect_register(s, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_NONE, 0, 1'b0), "COMMIT_STATUS");
      expect_register(s, ADDRESS_STATUS, status_word(0, 1'b0, 1'b1), "STATUS");
    end

    // Packets that no stripe acts on
    for (int k = 0; k < 4; k++) begin
      int hop;
      hop = k == 0 ? 2 : (k == 1 ? 255 : rng.range(3, 254));
      data = rng.word();
      ring_command(OPCODE_READ, 1'b0, hop, ADDRESS_ID, data, FLAGS_NONE, data_out, flags,
                   $sformatf("read with hop count %0d", hop));
      if (data_out !== data || flags !== FLAGS_NONE) begin
        fail($sformatf("read with hop count %0d: data %h flags %b, expected %h and 00", hop, data_out, flags, data));
      end
    end
    for (int hop = 0; hop < 3; hop++) begin
      data = rng.word();
      ring_command(OPCODE_NONE, 1'b0, hop, ADDRESS_THRESHOLD, data, FLAGS_NONE, data_out, flags, "opcode none");
      if (data_out !== data || flags !== FLAGS_NONE) begin
        fail($sformatf("opcode none at hop %0d: data %h flags %b", hop, data_out, flags));
      end
    end

    // Flags that arrive set are passed on
    ring_command(OPCODE_READ, 1'b0, 1, ADDRESS_ID, rng.word(), 2'b10, data_out, flags, "read with refused set");
    if (data_out !== ID_WORD || flags !== 2'b11) fail($sformatf("read with refused set: data %h flags %b", data_out, flags));
    data = rng.word();
    ring_command(OPCODE_READ, 1'b0, 2, ADDRESS_ID, data, 2'b01, data_out, flags, "passing read with acknowledged set");
    if (data_out !== data || flags !== 2'b01) fail($sformatf("passing read: data %h flags %b", data_out, flags));

    // Writes to one stripe, then to both
    write_register(1, ADDRESS_THRESHOLD, 32'h0000_8123);
    expect_register(0, ADDRESS_THRESHOLD, 32'd256, "THRESHOLD of the stripe not written");
    expect_register(1, ADDRESS_THRESHOLD, 32'h0000_8123, "THRESHOLD");
    write_register(0, ADDRESS_CONTROL, 32'hFFFF_FFFC);
    expect_register(0, ADDRESS_CONTROL, 32'd4, "CONTROL");
    expect_register(1, ADDRESS_CONTROL, 32'd0, "CONTROL of the stripe not written");
    write_register(EVERY_STRIPE, ADDRESS_SHIFT, 32'h0000_0037);
    write_register(EVERY_STRIPE, ADDRESS_WEIGHT6, 32'h1234_5678);
    for (int s = 0; s < STRIPES; s++) begin
      expect_register(s, ADDRESS_SHIFT, 32'd7, "SHIFT after a broadcast");
      expect_register(s, ADDRESS_WEIGHT6, 32'h0000_0078, "WEIGHT6 after a broadcast");
    end

    // Refused writes
    write_register(0, ADDRESS_STATUS, rng.word());
    write_register(1, 8'h0F, rng.word());
    write_register(EVERY_STRIPE, ADDRESS_ID, rng.word());
    for (int s = 0; s < STRIPES; s++) begin
      expect_register(s, ADDRESS_ID, ID_WORD, "ID after a refused write");
      expect_register(s, 8'h0F, 32'd0, "unknown address");
      expect_register(s, 8'h3C, 32'd0, "unknown address");
    end

    // Commits and cancels, to one stripe and to both
    commit(1, 20, FLAGS_ACKNOWLEDGED, "stripe 1 alone");
    expect_register(0, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_NONE, 0, 1'b0), "COMMIT_STATUS");
    expect_register(1, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_WAITING, 20, 1'b0), "COMMIT_STATUS");
    commit(EVERY_STRIPE, 21, FLAGS_REFUSED, "stripe 1 has a commit waiting");
    expect_register(0, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_WAITING, 21, 1'b0), "COMMIT_STATUS");
    expect_register(1, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_WAITING, 20, 1'b1), "COMMIT_STATUS");
    cancel(EVERY_STRIPE, FLAGS_ACKNOWLEDGED, "both have a commit waiting");
    wait_ring(20);
    expect_register(0, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_CANCELLED, 21, 1'b0), "COMMIT_STATUS");
    expect_register(1, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_CANCELLED, 20, 1'b0), "COMMIT_STATUS");
    cancel(0, FLAGS_REFUSED, "nothing waits");
    expect_register(0, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_CANCELLED, 21, 1'b1), "COMMIT_STATUS");
    expect_register(1, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_CANCELLED, 20, 1'b0), "COMMIT_STATUS");
    for (int s = 0; s < STRIPES; s++) expect_register(s, ADDRESS_ACTIVE_FRAME, 32'd0, "ACTIVE_FRAME");
  endtask

  // Run workload
  task automatic test_workload();
    bit [31:0] find_set[REGISTER_COUNT];
    bit [31:0] extract_set[REGISTER_COUNT];
    pair_frame finder;
    pair_frame extractor;
    pair_frame closer;
    longint period;
    int total;
    real cycles_per_spot;
    real worst;
    $display("workload: find frame then extract frame, 2000 x 64 at full rate and minimum gaps");
    base_registers(find_set);
    find_set[ADDRESS_HEIGHT] = 32'd64;
    find_set[ADDRESS_THRESHOLD] = 32'd300;
    extract_set = find_set;
    program_set(find_set, 3'b100, 3'b010, "find set");
    commit(EVERY_STRIPE, 40, FLAGS_ACKNOWLEDGED, "first commit after reset");
    wait_ring(COMMIT_SETTLE);
    ready_low_max = 10;
    ready_high_min = 16;
    ready_high_max = 60;

    finder = new_frame("workload find", 40, config_from(find_set, 3'b100), config_from(find_set, 3'b010));
    finder.minimum_gaps = 1;
    finder.fixed_stagger = 1;
    render(finder, boundary_scene(64, 300, 1'b0), 1'b0);
    finder.predict();
    $display("workload: frame 40 expects %0d and %0d records", finder.records[0], finder.records[1]);

    extractor = new_frame("workload extract", 42, config_from(extract_set, 3'b101), config_from(extract_set, 3'b011));
    extractor.minimum_gaps = 1;
    extractor.fixed_stagger = 1;
    render(extractor, boundary_scene(64, 300, 1'b0), 1'b0);
    period = 63 * (ROW_BEATS + LINE_GAP) + ROW_BEATS + FRAME_GAP;
    total = int'((period + 4) / 5);
    for (int s = 0; s < STRIPES; s++) begin
      bit [31:0] spots[$];
      workload_list(rng, 64, total, spots);
      if (spots.size() != total) fail($sformatf("bench: workload list has %0d spots, %0d wanted", spots.size(), total));
      extractor.set_spots(s, spots);
      queue_list(s, extractor.number, spots);
    end
    extractor.predict();

    closer = new_frame("workload closing frame", 43, extractor.config_of[0], extractor.config_of[1]);
    closer.minimum_gaps = 1;
    closer.fixed_stagger = 1;
    render(closer, boundary_scene(64, 20, 1'b0), 1'b0);
    for (int s = 0; s < STRIPES; s++) begin
      bit [31:0] spots[$];
      closer.set_spots(s, spots);
      queue_list(s, closer.number, spots);
    end
    closer.predict();

    fork
      begin
        send_frame(finder);
        send_frame(extractor);
        send_frame(closer);
      end
      begin
        wait (started_frames[1] >= 1);
        wait_ring(COMMIT_SETTLE);
        program_set(extract_set, 3'b101, 3'b011, "extract set");
        commit(EVERY_STRIPE, 42, FLAGS_ACKNOWLEDGED, "two frames ahead of frame 40");
      end
    join
    drain();

    worst = 0.0;
    for (int s = 0; s < STRIPES; s++) begin
      longint measured_period;
      int exact;
      measured_period = closer.first_cycle[s] - extractor.first_cycle[s];
      if (measured_period != period) begin
        fail($sformatf("bench: stripe %0d extract frame period %0d, planned %0d", s, measured_period, period));
      end
      exact = extractor.matched ? extractor.measured[s] : 0;
      cycles_per_spot = exact > 0 ? real'(measured_period) / real'(exact) : 1.0e9;
      if (cycles_per_spot > worst) worst = cycles_per_spot;
      $display("workload: stripe %0d: %0d spots listed, %0d measured bit-exact, frame period %0d cycles", s, total,
               exact, measured_period);
    end
    $display("FIGURE pixels_per_cycle %0.4f", pixel_cycles > 0 ? real'(pixels_matched) / real'(pixel_cycles) : 0.0);
    $display("FIGURE cycles_per_spot %0.4f", worst);
    check_registers("workload", 42);
  endtask

  // Frame of the runs below
  // An extract frame gets a short list on each stripe, queued now unless queue is 0.
  function automatic pair_frame planned_frame(string name, int number, bit [31:0] registers[REGISTER_COUNT],
                                              bit [2:0] control0, bit [2:0] control1, bit west, bit east,
                                              bit queue = 1'b1);
    pair_frame frame;
    pair_scene scene;
    frame = new_frame(name, number, config_from(registers, control0), config_from(registers, control1));
    scene = boundary_scene(frame.rows, 30, west || east);
    frame.west_emulated = west;
    frame.east_emulated = east;
    scene.render(frame.image, rng, west, east);
    if (control0[0]) begin
      for (int s = 0; s < STRIPES; s++) begin
        bit [31:0] spots[$];
        short_list(rng, frame.rows, spots);
        frame.set_spots(s, spots);
        if (queue) queue_list(s, number, spots);
      end
    end
    frame.predict();
    return frame;
  endfunction

  // Program a set and commit it once stripe 0 has started a number of frames
  task automatic commit_when_started(int started, bit [31:0] registers[REGISTER_COUNT], bit [2:0] control0,
                                     bit [2:0] control1, int number, string name);
    wait (started_frames[0] >= started);
    wait_ring(COMMIT_SETTLE);
    program_set(registers, control0, control1, name);
    commit(EVERY_STRIPE, number, FLAGS_ACKNOWLEDGED, name);
  endtask

  // Run stagger
  // Minimum line and frame gaps, with the stagger at 16 and then 8 cycles, so that the east halo of each row
  // reaches stripe 0 as late as the stream allows and the west halo reaches stripe 1 as early as it allows.
  // The find frames use a strong filter, and the two extract frames different weight tables. Frame 63 is left
  // out, so that the second table can be committed once frame 62 has started.
  task automatic test_stagger();
    bit [31:0] find_set[REGISTER_COUNT];
    bit [31:0] extract_set[2][REGISTER_COUNT];
    int staggers[4];
    int numbers[4];
    $display("stagger: four frames of 2000 x 8 at minimum gaps, stagger 16, 8, 16, 8, find then extract");
    base_registers(find_set);
    find_set[ADDRESS_HEIGHT] = 32'd8;
    find_set[ADDRESS_THRESHOLD] = 32'd300;
    find_set[ADDRESS_SHIFT] = 32'd7;
    find_set[ADDRESS_COEF0] = coef0_word(120, 64, 0, -32);
    find_set[ADDRESS_COEF1] = coef1_word(-16, -30);
    for (int k = 0; k < 2; k++) begin
      bit [31:0] registers[REGISTER_COUNT];
      registers = find_set;
      weight_registers(rng, registers);
      extract_set[k] = registers;
    end
    program_set(find_set, 3'b100, 3'b010, "find set");
    commit(EVERY_STRIPE, 60, FLAGS_ACKNOWLEDGED, "first commit after reset");
    wait_ring(COMMIT_SETTLE);

    staggers = '{STAGGER_MAX, STAGGER_MIN, STAGGER_MAX, STAGGER_MIN};
    numbers = '{60, 61, 62, 64};
    for (int k = 0; k < 4; k++) begin
      pair_frame frame;
      if (k < 2) frame = planned_frame($sformatf("find, stagger %0d", staggers[k]), numbers[k], find_set, 3'b100,
                                       3'b010, 1'b0, 1'b0);
      else frame = planned_frame($sformatf("extract, stagger %0d", staggers[k]), numbers[k], extract_set[k - 2],
                                 3'b101, 3'b011, 1'b0, 1'b0);
      frame.minimum_gaps = 1;
      frame.stagger = staggers[k];
      $display("stagger: frame %0d expects %0d and %0d beats", frame.number, frame.expected0.size(),
               frame.expected1.size());
    end

    fork
      foreach (frames[i]) send_frame(frames[i]);
      begin
        commit_when_started(1, extract_set[0], 3'b101, 3'b011, 62, "first weight table from frame 62");
        commit_when_started(3, extract_set[1], 3'b101, 3'b011, 64, "second weight table from frame 64");
      end
    join
    drain();
    foreach (frames[i]) begin
      $display("stagger: frame %0d stripe 1 started %0d cycles after stripe 0, stagger %0d", frames[i].number,
               frames[i].first_cycle[1] - frames[i].first_cycle[0], frames[i].stagger);
    end
    check_registers("stagger", 64);
  endtask

  // Run halo_silent
  // Both stripes mark both neighbours present. The outer halo inputs carry random data and start flags with
  // valid low, so that each silent row must count a miss and use zero pixels.
  task automatic test_halo_silent();
    bit [31:0] find_set[REGISTER_COUNT];
    bit [31:0] extract_set[REGISTER_COUNT];
    bit west[4];
    bit east[4];
    $display("halo_silent: outer halos silent on both ends, on the west end alone and on the east end alone");
    base_registers(find_set);
    find_set[ADDRESS_HEIGHT] = 32'd8;
    find_set[ADDRESS_THRESHOLD] = 32'd300;
    extract_set = find_set;
    weight_registers(rng, extract_set);
    program_set(find_set, 3'b110, 3'b110, "find set, both neighbours present");
    commit(EVERY_STRIPE, 70, FLAGS_ACKNOWLEDGED, "first commit after reset");
    wait_ring(COMMIT_SETTLE);

    west = '{1'b0, 1'b0, 1'b1, 1'b0};
    east = '{1'b0, 1'b1, 1'b0, 1'b0};
    for (int k = 0; k < 4; k++) begin
      pair_frame frame;
      string name;
      name = $sformatf("%s, west %s, east %s", string'(k < 2 ? "find" : "extract"),
                       string'(west[k] ? "emulated" : "silent"), string'(east[k] ? "emulated" : "silent"));
      if (k < 2) frame = planned_frame(name, 70 + k, find_set, 3'b110, 3'b110, west[k], east[k]);
      else frame = planned_frame(name, 70 + k, extract_set, 3'b111, 3'b111, west[k], east[k]);
      frame.halo_noise = 1;
      $display("halo_silent: frame %0d expects %0d west and %0d east misses", frame.number, frame.west_misses[0],
               frame.east_misses[1]);
    end

    fork
      foreach (frames[i]) send_frame(frames[i]);
      commit_when_started(1, extract_set, 3'b111, 3'b111, 72, "extract set from frame 72");
    join
    drain();
    check_registers("halo_silent", 72);
  endtask

  // Run backpressure
  // res_tready of one stripe stays low for a whole find frame while the other stripe streams its records, then
  // the other way round, and at last both follow random patterns.
  task automatic test_backpressure();
    bit [31:0] registers[REGISTER_COUNT];
    $display("backpressure: res_tready held low on one stripe for a frame while the other streams");
    base_registers(registers);
    registers[ADDRESS_HEIGHT] = 32'd10;
    registers[ADDRESS_THRESHOLD] = 32'd300;
    program_set(registers, 3'b100, 3'b010, "find set");
    commit(EVERY_STRIPE, 80, FLAGS_ACKNOWLEDGED, "first commit after reset");
    wait_ring(COMMIT_SETTLE);
    ready_low_max = 12;
    ready_high_min = 1;
    ready_high_max = 6;
    ready_random = '0;

    for (int k = 0; k < 3; k++) begin
      pair_frame frame;
      frame = new_frame($sformatf("find %0d", k), 80 + k, config_from(registers, 3'b100), config_from(registers, 3'b010));
      frame.minimum_gaps = 1;
      render(frame, boundary_scene(10, 90, 1'b0), 1'b0);
      frame.predict();
      $display("backpressure: frame %0d expects %0d and %0d records", frame.number, frame.records[0], frame.records[1]);
    end

    fork
      foreach (frames[i]) send_frame(frames[i]);
      begin
        // Hold stripe 0 until stripe 1 has sent frame 80
        ready_held_until[0] = 64'h7FFF_FFFF_FFFF;
        while (frames[0].beats_checked[1] != frames[0].expected1.size()) wait_cycles(1);
        wait_cycles(300);
        if (frames[0].beats_checked[0] != 0) fail("stripe 0 sent a result beat while res_tready was low");
        ready_held_until[0] = 0;
        $display("[%0t] stripe 0 released after stripe 1 sent frame 80", $realtime);

        // Hold stripe 1 through frame 81
        wait (started_frames[1] >= 2);
        ready_held_until[1] = 64'h7FFF_FFFF_FFFF;
        while (frames[1].beats_checked[0] != frames[1].expected0.size()) wait_cycles(1);
        wait_cycles(300);
        ready_held_until[1] = 0;
        $display("[%0t] stripe 1 released after stripe 0 sent frame 81", $realtime);
        ready_random = '1;
      end
    join
    drain();
    check_registers("backpressure", 80);
  endtask

  // Run list_faults
  // Stray beats before a header, a list of an earlier frame and a header of a later frame, on one stripe while
  // the other takes its own list, then an empty list followed by a full one.
  task automatic test_list_faults();
    bit [31:0] registers[REGISTER_COUNT];
    pair_frame list_frames[8];
    $display("list_faults: stray beats, an earlier frame's list and a later header, on each stripe");
    flag_wanted = '{1, 1};
    base_registers(registers);
    registers[ADDRESS_HEIGHT] = 32'd6;
    weight_registers(rng, registers);
    program_set(registers, 3'b101, 3'b011, "extract set");
    commit(EVERY_STRIPE, 50, FLAGS_ACKNOWLEDGED, "first commit after reset");
    wait_ring(COMMIT_SETTLE);
    list_gaps = 1;
    for (int k = 0; k < 8; k++) begin
      list_frames[k] = planned_frame($sformatf("extract %0d", k), 50 + k, registers, 3'b101, 3'b011, 1'b0, 1'b0, 1'b0);
      list_frames[k].minimum_gaps = k > 0;
    end

    // Stripe 0: stray beats, list 50, an empty list of frame 49, stray beats, list 51, no list for 52, list 53,
    // an empty list 54, list 55, and lists 56 and 57 once frame 57 has started
    stray_beats(0, 3);
    queue_list(0, 50, list_frames[0].spots0);
    earlier_list(0, 49, 0);
    stray_beats(0, 2);
    queue_list(0, 51, list_frames[1].spots0);
    list_frames[2].spots0.delete();
    queue_list(0, 53, list_frames[3].spots0);
    list_frames[4].spots0.delete();
    queue_list(0, 54, list_frames[4].spots0);
    queue_list(0, 55, list_frames[5].spots0);

    // Stripe 1: a list of frame 45, list 50, no list for 51, list 52, stray beats, lists 53 to 57
    earlier_list(1, 45, 4);
    queue_list(1, 50, list_frames[0].spots1);
    list_frames[1].spots1.delete();
    queue_list(1, 52, list_frames[2].spots1);
    stray_beats(1, 5);
    queue_list(1, 53, list_frames[3].spots1);
    queue_list(1, 54, list_frames[4].spots1);
    queue_list(1, 55, list_frames[5].spots1);
    queue_list(1, 56, list_frames[6].spots1);
    queue_list(1, 57, list_frames[7].spots1);
    list_frames[0].discarded = '{1, 1};
    list_frames[1].discarded = '{2, 0};
    list_frames[3].discarded = '{0, 1};

    // Predict again without the missing lists
    foreach (list_frames[k]) begin
      list_frames[k].expected0.delete();
      list_frames[k].expected1.delete();
      list_frames[k].measured = '{0, 0};
      list_frames[k].dropped = '{0, 0};
      list_frames[k].predict();
      $display("list_faults: frame %0d lists %0d and %0d spots", list_frames[k].number, list_frames[k].spots0.size(),
               list_frames[k].spots1.size());
    end
    late_list(list_frames[6], 0);
    fork
      foreach (list_frames[k]) send_frame(list_frames[k]);
      begin
        wait (started_frames[0] >= 8);
        wait_cycles(50);
        $display("[%0t] stripe 0: lists of frames 56 and 57 sent after frame 57 started", $realtime);
        queue_list(0, 56, list_frames[6].spots0);
        queue_list(0, 57, list_frames[7].spots0);
      end
    join
    drain();
    check_registers("list_faults", 50);
    skipped_list_at_find(registers);
  endtask

  // Send the list of skipped frame 59 in that frame without its last two beats, and the rest in frame 60
  task automatic send_cut_list(int stripe, bit [31:0] spots[$], pair_frame closer);
    bit [31:0] list[$];
    wait (started_frames[stripe] >= 10);
    wait_cycles(20);
    list_beats[stripe].push_back({1'b0, header_word(59)});
    for (int k = 0; k < 3; k++) list_beats[stripe].push_back({1'b0, spots[k]});
    $display("[%0t] stripe %0d: list of skipped frame 59 sent without its last two beats", $realtime, stripe);
    wait (started_frames[stripe] >= 11);
    wait_cycles(20);
    list_beats[stripe].push_back({1'b0, spots[3]});
    list_beats[stripe].push_back({1'b1, spots[4]});
    closer.get_spots(stripe, list);
    queue_list(stripe, 62, list);
  endtask

  // A skipped frame's list cut when the pair turns to find mode
  // Frame 59 starts too early and is skipped, and its list stops short of its last beat, which the FIFO is still
  // waiting to discard when find frame 60 turns it. The rest of that list comes during frame 60 and must be
  // discarded as beats before a header at extract frame 62.
  task automatic skipped_list_at_find(bit [31:0] registers[REGISTER_COUNT]);
    pair_frame extractor;
    pair_frame skipped;
    pair_frame finder;
    pair_frame closer;
    bit [31:0] spots[$];
    extractor = planned_frame("extract before a skipped frame", 58, registers, 3'b101, 3'b011, 1'b0, 1'b0);
    skipped = new_frame("skipped", 59, extractor.config_of[0], extractor.config_of[1]);
    skipped.skipped = 1;
    skipped.fixed_stagger = 1;
    extractor.fixed_stagger = 1;
    finder = planned_frame("find after a skipped frame", 60, registers, 3'b100, 3'b010, 1'b0, 1'b0);
    finder.minimum_gaps = 1;
    closer = planned_frame("extract after a cut list", 62, registers, 3'b101, 3'b011, 1'b0, 1'b0, 1'b0);
    skipped.discarded = '{1, 1};
    closer.discarded = '{1, 1};
    for (int k = 0; k < 5; k++) spots.push_back(random_spot(rng, 100 * k + 50, k));

    fork
      begin
        send_frame(extractor);
        send_frame(skipped);
        send_frame(finder);
        send_frame(closer);
      end
      begin
        // Commit find for frame 60 while frame 58 runs
        wait (started_frames[0] >= 9);
        wait_ring(COMMIT_SETTLE);
        program_set(registers, 3'b100, 3'b010, "find set from frame 60");
        commit(EVERY_STRIPE, 60, FLAGS_ACKNOWLEDGED, "find after the skipped frame");

        // Commit extract for frame 62 while frame 60 runs
        wait (started_frames[0] >= 11);
        wait_ring(COMMIT_SETTLE);
        program_set(registers, 3'b101, 3'b011, "extract set from frame 62");
        commit(EVERY_STRIPE, 62, FLAGS_ACKNOWLEDGED, "extract after the find frame");
      end
      send_cut_list(0, spots, closer);
      send_cut_list(1, spots, closer);
    join
    drain();
    check_registers("list_faults", 62);
  endtask

  // Expect a list that comes after the capture of its frame: every spot passed, or outside the frame
  function automatic void late_list(pair_frame frame, int stripe);
    bit [31:0] spots[$];
    frame.get_spots(stripe, spots);
    if (stripe == 0) frame.expected0.delete();
    else frame.expected1.delete();
    frame.measured[stripe] = 0;
    frame.dropped[stripe] = spots.size();
    foreach (spots[i]) begin
      bit outside;
      outside = spot_x(spots[i]) >= frame.config_of[stripe].width || spot_y(spots[i]) >= frame.rows;
      frame.push_expected(stripe, result_word(outside ? STATUS_OUTSIDE : STATUS_PASSED, 0), 1'b0,
                          $sformatf("late result %0d", i));
    end
    frame.push_expected(stripe, trailer_word(spots.size(), frame.number, spots.size() > 0), 1'b1, "trailer");
  endfunction

  // Spot beats that no header leads, the last with tlast
  function automatic void stray_beats(int stripe, int count);
    for (int i = 0; i < count; i++) list_beats[stripe].push_back({i == count - 1, random_spot(rng, rng.range(0, 999), 0)});
  endfunction

  function automatic void earlier_list(int stripe, int number, int count);
    bit [31:0] spots[$];
    for (int i = 0; i < count; i++) spots.push_back(random_spot(rng, 100 * i, i));
    queue_list(stripe, number, spots);
  endfunction

  // Run resets
  // Each reset comes in the middle of an extract frame. In the first cycle after the release, pixel beats
  // outside any frame, a waiting spot beat and a ring read reach the pins.
  task automatic test_resets();
    bit [31:0] registers[REGISTER_COUNT];
    bit [31:0] defaults[REGISTER_COUNT];
    pair_frame frame;
    $display("resets: rst_n alone, ring_rst_n alone and both together in mid-traffic");
    base_registers(defaults);
    base_registers(registers);
    registers[ADDRESS_HEIGHT] = 32'd8;
    weight_registers(rng, registers);
    program_set(registers, 3'b101, 3'b011, "extract set");
    commit(EVERY_STRIPE, 10, FLAGS_ACKNOWLEDGED, "first commit after reset");
    wait_ring(COMMIT_SETTLE);
    frame = planned_frame("before the resets", 10, registers, 3'b101, 3'b011, 1'b0, 1'b0);
    send_frame(frame);
    drain();

    // First beats on the second and third clk edge after a release of rst_n
    first_beat_after_release(2, 1'b0, 12);
    first_beat_after_release(3, 1'b1, 13);

    // rst_n alone in frame 11, while a commit of frame 20 waits
    // The compute domain then loads the set of frame 10.
    commit(EVERY_STRIPE, 20, FLAGS_ACKNOWLEDGED, "a commit to be cancelled in the next compute reset");
    frame = planned_frame("cut by rst_n", 11, registers, 3'b101, 3'b011, 1'b0, 1'b0);
    frame.minimum_gaps = 1;
    fork
      send_frame(frame);
      reset_in_frame(frame, 1'b1, 1'b0);
    join
    frame = planned_frame("after rst_n", 30, registers, 3'b101, 3'b011, 1'b0, 1'b0);
    send_frame(frame);
    drain();
    check_registers("after rst_n", 10);

    // ring_rst_n alone in frame 31, which must run on
    frame = planned_frame("across ring_rst_n", 31, registers, 3'b101, 3'b011, 1'b0, 1'b0);
    frame.minimum_gaps = 1;
    fork
      send_frame(frame);
      reset_in_frame(frame, 1'b0, 1'b1);
    join
    frame = planned_frame("after ring_rst_n", 32, registers, 3'b101, 3'b011, 1'b0, 1'b0);
    frame.minimum_gaps = 1;
    send_frame(frame);
    drain();
    for (int s = 0; s < STRIPES; s++) begin
      for (int a = 0; a < REGISTER_COUNT; a++) programmed[s][a] = defaults[a];
      expect_register(s, ADDRESS_CONTROL, defaults[ADDRESS_CONTROL], "CONTROL after ring_rst_n");
      expect_register(s, ADDRESS_HEIGHT, defaults[ADDRESS_HEIGHT], "FRAME_HEIGHT after ring_rst_n");
      expect_register(s, ADDRESS_WEIGHT0, defaults[ADDRESS_WEIGHT0], "WEIGHT0 after ring_rst_n");
      expect_register(s, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_NONE, 0, 1'b1), "COMMIT_STATUS");
    end
    check_registers("after ring_rst_n", 0);

    // Both resets in frame 33; the compute domain then loads the defaults
    frame = planned_frame("cut by both resets", 33, registers, 3'b101, 3'b011, 1'b0, 1'b0);
    frame.minimum_gaps = 1;
    fork
      send_frame(frame);
      reset_in_frame(frame, 1'b1, 1'b1);
    join
    wait_ring(SNAPSHOT_SETTLE);
    for (int s = 0; s < STRIPES; s++) begin
      for (int a = 0; a < REGISTER_COUNT; a++) programmed[s][a] = defaults[a];
      expect_register(s, ADDRESS_STATUS, status_word(0, 1'b0, 1'b1), "STATUS after both resets");
      expect_register(s, ADDRESS_THRESHOLD, defaults[ADDRESS_THRESHOLD], "THRESHOLD after both resets");
    end
    // Commit the complement of the weight table, then load it after a compute reset alone
    // Frame 30 loaded the table and frame 41 loads its complement, so that every weight bit of the copy that
    // the compute domain loads is seen as 0 and as 1.
    for (int n = 0; n < 25; n++) begin
      registers[ADDRESS_WEIGHT0 + n / 4][8 * (n % 4) +: 8] = ~registers[ADDRESS_WEIGHT0 + n / 4][8 * (n % 4) +: 8];
    end
    program_set(registers, 3'b101, 3'b011, "extract set with the complement weight table");
    commit(EVERY_STRIPE, 40, FLAGS_ACKNOWLEDGED, "first commit after both resets");
    wait_ring(COMMIT_SETTLE);
    frame = planned_frame("after both resets", 40, registers, 3'b101, 3'b011, 1'b0, 1'b0);
    send_frame(frame);
    drain();
    check_registers("after both resets", 40);
    compute_reset();
    frame = planned_frame("complement table loaded after rst_n", 41, registers, 3'b101, 3'b011, 1'b0, 1'b0);
    send_frame(frame);
    drain();
    check_registers("resets", 40);
    for (int s = 0; s < STRIPES; s++) begin
      expect_register(s, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_APPLIED, 40, 1'b0), "COMMIT_STATUS");
    end
  endtask

  // Compute reset alone, between frames
  task automatic compute_reset();
    wait_cycles(1);
    #1.013;
    rst_n = 1'b0;
    compute_counters_cleared();
    #(RESET_NS);
    rst_n = 1'b1;
    $display("[%0t] rst_n released between frames", $realtime);
    for (int s = 0; s < STRIPES; s++) last_beat[s] = cycle;
  endtask

  // Reset in row 3 of a frame and access the pair in the first cycle after the release
  task automatic reset_in_frame(pair_frame frame, bit compute, bit ring);
    realtime phase;
    bit [7:0] read_bytes[8];
    bit [8:0] received[$];
    while (frame.first_cycle[0] < 0) wait_cycles(1);
    wait_until_cycle(frame.first_cycle[0] + 3 * (ROW_BEATS + LINE_GAP) + rng.range(0, ROW_BEATS));

    // Alone, the ring reset comes while a read's answer leaves s1_ring_out
    if (ring && !compute) begin
      packet_bytes(OPCODE_READ, 1'b0, 1, ADDRESS_ID, rng.word(), FLAGS_NONE, read_bytes);
      wait_ring(1);
      ring_stream(read_bytes, 8);
      while (ring_seen_byte.size() < 3) wait_ring(1);
      if (ring_seen_byte[0] !== {1'b1, read_bytes[0]} || ring_seen_byte[1] !== 9'(8'(read_bytes[1] - 2)) ||
          ring_seen_byte[2] !== {1'b0, read_bytes[2]}) begin
        fail($sformatf("read before ring_rst_n: bytes %h %h %h", ring_seen_byte[0], ring_seen_byte[1], ring_seen_byte[2]));
      end

      // Assert just after the rise that puts byte 3 on s1_ring_out, so that the next fall sees the valid cleared
      #20.0;
    end

    // Assert in the middle of a clk period, clear what the frame left to check
    #1.013;
    phase = $realtime - (real'(cycle) - 0.5) * period_ns;
    if (phase < 0.3 || phase > period_ns - 0.3) #0.5;
    if (compute) begin
      rst_n = 1'b0;
      frame.cut = 1'b1;
      for (int s = 0; s < STRIPES; s++) begin
        expected[s].delete();
        list_beats[s].delete();
        spot_taken[s] = 1'b0;
        spot_presented[s] = 1'b0;
      end
      expected_west_halo.delete();
      expected_east_halo.delete();
      compute_counters_cleared();
    end
    if (ring) ring_rst_n = 1'b0;
    $display("[%0t] frame %0d: %s low", $realtime, frame.number,
             string'(compute && ring ? "rst_n and ring_rst_n" : (compute ? "rst_n" : "ring_rst_n")));
    ring_seen_byte.delete();
    ring_seen_cycle.delete();

    // Offer an empty list of an earlier frame, which waits at the pins across the reset
    if (compute) begin
      for (int s = 0; s < STRIPES; s++) begin
        bit [31:0] none[$];
        queue_list(s, frame.number - 8, none);
        extra_discarded[s] = 1;
      end
    end

    // Alone, the compute reset lets the ring read and cancel the waiting commit, which must end cancelled
    if (compute && !ring) begin
      expect_register(1, ADDRESS_ID, ID_WORD, "ID while rst_n is low");
      cancel(EVERY_STRIPE, FLAGS_ACKNOWLEDGED, "a commit waits while rst_n is low");
      wait_ring(20);
      for (int s = 0; s < STRIPES; s++) begin
        expect_register(s, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_CANCELLED, 20, 1'b0),
                        "COMMIT_STATUS after a cancel while rst_n is low");
      end
    end

    // Release between edges of both clocks
    wait_ring(6);
    #1.013;
    phase = $realtime - (real'(cycle) - 0.5) * period_ns;
    if (phase < 0.3 || phase > period_ns - 0.3) #0.5;
    if (compute) rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    $display("[%0t] resets released", $realtime);

    // Pixel beats outside any frame on the first four clk edges
    if (compute) begin
      for (int s = 0; s < STRIPES; s++) begin
        pix_tdata[s] = rng.word();
        pix_tvalid[s] = 1'b1;
        pix_tuser[s] = 1'b0;
        pix_tlast[s] = 1'b0;
      end
    end

    // Read ID from the first ring edge
    // After a ring reset the pair's input register and stripe 0 both take their first byte on the third
    // ring_clk edge, so the read leaves cut at the front, and a commit that follows it at once is refused.
    packet_bytes(OPCODE_READ, 1'b0, 1, ADDRESS_ID, rng.word(), FLAGS_NONE, read_bytes);
    if (ring) begin
      bit [7:0] commit_bytes[8];
      bit [7:0] both[16];
      packet_bytes(OPCODE_COMMIT, 1'b1, 0, 0, 32'd90, FLAGS_NONE, commit_bytes);
      foreach (both[k]) both[k] = k < 8 ? read_bytes[k] : commit_bytes[k - 8];
      ring_stream(both, 16);
      wait_ring(RING_LATENCY + 4);
      received = ring_seen_byte;
      ring_seen_byte.delete();
      ring_seen_cycle.delete();
      check_cut_read(read_bytes, commit_bytes, received);
    end else begin
      fork
        begin
          wait_cycles(4);
          idle_inputs();
        end
        expect_register(1, ADDRESS_ID, ID_WORD, "ID from the first ring edge after rst_n");
      join
    end
    if (compute) begin
      wait_cycles(4);
      idle_inputs();
      for (int s = 0; s < STRIPES; s++) last_beat[s] = cycle;
    end
  endtask

  // Forget the counts of frames before a compute reset
  function automatic void compute_counters_cleared();
    counted_from = frames.size();
    for (int s = 0; s < STRIPES; s++) begin
      extra_discarded[s] = 0;
      extra_skipped[s] = 0;
    end
  endfunction

  // Release rst_n between two clk edges and send a first beat on the given edge after the release
  // The pair's input register and the stripe's own synchronizer each hold their inputs for two edges, so a
  // first beat on edge 2 never reaches the stripe, and one on edge 3 reaches it before it is configured.
  task automatic first_beat_after_release(int edge_number, bit high_half, int number);
    wait_cycles(1);
    #1.013;
    rst_n = 1'b0;
    compute_counters_cleared();
    #(RESET_NS);
    wait_cycles(1);
    #((high_half ? period_ns / 2.0 : 0.0) + 1.013);
    rst_n = 1'b1;
    wait_cycles(edge_number - 1 + int'(high_half));
    for (int s = 0; s < STRIPES; s++) begin
      pix_tdata[s] = {4'(number >> 4), 12'd100, 4'(number), 12'd100};
      pix_tvalid[s] = 1'b1;
      pix_tuser[s] = 1'b1;
      pix_tlast[s] = 1'b0;
    end
    wait_cycles(1);
    idle_inputs();
    wait_ring(SNAPSHOT_SETTLE);
    for (int s = 0; s < STRIPES; s++) begin
      extra_skipped[s] = edge_number >= 3;
      expect_register(s, ADDRESS_COUNTER0 + COUNT_SKIPPED, 32'(extra_skipped[s]),
                      $sformatf("FRAMES_SKIPPED after a first beat on clk edge %0d after the release", edge_number));
      expect_register(s, ADDRESS_COUNTER0 + COUNT_ACCEPTED, 32'd0,
                      $sformatf("FRAMES_ACCEPTED after a first beat on clk edge %0d after the release", edge_number));
    end
    $display("[%0t] first beat on clk edge %0d after the release of rst_n in the %s half: %s", $realtime, edge_number,
             string'(high_half ? "high" : "low"), string'(edge_number >= 3 ? "skipped" : "ignored"));
    for (int s = 0; s < STRIPES; s++) last_beat[s] = cycle;
  endtask

  // Drive ring bytes from the next ring_clk edge on, a packet start every eight
  task automatic ring_stream(bit [7:0] transmit[], int count);
    for (int k = 0; k < count; k++) begin
      if (k > 0) wait_ring(1);
      ring_in_data = transmit[k];
      ring_in_valid = 1'b1;
      ring_in_sop = k % 8 == 0;
    end
    wait_ring(1);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = 8'(rng.word());
  endtask

  // Check a read cut at the front and the refused commit behind it
  function automatic void check_cut_read(bit [7:0] read_bytes[8], bit [7:0] commit_bytes[8], bit [8:0] received[$]);
    bit [8:0] wanted[$];
    for (int k = 2; k < 8; k++) wanted.push_back({1'b0, read_bytes[k]});
    for (int k = 0; k < 8; k++) wanted.push_back({k == 0, commit_bytes[k]});
    wanted[7][7:0] = 8'(commit_bytes[1] - 2);
    wanted[13][7:0] = {6'd0, FLAGS_REFUSED};
    $display("[%0t] read from the first ring edge after ring_rst_n: %0d bytes came back", $realtime, received.size());
    if (received.size() != wanted.size()) begin
      fail($sformatf("ring bytes after ring_rst_n: %0d came back, expected %0d", received.size(), wanted.size()));
    end
    foreach (wanted[k]) begin
      if (k < received.size() && received[k] !== wanted[k]) begin
        fail($sformatf("ring byte %0d after ring_rst_n: expected sop %b data %h, got sop %b data %h", k, wanted[k][8],
                       wanted[k][7:0], received[k][8], received[k][7:0]));
      end
    end
  endfunction

  // Memory self-test

  localparam realtime RESET_MIN_NS = 160.0;
  localparam realtime RING_FIRST_EDGE_NS = 13.1;
  localparam realtime RING_HALF_NS = 20.0;
  localparam int BIST_POLL_GAP = 40;
  localparam int BIST_SNAPSHOT_WAIT = 48;
  localparam int SLICE_BEATS = 2;

  // Self-test cases
  // They stand in a class of their own, so that the simulator compiles each task once and not into every caller.
  class pair_bist;
    bit [31:0] bist_control[STRIPES];
    bit bist_number[STRIPES];
    bit bist_refused[STRIPES];
    realtime bist_started_at[STRIPES];
    bit [31:0] bist_status_kept[STRIPES];
    bit [31:0] bist_fail_kept[STRIPES];

    // Module tasks that the cases below use many times
    task automatic read(int stripe, int address, output bit [31:0] value);
      read_register(stripe, address, value);
    endtask

    task automatic expect_value(int stripe, int address, bit [31:0] value, string name);
      expect_register(stripe, address, value, name);
    endtask

    task automatic send(pair_frame frame);
      send_frame(frame);
    endtask

    task automatic settle();
      drain();
    endtask

    task automatic commit_set(bit [31:0] registers[REGISTER_COUNT], bit [2:0] control0, bit [2:0] control1, int number,
                              string name, string why);
      program_set(registers, control0, control1, name);
      commit(EVERY_STRIPE, number, FLAGS_ACKNOWLEDGED, why);
      wait_ring(COMMIT_SETTLE);
    endtask

    function automatic bit addressed(int stripe, int s);
      return stripe == EVERY_STRIPE || stripe == s;
    endfunction

    function automatic sfe_bist_request bist_request(bit diag, int memory, bit port, int step, int address);
      sfe_bist_request request;
      request = new(diag, memory, port, step, address);
      return request;
    endfunction

    // A run whose one inverted compare is the test's last read, so that a cut run never reaches it
    function automatic sfe_bist_request bist_late_request();
      return bist_request(1, 4, 0, 4'hD, 8'hFF);
    endfunction

    // Longest time from a start to the poll that sees RUNNING fall: the run, both crossings, a snapshot and a poll
    function automatic realtime bist_limit_ns();
      return real'(BIST_RUN_CYCLES + 20) * period_ns + 120.0 * 2.0 * RING_HALF_NS;
    endfunction

    // Write BIST_CONTROL of one stripe or of both
    // taken names the addressed stripes whose ring domain must take a start. A write without START is always
    // taken, and a broadcast start comes back refused when either stripe refused it.
    task automatic bist_write(int stripe, bit [31:0] value, bit [STRIPES-1:0] taken, string why);
      bit [31:0] data_out;
      bit [1:0] flags;
      bit [1:0] flags_expected;
      realtime sent;
      string what;
      what = $sformatf("write of %h to BIST_CONTROL at %s", value, target(stripe));
      sent = $realtime;
      ring_command(OPCODE_WRITE, stripe == EVERY_STRIPE, stripe == EVERY_STRIPE ? 0 : stripe, BIST_CONTROL_ADDRESS, value,
                   FLAGS_NONE, data_out, flags, what);
      flags_expected = FLAGS_ACKNOWLEDGED;
      for (int s = 0; s < STRIPES; s++) begin
        if (addressed(stripe, s) && value[0] && !taken[s]) flags_expected = FLAGS_REFUSED;
      end
      $display("[%0t] %s: flags %b (%s)", $realtime, what, flags, why);
      if (flags !== flags_expected) fail($sformatf("ring %s: flags %b, expected %b: %s", what, flags, flags_expected, why));
      if (data_out !== value) fail($sformatf("ring %s: data came back as %h", what, data_out));
      for (int s = 0; s < STRIPES; s++) begin
        if (addressed(stripe, s) && value[0] && !taken[s]) begin
          bist_refused[s] = 1'b1;
        end else if (addressed(stripe, s)) begin
          bist_control[s] = value & BIST_CONTROL_BITS;
          if (value[0]) begin
            bist_number[s] = !bist_number[s];
            bist_refused[s] = 1'b0;
            bist_started_at[s] = sent;
          end
        end
      end
    endtask

    // Read the three self-test registers of a stripe and compare each whole
    task automatic bist_expect(int stripe, bit [31:0] status, bit [31:0] fail_word, string where);
      bit [31:0] value;
      read(stripe, BIST_STATUS_ADDRESS, value);
      if (value !== status) begin
        fail($sformatf("%s: stripe %0d BIST_STATUS %s, expected %s", where, stripe, bist_status_text(value),
                       bist_status_text(status)));
      end
      read(stripe, BIST_FAIL_ADDRESS, value);
      if (value !== fail_word) begin
        fail($sformatf("%s: stripe %0d BIST_FAIL %s, expected %s", where, stripe, bist_fail_text(value),
                       bist_fail_text(fail_word)));
      end
      expect_value(stripe, BIST_CONTROL_ADDRESS, bist_control[stripe], $sformatf("%s: BIST_CONTROL", where));
      bist_status_kept[stripe] = status;
      bist_fail_kept[stripe] = fail_word;
    endtask

    // Check that a stripe's self-test registers still read as they were last seen
    task automatic bist_expect_kept(int stripe, string where);
      bist_expect(stripe, bist_status_kept[stripe], bist_fail_kept[stripe], where);
    endtask

    // Start a run in one stripe or both, and read RUNNING of each started stripe right after
    task automatic bist_begin(int stripe, sfe_bist_request request, string why);
      bit [31:0] value;
      bist_write(stripe, request.control(1), '1, $sformatf("%s, %s", request.describe(), why));
      for (int s = 0; s < STRIPES; s++) begin
        if (addressed(stripe, s)) begin
          read(s, BIST_STATUS_ADDRESS, value);
          if (value[0] !== 1'b1) fail($sformatf("stripe %0d: BIST_STATUS %s right after a taken start", s, bist_status_text(value)));
        end
      end
    endtask

    // Poll BIST_STATUS of a stripe until RUNNING falls, and check the run number
    task automatic bist_wait(int stripe, string where, output bit [31:0] status, input realtime limit_ns);
      realtime deadline;
      int reads;
      deadline = bist_started_at[stripe] + limit_ns;
      reads = 0;
      do begin
        read(stripe, BIST_STATUS_ADDRESS, status);
        reads++;
        if (status[0] === 1'b1 && $realtime <= deadline) wait_ring(BIST_POLL_GAP);
      end while (status[0] === 1'b1 && $realtime <= deadline);
      if (status[0] !== 1'b0) begin
        fail($sformatf("%s: stripe %0d BIST_STATUS %s %0.0f ns after the start", where, stripe, bist_status_text(status),
                       $realtime - bist_started_at[stripe]));
      end
      $display("[%0t] %s: stripe %0d RUNNING fell within %0.0f ns of the start, after %0d reads", $realtime, where,
               stripe, $realtime - bist_started_at[stripe], reads);
    endtask

    // Wait for the end of a stripe's run and check all three registers
    task automatic bist_finish(int stripe, sfe_bist_request request, string where);
      bit [31:0] status;
      bit [31:0] expected;
      bist_wait(stripe, where, status, bist_limit_ns());
      if ($realtime - bist_started_at[stripe] < real'(BIST_OPERATIONS) * period_ns) begin
        fail($sformatf("%s: stripe %0d RUNNING fell %0.0f ns after the start, before %0d operations", where, stripe,
                       $realtime - bist_started_at[stripe], BIST_OPERATIONS));
      end
      expected = request.done_status(bist_number[stripe]);
      expected[12] = bist_refused[stripe];
      bist_expect(stripe, expected, request.done_fail(), where);
      $display("[%0t] %s: stripe %0d BIST_STATUS %s, BIST_FAIL %s", $realtime, where, stripe, bist_status_text(expected),
               bist_fail_text(request.done_fail()));
    endtask

    // A start that the ring domain takes and the compute domain refuses: no run, REFUSED with the start's number
    // The request would fail a run, so a run that went ahead shows FAILED.
    task automatic bist_refused_run(int stripe, string where);
      sfe_bist_request request;
      bit [31:0] status;
      request = bist_request(1, 3, 0, 4'h2, 8'h5A);
      bist_write(stripe, request.control(1), '1, where);
      for (int s = 0; s < STRIPES; s++) begin
        if (addressed(stripe, s)) begin
          bist_wait(s, where, status, 120.0 * 2.0 * RING_HALF_NS);
          bist_expect(s, bist_status(0, 0, 0, 7'd0, 1, 0, 0, bist_number[s]), 32'd0, where);
          $display("[%0t] %s: stripe %0d refused the start in its compute domain", $realtime, where, s);
        end
      end
    endtask

    // Spot beats that a stripe has taken from its queue since the queue held a given number
    function automatic int spot_beats_taken(int stripe, int held);
      return held - list_beats[stripe].size();
    endfunction

    // Distance from a time to the nearest edge of either clock
    function automatic real edge_distance(realtime at);
      real half;
      real clk_phase;
      real ring_phase;
      real nearest;
      half = period_ns / 2.0;
      clk_phase = at - half * $floor(at / half);
      ring_phase = (at - RING_FIRST_EDGE_NS) - RING_HALF_NS * $floor((at - RING_FIRST_EDGE_NS) / RING_HALF_NS);
      nearest = clk_phase < half - clk_phase ? clk_phase : half - clk_phase;
      if (ring_phase < nearest) nearest = ring_phase;
      if (RING_HALF_NS - ring_phase < nearest) nearest = RING_HALF_NS - ring_phase;
      return nearest;
    endfunction

    // Wait for a time at which a reset can fall, and rise its minimum length later, away from every clock edge
    task automatic wait_reset_slot();
      realtime at;
      at = $realtime + 0.5;
      while (edge_distance(at) < 0.4 || edge_distance(at + RESET_MIN_NS) < 0.4) at += 0.25;
      #(at - $realtime);
    endtask

    // Read a register with the packet's first byte on a given ring_clk edge, as counted by ring_cycle
    task automatic read_from_edge(int stripe, int address, longint first_edge, output bit [31:0] value, input string what);
      bit [7:0] transmit[8];
      bit [7:0] receive[8];
      longint start;
      packet_bytes(OPCODE_READ, 1'b0, stripe, address, rng.word(), FLAGS_NONE, transmit);
      if (handled_ring_cycle >= first_edge) fail($sformatf("bench: %s planned from ring edge %0d, now past", what, first_edge));
      while (handled_ring_cycle < first_edge - 1) wait_ring(1);
      start = handled_ring_cycle;
      ring_stream(transmit, 8);
      while (ring_seen_byte.size() < 8 && ring_cycle < start + RING_TIMEOUT) wait_ring(1);
      wait_ring(2);
      value = 32'd0;
      if (ring_seen_byte.size() != 8) begin
        fail($sformatf("%s: %0d bytes came back, expected 8", what, ring_seen_byte.size()));
      end else begin
        foreach (receive[k]) receive[k] = ring_seen_byte[k][7:0];
        if (ring_seen_byte[0][8] !== 1'b1 || receive[0] !== transmit[0] || receive[1] !== 8'(stripe - 2) ||
            receive[2] !== transmit[2] || receive[7] !== {6'd0, FLAGS_ACKNOWLEDGED}) begin
          fail($sformatf("%s: bytes %h %h %h flags %h came back", what, receive[0], receive[1], receive[2], receive[7]));
        end
        if (ring_seen_cycle[0] != start + RING_LATENCY) begin
          fail($sformatf("%s: first byte left %0d ring cycles after it entered, expected %0d", what,
                         ring_seen_cycle[0] - start, RING_LATENCY));
        end
        value = {receive[6], receive[5], receive[4], receive[3]};
      end
      ring_seen_byte.delete();
      ring_seen_cycle.delete();
    endtask

    // Wait until both stripes would take the next frame, as a start that must run needs
    task automatic wait_frame_gap();
      wait_until_cycle((last_beat[0] > last_beat[1] ? last_beat[0] : last_beat[1]) + FRAME_GAP);
    endtask

    // Hold rst_n, ring_rst_n or both low for the minimum length, then access the pair in the first cycle after
    // After rst_n a frame's first beat comes on the third clk edge, which the stripes skip since they are not
    // configured yet, and a read of the stripe's BIST_STATUS starts on the first ring_clk edge. After ring_rst_n
    // the read starts on the third ring_clk edge, the first whose bytes count.
    task automatic bist_reset_pulse(bit compute, bit ring, int stripe, output bit [31:0] first);
      longint clk_base;
      longint ring_base;
      string name;
      name = compute && ring ? "rst_n and ring_rst_n" : (compute ? "rst_n" : "ring_rst_n");
      for (int s = 0; s < STRIPES; s++) begin
        if (compute && (expected[s].size() > 0 || list_beats[s].size() > 0)) begin
          fail($sformatf("bench: %s planned with stream beats of stripe %0d outstanding", name, s));
        end
      end
      wait_reset_slot();
      if (compute) begin
        rst_n = 1'b0;
        compute_counters_cleared();
      end
      if (ring) ring_rst_n = 1'b0;
      $display("[%0t] %s low for %0.0f ns", $realtime, name, RESET_MIN_NS);
      #(RESET_MIN_NS);
      if (compute) rst_n = 1'b1;
      if (ring) ring_rst_n = 1'b1;
      clk_base = cycle;
      ring_base = ring_cycle;
      fork
        if (compute) begin
          while (handled_cycle < clk_base + 2) wait_cycles(1);
          for (int s = 0; s < STRIPES; s++) begin
            pix_tdata[s] = {4'd12, 12'd100, 4'd8, 12'd100};
            pix_tvalid[s] = 1'b1;
            pix_tuser[s] = 1'b1;
            pix_tlast[s] = 1'b0;
          end
          wait_cycles(1);
          idle_inputs();
          for (int s = 0; s < STRIPES; s++) begin
            extra_skipped[s] = 1;
            last_beat[s] = cycle;
          end
        end
        read_from_edge(stripe, BIST_STATUS_ADDRESS, ring_base + (ring ? 3 : 1), first,
                       $sformatf("read of stripe %0d BIST_STATUS in the first cycle after %s", stripe, name));
      join
      $display("[%0t] %s released; stripe %0d BIST_STATUS %s in the first cycle after", $realtime, name, stripe,
               bist_status_text(first));
    endtask

    // Forget the ring domain's state after ring_rst_n: programmed registers, BIST_CONTROL and the run count
    function automatic void ring_state_cleared();
      bit [31:0] defaults[REGISTER_COUNT];
      base_registers(defaults);
      for (int s = 0; s < STRIPES; s++) begin
        for (int a = 0; a < REGISTER_COUNT; a++) programmed[s][a] = defaults[a];
        bist_control[s] = 32'd0;
        bist_number[s] = 1'b0;
        bist_refused[s] = 1'b0;
      end
    endfunction

    // Find frame with two clusters in each stripe, so that stripe 1 sends two records and a trailer
    function automatic pair_frame sparse_frame(string name, int number, bit [31:0] registers[REGISTER_COUNT]);
      pair_frame frame;
      pair_scene scene;
      frame = new_frame(name, number, config_from(registers, 3'b100), config_from(registers, 3'b010));
      scene = new(frame.rows, 100, 12);
      scene.add_blob(250.0, 2.0, 1500.0, 1.0);
      scene.add_blob(700.0, 5.0, 1500.0, 1.0);
      scene.add_blob(real'(STRIPE_COLUMNS) + 300.0, 2.0, 1500.0, 1.0);
      scene.add_blob(real'(STRIPE_COLUMNS) + 650.0, 5.0, 1500.0, 1.0);
      scene.render(frame.image, rng, 1'b0, 1'b0);
      frame.predict();
      return frame;
    endfunction

    // Extract frame whose list in stripe 1 holds two spots, so that stripe 1 sends two results and a trailer
    function automatic pair_frame held_extract_frame(string name, int number, bit [31:0] registers[REGISTER_COUNT]);
      pair_frame frame;
      bit [31:0] spots[$];
      frame = planned_frame(name, number, registers, 3'b101, 3'b011, 1'b0, 1'b0, 1'b0);
      frame.get_spots(0, spots);
      queue_list(0, number, spots);
      spots.delete();
      spots.push_back(random_spot(rng, 300, 2));
      spots.push_back(random_spot(rng, 650, 5));
      frame.set_spots(1, spots);
      queue_list(1, number, spots);
      frame.expected0.delete();
      frame.expected1.delete();
      frame.measured = '{0, 0};
      frame.dropped = '{0, 0};
      frame.predict();
      return frame;
    endfunction

    // Run bist
    // Both stripes test their memories by a broadcast start, then each alone and both with inverted compares in
    // one stripe. Starts meet a frame, a held trailer, a spot list and a frame's first beat. Frames in find and
    // extract mode come before and after the runs, with clusters on the columns that the stripes share.
    task automatic test_bist();
      bit [31:0] find_set[REGISTER_COUNT];
      bit [31:0] extract_set[REGISTER_COUNT];
      sfe_bist_request good;
      sfe_bist_request request;
      sfe_bist_request other;
      sfe_bist_request west_cases[$];
      sfe_bist_request east_cases[$];
      pair_frame frame;
      bit [31:0] value;
      longint began;
      int held[STRIPES];
      $display("bist: memory self-test of both stripes and of each alone, inverted compares, starts that meet streams");
      good = new();
      base_registers(find_set);
      find_set[ADDRESS_HEIGHT] = 32'd8;
      find_set[ADDRESS_THRESHOLD] = 32'd300;
      extract_set = find_set;
      weight_registers(rng, extract_set);

      // Self-test registers after power-up and their fields
      for (int s = 0; s < STRIPES; s++) bist_expect(s, 32'd0, 32'd0, "after power-up");
      bist_write(0, 32'hFFFF_FFFE, '1, "every bit but START");
      bist_write(1, 32'h005A_0A16, '1, "fields of stripe 1 alone");
      expect_value(0, BIST_CONTROL_ADDRESS, 32'h00FF_0F3E, "BIST_CONTROL with every field set");
      expect_value(1, BIST_CONTROL_ADDRESS, 32'h005A_0A16, "BIST_CONTROL");
      write_register(0, BIST_STATUS_ADDRESS, rng.word());
      write_register(1, BIST_FAIL_ADDRESS, rng.word());
      write_register(EVERY_STRIPE, BIST_STATUS_ADDRESS, rng.word());
      bist_write(EVERY_STRIPE, 32'd0, '1, "clear both by broadcast");
      for (int s = 0; s < STRIPES; s++) bist_expect(s, 32'd0, 32'd0, "after writes to the self-test registers");

      // Find and extract frames before the runs
      commit_set(find_set, 3'b110, 3'b110, 10, "find set, outer neighbours emulated", "first commit after reset");
      frame = planned_frame("find before the runs", 10, find_set, 3'b110, 3'b110, 1'b1, 1'b1);
      send(frame);
      settle();
      commit_set(extract_set, 3'b101, 3'b011, 12, "extract set", "extract from frame 12");
      frame = planned_frame("extract before the runs", 12, extract_set, 3'b101, 3'b011, 1'b0, 1'b0);
      send(frame);
      settle();

      // Good run in both stripes by broadcast
      wait_frame_gap();
      bist_begin(EVERY_STRIPE, good, "broadcast");
      for (int s = 0; s < STRIPES; s++) bist_finish(s, good, "good run by broadcast");

      // Inverted compares in each stripe alone, which must leave the neighbour's registers as they were
      for (int s = STRIPES - 1; s >= 0; s--) begin
        request = s == 1 ? bist_request(1, 2, 0, 4'h3, 8'h5A) : bist_request(1, 5, 0, 4'hD, 8'hF0);
        bist_begin(s, request, $sformatf("stripe %0d alone", s));
        bist_expect_kept(1 - s, $sformatf("stripe %0d while stripe %0d runs", 1 - s, s));
        bist_finish(s, request, $sformatf("stripe %0d alone, %s", s, request.describe()));
        bist_expect_kept(1 - s, $sformatf("stripe %0d after a run in stripe %0d", 1 - s, s));
      end

      // Inverted compare in stripe 0 while stripe 1 passes
      // Stripe 0's compare is the integration guide's example, whose BIST_FAIL reads 0x1DC5A. Stripe 1 refuses a
      // start in its run, and takes new fields without START, while the run keeps its own.
      request = bist_request(1, 6, 1, 4'hC, 8'h5A);
      if (request.done_fail() !== 32'h0001_DC5A) fail($sformatf("bench: guide's example gives BIST_FAIL %h", request.done_fail()));
      bist_begin(0, request, "stripe 0, while stripe 1 passes");
      bist_begin(1, good, "stripe 1, while stripe 0 fails");
      other = bist_request(1, 1, 0, 4'h2, 8'h33);
      wait_ring(rng.range(20, 200));
      bist_write(1, other.control(1), '0, "START during a run");
      read(1, BIST_STATUS_ADDRESS, value);
      if (value[0] !== 1'b1 || value[12] !== 1'b1) begin
        fail($sformatf("stripe 1: BIST_STATUS %s after a start refused in a run", bist_status_text(value)));
      end
      expect_value(1, BIST_CONTROL_ADDRESS, bist_control[1], "BIST_CONTROL after a start refused in a run");
      bist_write(1, other.control(0), '1, "fields during a run");
      expect_value(1, BIST_CONTROL_ADDRESS, other.control(0), "BIST_CONTROL written during a run");
      bist_finish(0, request, $sformatf("stripe 0, %s", request.describe()));
      bist_finish(1, good, "stripe 1, good run with a start refused in it");

      // Inverted compares on further memories, ports and steps, in one stripe while the other passes
      // A compare on port A of memory 6, on port B of memory 1 or on memory 7 meets no read and must pass.
      west_cases.push_back(bist_request(1, 6, 0, 4'h5, 8'h42));
      east_cases.push_back(bist_request(1, 6, 1, 4'hA, 8'h3C));
      west_cases.push_back(bist_request(1, 0, 0, 4'h1, 8'h00));
      east_cases.push_back(bist_request(1, 1, 1, 4'h2, 8'hFF));
      west_cases.push_back(bist_request(1, 7, 0, 4'h1, 8'h00));
      east_cases.push_back(bist_request(1, 3, 0, 4'h9, 8'hA5));
      west_cases.push_back(bist_request(1, 4, 0, 4'h4, 8'hC3));
      east_cases.push_back(bist_request(1, 0, 0, 4'h8, 8'h10));
      foreach (west_cases[i]) begin
        bist_begin(1, east_cases[i], "stripe 1");
        bist_begin(0, west_cases[i], "stripe 0");
        bist_finish(1, east_cases[i], $sformatf("stripe 1, %s", east_cases[i].describe()));
        bist_finish(0, west_cases[i], $sformatf("stripe 0, %s", west_cases[i].describe()));
      end

      // A spot list that comes during a run of stripe 1 waits there, while stripe 0 takes its own
      frame = planned_frame("extract, lists sent in a run of stripe 1", 14, extract_set, 3'b101, 3'b011, 1'b0, 1'b0, 1'b0);
      began = cycle;
      bist_begin(1, good, "stripe 1 alone, spot lists follow");
      for (int s = 0; s < STRIPES; s++) begin
        bit [31:0] spots[$];
        frame.get_spots(s, spots);
        queue_list(s, frame.number, spots);
        held[s] = list_beats[s].size();
      end
      wait_until_cycle(began + BIST_RUN_CYCLES);
      $display("[%0t] spot beats taken in stripe 1's run: %0d of %0d by stripe 0, %0d of %0d by stripe 1", $realtime,
               spot_beats_taken(0, held[0]), held[0], spot_beats_taken(1, held[1]), held[1]);
      if (spot_beats_taken(1, held[1]) > SLICE_BEATS) begin
        fail($sformatf("stripe 1 took %0d spot beats in its run, more than the pair's slice holds", spot_beats_taken(1, held[1])));
      end
      if (spot_beats_taken(0, held[0]) <= SLICE_BEATS) begin
        fail($sformatf("stripe 0 took %0d spot beats while stripe 1 ran, no more than the pair's slice holds",
                       spot_beats_taken(0, held[0])));
      end
      bist_finish(1, good, "stripe 1, good run with spot lists waiting");
      send(frame);
      settle();

      // A broadcast start while a frame streams is refused by both compute domains, and the frame is exact
      frame = planned_frame("extract met by a broadcast start", 15, extract_set, 3'b101, 3'b011, 1'b0, 1'b0);
      fork
        send(frame);
        begin
          while (frame.first_cycle[0] < 0) wait_cycles(1);
          wait_until_cycle(frame.first_cycle[0] + 2 * (ROW_BEATS + LINE_GAP));
          bist_refused_run(EVERY_STRIPE, "broadcast start while frame 15 streams");
          if (frame.last_cycle[1] >= 0) fail("bench: frame 15 ended before the start was refused");
        end
      join
      settle();

      // A frame whose first beat comes in a run is skipped whole in both stripes, with its outer halos ignored
      // The commit names that frame, so its set applies at the next frame accepted after the run.
      wait_frame_gap();
      commit_set(find_set, 3'b100, 3'b010, 18, "find set from frame 18", "names the frame that comes in a run");
      began = cycle;
      bist_begin(EVERY_STRIPE, good, "broadcast, a frame follows");
      frame = new_frame("first beat in a run", 18, config_from(find_set, 3'b100), config_from(find_set, 3'b010));
      frame.skipped = 1;
      frame.fixed_stagger = 1;
      render(frame, boundary_scene(frame.rows, 10, 1'b1), 1'b1);

      // send_frame places a skipped frame 30 cycles before the pair would take a frame after the last one; move the
      // last beat so that this frame starts 20 cycles from now
      last_beat[0] = next_fall_cycle() + HALO_LEAD_MAX + 20 - (3 * STRIPE_COLUMNS / 2 + 71 - 30);
      send(frame);
      if (frame.first_cycle[1] < 0 || frame.first_cycle[1] > began + BIST_RUN_CYCLES) begin
        fail($sformatf("bench: stripe 1 started frame 18 at cycle %0d, after the run", frame.first_cycle[1]));
      end
      for (int s = 0; s < STRIPES; s++) bist_finish(s, good, "good run with a frame's first beat in it");
      frame = planned_frame("find after the run, set of frame 18", 19, find_set, 3'b100, 3'b010, 1'b0, 1'b0);
      send(frame);
      settle();
      for (int s = 0; s < STRIPES; s++) begin
        expect_value(s, ADDRESS_COMMIT_STATUS, commit_status_word(COMMIT_APPLIED, 18, 1'b0), "COMMIT_STATUS");
        expect_value(s, ADDRESS_ACTIVE_FRAME, 32'd18, "ACTIVE_FRAME");
      end

      // Stripe 1 refuses a start while its records wait behind res_tready in find mode
      // Stripe 1 sends three beats, so with the pair's slice full its trailer is still in the stripe.
      frame = sparse_frame("find, stripe 1's results held", 21, find_set);
      if (frame.records[1] != 2) fail($sformatf("bench: frame 21 gives %0d records in stripe 1, 2 planned", frame.records[1]));
      ready_held_until[1] = 64'h7FFF_FFFF_FFFF;
      send(frame);
      wait_frame_gap();
      if (frame.beats_checked[0] != frame.expected0.size() || frame.beats_checked[1] != 0) begin
        fail($sformatf("bench: frame 21 has sent %0d and %0d beats before the start", frame.beats_checked[0],
                       frame.beats_checked[1]));
      end
      bist_refused_run(1, "start in stripe 1 while its records wait in find mode");
      ready_held_until[1] = 0;
      settle();

      // The same in extract mode, where the trailer waits in the stripe's result output alone
      // Idle stripe 0 takes a start beside it, and stripe 1 takes one once its trailer has gone.
      commit_set(extract_set, 3'b101, 3'b011, 23, "extract set from frame 23", "extract for a held trailer");
      frame = held_extract_frame("extract, stripe 1's results held", 23, extract_set);
      if (frame.expected1.size() != 3) fail($sformatf("bench: frame 23 gives %0d beats in stripe 1, 3 planned", frame.expected1.size()));
      ready_held_until[1] = 64'h7FFF_FFFF_FFFF;
      send(frame);
      wait_frame_gap();
      if (frame.beats_checked[0] != frame.expected0.size() || frame.beats_checked[1] != 0) begin
        fail($sformatf("bench: frame 23 has sent %0d and %0d beats before the starts", frame.beats_checked[0],
                       frame.beats_checked[1]));
      end
      bist_refused_run(1, "start in stripe 1 while its trailer waits in extract mode");
      bist_begin(0, good, "stripe 0 alone, while stripe 1 holds its trailer");
      bist_finish(0, good, "stripe 0, good run beside held results");
      ready_held_until[1] = 0;
      settle();
      wait_frame_gap();
      bist_begin(1, good, "stripe 1 alone, once its trailer has gone");
      bist_finish(1, good, "stripe 1, good run after its trailer");

      // Extract frame after the runs
      frame = planned_frame("extract after the runs", 25, extract_set, 3'b101, 3'b011, 1'b0, 1'b0);
      send(frame);
      settle();
      check_registers("bist", 23);
      for (int s = 0; s < STRIPES; s++) bist_expect_kept(s, "after the last frame");
    endtask

    // Run bist_resets
    // Each reset is held for its minimum length in the middle of a run of both stripes, and the pair is accessed in
    // the first cycle after it. Every cut is followed by a good run and by frames, exact against the model.
    task automatic test_bist_resets();
      bit [31:0] extract_set[REGISTER_COUNT];
      bit [31:0] find_set[REGISTER_COUNT];
      bit [31:0] cut[STRIPES];
      bit [31:0] cut_fail[STRIPES];
      sfe_bist_request good;
      sfe_bist_request early;
      sfe_bist_request late;
      sfe_bist_request request;
      pair_frame frame;
      bit [31:0] first;
      $display("bist_resets: runs cut by rst_n, by ring_rst_n and by both, each held low for %0.0f ns", RESET_MIN_NS);
      good = new();
      late = bist_late_request();
      early = bist_request(1, 1, 0, 4'h1, 8'h2D);
      base_registers(extract_set);
      extract_set[ADDRESS_HEIGHT] = 32'd8;
      weight_registers(rng, extract_set);
      base_registers(find_set);
      find_set[ADDRESS_HEIGHT] = 32'd8;
      find_set[ADDRESS_THRESHOLD] = 32'd300;
      commit_set(extract_set, 3'b101, 3'b011, 10, "extract set", "first commit after reset");
      frame = planned_frame("extract before the cuts", 10, extract_set, 3'b101, 3'b011, 1'b0, 1'b0);
      send(frame);
      settle();

      // The outcome of a finished run survives rst_n with no run in progress
      request = bist_request(1, 4, 0, 4'h9, 8'h0F);
      wait_frame_gap();
      bist_begin(1, request, "stripe 1");
      bist_begin(0, good, "stripe 0");
      bist_finish(1, request, $sformatf("stripe 1, %s", request.describe()));
      bist_finish(0, good, "stripe 0, good run");
      bist_reset_pulse(1'b1, 1'b0, 1, first);
      if (first !== bist_status_kept[1]) begin
        fail($sformatf("stripe 1 BIST_STATUS %s in the first cycle after rst_n with no run, expected %s",
                       bist_status_text(first), bist_status_text(bist_status_kept[1])));
      end
      wait_ring(BIST_SNAPSHOT_WAIT);
      for (int s = 0; s < STRIPES; s++) bist_expect_kept(s, "after rst_n with no run in progress");

      // rst_n in mid-run stops both runs at once
      bist_begin(EVERY_STRIPE, late, "broadcast, to be cut by rst_n");
      wait_cycles(rng.range(1000, 4000));
      bist_reset_pulse(1'b1, 1'b0, 1, first);
      for (int s = 0; s < STRIPES; s++) cut[s] = bist_status(0, 0, 0, 7'd0, 0, 1, 0, bist_number[s]);
      if (first !== cut[1]) begin
        fail($sformatf("stripe 1 BIST_STATUS %s in the first cycle after rst_n cut its run, expected %s",
                       bist_status_text(first), bist_status_text(cut[1])));
      end
      for (int s = 0; s < STRIPES; s++) bist_expect(s, cut[s], 32'd0, "run cut by rst_n");
      wait_ring(BIST_SNAPSHOT_WAIT);
      for (int s = 0; s < STRIPES; s++) bist_expect_kept(s, "run cut by rst_n, once the snapshots have settled");
      bist_begin(EVERY_STRIPE, good, "broadcast after a cut by rst_n");
      for (int s = 0; s < STRIPES; s++) bist_finish(s, good, "good run after a cut by rst_n");
      frame = planned_frame("extract after a cut by rst_n", 20, extract_set, 3'b101, 3'b011, 1'b0, 1'b0);
      send(frame);
      settle();

      // ring_rst_n in mid-run: stripe 0 has found its inverted compare before the cut, stripe 1 never reaches its own
      wait_frame_gap();
      bist_begin(0, early, "stripe 0, to be cut by ring_rst_n");
      bist_begin(1, late, "stripe 1, to be cut by ring_rst_n");
      wait_cycles(rng.range(1500, 4000));
      cut[0] = bist_status(0, 0, 0, 7'b000_0010, 0, 0, 1, bist_number[0]);
      cut_fail[0] = early.done_fail();
      cut[1] = bist_status(0, 0, 0, 7'd0, 0, 0, 1, bist_number[1]);
      cut_fail[1] = 32'd0;
      bist_reset_pulse(1'b0, 1'b1, 1, first);
      ring_state_cleared();
      if (first !== 32'd0 && first !== cut[1]) begin
        fail($sformatf("stripe 1 BIST_STATUS %s in the first cycle after ring_rst_n cut its run, expected 0 or %s",
                       bist_status_text(first), bist_status_text(cut[1])));
      end
      wait_ring(BIST_SNAPSHOT_WAIT);
      for (int s = 0; s < STRIPES; s++) bist_expect(s, cut[s], cut_fail[s], "run cut by ring_rst_n");

      // The compute domain keeps its extract set across the ring reset
      frame = planned_frame("extract after a cut by ring_rst_n", 21, extract_set, 3'b101, 3'b011, 1'b0, 1'b0);
      frame.minimum_gaps = 1;
      send(frame);
      settle();
      wait_frame_gap();
      bist_begin(EVERY_STRIPE, good, "first start after ring_rst_n, run 1");
      for (int s = 0; s < STRIPES; s++) bist_finish(s, good, "good run after a cut by ring_rst_n");
      check_registers("after ring_rst_n", 0);

      // Both resets in mid-run stop everything, and the status reads 0 after the releases
      bist_begin(EVERY_STRIPE, late, "broadcast, to be cut by both resets");
      wait_cycles(rng.range(1000, 4000));
      bist_reset_pulse(1'b1, 1'b1, 0, first);
      ring_state_cleared();
      if (first !== 32'd0) begin
        fail($sformatf("stripe 0 BIST_STATUS %s in the first cycle after both resets, expected 0", bist_status_text(first)));
      end
      wait_ring(BIST_SNAPSHOT_WAIT);
      for (int s = 0; s < STRIPES; s++) bist_expect(s, 32'd0, 32'd0, "run cut by both resets");

      // The compute domain runs on the defaults now, so commit a find set
      commit_set(find_set, 3'b100, 3'b010, 30, "find set after both resets", "first commit after both resets");
      frame = planned_frame("find after both resets", 30, find_set, 3'b100, 3'b010, 1'b0, 1'b0);
      send(frame);
      settle();
      wait_frame_gap();
      bist_begin(EVERY_STRIPE, good, "broadcast after both resets");
      for (int s = 0; s < STRIPES; s++) bist_finish(s, good, "good run after both resets");
      frame = planned_frame("find after the last run", 31, find_set, 3'b100, 3'b010, 1'b0, 1'b0);
      send(frame);
      settle();
      check_registers("bist_resets", 30);
      ring_release_in_compute_reset(find_set);
    endtask

    // Release ring_rst_n while rst_n stays low
    // No snapshot can be taken, so STATUS and BIST_STATUS read 0 from the third ring edge on, although the compute
    // domain still holds the snapshot of frame 31, and a start is refused by the ring domain.
    task automatic ring_release_in_compute_reset(bit [31:0] find_set[REGISTER_COUNT]);
      sfe_bist_request good;
      pair_frame frame;
      bit [31:0] value;
      longint ring_base;
      good = new();
      $display("bist_resets: ring_rst_n released while rst_n stays low");
      wait_frame_gap();
      wait_reset_slot();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      compute_counters_cleared();
      #(RESET_MIN_NS);
      ring_rst_n = 1'b1;
      ring_base = ring_cycle;
      ring_state_cleared();
      read_from_edge(1, ADDRESS_STATUS, ring_base + 3, value, "read of stripe 1 STATUS from the third ring edge");
      if (value !== 32'd0) fail($sformatf("stripe 1 STATUS %h from the third ring edge after ring_rst_n, rst_n low", value));
      wait_ring(BIST_SNAPSHOT_WAIT);
      for (int s = 0; s < STRIPES; s++) begin
        expect_value(s, ADDRESS_STATUS, 32'd0, "STATUS after ring_rst_n, rst_n low");
        bist_expect(s, 32'd0, 32'd0, "after ring_rst_n, rst_n low");
      end
      bist_write(EVERY_STRIPE, good.control(1), '0, "start while rst_n is low");
      for (int s = 0; s < STRIPES; s++) begin
        bist_expect(s, bist_status(0, 0, 0, 7'd0, 1, 0, 0, 1'b0), 32'd0, "start refused while rst_n is low");
      end
      rst_n = 1'b1;
      $display("[%0t] rst_n released", $realtime);
      for (int s = 0; s < STRIPES; s++) last_beat[s] = cycle;

      // The compute domain loads the defaults, so commit the find set again
      wait_ring(BIST_SNAPSHOT_WAIT);
      commit_set(find_set, 3'b100, 3'b010, 40, "find set after the resets", "first commit after the resets");
      frame = planned_frame("find after ring_rst_n in a compute reset", 40, find_set, 3'b100, 3'b010, 1'b0, 1'b0);
      send(frame);
      settle();
      wait_frame_gap();
      bist_begin(EVERY_STRIPE, good, "broadcast after the resets");
      for (int s = 0; s < STRIPES; s++) bist_finish(s, good, "good run after the resets");
      check_registers("bist_resets", 40);
    endtask

  endclass

  pair_bist self_test = new();

  // Run
  initial begin
    test_name = "find";
    seed = 1;
    period_ns = 7.27;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $timeformat(-9, 1, " ns", 12);
    $display("sfe_pair_tb: test=%s seed=%0d clk period %0.3f ns", test_name, seed, period_ns);
    rng = new(seed);
    ready_rng = new(seed + 7919);

    // Pins at rest
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    for (int s = 0; s < STRIPES; s++) begin
      pix_tdata[s] = '0;
      pix_tvalid[s] = 1'b0;
      pix_tuser[s] = 1'b0;
      pix_tlast[s] = 1'b0;
      spot_tdata[s] = '0;
      spot_tvalid[s] = 1'b0;
      spot_tlast[s] = 1'b0;
      res_tready[s] = 1'b0;
      scan_in[s] = 8'd0;
      spot_presented[s] = 1'b0;
      spot_taken[s] = 1'b0;
      ready_left[s] = 0;
      ready_level[s] = 1'b0;
      ready_held_until[s] = 0;
      extra_discarded[s] = 0;
      extra_skipped[s] = 0;
      result_waiting[s] = 1'b0;
      result_beats[s] = 0;
      last_beat[s] = -100000;
      started_frames[s] = 0;
      for (int a = 0; a < REGISTER_COUNT; a++) programmed[s][a] = 32'd0;
    end
    west_halo_in_data = '0;
    west_halo_in_valid = 1'b0;
    west_halo_in_start = 1'b0;
    east_halo_in_data = '0;
    east_halo_in_valid = 1'b0;
    east_halo_in_start = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    begin
      bit [31:0] defaults[REGISTER_COUNT];
      base_registers(defaults);
      for (int s = 0; s < STRIPES; s++) begin
        for (int a = 0; a < REGISTER_COUNT; a++) programmed[s][a] = defaults[a];
      end
    end

    // Clocks, the ring clock at an unrelated phase, and the watchdog
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #13.1;
        forever #20.0 ring_clk = ~ring_clk;
      end
      begin
        #(WATCHDOG_NS);
        $display("[%0t] ERROR watchdog: the run did not end in time", $realtime);
        $display("BENCH FAIL: watchdog");
        $fatal(1, "BENCH FAIL");
      end
    join_none

    #1;
    clocks_watched = 1;
    power_up();
    case (test_name)
      "find": test_find();
      "extract": test_extract();
      "commit": test_commit();
      "ring": test_ring();
      "workload": test_workload();
      "stagger": test_stagger();
      "halo_silent": test_halo_silent();
      "backpressure": test_backpressure();
      "list_faults": test_list_faults();
      "resets": test_resets();
      "bist": self_test.test_bist();
      "bist_resets": self_test.test_bist_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_ring(8);
    if (ring_seen_byte.size() > 0) begin
      fail($sformatf("%0d ring bytes left s1_ring_out outside any packet", ring_seen_byte.size()));
    end
    if (halo_lag_high > 0) begin
      $display("sfe_pair_tb: outer halo beats left %0d to %0d cycles after their stream beats", halo_lag_low, halo_lag_high);
    end
    $display("sfe_pair_tb: extract trailers with bit 29 at 0: %0d, at 1: %0d", flag_trailers[0], flag_trailers[1]);
    foreach (flag_wanted[value]) begin
      if (flag_wanted[value] && flag_trailers[value] == 0) fail($sformatf("no extract trailer with bit 29 at %0d", value));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("sfe_pair_tb: %0d and %0d result beats, %0d errors", result_beats[0], result_beats[1], errors);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in test=%s seed=%0d", errors, test_name, seed);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
