// murun-SFE pair testbench classes

package sfe_pair_tb_pkg;

  import sfe_model_pkg::*;

  // image and stream geometry
  localparam int STRIPES = 2;
  localparam int STRIPE_COLUMNS = 1000;
  localparam int IMAGE_COLUMNS = STRIPES * STRIPE_COLUMNS;
  localparam int ROW_BEATS = STRIPE_COLUMNS / 2;
  localparam int LINE_GAP = 24;
  localparam int FRAME_GAP = 3 * STRIPE_COLUMNS / 2 + 100;
  localparam int STAGGER_MIN = 8;
  localparam int STAGGER_MAX = 16;
  localparam int EAST_HALO_WINDOW = 24;

  // latencies at the pair's ports
  // The boundary registers add one cycle on each side of the stripes.
  localparam int RING_LATENCY = 6;
  localparam int HALO_OUT_EARLIEST = 3;
  localparam int HALO_OUT_LATEST = 7;

  // ring packet fields
  localparam int OPCODE_NONE = 0;
  localparam int OPCODE_READ = 1;
  localparam int OPCODE_WRITE = 2;
  localparam int OPCODE_COMMIT = 3;
  localparam int OPCODE_CANCEL = 4;
  localparam bit [1:0] FLAGS_NONE = 2'b00;
  localparam bit [1:0] FLAGS_ACKNOWLEDGED = 2'b01;
  localparam bit [1:0] FLAGS_REFUSED = 2'b11;
  localparam int EVERY_STRIPE = -1;

  // register addresses
  localparam int ADDRESS_ID = 8'h00;
  localparam int ADDRESS_CONTROL = 8'h01;
  localparam int ADDRESS_WIDTH = 8'h02;
  localparam int ADDRESS_HEIGHT = 8'h03;
  localparam int ADDRESS_THRESHOLD = 8'h04;
  localparam int ADDRESS_SHIFT = 8'h05;
  localparam int ADDRESS_COEF0 = 8'h06;
  localparam int ADDRESS_COEF1 = 8'h07;
  localparam int ADDRESS_WEIGHT0 = 8'h08;
  localparam int ADDRESS_WEIGHT6 = 8'h0E;
  localparam int ADDRESS_COMMIT_STATUS = 8'h10;
  localparam int ADDRESS_ACTIVE_FRAME = 8'h11;
  localparam int ADDRESS_STATUS = 8'h12;
  localparam int ADDRESS_COUNTER0 = 8'h20;
  localparam bit [31:0] ID_WORD = DESIGN_ID;

  // counters in register order
  localparam int COUNTERS = 9;
  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_SKIPPED = 1;
  localparam int COUNT_ROW_ERRORS = 2;
  localparam int COUNT_WEST_MISSES = 3;
  localparam int COUNT_EAST_MISSES = 4;
  localparam int COUNT_RECORDS_DROPPED = 5;
  localparam int COUNT_SPOTS_MEASURED = 6;
  localparam int COUNT_SPOTS_DROPPED = 7;
  localparam int COUNT_LISTS_DISCARDED = 8;

  // self-test run in clk cycles, from the edge that accepts the start to the edge that sets DONE
  localparam int BIST_RUN_CYCLES = 5127;

  // commit states in COMMIT_STATUS
  localparam int COMMIT_NONE = 0;
  localparam int COMMIT_WAITING = 1;
  localparam int COMMIT_APPLIED = 2;
  localparam int COMMIT_CANCELLED = 3;

  // expected result beat
  typedef struct {
    bit [31:0] data;
    bit last;
    int frame_index;
    string what;
  } expected_beat_t;

  // expected outer halo beat
  typedef struct {
    longint reference_cycle;
    bit [35:0] data;
    bit start;
    int frame_index;
    int row;
  } expected_halo_t;

  // Random numbers, the same in every simulator
  class pair_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 64'd1;
      repeat (4) void'(word());
    endfunction

    function bit [31:0] word();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    function real uniform(real low, real high);
      return low + (high - low) * real'(word()) / 4294967296.0;
    endfunction
  endclass

  // Image of clusters and noise
  class pair_scene;
    int rows;
    int background;
    int noise;
    real blob_x[$];
    real blob_y[$];
    real blob_amplitude[$];
    real blob_sigma[$];
    int mirror_column[$];
    int mirror_row[$];

    function new(int rows, int background, int noise);
      this.rows = rows;
      this.background = background;
      this.noise = noise;
    endfunction

    function void add_blob(real x, real y, real amplitude, real sigma);
      blob_x.push_back(x);
      blob_y.push_back(y);
      blob_amplitude.push_back(amplitude);
      blob_sigma.push_back(sigma);
    endfunction

    // Add a tie between two columns
    // The pixels around it are mirrored, so that both responses are equal and the west one is the peak.
    function void add_tie(int west_column, int row, real amplitude);
      add_blob(real'(west_column) + 0.5, real'(row), amplitude, 1.1);
      mirror_column.push_back(west_column);
      mirror_row.push_back(row);
    endfunction

    // Add clusters at random places
    function void add_random(pair_random rng, int count, int first_column, int last_column, real low, real high);
      int placed;
      int tries;
      placed = 0;
      tries = 0;
      while (placed < count && tries < 100 * count) begin
        real x;
        real y;
        bit clear;
        tries++;
        x = rng.uniform(real'(first_column), real'(last_column));
        y = rng.uniform(-0.4, real'(rows) - 0.6);
        clear = 1;
        foreach (mirror_column[i]) begin
          if (x > real'(mirror_column[i]) - 9.0 && x < real'(mirror_column[i]) + 10.0 &&
              y > real'(mirror_row[i]) - 7.0 && y < real'(mirror_row[i]) + 7.0) clear = 0;
        end
        if (!clear) continue;
        add_blob(x, y, rng.uniform(low, high), rng.uniform(0.8, 1.6));
        placed++;
      end
    endfunction

    // Draw the scene
    // Halo columns stay 0 where no neighbour is emulated.
    function void render(sfe_image image, pair_random rng, bit west_outer, bit east_outer);
      int span;
      real level[];
      span = IMAGE_COLUMNS + 6;
      level = new[span * rows];
      foreach (level[i]) level[i] = real'(background + rng.range(-noise, noise));

      // Add each cluster within four sigma
      foreach (blob_x[b]) begin
        int reach;
        reach = int'(4.0 * blob_sigma[b]) + 1;
        for (int y = int'(blob_y[b]) - reach; y <= int'(blob_y[b]) + reach; y++) begin
          if (y < 0 || y >= rows) continue;
          for (int x = int'(blob_x[b]) - reach; x <= int'(blob_x[b]) + reach; x++) begin
            real dx;
            real dy;
            if (x < -3 || x > IMAGE_COLUMNS + 2) continue;
            dx = real'(x) - blob_x[b];
            dy = real'(y) - blob_y[b];
            level[y * span + x + 3] += blob_amplitude[b] *
                                       $exp(-(dx * dx + dy * dy) / (2.0 * blob_sigma[b] * blob_sigma[b]));
          end
        end
      end

      // Mirror the rows that decide each tie
      foreach (mirror_column[i]) begin
        for (int y = mirror_row[i] - 3; y <= mirror_row[i] + 3; y++) begin
          if (y < 0 || y >= rows) continue;
          for (int k = 0; k < 8; k++) begin
            int west;
            int east;
            west = mirror_column[i] - k;
            east = mirror_column[i] + 1 + k;
            if (west >= -3 && east <= IMAGE_COLUMNS + 2) level[y * span + east + 3] = level[y * span + west + 3];
          end
        end
      end

      // Round, clip and store
      for (int y = 0; y < rows; y++) begin
        for (int x = -3; x <= IMAGE_COLUMNS + 2; x++) begin
          int value;
          value = int'(level[y * span + x + 3]);
          if (value < 0) value = 0;
          if (value > 4095) value = 4095;
          if (x < 0 && !west_outer) value = 0;
          if (x >= IMAGE_COLUMNS && !east_outer) value = 0;
          image.set(x, y, value);
        end
      end
    endfunction
  endclass

  // One frame of the pair
  class pair_frame;
    string name;
    int number;
    int index;
    int rows;
    sfe_config config_of[STRIPES];
    sfe_image image;
    bit west_emulated;
    bit east_emulated;
    bit minimum_gaps;
    bit fixed_stagger;
    int stagger;
    bit halo_noise;
    bit cut;
    bit skipped;
    bit has_list;
    bit [31:0] spots0[$];
    bit [31:0] spots1[$];
    expected_beat_t expected0[$];
    expected_beat_t expected1[$];
    int records[STRIPES];
    int measured[STRIPES];
    int dropped[STRIPES];
    int west_misses[STRIPES];
    int east_misses[STRIPES];
    int discarded[STRIPES];
    int mismatches;
    bit matched;
    int beats_checked[STRIPES];
    longint first_cycle[STRIPES];
    longint last_cycle[STRIPES];

    function new(string name, int number, int index, sfe_config config0, sfe_config config1);
      this.name = name;
      this.number = number & 255;
      this.index = index;
      config_of[0] = config0;
      config_of[1] = config1;
      rows = config0.height;
      image = new(IMAGE_COLUMNS, rows);
      west_emulated = 0;
      east_emulated = 0;
      minimum_gaps = 0;
      fixed_stagger = 0;
      stagger = -1;
      halo_noise = 0;
      cut = 0;
      skipped = 0;
      has_list = 0;
      mismatches = 0;
      matched = 0;
      foreach (records[s]) begin
        records[s] = 0;
        measured[s] = 0;
        dropped[s] = 0;
        west_misses[s] = 0;
        east_misses[s] = 0;
        discarded[s] = 0;
        beats_checked[s] = 0;
        first_cycle[s] = -1;
        last_cycle[s] = -1;
      end
    endfunction

    function void set_spots(int stripe, bit [31:0] spots[$]);
      has_list = 1;
      if (stripe == 0) spots0 = spots;
      else spots1 = spots;
    endfunction

    function void get_spots(int stripe, ref bit [31:0] spots[$]);
      spots = stripe == 0 ? spots0 : spots1;
    endfunction

    function void push_expected(int stripe, bit [31:0] data, bit last, string what);
      expected_beat_t beat;
      beat.data = data;
      beat.last = last;
      beat.frame_index = index;
      beat.what = what;
      if (stripe == 0) expected0.push_back(beat);
      else expected1.push_back(beat);
    endfunction

    // Model the whole image, then split by stripe
    function void predict();
      peak_t peaks[$];
      if (config_of[0].mode != config_of[1].mode || config_of[0].height != config_of[1].height) begin
        $display("pair_frame: the stripes of frame %0d have different modes or heights", number);
      end
      if (config_of[0].mode == 1'b0) sfe_model::find(image, config_of[0], peaks);
      for (int s = 0; s < STRIPES; s++) begin
        int count;
        bit flag;
        count = 0;
        flag = 0;
        if (config_of[s].mode == 1'b0) begin
          bit [31:0] words[$];
          sfe_model::records(peaks, s * STRIPE_COLUMNS, STRIPE_COLUMNS, words);
          foreach (words[i]) push_expected(s, words[i], 1'b0, $sformatf("record %0d", i));
          count = words.size();
          records[s] = count;
        end else begin
          bit [31:0] spots[$];
          result_t results[$];
          get_spots(s, spots);
          sfe_model::extract(image, config_of[s], spots, s * STRIPE_COLUMNS, results);
          foreach (results[i]) begin
            push_expected(s, result_word(results[i].status, int'(results[i].intensity)), 1'b0,
                          $sformatf("result %0d of spot x %0d y %0d", i, spot_x(results[i].spot), spot_y(results[i].spot)));
            if (results[i].status == STATUS_MEASURED) measured[s]++;
            else dropped[s]++;
          end
          count = results.size();
          flag = status_flag(results);
        end
        push_expected(s, trailer_word(count, number, flag), 1'b1, "trailer");
      end

      // Count halo misses
      // The inner link always delivers, an outer one only when emulated.
      west_misses[0] = (config_of[0].has_west && !west_emulated) ? rows : 0;
      east_misses[0] = 0;
      west_misses[1] = 0;
      east_misses[1] = (config_of[1].has_east && !east_emulated) ? rows : 0;
    endfunction

    // Find a record of the model
    function bit has_record(int stripe, int x, int y);
      expected_beat_t beats[$];
      beats = stripe == 0 ? expected0 : expected1;
      foreach (beats[i]) begin
        if (!beats[i].last && spot_x(beats[i].data) == x && spot_y(beats[i].data) == y) return 1;
      end
      return 0;
    endfunction

    // List records next to the boundary
    function string boundary_records();
      string line;
      line = "";
      foreach (expected0[i]) begin
        if (!expected0[i].last && spot_x(expected0[i].data) >= STRIPE_COLUMNS - 3) begin
          line = {line, $sformatf(" s0(%0d,%0d)", spot_x(expected0[i].data), spot_y(expected0[i].data))};
        end
      end
      foreach (expected1[i]) begin
        if (!expected1[i].last && spot_x(expected1[i].data) <= 2) begin
          line = {line, $sformatf(" s1(%0d,%0d)", spot_x(expected1[i].data), spot_y(expected1[i].data))};
        end
      end
      return line;
    endfunction
  endclass

  // Default register values
  function automatic void base_registers(ref bit [31:0] registers[REGISTER_COUNT]);
    sfe_config::default_registers(registers);
  endfunction

  function automatic bit [31:0] coef0_word(int c0, int c1, int c2, int c3);
    return {8'(c3), 8'(c2), 8'(c1), 8'(c0)};
  endfunction

  function automatic bit [31:0] coef1_word(int c4, int c5);
    return {16'd0, 8'(c5), 8'(c4)};
  endfunction

  // Random weight table
  function automatic void weight_registers(pair_random rng, ref bit [31:0] registers[REGISTER_COUNT]);
    for (int n = 0; n < 28; n++) begin
      int value;
      value = n < 25 ? rng.range(0, 255) : 0;
      registers[ADDRESS_WEIGHT0 + n / 4][8 * (n % 4) +: 8] = 8'(value);
    end
  endfunction

  // Spot with random offsets
  function automatic bit [31:0] random_spot(pair_random rng, int x, int y);
    return spot_word(x, y, rng.range(-2, 2), rng.range(-2, 2));
  endfunction

  // Edge list of one stripe
  // Spots stand at least twelve columns apart, with two-spot bursts on the edges, whose windows reach
  // into the neighbour's columns.
  function automatic void edge_list(pair_random rng, int rows, ref bit [31:0] spots[$]);
    spots.delete();
    for (int y = 0; y < rows; y++) begin
      int x;
      if (y % 3 == 0) begin
        spots.push_back(random_spot(rng, 0, y));
        spots.push_back(random_spot(rng, rng.range(1, 3), y));
        x = 16 + rng.range(0, 8);
      end else if (y % 3 == 1) begin
        spots.push_back(random_spot(rng, rng.range(1, 2), y));
        x = 14 + rng.range(0, 20);
      end else begin
        x = rng.range(0, 30);
      end
      while (x < STRIPE_COLUMNS - 16) begin
        spots.push_back(random_spot(rng, x, y));
        x += rng.range(12, 90);
      end
      if (y % 2 == 0) begin
        spots.push_back(random_spot(rng, STRIPE_COLUMNS - 4 + rng.range(0, 1), y));
        spots.push_back(random_spot(rng, STRIPE_COLUMNS - 2 + rng.range(0, 1), y));
      end else begin
        spots.push_back(random_spot(rng, STRIPE_COLUMNS - 1, y));
      end
    end
  endfunction

  // Short list of one stripe
  // A pair of spots on each edge of every row and a few between, whose windows reach into both halos.
  function automatic void short_list(pair_random rng, int rows, ref bit [31:0] spots[$]);
    spots.delete();
    for (int y = 0; y < rows; y++) begin
      int x;
      spots.push_back(random_spot(rng, rng.range(0, 1), y));
      x = 20 + rng.range(0, 40);
      while (x < STRIPE_COLUMNS - 20) begin
        spots.push_back(random_spot(rng, x, y));
        x += rng.range(120, 300);
      end
      spots.push_back(random_spot(rng, STRIPE_COLUMNS - 2 + rng.range(0, 1), y));
    end
  endfunction

  // Workload list
  // It holds ceil(C/5) spots for a frame period of C cycles, in bursts of two in one column group.
  function automatic void workload_list(pair_random rng, int rows, int total, ref bit [31:0] spots[$]);
    spots.delete();
    for (int y = 0; y < rows; y++) begin
      int count;
      int bursts;
      count = total / rows + (y < total % rows ? 1 : 0);
      bursts = (count + 1) / 2;
      for (int k = 0; k < bursts; k++) begin
        int group;
        group = k * (STRIPE_COLUMNS / 4) / bursts;
        spots.push_back(random_spot(rng, 4 * group + rng.range(0, 1), y));
        if (2 * k + 1 < count) spots.push_back(random_spot(rng, 4 * group + rng.range(2, 3), y));
      end
    end
  endfunction

  // Ring packet bytes
  function automatic void packet_bytes(int opcode, bit broadcast, int hop, int address, bit [31:0] data,
                                       bit [1:0] flags, ref bit [7:0] bytes[8]);
    bytes[0] = {3'b000, broadcast, 4'(opcode)};
    bytes[1] = 8'(hop);
    bytes[2] = 8'(address);
    for (int k = 0; k < 4; k++) bytes[3 + k] = data[8 * k +: 8];
    bytes[7] = {6'd0, flags};
  endfunction

  function automatic bit [31:0] commit_status_word(int state, int frame, bit refused);
    return {15'd0, refused, 8'(frame), 6'd0, 2'(state)};
  endfunction

  function automatic bit [31:0] status_word(int last_frame, bit accepted, bit configured);
    return {22'd0, configured, accepted, 8'(last_frame)};
  endfunction

  // Self-test registers by field
  function automatic string bist_status_text(bit [31:0] word);
    return $sformatf("%h (running %b done %b failed %b memories %b refused %b cut by rst_n %b cut by ring_rst_n %b run %b)",
                     word, word[0], word[1], word[2], word[10:4], word[12], word[13], word[14], word[15]);
  endfunction

  function automatic string bist_fail_text(bit [31:0] word);
    return $sformatf("%h (valid %b memory %0d port %s step %h address %h)", word, word[16], word[15:13],
                     string'(word[12] ? "B" : "A"), word[11:8], word[7:0]);
  endfunction

endpackage
