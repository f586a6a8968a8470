// murun-SFE testbench classes

package sfe_tb_pkg;

  import sfe_model_pkg::*;

  // Halo behaviour of a neighbour row
  localparam int HALO_NORMAL = 0;
  localparam int HALO_NONE = 1;
  localparam int HALO_LATE = 2;
  localparam int HALO_WRONG_START = 3;
  localparam int HALO_DOUBLE = 4;

  // Result ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_RUNS = 3;
  localparam int READY_MIXED = 4;

  // Frame acceptance
  localparam int FRAME_UNKNOWN = 0;
  localparam int FRAME_ACCEPTED = 1;
  localparam int FRAME_SKIPPED = 2;

  // Patch buffer of the block under test, at its default unless the build defines SFE_PATCH_ENTRIES
`ifdef SFE_PATCH_ENTRIES
  localparam int PATCH_ENTRIES = `SFE_PATCH_ENTRIES;
`else
  localparam int PATCH_ENTRIES = 2;
`endif

  // Bench constants
  localparam int RING_DELAY = 1;
  localparam int COMMIT_MARGIN = 64;
  localparam int SNAPSHOT_WAIT = 48;
  localparam int ERROR_LIMIT = 40;
  localparam int DRAIN_LIMIT = 300000;
  localparam real LOAD_TIME_NS = 400.0;
  localparam real RESET_MIN_NS = 160.0;
  localparam int FIRST_TAKEN_EDGE = 3;
  localparam int FRAME_READY_CYCLES = 71;
  localparam real SNAPSHOT_DELAY_NS = 1280.0 + 80.0;
  localparam bit [31:0] ID_VALUE = DESIGN_ID;
  localparam int OP_NONE = 0;
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_COMMIT = 3;
  localparam int OP_CANCEL = 4;
  localparam int BIST_RUN_CYCLES = 5127;
  localparam int BIST_RUN_MARGIN = 10;

  // Counters in register order
  localparam int COUNTER_ACCEPTED = 0;
  localparam int COUNTER_SKIPPED = 1;
  localparam int COUNTER_ROW_ERRORS = 2;
  localparam int COUNTER_WEST_MISSES = 3;
  localparam int COUNTER_EAST_MISSES = 4;
  localparam int COUNTER_RECORDS_DROPPED = 5;
  localparam int COUNTER_SPOTS_MEASURED = 6;
  localparam int COUNTER_SPOTS_DROPPED = 7;
  localparam int COUNTER_LISTS_DISCARDED = 8;
  localparam int COUNTERS = 9;

  // Pin values planned for an edge
  typedef struct packed {
    logic user;
    logic last;
    logic [31:0] data;
  } pixel_beat_t;

  typedef struct packed {
    logic start;
    logic [35:0] data;
  } halo_beat_t;

  typedef struct packed {
    logic valid;
    logic sop;
    logic [7:0] data;
  } ring_byte_t;

  // One ring transfer of up to 16 byte cycles
  typedef struct {
    int id;
    int length;
    ring_byte_t bytes[16];
    ring_byte_t received[16];
    longint at;
    longint start;
  } ring_transfer_t;

  // BIST_STATUS by field
  function automatic string bist_status_text(bit [31:0] word);
    return $sformatf("%h (running %b done %b failed %b memories %b refused %b cut by rst_n %b cut by ring_rst_n %b run %b)",
                     word, word[0], word[1], word[2], word[10:4], word[12], word[13], word[14], word[15]);
  endfunction

  // Pack three pixels, westmost in the low bits
  function automatic bit [35:0] halo_word(int west, int middle, int east);
    return {12'(east), 12'(middle), 12'(west)};
  endfunction

  // Random numbers that every simulator draws alike
  class sfe_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Draw from lo to hi inclusive
    function int range(int lo, int hi);
      bit [63:0] span;
      if (hi <= lo) return lo;
      span = 64'(hi - lo + 1);
      return lo + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [31:0] word();
      return next() >> 16;
    endfunction
  endclass

  // Image content
  class sfe_scene;

    // Fill every column, halo columns included, with noise
    static function void noise(sfe_image image, sfe_random rng, int low, int high);
      for (int y = 0; y < image.height; y++) begin
        for (int x = -3; x <= image.width + 2; x++) image.set(x, y, rng.range(low, high));
      end
    endfunction

    // Add a round spot, clipped to 12 bits
    static function void blob(sfe_image image, int cx, int cy, int amplitude, real sigma);
      for (int y = cy - 4; y <= cy + 4; y++) begin
        for (int x = cx - 4; x <= cx + 4; x++) begin
          real distance;
          int value;
          if (y < 0 || y >= image.height || x < -3 || x > image.width + 2) continue;
          distance = real'((x - cx) * (x - cx) + (y - cy) * (y - cy));
          value = image.get(x, y) + int'(real'(amplitude) * $exp(-distance / (2.0 * sigma * sigma)));
          if (value > 4095) value = 4095;
          image.set(x, y, value);
        end
      end
    endfunction

    // Set a rectangle to one value
    static function void plateau(sfe_image image, int x0, int y0, int columns, int rows, int value);
      for (int y = y0; y < y0 + rows; y++) begin
        for (int x = x0; x < x0 + columns; x++) begin
          if (y >= 0 && y < image.height && x >= -3 && x <= image.width + 2) image.set(x, y, value);
        end
      end
    endfunction

    // Noise and spots, some on the stripe's edges and rows
    static function void clusters(sfe_image image, sfe_random rng, int count, int background);
      noise(image, rng, 0, background);
      for (int i = 0; i < count; i++) begin
        int cx;
        int cy;
        cx = rng.range(-3, image.width + 2);
        cy = rng.range(0, image.height - 1);
        if (rng.chance(25)) cx = rng.chance(50) ? rng.range(-2, 2) : rng.range(image.width - 3, image.width + 1);
        if (rng.chance(20)) cy = rng.chance(50) ? rng.range(0, 1) : rng.range(image.height - 2, image.height - 1);
        blob(image, cx, cy, rng.range(200, 4000), real'(rng.range(6, 16)) / 10.0);
      end
    endfunction

    // Pick one of the scene kinds
    static function void any(sfe_image image, sfe_random rng);
      int kind;
      int area;
      area = image.width * image.height;
      kind = rng.range(0, 9);
      if (kind < 6) begin
        clusters(image, rng, area / 40 + 1, rng.range(0, 300));
      end else if (kind < 8) begin
        clusters(image, rng, area / 60 + 1, 100);
        for (int i = 0; i < area / 80 + 1; i++) begin
          plateau(image, rng.range(-3, image.width), rng.range(0, image.height - 1), rng.range(1, 4), rng.range(1, 3),
                  rng.range(0, 4095));
        end
      end else if (kind == 8) begin
        noise(image, rng, 0, 4095);
      end else begin
        noise(image, rng, 4000, 4095);
        for (int i = 0; i < area / 30 + 1; i++) begin
          plateau(image, rng.range(-3, image.width), rng.range(0, image.height - 1), 2, 2, rng.range(0, 4095));
        end
      end
    endfunction
  endclass

  // Register sets for tests
  class sfe_settings;

    // Programmed register values for a set
    static function void registers(sfe_config cfg, ref bit [31:0] values[REGISTER_COUNT]);
      sfe_config::default_registers(values);
      values[8'h01] = {29'd0, cfg.has_east, cfg.has_west, cfg.mode};
      values[8'h02] = 32'(cfg.width);
      values[8'h03] = 32'(cfg.height);
      values[8'h04] = {16'd0, 16'(cfg.threshold)};
      values[8'h05] = 32'(cfg.shift);
      for (int k = 0; k < 4; k++) values[8'h06][8 * k +: 8] = 8'(cfg.coef[k]);
      values[8'h07] = {16'd0, 8'(cfg.coef[5]), 8'(cfg.coef[4])};
      for (int n = 0; n < 28; n++) values[8'h08 + n / 4][8 * (n % 4) +: 8] = n < 25 ? 8'(cfg.weight[n]) : 8'd0;
    endfunction

    // Random filter settings around the defaults, sometimes extreme
    static function void random_filter(sfe_config cfg, sfe_random rng);
      int kind;
      kind = rng.range(0, 5);
      if (kind == 0) begin
        cfg.coef = '{16, 8, 0, -4, -3, -2};
        cfg.shift = 4;
      end else if (kind < 4) begin
        foreach (cfg.coef[k]) cfg.coef[k] = rng.range(-128, 127);
        cfg.shift = rng.range(0, 15);
      end else if (kind == 4) begin
        foreach (cfg.coef[k]) cfg.coef[k] = rng.chance(50) ? 127 : -128;
        cfg.shift = rng.range(0, 3);
      end else begin
        cfg.coef = '{24, 10, 2, -4, -3, -2};
        cfg.shift = rng.range(3, 6);
      end
      case (rng.range(0, 4))
        0: cfg.threshold = rng.range(-32768, 32767);
        1: cfg.threshold = rng.range(-200, 200);
        2: cfg.threshold = 32767;
        default: cfg.threshold = rng.range(0, 2000);
      endcase
    endfunction

    static function void random_weights(sfe_config cfg, sfe_random rng);
      if (rng.chance(25)) begin
        cfg.weight = '{16, 64, 96, 64, 16, 16, 64, 96, 64, 16, 16, 64, 96, 64, 16, 16, 64, 96, 64, 16,
                       16, 64, 96, 64, 16};
      end else if (rng.chance(20)) begin
        foreach (cfg.weight[n]) cfg.weight[n] = 255;
      end else begin
        foreach (cfg.weight[n]) cfg.weight[n] = rng.range(0, 255);
      end
    endfunction
  endclass

  // Spot lists
  class sfe_lists;

    // Random spot at a given place, with reserved bits set now and then
    static function bit [31:0] spot(sfe_random rng, int x, int y);
      bit [31:0] word;
      word = spot_word(x, y, rng.range(-2, 2), rng.range(-2, 2));
      if (rng.chance(20)) word[29:28] = 2'(rng.range(1, 3));
      return word;
    endfunction

    // Estimate a spot's capture cycle from the frame's first beat
    // Spots that need the east halo are placed at the next row's start, the latest they can come.
    static function int capture_time(int x, int y, int width, int height, int row_period);
      int row;
      int base;
      int next;
      row = y + 2;
      if (row < height) base = row * row_period;
      else base = height * row_period + (row - height) * (width / 2 + 4);
      if (row + 1 < height) next = (row + 1) * row_period;
      else next = height * row_period + (row + 1 - height) * (width / 2 + 4);
      if (x >= width - 4) return next;
      return base + x / 2 + 2;
    endfunction

    // Keep the spots of an in-order list that fit one spot per rate cycles in bursts of at most depth:
    // no more than depth spots in any window of rate * depth cycles of estimated capture time
    static function void conform(bit [31:0] candidates[$], int width, int height, int row_period, int rate,
                                 int depth, ref bit [31:0] spots[$]);
      int times[$];
      int last_row;
      int last_group;
      int taken;
      last_row = -1;
      last_group = -1;
      taken = 0;
      foreach (candidates[i]) begin
        int x;
        int y;
        int time_now;
        x = spot_x(candidates[i]);
        y = spot_y(candidates[i]);
        if (x >= width || y >= height) continue;
        if (y < last_row || (y == last_row && x / 4 < last_group)) continue;
        if (y == last_row && x / 4 == last_group && taken == 2) continue;
        time_now = capture_time(x, y, width, height, row_period);
        if (times.size() > 0 && time_now < times[$]) time_now = times[$];
        if (times.size() >= depth && time_now - times[times.size() - depth] < rate * depth) continue;
        times.push_back(time_now);
        if (y == last_row && x / 4 == last_group) begin
          taken++;
        end else begin
          last_row = y;
          last_group = x / 4;
          taken = 1;
        end
        spots.push_back(candidates[i]);
      end
    endfunction

    // Random in-order list that conforms, percent of the places offered
    static function void conforming(sfe_random rng, int width, int height, int row_period, int rate, int depth,
                                    int percent, ref bit [31:0] spots[$]);
      bit [31:0] candidates[$];
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          if (rng.chance(percent)) candidates.push_back(spot(rng, x, y));
        end
      end
      conform(candidates, width, height, row_period, rate, depth, spots);
    endfunction

    // Insert spots outside the frame at random places
    static function void add_outside(sfe_random rng, int width, int height, int count, ref bit [31:0] spots[$]);
      for (int i = 0; i < count; i++) begin
        bit [31:0] word;
        int place;
        if (rng.chance(50)) word = spot(rng, rng.range(width, 1023), rng.range(0, height - 1));
        else word = spot(rng, rng.range(0, width - 1), rng.range(height, 4095));
        place = rng.range(0, spots.size());
        spots.insert(place, word);
      end
    endfunction
  endclass

  // One frame sent to the block and what it must produce
  class frame_item;
    int id;
    int number;
    sfe_config cfg;
    sfe_image scene;
    sfe_image image;
    string label;

    // Stream shape
    int rows;
    int partial_beats;
    int line_gap[];
    int west_action[];
    int east_action[];
    int west_offset[];
    int east_offset[];
    int tlast_missing[];
    int tlast_extra[];
    int bubble_row;
    int bubble_beat;
    int bubble_length;

    // Schedule
    longint first_cycle;
    longint last_cycle;
    longint beat1_cycle[];
    longint row_last_cycle[];

    // Acceptance
    int state;
    bit maybe;
    bit expect_skip;

    // Expectations
    bit prepared;
    bit [31:0] records[$];
    bit [31:0] spots[$];
    result_t results[$];
    bit list_late;
    int late_from;
    bit group_check;
    bit allow_drop;
    bit allow_full;
    bit allow_passed;
    bit unchecked;
    int west_misses;
    int east_misses;
    int row_errors;

    // Bench control
    bit hold;
    int spots_at_start;
    int prefix_min;

    // Observed
    bit [32:0] captured[$];
    int received;
    int exact_measured;
    bit [7:0] last_status;
    int record_index;
    int measured;
    int not_measured;
    int full_seen;
    bit matched;
    bit finished;
    longint trailer_cycle;

    function new(int id, int number, sfe_config cfg);
      this.id = id;
      this.number = number & 255;
      this.cfg = cfg.copy();
      rows = cfg.height;
      partial_beats = 0;
      scene = new(cfg.width, cfg.height);
      line_gap = new[cfg.height];
      west_action = new[cfg.height];
      east_action = new[cfg.height];
      west_offset = new[cfg.height];
      east_offset = new[cfg.height];
      tlast_missing = new[cfg.height];
      tlast_extra = new[cfg.height];
      foreach (line_gap[r]) begin
        line_gap[r] = 24;
        west_action[r] = HALO_NORMAL;
        east_action[r] = HALO_NORMAL;
        west_offset[r] = 0;
        east_offset[r] = 0;
        tlast_missing[r] = 0;
        tlast_extra[r] = -1;
      end
      bubble_row = -1;
      bubble_beat = 0;
      bubble_length = 0;
      state = FRAME_UNKNOWN;
      maybe = 0;
      expect_skip = 0;
      prepared = 0;
      list_late = 0;
      late_from = 32'h7FFF_FFFF;
      group_check = 0;
      allow_drop = 0;
      allow_full = 0;
      allow_passed = 0;
      unchecked = 0;
      west_misses = 0;
      east_misses = 0;
      row_errors = 0;
      hold = 0;
      spots_at_start = 0;
      prefix_min = 0;
      received = 0;
      exact_measured = 0;
      last_status = 8'h80;
      record_index = 0;
      measured = 0;
      not_measured = 0;
      full_seen = 0;
      matched = 1;
      finished = 0;
      label = "";
    endfunction

    function bit extract();
      return cfg.mode;
    endfunction

    function string name();
      return $sformatf("frame %0d (#%0d%s%s)", number, id, string'(label == "" ? "" : " "), label);
    endfunction
  endclass

  // One halo beat that the block must send
  class halo_expect;
    frame_item frame;
    int row;
    longint cycle;
    bit [35:0] data;
    bit start;

    function new(frame_item frame, int row, longint cycle, bit [35:0] data, bit start);
      this.frame = frame;
      this.row = row;
      this.cycle = cycle;
      this.data = data;
      this.start = start;
    endfunction
  endclass

  // Bench state, stimulus plans and checks for every run
  class sfe_bench;

    // Run
    string test_name;
    int seed;
    real period_ns;
    sfe_random rng;
    int errors;
    bit started;

    // Time and reset pins at the current clock edge
    longint cycle;
    longint ring_cycle;
    realtime now;
    logic rst_n;
    logic ring_rst_n;

    // Outputs of the block
    logic spot_tready;
    logic [31:0] res_tdata;
    logic res_tvalid;
    logic res_tlast;
    logic [7:0] scan_out;
    logic [35:0] halo_w_out_data;
    logic halo_w_out_valid;
    logic halo_w_out_start;
    logic [35:0] halo_e_out_data;
    logic halo_e_out_valid;
    logic halo_e_out_start;
    logic [7:0] ring_out_data;
    logic ring_out_valid;
    logic ring_out_sop;

    // Inputs of the block
    logic [31:0] pix_tdata;
    logic pix_tvalid;
    logic pix_tuser;
    logic pix_tlast;
    logic [31:0] spot_tdata;
    logic spot_tvalid;
    logic spot_tlast;
    logic res_tready;
    logic [35:0] halo_w_in_data;
    logic halo_w_in_valid;
    logic halo_w_in_start;
    logic [35:0] halo_e_in_data;
    logic halo_e_in_valid;
    logic halo_e_in_start;
    logic [7:0] ring_in_data;
    logic ring_in_valid;
    logic ring_in_sop;

    // Bench view of the ring domain
    bit [31:0] programmed[REGISTER_COUNT];
    sfe_config ring_active_cfg;
    bit pending_valid;
    int pending_frame;
    sfe_config pending_cfg;
    bit pending_race;
    int commit_state;
    int commit_frame;
    bit commit_refused;
    int active_frame;
    bit active_frame_known;
    bit ring_in_reset;
    longint ring_release_cycle;
    longint ring_quiet_until;

    // Bench view of the compute domain
    sfe_config compute_cfg;
    sfe_config planned_cfg;
    bit compute_in_reset;
    realtime compute_release_time;
    realtime reset_start_time;
    int last_accepted;
    bit accepted_since_reset;
    int stale_last;
    bit stale_since;
    realtime last_accept_time;
    int counter_expect[COUNTERS];

    // Frames
    int frame_counter;
    int frame_ids;
    longint next_frame_earliest;
    longint commit_ready_cycle;
    frame_item scheduled[$];
    frame_item checking[$];
    halo_expect west_expect[$];
    halo_expect east_expect[$];
    pixel_beat_t pixel_plan[longint];
    halo_beat_t west_plan[longint];
    halo_beat_t east_plan[longint];

    // Streams
    sfe_list_stream lists;
    int spot_sent;
    bit spot_holding;
    bit spot_transfer_next;
    int spot_gap_percent;
    bit spot_prev_pending;
    bit [32:0] spot_prev_beat;
    bit [32:0] res_beats[$];
    bit res_prev_pending;
    bit [32:0] res_prev_beat;
    longint res_beat_count;

    // Result ready patterns
    int ready_kind;
    int ready_percent;
    int ready_low_max;
    bit [15:0] ready_pattern;
    int ready_period;
    int ready_phase;
    int ready_run;
    bit ready_level;
    bit ready_forced_low;

    // Ring pins
    ring_byte_t ring_plan[longint];
    ring_byte_t ring_in_hist[longint];
    ring_byte_t ring_out_hist[longint];
    int ring_position[longint];
    longint ring_free;
    int ring_last_position;
    bit ring_last_valid;

    bit halo_ignore;
    bit scramble;

    // Ring transfers in flight
    ring_transfer_t ring_waiting[$];
    ring_transfer_t ring_finished[int];
    int ring_ids;

    longint last_trailer_cycle;

    // Status flag of extract trailers
    sfe_status_flag trailer_flag;
    int flag_trailers[2];
    bit flag_wanted[2];

    // Workload figures
    longint pixel_cycles;
    longint pixels_matched;

    // Self-test as the ring domain holds it, and the low time of spot_tready during a run
    bit [31:0] bist_control;
    bit bist_number;
    bit bist_number_known;
    bit bist_watch;
    longint bist_fall_cycle;
    longint bist_rise_cycle;

    function new(string test_name, int seed, real period_ns);
      this.test_name = test_name;
      this.seed = seed;
      this.period_ns = period_ns;
      rng = new(seed);
      errors = 0;
      started = 0;
      cycle = 0;
      ring_cycle = 0;
      now = 0;
      rst_n = 0;
      ring_rst_n = 0;
      pix_tvalid = 1'b0;
      pix_tuser = 1'b0;
      pix_tlast = 1'b0;
      pix_tdata = '0;
      spot_tvalid = 1'b0;
      spot_tlast = 1'b0;
      spot_tdata = '0;
      res_tready = 1'b0;
      halo_w_in_valid = 1'b0;
      halo_w_in_start = 1'b0;
      halo_w_in_data = '0;
      halo_e_in_valid = 1'b0;
      halo_e_in_start = 1'b0;
      halo_e_in_data = '0;
      ring_in_valid = 1'b0;
      ring_in_sop = 1'b0;
      ring_in_data = '0;
      sfe_config::default_registers(programmed);
      ring_active_cfg = new();
      compute_cfg = new();
      planned_cfg = new();
      pending_cfg = new();
      pending_valid = 0;
      pending_race = 0;
      commit_state = 0;
      commit_frame = 0;
      commit_refused = 0;
      active_frame = 0;
      active_frame_known = 0;
      ring_in_reset = 1;
      ring_release_cycle = 0;
      ring_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
      compute_in_reset = 1;
      compute_release_time = 0;
      reset_start_time = 0;
      last_accepted = 0;
      accepted_since_reset = 0;
      stale_last = 0;
      stale_since = 0;
      last_accept_time = 0;
      foreach (counter_expect[i]) counter_expect[i] = 0;
      frame_counter = rng.range(0, 255);
      frame_ids = 0;
      next_frame_earliest = 0;
      commit_ready_cycle = 0;
      lists = new();
      spot_sent = 0;
      spot_holding = 0;
      spot_transfer_next = 0;
      spot_gap_percent = 0;
      spot_prev_pending = 0;
      spot_prev_beat = '0;
      res_prev_pending = 0;
      res_prev_beat = '0;
      res_beat_count = 0;
      ready_kind = READY_ALWAYS;
      ready_percent = 50;
      ready_low_max = 10;
      ready_pattern = 16'hAAAA;
      ready_period = 2;
      ready_phase = 0;
      ready_run = 0;
      ready_level = 1;
      ready_forced_low = 0;
      halo_ignore = 0;
      scramble = 0;
      ring_free = 0;
      ring_last_position = -1;
      ring_last_valid = 0;
      ring_ids = 0;
      last_trailer_cycle = 0;
      trailer_flag = new();
      flag_trailers = '{0, 0};
      flag_wanted = '{0, 0};
      pixel_cycles = 0;
      pixels_matched = 0;
      bist_control = 0;
      bist_number = 0;
      bist_number_known = 0;
      bist_watch = 0;
      bist_fall_cycle = -1;
      bist_rise_cycle = -1;
    endfunction

    // Report a mismatch
    function void fail(string text);
      errors++;
      if (errors <= ERROR_LIMIT) $display("ERROR test=%s seed=%0d at %0t cycle %0d: %s", test_name, seed, now, cycle, text);
      if (errors == ERROR_LIMIT) $display("ERROR further errors are not printed");
    endfunction

    function bit same_config(sfe_config a, sfe_config b);
      if (a.describe() != b.describe()) return 0;
      foreach (a.weight[n]) if (a.weight[n] != b.weight[n]) return 0;
      return 1;
    endfunction

    // Result ready for the coming edge
    function bit next_ready();
      if (ready_forced_low) return 0;
      case (ready_kind)
        READY_ALWAYS: return 1;
        READY_RANDOM: return rng.chance(ready_percent);
        READY_PATTERN: begin
          ready_phase = (ready_phase + 1) % ready_period;
          return ready_pattern[ready_phase];
        end
        READY_RUNS: begin
          if (ready_run == 0) begin
            ready_level = !ready_level;
            ready_run = ready_level ? rng.range(1, ready_low_max + 4) : rng.range(1, ready_low_max);
          end
          ready_run--;
          return ready_level;
        end
        default: begin
          if (ready_run == 0) begin
            ready_run = rng.range(50, 300);
            ready_phase = 0;
            ready_level = rng.chance(50);
            ready_period = rng.range(2, 6);
            ready_pattern = 16'(rng.word());
            ready_percent = rng.range(40, 90);
          end
          ready_run--;
          if (ready_level) return rng.chance(ready_percent);
          ready_phase = (ready_phase + 1) % ready_period;
          return ready_pattern[ready_phase];
        end
      endcase
    endfunction

    // Count the spot beat that the last edge took
    function void account_spot();
      if (spot_transfer_next) begin
        spot_sent++;
        spot_holding = 0;
      end
      spot_transfer_next = 0;
    endfunction

    // Forget what a compute reset clears
    function void on_compute_reset();
      lists.restart(spot_sent);
      checking.delete();
      west_expect.delete();
      east_expect.delete();
      res_beats.delete();
      res_prev_pending = 0;
      trailer_flag.reset();
      foreach (counter_expect[i]) counter_expect[i] = 0;
      stale_since = accepted_since_reset;
      stale_last = last_accepted;
      accepted_since_reset = 0;
      last_accept_time = now;
      if (ring_rst_n) compute_cfg = ring_active_cfg.copy();
      else compute_cfg = new();
      planned_cfg = compute_cfg.copy();
      $display("[%0t] compute reset: bench expectations cleared, set reloads as %s", now, compute_cfg.describe());
    endfunction

    // Forget what a ring reset clears
    function void on_ring_reset();
      sfe_config::default_registers(programmed);
      ring_active_cfg = new();
      pending_valid = 0;
      pending_race = 0;
      commit_state = 0;
      commit_frame = 0;
      commit_refused = 0;
      active_frame_known = 0;
      ring_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
      bist_control = 0;
      bist_number = 0;
      bist_number_known = 1;
      if (!rst_n) begin
        compute_cfg = new();
        planned_cfg = new();
      end
      $display("[%0t] ring reset: programmed registers and active copy back to defaults", now);
    endfunction

    // Outputs that a compute reset holds low
    function void check_quiet();
      if (!rst_n) begin
        if (res_tvalid !== 1'b0 || spot_tready !== 1'b0 || halo_w_out_valid !== 1'b0 || halo_e_out_valid !== 1'b0) begin
          fail($sformatf("outputs not low in compute reset: res_tvalid %b spot_tready %b halo valid %b %b",
                         res_tvalid, spot_tready, halo_w_out_valid, halo_e_out_valid));
        end
      end else begin
        if (res_tvalid === 1'bx || spot_tready === 1'bx || halo_w_out_valid === 1'bx || halo_e_out_valid === 1'bx) begin
          fail("control output unknown after reset");
        end
      end
      if (scan_out !== 8'd0) fail($sformatf("scan_out %h in functional use", scan_out));
    endfunction

    // Keep spot_tready low while a find frame's outputs hold the FIFO
    function void check_direction();
      frame_item f;
      if (spot_tready !== 1'b1 || checking.size() == 0) return;
      f = checking[0];
      if (f.extract() || f.state != FRAME_ACCEPTED || cycle <= f.first_cycle + 64 || cycle <= last_trailer_cycle + 64) return;
      fail($sformatf("spot_tready high while the trailer of %s is still to come", f.name()));
    endfunction

    // Set ready, check the stream rules and take result beats
    function void observe_results();
      bit ready;
      ready = next_ready();
      res_tready = ready;
      if (res_prev_pending && rst_n) begin
        if (res_tvalid !== 1'b1) fail("res_tvalid withdrawn before its transfer");
        else if ({res_tlast, res_tdata} !== res_prev_beat) begin
          fail($sformatf("result beat changed while stalled: %h then %h", res_prev_beat, {res_tlast, res_tdata}));
        end
      end
      res_prev_pending = rst_n && res_tvalid === 1'b1 && !ready;
      res_prev_beat = {res_tlast, res_tdata};
      if (rst_n && res_tvalid === 1'b1 && ready) begin
        res_beats.push_back({res_tlast, res_tdata});
        res_beat_count++;
      end
    endfunction

    // Match halo beats from the block with the expected ones
    function void observe_one_halo(ref halo_expect expected[$], input logic valid, input logic [35:0] data,
                                             input logic start, input string side);
      while (expected.size() > 0 && expected[0].frame.state == FRAME_SKIPPED) void'(expected.pop_front());
      if (halo_ignore) return;
      if (valid === 1'b1) begin
        halo_expect e;
        if (expected.size() == 0) begin
          fail($sformatf("%s halo beat with no frame row to send: data %h start %b", side, data, start));
          return;
        end
        e = expected.pop_front();
        if (cycle - e.cycle < 1 || cycle - e.cycle > 4) begin
          fail($sformatf("%s halo of %s row %0d sent %0d cycles after its beat", side, e.frame.name(), e.row,
                         cycle - e.cycle));
        end
        if (data !== e.data || start !== e.start) begin
          fail($sformatf("%s halo of %s row %0d: expected %h start %b, got %h start %b", side, e.frame.name(), e.row,
                         e.data, e.start, data, start));
        end
        if (e.frame.state == FRAME_UNKNOWN) accept_frame(e.frame);
      end
      while (expected.size() > 0 && cycle > expected[0].cycle + 4) begin
        halo_expect e;
        e = expected.pop_front();
        if (e.frame.state == FRAME_SKIPPED) continue;
        if (e.frame.state == FRAME_UNKNOWN && e.row == 0) begin
          skip_frame(e.frame);
        end else begin
          fail($sformatf("%s halo of %s row %0d missing", side, e.frame.name(), e.row));
        end
      end
    endfunction

    function void observe_halo();
      observe_one_halo(west_expect, halo_w_out_valid, halo_w_out_data, halo_w_out_start, "west");
      observe_one_halo(east_expect, halo_e_out_valid, halo_e_out_data, halo_e_out_start, "east");
    endfunction

    // Offer the next list beat and hold it until taken
    function void drive_spots();
      if (spot_prev_pending && {spot_tlast, spot_tdata} !== spot_prev_beat) fail("spot beat changed while stalled");
      if (!spot_holding) begin
        if (spot_sent < lists.beats.size() && !rng.chance(spot_gap_percent)) begin
          spot_tvalid = 1'b1;
          spot_tdata = lists.beats[spot_sent].data;
          spot_tlast = lists.beats[spot_sent].last;
          spot_holding = 1;
        end else begin
          spot_tvalid = 1'b0;
          spot_tdata = rng.word();
          spot_tlast = rng.chance(50);
        end
      end
      spot_transfer_next = spot_holding && spot_tready === 1'b1;
      spot_prev_pending = spot_holding && spot_tready !== 1'b1;
      spot_prev_beat = {spot_tlast, spot_tdata};
    endfunction

    // Drive the planned pixel and halo beats
    function void drive_stream();
      longint n;
      n = cycle + 1;
      while (scheduled.size() > 0 && scheduled[0].first_cycle <= n) frame_starts(scheduled.pop_front());
      if (pixel_plan.exists(n)) begin
        pixel_beat_t beat;
        beat = pixel_plan[n];
        pixel_plan.delete(n);
        pix_tvalid = 1'b1;
        pix_tuser = beat.user;
        pix_tlast = beat.last;
        pix_tdata = beat.data;
        pixel_cycles++;
      end else begin
        pix_tvalid = 1'b0;
        pix_tuser = rng.chance(10);
        pix_tlast = rng.chance(10);
        pix_tdata = rng.word();
      end
      if (west_plan.exists(n)) begin
        halo_w_in_valid = 1'b1;
        halo_w_in_start = west_plan[n].start;
        halo_w_in_data = west_plan[n].data;
        west_plan.delete(n);
      end else begin
        halo_w_in_valid = 1'b0;
        halo_w_in_start = rng.chance(30);
        halo_w_in_data = {rng.word(), 4'(rng.word())};
      end
      if (east_plan.exists(n)) begin
        halo_e_in_valid = 1'b1;
        halo_e_in_start = east_plan[n].start;
        halo_e_in_data = east_plan[n].data;
        east_plan.delete(n);
      end else begin
        halo_e_in_valid = 1'b0;
        halo_e_in_start = rng.chance(30);
        halo_e_in_data = {rng.word(), 4'(rng.word())};
      end
    endfunction

    // Frame accounting
    function void apply_commit();
      compute_cfg = pending_cfg.copy();
      ring_active_cfg = pending_cfg.copy();
      commit_state = 2;
      active_frame = pending_frame;
      active_frame_known = 1;
      pending_valid = 0;
      $display("[%0t] commit for frame %0d applied", now, pending_frame);
    endfunction

    function void accept_frame(frame_item f);
      f.state = FRAME_ACCEPTED;
      counter_expect[COUNTER_ACCEPTED]++;
      counter_expect[COUNTER_ROW_ERRORS] += f.row_errors;
      counter_expect[COUNTER_WEST_MISSES] += f.west_misses;
      counter_expect[COUNTER_EAST_MISSES] += f.east_misses;
      if (pending_valid && commit_applies(f.number, pending_frame)) begin
        if (pending_race) begin
            f.hold = 1;
        end else begin
          apply_commit();
        end
      end
      if (!f.hold && !same_config(f.cfg, compute_cfg)) begin
        fail($sformatf("bench tracking: %s planned with %s but the active set is %s", f.name(), f.cfg.describe(),
                       compute_cfg.describe()));
      end
      stale_last = last_accepted;
      stale_since = accepted_since_reset;
      last_accepted = f.number;
      accepted_since_reset = 1;
      last_accept_time = now;
      $display("[%0t] %s accepted: %s, %0d rows", now, f.name(), string'(f.extract() ? "extract" : "find"), f.rows);
    endfunction

    function void skip_frame(frame_item f);
      f.state = FRAME_SKIPPED;
      counter_expect[COUNTER_SKIPPED]++;
      $display("[%0t] %s skipped", now, f.name());
    endfunction

    function void frame_starts(frame_item f);
      realtime edge_time;
      edge_time = now + period_ns / 2.0;
      f.spots_at_start = spot_sent;
      if (!rst_n || compute_in_reset) begin
        f.state = FRAME_SKIPPED;
        $display("[%0t] %s starts in compute reset and is ignored", now, f.name());
        return;
      end
      if (f.expect_skip) begin
        skip_frame(f);
        return;
      end
      if (!f.maybe && edge_time - compute_release_time < LOAD_TIME_NS - 0.01) begin
        fail($sformatf("bench timing: %s starts %0.1f ns after the compute reset", f.name(),
                       edge_time - compute_release_time));
      end
      for (int r = 0; r < f.rows && !f.unchecked; r++) begin
        halo_expect e;
        bit [35:0] data;
        int w;
        w = f.cfg.width;

        // Form the data before new(): a function result passed straight into new() arrived as zero in Verilator.
        data = halo_word(f.scene.get(0, r), f.scene.get(1, r), f.scene.get(2, r));
        e = new(f, r, f.beat1_cycle[r], data, r == 0);
        west_expect.push_back(e);
        data = halo_word(f.scene.get(w - 3, r), f.scene.get(w - 2, r), f.scene.get(w - 1, r));
        e = new(f, r, f.row_last_cycle[r], data, r == 0);
        east_expect.push_back(e);
      end
      checking.push_back(f);
      if (f.maybe) f.state = FRAME_UNKNOWN;
      else accept_frame(f);
    endfunction

    // Expected outputs of an accepted frame
    function bit prepare(frame_item f);
      if (f.unchecked) begin
        f.prepared = 1;
        return 1;
      end
      if (!f.extract()) begin
        peak_t peaks[$];
        if (lists.flush(f.spots_at_start)) begin
          counter_expect[COUNTER_LISTS_DISCARDED]++;
          $display("[%0t] list beats left at the change to find mode are discarded", now);
        end
        sfe_model::find(f.image, f.cfg, peaks);
        sfe_model::records(peaks, 0, f.cfg.width, f.records);
      end else begin
        int earlier_value;
        earlier_value = lists.discarded;
        if (!lists.take(f.number, f.spots)) return 0;
        counter_expect[COUNTER_LISTS_DISCARDED] += lists.discarded - earlier_value;
        sfe_model::extract(f.image, f.cfg, f.spots, 0, f.results);
      end
      f.prepared = 1;
      return 1;
    endfunction

    function void finish_frame(frame_item f);
      f.finished = 1;
      f.trailer_cycle = cycle;
      last_trailer_cycle = cycle;
      if (f.extract()) begin
        counter_expect[COUNTER_SPOTS_MEASURED] += f.measured;
        counter_expect[COUNTER_SPOTS_DROPPED] += f.not_measured;
        $display("[%0t] %s done: %0d results, %0d measured, %0d full%s", now, f.name(), f.received, f.measured,
                 f.full_seen, string'(f.matched ? "" : ", MISMATCHED"));
      end else begin
        $display("[%0t] %s done: %0d of %0d records%s", now, f.name(), f.received, f.records.size(),
                 string'(f.matched ? "" : ", MISMATCHED"));
      end
      if (f.matched && !f.unchecked) pixels_matched += longint'(f.cfg.width) * longint'(f.rows);
    endfunction

    function void mismatch(frame_item f, string text);
      if (f.matched && f.extract()) begin
        for (int i = f.received - 4; i < f.received; i++) begin
          if (i >= 0) $display("  earlier result %0d: spot %h (x %0d y %0d), expected %h", i, f.results[i].spot,
                               spot_x(f.results[i].spot), spot_y(f.results[i].spot),
                               result_word(f.results[i].status, int'(f.results[i].intensity)));
        end
      end
      f.matched = 0;
      fail($sformatf("%s beat %0d: %s", f.name(), f.received, text));
    endfunction

    // Compare one result beat with the model
    function void compare_beat(frame_item f, bit [32:0] beat);
      bit last;
      bit [31:0] data;
      last = beat[32];
      data = beat[31:0];
      if (f.unchecked) begin
        f.captured.push_back(beat);
        if (last) void'(trailer_flag.trailer());
        else if (f.extract()) trailer_flag.result(data[31:24]);
        if (last) finish_frame(f);
        else f.received++;
        return;
      end

      // Trailer
      if (last) begin
        bit overflow;
        bit flag;
        bit [31:0] expected;
        overflow = 0;
        flag = trailer_flag.trailer();
        if (!f.extract()) begin
          if (!f.allow_drop && f.received != f.records.size()) begin
            mismatch(f, $sformatf("trailer after %0d of %0d records", f.received, f.records.size()));
          end
          overflow = f.received != f.records.size();
          if (f.received < f.prefix_min) mismatch(f, $sformatf("only %0d records before the FIFO filled", f.received));
          counter_expect[COUNTER_RECORDS_DROPPED] += f.records.size() - f.received;
        end else if (f.received != f.results.size()) begin
          mismatch(f, $sformatf("trailer after %0d of %0d results", f.received, f.results.size()));
        end
        expected = trailer_word(f.received, f.number, f.extract() ? flag : overflow);
        if (data !== expected) mismatch(f, $sformatf("trailer expected %h, got %h", expected, data));
        else if (f.extract()) flag_trailers[flag]++;
        finish_frame(f);
        return;
      end

      // Record of a find frame
      if (!f.extract()) begin
        if (!f.allow_drop) begin
          if (f.record_index >= f.records.size()) mismatch(f, $sformatf("extra record %h", data));
          else if (data !== f.records[f.record_index]) begin
            mismatch(f, $sformatf("record expected %h, got %h", f.records[f.record_index], data));
          end
          f.record_index++;
        end else begin
          int found;
          found = -1;
          for (int j = f.record_index; j < f.records.size(); j++) begin
            if (f.records[j] == data) begin
              found = j;
              break;
            end
          end
          if (found < 0) mismatch(f, $sformatf("record %h is not a later record of the frame", data));
          else if (f.prefix_min > 0 && found != f.record_index) mismatch(f, $sformatf("record %h skips records", data));
          if (found >= 0) f.record_index = found + 1;
        end
        f.received++;
        return;
      end

      // Result of an extract frame
      trailer_flag.result(data[31:24]);
      if (f.received >= f.results.size()) begin
        mismatch(f, $sformatf("extra result %h", data));
      end else begin
        result_t r;
        bit [31:0] exact;
        bit fine;
        r = f.results[f.received];
        exact = result_word(r.status, int'(r.intensity));
        fine = data == exact;
        if (r.status == STATUS_MEASURED) begin
          bit behind;
          behind = f.received > 0 && (f.results[f.received - 1].status != STATUS_MEASURED || f.last_status != STATUS_MEASURED);
          if (f.list_late || f.received >= f.late_from) fine = data == result_word(STATUS_PASSED, 0);
          else if (f.group_check) fine = fine || data == result_word(STATUS_FULL, 0);
          else if (f.allow_full && data == result_word(STATUS_FULL, 0)) fine = 1;
          else if ((f.allow_passed || f.allow_full || behind) && data == result_word(STATUS_PASSED, 0)) fine = 1;
        end
        if (!fine) begin
          if (r.status == STATUS_MEASURED && (f.list_late || f.received >= f.late_from)) begin
            exact = result_word(STATUS_PASSED, 0);
          end
          mismatch(f, $sformatf("spot %h (x %0d y %0d qx %0d qy %0d): expected %h%s, got %h", r.spot, spot_x(r.spot),
                                spot_y(r.spot), spot_qx(r.spot), spot_qy(r.spot), exact,
                                string'(f.allow_full ? " or full or passed" : ""), data));
        end
        f.last_status = data[31:24];
        if (data[31:24] == STATUS_MEASURED) f.measured++;
        else f.not_measured++;
        if (data[31:24] == STATUS_MEASURED && data == exact) f.exact_measured++;
        if (data[31:24] == STATUS_FULL) f.full_seen++;
      end
      f.received++;
    endfunction

    // Report the extract trailers by bit 29, and fail when a value that the run must show is missing
    function void check_trailer_flags();
      $display("extract trailers: %0d with bit 29 at 0, %0d at 1", flag_trailers[0], flag_trailers[1]);
      foreach (flag_wanted[value]) begin
        if (flag_wanted[value] && flag_trailers[value] == 0) fail($sformatf("no extract trailer with bit 29 at %0d", value));
      end
    endfunction

    function void check_results();
      while (1) begin
        frame_item f;
        if (checking.size() == 0) begin
          if (res_beats.size() > 0) begin
            fail($sformatf("result beat %h with no frame in progress", res_beats[0]));
            res_beats.delete();
          end
          return;
        end
        f = checking[0];
        if (f.state == FRAME_SKIPPED) begin
          void'(checking.pop_front());
          continue;
        end
        if (f.state == FRAME_UNKNOWN || f.hold) return;
        if (!f.prepared && !prepare(f)) return;
        if (res_beats.size() == 0) return;
        compare_beat(f, res_beats.pop_front());
        if (f.finished) void'(checking.pop_front());
      end
    endfunction

    // Check each byte that leaves the ring
    function void observe_ring();
      longint m;
      ring_byte_t out;
      m = ring_cycle;
      out.valid = ring_out_valid;
      out.sop = ring_out_sop;
      out.data = ring_out_data;
      ring_out_hist[m] = out;
      if (ring_out_hist.exists(m - 256)) ring_out_hist.delete(m - 256);
      if (ring_in_hist.exists(m - 256)) ring_in_hist.delete(m - 256);
      if (ring_position.exists(m - 256)) ring_position.delete(m - 256);
      if (!ring_rst_n) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
      end else if (m > ring_quiet_until) begin
        ring_byte_t in;
        int position;
        in = ring_in_hist.exists(m - RING_DELAY) ? ring_in_hist[m - RING_DELAY] : '0;
        position = ring_position.exists(m - RING_DELAY) ? ring_position[m - RING_DELAY] : -1;
        if (ring_out_valid !== in.valid) begin
          fail($sformatf("ring_out_valid %b where the byte taken %0d cycles before has valid %b", ring_out_valid,
                         RING_DELAY + 1, in.valid));
        end else if (in.valid) begin
          if (ring_out_sop !== in.sop) fail($sformatf("ring_out_sop %b, byte in had %b", ring_out_sop, in.sop));
          if ((position < 0 || position == 0 || position == 2) && ring_out_data !== in.data) begin
            fail($sformatf("ring byte at position %0d changed from %h to %h", position, in.data, ring_out_data));
          end
          if (position == 1 && ring_out_data !== in.data - 8'd1) begin
            fail($sformatf("hop count %h passed on as %h", in.data, ring_out_data));
          end
        end
      end
    endfunction

    function void drive_ring();
      longint n;
      ring_byte_t b;
      int position;
      n = ring_cycle + 1;
      b = '0;
      if (ring_plan.exists(n)) begin
        b = ring_plan[n];
        ring_plan.delete(n);
      end
      ring_in_valid = b.valid;
      ring_in_sop = b.valid ? b.sop : rng.chance(20);
      ring_in_data = b.valid ? b.data : 8'(rng.word());
      ring_in_hist[n] = b;
      if (b.valid && b.sop) position = 0;
      else if (b.valid && ring_last_valid && ring_last_position >= 0 && ring_last_position < 7) position = ring_last_position + 1;
      else position = -1;
      ring_position[n] = position;
      ring_last_valid = b.valid;
      ring_last_position = position;
    endfunction

    function void ring_bytes(int opcode, bit broadcast, int hop, int address, bit [31:0] data, bit [1:0] flags,
                                       output bit [7:0] tx[8]);
      tx[0] = {3'b000, broadcast, 4'(opcode)};
      tx[1] = 8'(hop);
      tx[2] = 8'(address);
      tx[3] = data[7:0];
      tx[4] = data[15:8];
      tx[5] = data[23:16];
      tx[6] = data[31:24];
      tx[7] = {6'd0, flags};
    endfunction

    // Note the first and the last cycle of a self-test run in which spot_tready is low
    function void observe_bist();
      if (!bist_watch || !rst_n) return;
      if (spot_tready === 1'b0 && bist_fall_cycle < 0) bist_fall_cycle = cycle;
      if (spot_tready === 1'b1 && bist_fall_cycle >= 0 && bist_rise_cycle < 0) bist_rise_cycle = cycle;
    endfunction

    // Whether the block should accept a commit now; unsure near a frame start or a reset
    function bit commit_allowed(int frame, bit since, int last);
      int difference;
      if (pending_valid) return 0;
      if (ring_cycle - ring_release_cycle < 34) return 0;
      if (!since) return 1;
      difference = (frame - last) & 255;
      return difference >= 2 && difference <= 127;
    endfunction

    // Register value the bench expects; 0 for a field it does not know
    function bit expected_register(int address, output bit [31:0] value);
      value = 0;
      if (address == BIST_CONTROL_ADDRESS) begin
        value = bist_control;
        return 1;
      end
      if (address == BIST_STATUS_ADDRESS || address == BIST_FAIL_ADDRESS) return 0;
      if (address == 8'h00) value = ID_VALUE;
      else if (address >= 8'h01 && address <= 8'h0E) value = programmed[address] & sfe_config::writable_bits(address);
      else if (address == 8'h10) value = {15'd0, commit_refused, 8'(commit_frame), 6'd0, 2'(commit_state)};
      else if (address == 8'h11) begin
        value = {24'd0, 8'(active_frame)};
        return active_frame_known;
      end else if (address == 8'h12) begin
        value = {22'd0, 1'b1, accepted_since_reset, accepted_since_reset ? 8'(last_accepted) : 8'd0};
      end else if (address >= 8'h20 && address <= 8'h28) begin
        value = 32'(counter_expect[address - 8'h20] & 16'hFFFF);
      end
      return 1;
    endfunction

    // New frame with the set that will be active for it
    function frame_item new_frame(string label = "");
      frame_item f;
      sfe_config cfg;
      cfg = (pending_valid && commit_applies(frame_counter, pending_frame)) ? pending_cfg : planned_cfg;
      f = new(frame_ids, frame_counter, cfg);
      frame_ids++;
      frame_counter = (frame_counter + 1) & 255;
      f.label = label;
      sfe_scene::any(f.scene, rng);
      return f;
    endfunction

    // Plan the halo beats of one row and fill the model's halo columns
    function void plan_halo(frame_item f, int r, longint row_start, longint row_last, longint previous_last);
      int w;
      bit [35:0] good;
      longint a;
      bit used;
      w = f.cfg.width;

      // West neighbour, one row ahead
      good = halo_word(f.scene.get(-3, r), f.scene.get(-2, r), f.scene.get(-1, r));
      used = 0;
      case (f.west_action[r])
        HALO_NORMAL: begin
          a = row_start - (f.west_offset[r] > 0 ? f.west_offset[r] : rng.range(3, 16));
          if (a <= previous_last) a = previous_last + 1;
          if (a <= cycle + 1) a = cycle + 2;
          if (a < row_start) begin
            west_plan[a] = {r == 0, good};
            used = 1;
          end
        end
        HALO_LATE: begin
          west_plan[row_start + 1] = {r == 0, good};
        end
        HALO_WRONG_START: begin
          west_plan[row_start - (f.west_offset[r] > 0 ? f.west_offset[r] : rng.range(3, 16))] = {r != 0, good};
        end
        HALO_DOUBLE: begin
          west_plan[row_start - rng.range(10, 16)] = {r == 0, 36'(rng.next())};
          west_plan[row_start - rng.range(3, 8)] = {r == 0, good};
          used = 1;
        end
        default: ;
      endcase
      if (used) begin
        for (int x = -3; x < 0; x++) f.image.set(x, r, f.scene.get(x, r));
      end else if (f.cfg.has_west) begin
        f.west_misses++;
      end

      // East neighbour, one row behind
      good = halo_word(f.scene.get(w, r), f.scene.get(w + 1, r), f.scene.get(w + 2, r));
      used = 0;
      case (f.east_action[r])
        HALO_NORMAL: begin
          east_plan[row_last + (f.east_offset[r] > 0 ? f.east_offset[r] : rng.range(11, 22))] = {r == 0, good};
          used = 1;
        end
        HALO_LATE: begin
          east_plan[row_last + rng.range(26, 27)] = {r == 0, good};
        end
        HALO_WRONG_START: begin
          east_plan[row_last + (f.east_offset[r] > 0 ? f.east_offset[r] : rng.range(11, 22))] = {r != 0, good};
        end
        HALO_DOUBLE: begin
          a = row_last + rng.range(11, 15);
          east_plan[a] = {r == 0, good};
          east_plan[a + rng.range(2, 6)] = {r == 0, 36'(rng.next())};
          used = 1;
        end
        default: ;
      endcase
      if (used) begin
        for (int x = w; x < w + 3; x++) f.image.set(x, r, f.scene.get(x, r));
      end else if (f.cfg.has_east) begin
        f.east_misses++;
      end
    endfunction

    // Plan every beat of a frame from start on
    function void schedule_frame(frame_item f, longint start);
      int half;
      longint t;
      longint previous_last;
      half = f.cfg.width / 2;
      f.image = new(f.cfg.width, f.rows);
      f.beat1_cycle = new[f.rows + 1];
      f.row_last_cycle = new[f.rows + 1];
      f.row_errors = 0;
      f.west_misses = 0;
      f.east_misses = 0;
      f.first_cycle = start;
      t = start;
      previous_last = start - 30;
      for (int r = 0; r <= f.rows; r++) begin
        int beats;
        longint row_start;
        longint row_last;
        beats = r < f.rows ? half : f.partial_beats;
        if (beats == 0) break;
        row_start = t;
        f.beat1_cycle[r] = -1;
        for (int b = 0; b < beats; b++) begin
          pixel_beat_t beat;
          if (r == f.bubble_row && b == f.bubble_beat && b > 0) t += f.bubble_length;
          beat.data = rng.word();
          beat.data[11:0] = 12'(f.scene.get(2 * b, r));
          beat.data[27:16] = 12'(f.scene.get(2 * b + 1, r));
          beat.user = 0;
          if (r == 0 && b == 0) begin
            beat.user = 1;
            beat.data[15:12] = 4'(f.number);
            beat.data[31:28] = 4'(f.number >> 4);
          end
          beat.last = b == half - 1;
          if (r < f.rows && b == half - 1 && f.tlast_missing[r]) beat.last = 0;
          if (r < f.rows && b == f.tlast_extra[r]) beat.last = 1;
          pixel_plan[t] = beat;
          if (b == 1) f.beat1_cycle[r] = t;
          row_last = t;
          t++;
        end
        f.last_cycle = row_last;
        if (r == f.rows) break;
        f.row_last_cycle[r] = row_last;
        if (f.tlast_missing[r]) f.row_errors++;
        if (f.tlast_extra[r] >= 0 && f.tlast_extra[r] < half - 1) f.row_errors++;
        if (r < f.rows - 1 && f.line_gap[r] < 24) f.row_errors++;
        for (int x = 0; x < f.cfg.width; x++) f.image.set(x, r, f.scene.get(x, r));
        plan_halo(f, r, row_start, row_last, previous_last);
        previous_last = row_last;
        t = row_last + 1 + f.line_gap[r];
      end
      if (f.rows < f.cfg.height) f.row_errors++;
    endfunction

    // Send a frame at the earliest time the gaps and the commit allow
    function void send_frame(frame_item f, longint earliest = 0);
      longint start;
      start = earliest > cycle + 1 ? earliest : cycle + 24;
      if (next_frame_earliest > start) start = next_frame_earliest;
      if (pending_valid && commit_applies(f.number, pending_frame) && commit_ready_cycle > start) start = commit_ready_cycle;
      schedule_frame(f, start);
      scheduled.push_back(f);
      planned_cfg = f.cfg.copy();
      next_frame_earliest = f.last_cycle + 1 + 3 * f.cfg.width / 2 + 100;
    endfunction

    // Pixel beats that belong to no frame of the bench
    function void send_raw_beats(longint start, int count, bit first_user);
      for (int b = 0; b < count; b++) begin
        pixel_beat_t beat;
        beat.data = rng.word();
        beat.user = first_user && b == 0;
        beat.last = 0;
        pixel_plan[start + b] = beat;
      end
    endfunction

    // Random line gaps at or above the minimum
    function void random_gaps(frame_item f);
      foreach (f.line_gap[r]) f.line_gap[r] = rng.chance(70) ? 24 : rng.range(25, 60);
    endfunction

    function sfe_config make_config(bit mode, int width, int height);
      sfe_config cfg;
      cfg = compute_cfg.copy();
      cfg.mode = mode;
      cfg.width = width;
      cfg.height = height;
      cfg.has_west = 1;
      cfg.has_east = 1;
      return cfg;
    endfunction

    function int random_width();
      int widths[10];
      widths = '{8, 12, 16, 20, 32, 44, 64, 96, 128, 200};
      return widths[rng.range(0, 9)];
    endfunction

    // Plan a list for an extract frame and queue it for the spot stream
    function void plan_conforming_list(frame_item f, int rate, int percent, int outside);
      bit [31:0] spots[$];
      int period;
      period = f.cfg.width / 2 + 24;
      if (rng.chance(30)) begin
        peak_t peaks[$];
        bit [31:0] records[$];
        sfe_config probe;
        probe = f.cfg.copy();
        probe.threshold = rng.range(0, 300);
        sfe_model::find(f.scene, probe, peaks);
        sfe_model::records(peaks, 0, f.cfg.width, records);
        sfe_lists::conform(records, f.cfg.width, f.cfg.height, period, rate, PATCH_ENTRIES, spots);
      end else begin
        sfe_lists::conforming(rng, f.cfg.width, f.cfg.height, period, rate, PATCH_ENTRIES, percent, spots);
      end
      sfe_lists::add_outside(rng, f.cfg.width, f.cfg.height, outside, spots);
      lists.push_list(f.number, spots);
    endfunction

    // Drop the list beats not yet sent, as a host that is reset with the block does
    function void drop_unsent_list();
      int kept;
      kept = spot_sent + (spot_transfer_next ? 1 : 0);
      while (lists.beats.size() > kept) void'(lists.beats.pop_back());
      if (!spot_transfer_next) spot_holding = 0;
      spot_prev_pending = 0;
    endfunction

    // Clear the plans of everything not yet sent
    function void clear_plans();
      pixel_plan.delete();
      west_plan.delete();
      east_plan.delete();
      scheduled.delete();
      next_frame_earliest = cycle + 4;
    endfunction

    // Drive every input at random and check nothing, as before the first reset
    function void scramble_pins();
      pix_tvalid = rng.chance(50);
      pix_tuser = rng.chance(20);
      pix_tlast = rng.chance(20);
      pix_tdata = rng.word();
      spot_tvalid = rng.chance(50);
      spot_tlast = rng.chance(30);
      spot_tdata = rng.word();
      res_tready = rng.chance(50);
      halo_w_in_valid = rng.chance(30);
      halo_w_in_start = rng.chance(30);
      halo_w_in_data = {rng.word(), 4'(rng.word())};
      halo_e_in_valid = rng.chance(30);
      halo_e_in_start = rng.chance(30);
      halo_e_in_data = {rng.word(), 4'(rng.word())};
      spot_holding = 0;
      spot_prev_pending = 0;
      res_prev_pending = 0;
    endfunction

    // Compute clock edge: observe the block, then plan the coming edge
    function void clock_negedge();
      account_spot();
      if (!rst_n && !compute_in_reset) begin
        compute_in_reset = 1;
        on_compute_reset();
      end else if (rst_n && compute_in_reset) begin
        compute_in_reset = 0;
      end
      if (scramble) begin
        scramble_pins();
        return;
      end
      check_quiet();
      check_direction();
      observe_results();
      observe_halo();
      drive_spots();
      drive_stream();
      check_results();
      observe_bist();
    endfunction

    // Ring clock edge: check the pass-through, then plan the coming edge
    function void ring_negedge();
      if (!ring_rst_n && !ring_in_reset) begin
        ring_in_reset = 1;
        on_ring_reset();
      end else if (ring_rst_n && ring_in_reset) begin
        ring_in_reset = 0;
        ring_release_cycle = ring_cycle;
        ring_quiet_until = ring_cycle + 4;
      end
      if (scramble) begin
        ring_in_valid = rng.chance(50);
        ring_in_sop = rng.chance(30);
        ring_in_data = 8'(rng.word());
        return;
      end
      observe_ring();
      ring_service();
      drive_ring();
    endfunction



    // Ring transfers, planned and collected at ring edges in the order asked
    function int ring_request(bit [7:0] tx[8], bit [7:0] valid_mask, longint at);
      ring_transfer_t request;
      request.id = ring_ids;
      request.length = 8 + $countones(~valid_mask);
      request.bytes = '{default: '0};
      for (int k = 0, t = 0; k < 8; k++) begin
        if (!valid_mask[k]) t++;
        request.bytes[t] = {1'b1, k == 0, tx[k]};
        t++;
      end
      request.at = at;
      request.start = -1;
      ring_ids++;
      ring_waiting.push_back(request);
      return request.id;
    endfunction

    function int ring_request_raw(ring_byte_t byte_stream[$]);
      ring_transfer_t request;
      request.id = ring_ids;
      request.length = byte_stream.size();
      request.bytes = '{default: '0};
      foreach (byte_stream[k]) request.bytes[k] = byte_stream[k];
      request.at = 0;
      request.start = -1;
      ring_ids++;
      ring_waiting.push_back(request);
      return request.id;
    endfunction

    // A well-formed packet whose first byte is taken on edge start, planned at once
    function int ring_request_from(bit [7:0] tx[8], longint start);
      ring_transfer_t request;
      request.id = ring_ids;
      request.length = 8;
      request.bytes = '{default: '0};
      for (int k = 0; k < 8; k++) begin
        request.bytes[k] = {1'b1, k == 0, tx[k]};
        ring_plan[start + k] = request.bytes[k];
      end
      request.at = start;
      request.start = start;
      ring_free = start + 10;
      ring_ids++;
      ring_waiting.push_back(request);
      return request.id;
    endfunction

    function void ring_service();
      foreach (ring_waiting[i]) begin
        if (ring_waiting[i].start < 0) begin
          longint start;
          start = ring_cycle + 2;
          if (ring_free > start) start = ring_free;
          if (ring_waiting[i].at > start) start = ring_waiting[i].at;
          for (int k = 0; k < ring_waiting[i].length; k++) begin
            if (ring_waiting[i].bytes[k].valid) ring_plan[start + k] = ring_waiting[i].bytes[k];
          end
          ring_free = start + ring_waiting[i].length + rng.range(0, 2);
          ring_waiting[i].start = start;
        end
      end
      while (ring_waiting.size() > 0 && ring_cycle >= ring_waiting[0].start + ring_waiting[0].length - 1 + RING_DELAY) begin
        ring_transfer_t done;
        done = ring_waiting.pop_front();
        for (int k = 0; k < done.length; k++) done.received[k] = ring_out_hist[done.start + k + RING_DELAY];
        ring_finished[done.id] = done;
      end
    endfunction

    function bit ring_done(int id);
      return ring_finished.exists(id);
    endfunction

    // What left the block for the valid bytes of a packet
    function void ring_result(int id, output bit [7:0] rx[8], output bit [7:0] rx_valid);
      ring_transfer_t done;
      int k;
      done = ring_finished[id];
      ring_finished.delete(id);
      k = 0;
      rx_valid = '0;
      for (int t = 0; t < done.length && k < 8; t++) begin
        if (!done.bytes[t].valid) continue;
        rx[k] = done.received[t].data;
        rx_valid[k] = done.received[t].valid;
        k++;
      end
    endfunction

    function void ring_result_raw(int id, ref ring_byte_t received[$]);
      ring_transfer_t done;
      done = ring_finished[id];
      ring_finished.delete(id);
      received.delete();
      for (int t = 0; t < done.length; t++) received.push_back(done.received[t]);
    endfunction



    // Fields of a well-formed command that never change
    function void command_result(int opcode, int hop, bit [1:0] flags, bit [7:0] tx[8], bit [7:0] rx[8],
                                 bit [7:0] rx_valid, output bit [31:0] data_out, output bit [1:0] flags_out);
      if (rx_valid !== 8'hFF) fail($sformatf("ring packet opcode %0d left with valid bytes %b", opcode, rx_valid));
      if (rx[0] !== tx[0] || rx[2] !== tx[2]) fail($sformatf("ring packet header changed: %h %h", rx[0], rx[2]));
      if (rx[1] !== 8'(hop - 1)) fail($sformatf("hop count %0d passed on as %0d", hop, rx[1]));
      if (rx[7][7:2] !== 6'd0) fail($sformatf("ring flag byte %h", rx[7]));
      if ((rx[7][1:0] & flags) !== flags) fail($sformatf("ring flags %b arrived, %b left", flags, rx[7][1:0]));
      data_out = {rx[6], rx[5], rx[4], rx[3]};
      flags_out = rx[7][1:0];
    endfunction

    function void write_result(int address, bit [31:0] value, bit [31:0] data_out, bit [1:0] flags);
      bit writable;
      writable = sfe_config::writable_bits(address) != 0;
      if (data_out !== value) fail($sformatf("write of %h: data changed to %h", address, data_out));
      if (flags !== (writable ? 2'b01 : 2'b11)) fail($sformatf("write of %h: flags %b", address, flags));
      if (writable) programmed[address] = value & sfe_config::writable_bits(address);
    endfunction

    // Whether the block should accept a commit now, and whether that is unsure near a frame start
    function bit commit_predict(int frame, output bit unsure);
      bit predicted;
      predicted = commit_allowed(frame, accepted_since_reset, last_accepted);
      unsure = now - last_accept_time < SNAPSHOT_DELAY_NS && predicted != commit_allowed(frame, stale_since, stale_last);
      return predicted;
    endfunction

    function bit commit_result(int frame, bit [1:0] flags, bit predicted, bit unsure);
      bit accepted;
      if (flags[0] !== 1'b1) fail("commit not acknowledged");
      accepted = !flags[1];
      if (!unsure && accepted != predicted) begin
        fail($sformatf("commit of frame %0d %s, expected %s", frame, string'(accepted ? "accepted" : "refused"),
                       string'(predicted ? "accepted" : "refused")));
      end
      if (accepted) begin
        pending_valid = 1;
        pending_frame = frame & 255;
        pending_cfg = new();
        pending_cfg.load(programmed);
        pending_race = 0;
        commit_state = 1;
        commit_frame = frame & 255;
        commit_refused = 0;
        commit_ready_cycle = cycle + COMMIT_MARGIN;
      end else begin
        commit_refused = 1;
      end
      $display("[%0t] commit of frame %0d %s", now, frame & 255, string'(accepted ? "accepted" : "refused"));
      return accepted;
    endfunction

    function bit cancel_result(bit [1:0] flags);
      bit accepted;
      if (flags[0] !== 1'b1) fail("cancel not acknowledged");
      accepted = !flags[1];
      if (accepted != pending_valid) fail($sformatf("cancel %s", string'(accepted ? "accepted" : "refused")));
      if (accepted) begin
        pending_valid = 0;
        commit_state = 3;
        commit_refused = 0;
      end else begin
        commit_refused = 1;
      end
      return accepted;
    endfunction

    // Compare a register read with the bench's view
    function void compare_register(int address, ref bit [31:0] value);
      bit [31:0] expected;
      bit known;
      known = expected_register(address, expected);
      if (address == 8'h12 && !accepted_since_reset) value[7:0] = 8'd0;
      if (known && value !== expected) fail($sformatf("register %h: expected %h, got %h", address, expected, value));
    endfunction

    // The set that the next frame will use without a new commit
    function sfe_config upcoming_config();
      return (pending_valid && commit_applies(frame_counter, pending_frame)) ? pending_cfg : planned_cfg;
    endfunction

    // Register writes that make the programmed registers hold cfg
    function void config_writes(sfe_config cfg, ref int addresses[$], ref bit [31:0] values[$]);
      bit [31:0] wanted[REGISTER_COUNT];
      sfe_settings::registers(cfg, wanted);
      addresses.delete();
      values.delete();
      for (int address = 1; address <= 8'h0E; address++) begin
        if (((programmed[address] ^ wanted[address]) & sfe_config::writable_bits(address)) != 0) begin
          addresses.push_back(address);
          values.push_back(wanted[address]);
        end
      end
    endfunction

    function bit busy();
      return scheduled.size() > 0 || checking.size() > 0 || pixel_plan.size() > 0;
    endfunction

    function void report_stuck(int limit);
      frame_item f;
      if (checking.size() == 0) return;
      f = checking[0];
      fail($sformatf("%s still waiting after %0d cycles: %0d beats received, prepared %b, state %0d", f.name(), limit,
                     f.received, f.prepared, f.state));
      checking.delete();
    endfunction

  endclass

endpackage
