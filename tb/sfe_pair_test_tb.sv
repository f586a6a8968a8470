// murun-SFE pair test-pin testbench

module sfe_pair_test_tb;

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
  localparam int PLAN_LEAD = 16;
  localparam int HELD_SPOTS = 12;
  localparam int TEST_PIN_CYCLES = 4;
  localparam int DIM_THRESHOLD = 6;
  localparam longint FOREVER_CYCLE = 64'h7FFF_FFFF_FFFF;

  // How a result beat may differ from the model
  // A beat marked SUFFIX may carry the other word instead, and every later beat of the frame in that stripe
  // must then carry its own other word. A beat marked REPEAT may instead repeat the beat before it.
  localparam int EXACT = 0;
  localparam int SUFFIX = 1;
  localparam int REPEAT = 2;

  typedef struct {
    expected_beat_t beat;
    int allowed;
    bit [31:0] other;
  } checked_beat_t;

  // Run options
  string test_name;
  int seed;
  real period_ns;
  pair_random rng;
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
  checked_beat_t expected[STRIPES][$];
  expected_halo_t expected_west_halo[$];
  expected_halo_t expected_east_halo[$];
  bit [32:0] list_beats[STRIPES][$];
  bit spot_taken[STRIPES];
  bit result_waiting[STRIPES];
  bit [31:0] result_held_data[STRIPES];
  bit result_held_last[STRIPES];
  int result_beats[STRIPES];
  bit [31:0] previous_data[STRIPES];
  bit previous_valid[STRIPES];
  bit on_other[STRIPES];
  int others_taken[STRIPES];
  int repeats_taken[STRIPES];
  longint last_beat[STRIPES];
  int started_frames[STRIPES];
  longint ready_held_until[STRIPES];
  bit [31:0] programmed[STRIPES][REGISTER_COUNT];
  longint ring_seen_cycle[$];
  bit [8:0] ring_seen_byte[$];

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
  // Tasks wait on the events of the falling-edge processes and never on a clock itself, as in the pair
  // testbench, since Verilator 5.046 can lose a clk fall for a process whose wait began in that slot.
  task automatic wait_cycles(int count);
    repeat (count) @(clock_fell);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) wait_cycles(1);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(ring_fell);
  endtask

  // Check one result beat against the model
  function automatic void take_result(int stripe, bit [31:0] data, bit last);
    checked_beat_t check;
    pair_frame frame;
    bit exact;
    result_beats[stripe]++;
    if (expected[stripe].size() == 0) begin
      fail($sformatf("stripe %0d: result beat %s with none expected", stripe, describe(data, last)));
      return;
    end
    check = expected[stripe].pop_front();
    frame = frames[check.beat.frame_index];
    exact = data === check.beat.data && last === check.beat.last;

    // Take the allowed replacement
    if (check.allowed == SUFFIX && !exact && data === check.other && !last) begin
      if (!on_other[stripe]) begin
        $display("[%0t] stripe %0d frame %0d: beat %0d (%s) is the first to carry the other word %s", $realtime, stripe,
                 frame.number, frame.beats_checked[stripe], check.beat.what, describe(data, last));
      end
      on_other[stripe] = 1'b1;
      others_taken[stripe]++;
    end else if (check.allowed == SUFFIX && on_other[stripe]) begin
      frame.mismatches++;
      fail($sformatf("stripe %0d frame %0d beat %0d (%s): expected the other word %s after an earlier one, got %s",
                     stripe, frame.number, frame.beats_checked[stripe], check.beat.what, describe(check.other, 1'b0),
                     describe(data, last)));
    end else if (check.allowed == REPEAT && !exact && previous_valid[stripe] && data === previous_data[stripe] && !last) begin
      $display("[%0t] stripe %0d frame %0d: beat %0d (%s) repeats the beat before it, %s", $realtime, stripe,
               frame.number, frame.beats_checked[stripe], check.beat.what, describe(data, last));
      repeats_taken[stripe]++;
    end else if (!exact) begin
      frame.mismatches++;
      fail($sformatf("stripe %0d frame %0d beat %0d (%s): expected %s last %0d, got %s last %0d", stripe, frame.number,
                     frame.beats_checked[stripe], check.beat.what, describe(check.beat.data, check.beat.last),
                     check.beat.last, describe(data, last), last));
    end
    previous_data[stripe] = data;
    previous_valid[stripe] = !last;
    frame.beats_checked[stripe]++;
    if (last) on_other[stripe] = 1'b0;
    if (check.beat.last) begin
      $display("[%0t] frame %0d (%s) stripe %0d: %0d beats checked, %0d mismatches in the frame so far", $realtime,
               frame.number, frame.name, stripe, frame.beats_checked[stripe], frame.mismatches);
    end
  endfunction

  // Watch the result streams and hold the AXI4-Stream rules
  function automatic void watch_results();
    for (int s = 0; s < STRIPES; s++) begin
      bit ready;
      if (checks_on && rst_n && result_waiting[s]) begin
        if (res_tvalid[s] !== 1'b1 || res_tdata[s] !== result_held_data[s] || res_tlast[s] !== result_held_last[s]) begin
          fail($sformatf("stripe %0d: res beat %s changed or withdrawn before it was taken (now valid %b data %h)", s,
                         describe(result_held_data[s], result_held_last[s]), res_tvalid[s], res_tdata[s]));
        end
      end
      ready = cycle >= ready_held_until[s];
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
      if (list_beats[s].size() > 0) begin
        spot_tdata[s] = list_beats[s][0][31:0];
        spot_tlast[s] = list_beats[s][0][32];
        spot_tvalid[s] = 1'b1;
        spot_taken[s] = spot_tready[s] === 1'b1;
      end else begin
        spot_tdata[s] = rng.word();
        spot_tlast[s] = rng.word() % 2;
        spot_tvalid[s] = 1'b0;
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

  // scan_out stays 0 in the RTL, where the chains are not yet stitched
  function automatic void watch_outer_edges();
    if (checks_on && rst_n) begin
      check_halo("s0_halo_w_out", west_halo_out_valid, west_halo_out_data, west_halo_out_start, expected_west_halo);
      check_halo("s1_halo_e_out", east_halo_out_valid, east_halo_out_data, east_halo_out_start, expected_east_halo);
      for (int s = 0; s < STRIPES; s++) begin
        if (scan_out[s] !== 8'd0) fail($sformatf("s%0d_scan_out is %h", s, scan_out[s]));
      end
    end
  endfunction

  // Compute clock falls
  always @(negedge clk) begin
    if (clocks_watched && cycle != handled_cycle + 1) fail($sformatf("clk fall after edge %0d not handled", handled_cycle));
    handled_cycle = cycle;
    watch_results();
    drive_spots();
    watch_outer_edges();
    -> clock_fell;
  end

  // Collect the ring output
  always @(negedge ring_clk) begin
    if (clocks_watched && ring_cycle != handled_ring_cycle + 1) begin
      fail($sformatf("ring_clk fall after edge %0d not handled", handled_ring_cycle));
    end
    handled_ring_cycle = ring_cycle;
    if (checks_on) begin
      if (ring_out_valid === 1'b1) begin
        ring_seen_cycle.push_back(ring_cycle);
        ring_seen_byte.push_back({ring_out_sop, ring_out_data});
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("s1_ring_out_valid is %b", ring_out_valid));
      end
    end
    -> ring_fell;
  end

  // Send one ring packet and collect the eight bytes that come back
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
  task automatic ring_command(int opcode, bit broadcast, int hop, int address, bit [31:0] data,
                              output bit [31:0] data_out, output bit [1:0] flags_out, input string what);
    bit [7:0] transmit[8];
    bit [7:0] receive[8];
    packet_bytes(opcode, broadcast, hop, address, data, FLAGS_NONE, transmit);
    ring_packet(transmit, receive, what);
    if (receive[0] !== transmit[0]) fail($sformatf("ring %s: byte 0 %h came back as %h", what, transmit[0], receive[0]));
    if (receive[1] !== 8'(hop - 2)) fail($sformatf("ring %s: hop count %0d came back as %0d", what, hop, receive[1]));
    if (receive[2] !== transmit[2]) fail($sformatf("ring %s: address %h came back as %h", what, transmit[2], receive[2]));
    data_out = {receive[6], receive[5], receive[4], receive[3]};
    flags_out = receive[7][1:0];
  endtask

  // Register access
  // EVERY_STRIPE sends a broadcast.
  task automatic read_register(int stripe, int address, output bit [31:0] value);
    bit [1:0] flags;
    string what;
    what = $sformatf("read of %h at stripe %0d", address, stripe);
    ring_command(OPCODE_READ, 1'b0, stripe, address, rng.word(), value, flags, what);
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
    bit [31:0] kept;
    string what;
    what = $sformatf("write of %h to %h", value, address);
    ring_command(OPCODE_WRITE, stripe == EVERY_STRIPE, stripe == EVERY_STRIPE ? 0 : stripe, address, value, data_out,
                 flags, what);
    kept = sfe_config::writable_bits(address);
    if (flags !== FLAGS_ACKNOWLEDGED) fail($sformatf("ring %s: flags %b, expected 01", what, flags));
    if (data_out !== value) fail($sformatf("ring %s: data came back as %h", what, data_out));
    for (int s = 0; s < STRIPES; s++) begin
      if (stripe == EVERY_STRIPE || stripe == s) programmed[s][address] = value & kept;
    end
  endtask

  task automatic commit(int frame, string why);
    bit [31:0] data_out;
    bit [1:0] flags;
    string what;
    what = $sformatf("commit of frame %0d at both stripes", frame);
    ring_command(OPCODE_COMMIT, 1'b1, 0, 0, {24'd0, 8'(frame)}, data_out, flags, what);
    $display("[%0t] %s: flags %b (%s)", $realtime, what, flags, why);
    if (flags !== FLAGS_ACKNOWLEDGED) fail($sformatf("ring %s: flags %b, expected 01: %s", what, flags, why));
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

  // Write a set to both stripes, each with its own control bits
  task automatic program_set(bit [31:0] registers[REGISTER_COUNT], bit [2:0] control0, bit [2:0] control1, string name);
    $display("[%0t] programming %s", $realtime, name);
    for (int a = ADDRESS_WIDTH; a <= ADDRESS_WEIGHT6; a++) write_register(EVERY_STRIPE, a, registers[a]);
    write_register(0, ADDRESS_CONTROL, {29'd0, control0});
    write_register(1, ADDRESS_CONTROL, {29'd0, control1});
  endtask

  // Frames
  // Both stripes mark only their inner neighbour present, so that the outer halo inputs stay idle.
  function automatic pair_frame new_frame(string name, int number, bit [31:0] registers[REGISTER_COUNT], bit extract);
    pair_frame frame;
    sfe_config set0;
    sfe_config set1;
    set0 = config_from(registers, {2'b10, extract});
    set1 = config_from(registers, {2'b01, extract});
    frame = new(name, number, frames.size(), set0, set1);
    frames.push_back(frame);
    return frame;
  endfunction

  function automatic void queue_list(int stripe, int number, bit [31:0] spots[$]);
    list_beats[stripe].push_back({spots.size() == 0, header_word(number)});
    foreach (spots[i]) list_beats[stripe].push_back({i == spots.size() - 1, spots[i]});
  endfunction

  // Expect a frame's beats, each exact unless marked
  function automatic void expect_frame(pair_frame frame, int allowed, bit [31:0] other);
    for (int s = 0; s < STRIPES; s++) begin
      expected_beat_t beats[$];
      beats = s == 0 ? frame.expected0 : frame.expected1;
      foreach (beats[i]) begin
        checked_beat_t check;
        check.beat = beats[i];
        check.allowed = beats[i].last ? EXACT : allowed;
        check.other = other;
        expected[s].push_back(check);
      end
    end
  endfunction

  function automatic bit [31:0] pixel_beat(pair_frame frame, int stripe, int row, int beat);
    int x;
    bit [31:0] data;
    x = stripe * STRIPE_COLUMNS + 2 * beat;
    data = rng.word();
    data[11:0] = 12'(frame.image.get(x, row));
    data[27:16] = 12'(frame.image.get(x + 1, row));
    if (row == 0 && beat == 0) begin
      data[15:12] = 4'(frame.number);
      data[31:28] = 4'(frame.number >> 4);
    end
    return data;
  endfunction

  function automatic expected_halo_t outer_halo(pair_frame frame, int west_column, int row, longint now);
    expected_halo_t halo;
    halo.reference_cycle = now;
    halo.data = {12'(frame.image.get(west_column + 2, row)), 12'(frame.image.get(west_column + 1, row)),
                 12'(frame.image.get(west_column, row))};
    halo.start = row == 0;
    halo.frame_index = frame.index;
    halo.row = row;
    return halo;
  endfunction

  // Stream one frame at the minimum frame gap
  // Stripe 1 runs one row behind stripe 0 at a stagger drawn once for the frame.
  task automatic send_frame(pair_frame frame);
    longint start0[];
    longint start1[];
    longint first;
    longint finish;
    int stagger;
    int row0;
    int row1;

    // Plan both stripes' rows
    start0 = new[frame.rows];
    start1 = new[frame.rows];
    stagger = rng.range(STAGGER_MIN, STAGGER_MAX);
    frame.stagger = stagger;
    first = cycle + PLAN_LEAD;
    if (first < last_beat[0] + FRAME_GAP + 1) first = last_beat[0] + FRAME_GAP + 1;
    if (first + ROW_BEATS - 1 + stagger < last_beat[1] + FRAME_GAP + 1) begin
      first = last_beat[1] + FRAME_GAP + 1 - (ROW_BEATS - 1 + stagger);
    end
    start0[0] = first;
    start1[0] = first + ROW_BEATS - 1 + stagger;
    for (int r = 1; r < frame.rows; r++) begin
      start0[r] = start0[r - 1] + ROW_BEATS + rng.range(LINE_GAP, LINE_GAP + 12);
      start1[r] = start0[r] + ROW_BEATS - 1 + stagger;
    end
    finish = start1[frame.rows - 1] + ROW_BEATS;

    // Drive every cycle up to the last beat
    row0 = 0;
    row1 = 0;
    while (cycle < finish) begin
      longint now;
      wait_cycles(1);
      now = cycle;
      void'(drive_stripe(frame, 0, start0, row0, now));
      void'(drive_stripe(frame, 1, start1, row1, now));
    end
    last_beat[0] = start0[frame.rows - 1] + ROW_BEATS - 1;
    last_beat[1] = start1[frame.rows - 1] + ROW_BEATS - 1;
    wait_cycles(1);
    for (int s = 0; s < STRIPES; s++) begin
      pix_tvalid[s] = 1'b0;
      pix_tuser[s] = 1'b0;
      pix_tlast[s] = 1'b0;
    end
  endtask

  // Drive one stripe's pixel input in the cycle now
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
      $display("[%0t] frame %0d (%s): stripe %0d starts", $realtime, frame.number, frame.name, stripe);
    end

    // Expect the outer halo beat
    if (stripe == 0 && beat == 1) expected_west_halo.push_back(outer_halo(frame, 0, row, now));
    if (stripe == 1 && beat == ROW_BEATS - 1) expected_east_halo.push_back(outer_halo(frame, IMAGE_COLUMNS - 3, row, now));
    return 1'b1;
  endfunction

  // Wait for every expected beat, then for quiet outputs
  task automatic drain();
    longint deadline;
    deadline = cycle + DRAIN_CYCLES;
    while ((expected[0].size() > 0 || expected[1].size() > 0 || expected_west_halo.size() > 0 ||
            expected_east_halo.size() > 0) && cycle < deadline) begin
      wait_cycles(16);
    end
    for (int s = 0; s < STRIPES; s++) begin
      if (expected[s].size() > 0) begin
        fail($sformatf("stripe %0d: %0d result beats never came, the first %s of frame %0d", s, expected[s].size(),
                       expected[s][0].beat.what, frames[expected[s][0].beat.frame_index].number));
        expected[s].delete();
      end
    end
    if (expected_west_halo.size() > 0 || expected_east_halo.size() > 0) begin
      fail($sformatf("outer halo beats never sent: %0d west, %0d east", expected_west_halo.size(),
                     expected_east_halo.size()));
    end
    wait_cycles(QUIET_CYCLES);
  endtask

  // Check the counters and status of both stripes
  task automatic check_registers(string where, int active_frame);
    int totals[STRIPES][COUNTERS];
    int last_number;
    wait_ring(SNAPSHOT_SETTLE);
    foreach (totals[s, k]) totals[s][k] = 0;
    last_number = 0;
    foreach (frames[i]) begin
      for (int s = 0; s < STRIPES; s++) begin
        totals[s][COUNT_ACCEPTED]++;
        totals[s][COUNT_SPOTS_MEASURED] += frames[i].measured[s];
        totals[s][COUNT_SPOTS_DROPPED] += frames[i].dropped[s];
      end
      last_number = frames[i].number;
    end
    for (int s = 0; s < STRIPES; s++) begin
      string line;
      line = "";
      for (int k = 0; k < COUNTERS; k++) begin
        bit [31:0] value;
        read_register(s, ADDRESS_COUNTER0 + k, value);
        line = {line, $sformatf(" %0d", value)};
        if (value !== 32'(totals[s][k])) begin
          fail($sformatf("%s: stripe %0d counter %h is %0d, expected %0d", where, s, ADDRESS_COUNTER0 + k, value,
                         totals[s][k]));
        end
      end
      $display("[%0t] %s: stripe %0d counters%s", $realtime, where, s, line);
      expect_register(s, ADDRESS_STATUS, status_word(last_number, 1'b1, 1'b1), "STATUS");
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

  // Flat scene with a little noise
  function automatic void render_flat(pair_frame frame, int level);
    pair_scene scene;
    scene = new(frame.rows, level, 12);
    scene.render(frame.image, rng, 1'b0, 1'b0);
  endfunction

  // Spots of a held list, spread over rows 0 to 5
  function automatic void held_list(ref bit [31:0] spots[$]);
    spots.delete();
    for (int i = 0; i < HELD_SPOTS; i++) begin
      spots.push_back(random_spot(rng, 40 + 80 * i + rng.range(0, 20), i / 2));
    end
  endfunction

  // Run scan_weights
  // Extract frame 20 uses weight table A, and find frame 22 commits table B, all zeros, with a threshold that no
  // response passes. res_tready stays low from before frame 20 until after row 3 of frame 22, so that the last
  // spots of frame 20 still wait in the patch buffer. A pulse of scan_en in row 3 opens every clock gate, the
  // weights register takes table B, and those spots come out measured with intensity 0. The pulse also loads
  // every patch entry and the window with the rows that stream past, which table B hides and which frame 22,
  // without peaks, does not show.
  task automatic test_scan_weights();
    bit [31:0] registers[REGISTER_COUNT];
    bit [31:0] find_registers[REGISTER_COUNT];
    pair_frame held;
    pair_frame closing;
    $display("scan_weights: spots held across a weight change, then scan_en for %0d cycles", TEST_PIN_CYCLES);
    base_registers(registers);
    registers[ADDRESS_HEIGHT] = 32'd8;
    for (int n = 0; n < 25; n++) registers[ADDRESS_WEIGHT0 + n / 4][8 * (n % 4) +: 8] = 8'(rng.range(16, 255));
    program_set(registers, 3'b101, 3'b011, "extract set, table A");
    commit(20, "first commit after reset");
    wait_ring(COMMIT_SETTLE);

    find_registers = registers;
    find_registers[ADDRESS_THRESHOLD] = 32'h7FFF;
    for (int a = ADDRESS_WEIGHT0; a <= ADDRESS_WEIGHT6; a++) find_registers[a] = 32'd0;

    // Plan both frames
    held = new_frame("extract, table A, results held", 20, registers, 1'b1);
    render_flat(held, 1800);
    for (int s = 0; s < STRIPES; s++) begin
      bit [31:0] spots[$];
      held_list(spots);
      held.set_spots(s, spots);
      queue_list(s, held.number, spots);
    end
    held.predict();
    expect_frame(held, SUFFIX, result_word(STATUS_MEASURED, 0));
    for (int s = 0; s < STRIPES; s++) begin
      if (held.measured[s] != HELD_SPOTS) fail($sformatf("bench: frame 20 stripe %0d measures %0d spots", s, held.measured[s]));
    end
    foreach (held.expected0[i]) begin
      if (!held.expected0[i].last && held.expected0[i].data[23:0] == 0) fail("bench: a spot of table A gives 0 in stripe 0");
    end
    foreach (held.expected1[i]) begin
      if (!held.expected1[i].last && held.expected1[i].data[23:0] == 0) fail("bench: a spot of table A gives 0 in stripe 1");
    end
    closing = new_frame("find, table B, no peaks", 22, find_registers, 1'b0);
    render_flat(closing, 1800);
    closing.predict();
    if (closing.records[0] != 0 || closing.records[1] != 0) fail("bench: frame 22 has records");
    expect_frame(closing, EXACT, 32'd0);

    // Hold the results, and commit table B while frame 20 streams
    for (int s = 0; s < STRIPES; s++) ready_held_until[s] = FOREVER_CYCLE;
    fork
      send_frame(held);
      begin
        wait (started_frames[1] >= 1);
        program_set(find_registers, 3'b100, 3'b010, "find set, table B");
        commit(22, "table B for the find frame");
      end
    join

    // Pulse scan_en in row 3 of frame 22, then release the results
    fork
      send_frame(closing);
      begin
        wait (started_frames[1] >= 2);
        wait_cycles(3 * (ROW_BEATS + LINE_GAP) + ROW_BEATS / 2);
        for (int s = 0; s < STRIPES; s++) begin
          if (held.beats_checked[s] != 0) fail($sformatf("stripe %0d sent a result while res_tready was low", s));
        end
        $display("[%0t] scan_en high for %0d cycles", $realtime, TEST_PIN_CYCLES);
        scan_en = 1'b1;
        wait_cycles(TEST_PIN_CYCLES);
        scan_en = 1'b0;
        wait_cycles(20);
        for (int s = 0; s < STRIPES; s++) ready_held_until[s] = 0;
      end
    join
    drain();

    // Every stripe must have held a spot across the change
    for (int s = 0; s < STRIPES; s++) begin
      $display("scan_weights: stripe %0d measured %0d spots on table A and %0d on table B", s,
               HELD_SPOTS - others_taken[s], others_taken[s]);
      if (others_taken[s] == 0) fail($sformatf("stripe %0d: no held spot took table B while scan_en was high", s));
    end
    check_registers("scan_weights", 22);
  endtask

  // Run test_mode_reads
  // Find frame 30 leaves its records in the FIFO with res_tready low. Once each stripe has sent a few records,
  // test_mode is high for a few cycles, so the FIFO memory is not read and the words of those reads repeat the
  // word that the memory gave last. The port must show each record in its place or a repeat of the beat before it,
  // and each stripe must show a repeat. The count and the trailer are exact.
  task automatic test_test_mode_reads();
    bit [31:0] registers[REGISTER_COUNT];
    pair_frame frame;
    pair_scene scene;
    $display("test_mode_reads: test_mode high for %0d cycles while both stripes read their records", TEST_PIN_CYCLES);
    base_registers(registers);
    registers[ADDRESS_HEIGHT] = 32'd10;
    registers[ADDRESS_THRESHOLD] = 32'd300;
    program_set(registers, 3'b100, 3'b010, "find set");
    commit(30, "first commit after reset");
    wait_ring(COMMIT_SETTLE);

    frame = new_frame("find, records held", 30, registers, 1'b0);
    scene = new(frame.rows, 100, 12);
    scene.add_random(rng, 80, 0, IMAGE_COLUMNS - 1, 800.0, 3000.0);
    scene.render(frame.image, rng, 1'b0, 1'b0);
    frame.predict();
    $display("test_mode_reads: frame 30 expects %0d and %0d records", frame.records[0], frame.records[1]);
    for (int s = 0; s < STRIPES; s++) begin
      if (frame.records[s] < 24) fail($sformatf("bench: frame 30 stripe %0d has %0d records", s, frame.records[s]));
    end
    expect_frame(frame, REPEAT, 32'd0);

    // Hold the results until the trailer is in the FIFO
    for (int s = 0; s < STRIPES; s++) ready_held_until[s] = FOREVER_CYCLE;
    send_frame(frame);
    wait_until_cycle(last_beat[1] + FRAME_GAP);
    for (int s = 0; s < STRIPES; s++) ready_held_until[s] = 0;

    // Hold off the memories while the records stream
    while (frame.beats_checked[0] < 8 || frame.beats_checked[1] < 8) wait_cycles(1);
    $display("[%0t] test_mode high for %0d cycles, after %0d and %0d records", $realtime, TEST_PIN_CYCLES,
             frame.beats_checked[0], frame.beats_checked[1]);
    test_mode = 1'b1;
    wait_cycles(TEST_PIN_CYCLES);
    test_mode = 1'b0;
    drain();
    for (int s = 0; s < STRIPES; s++) begin
      $display("test_mode_reads: stripe %0d repeated %0d beats", s, repeats_taken[s]);
      if (repeats_taken[s] == 0) fail($sformatf("stripe %0d: every record came out while the FIFO memory was held off", s));
    end
    check_registers("test_mode_reads", 30);
  endtask

  // Run find_dim
  // Three find frames of faint clusters on a flat background, with a low threshold, so that many records have
  // peak responses of a few tens and their quarter-pixel offsets turn on the low bits of the rows around them.
  task automatic test_find_dim();
    bit [31:0] registers[REGISTER_COUNT];
    $display("find_dim: three find frames of faint clusters, threshold %0d", DIM_THRESHOLD);
    base_registers(registers);
    registers[ADDRESS_HEIGHT] = 32'd12;
    registers[ADDRESS_THRESHOLD] = 32'(DIM_THRESHOLD);
    program_set(registers, 3'b100, 3'b010, "find set");
    commit(40, "first commit after reset");
    wait_ring(COMMIT_SETTLE);
    for (int k = 0; k < 3; k++) begin
      pair_frame frame;
      pair_scene scene;
      frame = new_frame($sformatf("find, faint clusters %0d", k), 40 + k, registers, 1'b0);
      scene = new(frame.rows, 200, 0);
      scene.add_random(rng, 90, 0, IMAGE_COLUMNS - 1, 60.0, 400.0);
      scene.render(frame.image, rng, 1'b0, 1'b0);
      frame.predict();
      $display("find_dim: frame %0d expects %0d and %0d records", frame.number, frame.records[0], frame.records[1]);
      expect_frame(frame, EXACT, 32'd0);
      send_frame(frame);
    end
    drain();
    check_registers("find_dim", 40);
  endtask

  // Run
  initial begin
    test_name = "scan_weights";
    seed = 1;
    period_ns = 7.27;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $timeformat(-9, 1, " ns", 12);
    $display("sfe_pair_test_tb: test=%s seed=%0d clk period %0.3f ns", test_name, seed, period_ns);
    rng = new(seed);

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
      spot_taken[s] = 1'b0;
      result_waiting[s] = 1'b0;
      result_beats[s] = 0;
      previous_valid[s] = 1'b0;
      on_other[s] = 1'b0;
      others_taken[s] = 0;
      repeats_taken[s] = 0;
      last_beat[s] = -100000;
      started_frames[s] = 0;
      ready_held_until[s] = 0;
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
      "scan_weights": test_scan_weights();
      "test_mode_reads": test_test_mode_reads();
      "find_dim": test_find_dim();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_ring(8);
    if (ring_seen_byte.size() > 0) begin
      fail($sformatf("%0d ring bytes left s1_ring_out outside any packet", ring_seen_byte.size()));
    end
    $display("sfe_pair_test_tb: %0d and %0d result beats, %0d errors", result_beats[0], result_beats[1], errors);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in test=%s seed=%0d", errors, test_name, seed);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
