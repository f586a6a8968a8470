// murun-SFE reference model

package sfe_model_pkg;

  // result and record fields
  localparam bit [7:0] STATUS_MEASURED = 8'h80;
  localparam bit [7:0] STATUS_FULL = 8'h81;
  localparam bit [7:0] STATUS_PASSED = 8'h82;
  localparam bit [7:0] STATUS_OUTSIDE = 8'h83;

  localparam int REGISTER_COUNT = 256;
  localparam bit [31:0] DESIGN_ID = 32'h5FE0_0003;
  localparam int INTENSITY_MAX = (1 << 24) - 1;
  localparam int RESPONSE_MIN = -32768;
  localparam int RESPONSE_MAX = 32767;

  // one peak before it is formatted, with columns of the whole image
  typedef struct packed {
    logic [15:0] x;
    logic [15:0] y;
    logic signed [2:0] qx;
    logic signed [2:0] qy;
  } peak_t;

  // one expected result of a spot list
  typedef struct packed {
    logic [31:0] spot;
    logic [7:0] status;
    logic [23:0] intensity;
  } result_t;

  // one beat of the spot list stream
  typedef struct packed {
    logic [31:0] data;
    logic last;
  } list_beat_t;

  // Sign-extend a byte
  function automatic int signed_byte(bit [7:0] value);
    return int'($signed(value));
  endfunction

  // Compare frame numbers modulo 256
  function automatic bit frame_later(int later, int earlier);
    int difference;
    difference = (later - earlier) & 255;
    return difference >= 1 && difference <= 127;
  endfunction

  // Whether a waiting commit for frame named applies at accepted frame G: G is named or up to 127 frames later
  function automatic bit commit_applies(int frame, int named);
    return ((frame - named) & 255) <= 127;
  endfunction

  // Format a spot record
  function automatic bit [31:0] spot_word(int x, int y, int qx, int qy);
    bit [31:0] word;
    word = '0;
    word[9:0] = x[9:0];
    word[21:10] = y[11:0];
    word[24:22] = qx[2:0];
    word[27:25] = qy[2:0];
    return word;
  endfunction

  function automatic int spot_x(bit [31:0] word);
    return int'(word[9:0]);
  endfunction

  function automatic int spot_y(bit [31:0] word);
    return int'(word[21:10]);
  endfunction

  function automatic int spot_qx(bit [31:0] word);
    return int'($signed(word[24:22]));
  endfunction

  function automatic int spot_qy(bit [31:0] word);
    return int'($signed(word[27:25]));
  endfunction

  // Format a list header
  function automatic bit [31:0] header_word(int frame);
    return {2'b01, 22'd0, frame[7:0]};
  endfunction

  // Format a trailer, with bit 29 the overflow flag of a find frame or the status flag of an extract frame
  function automatic bit [31:0] trailer_word(int count, int frame, bit flag);
    return {2'b11, flag, frame[7:0], count[20:0]};
  endfunction

  // Status flag of an extract trailer for results sent in this order
  function automatic bit status_flag(result_t results[$]);
    foreach (results[i]) if (results[i].status != STATUS_MEASURED) return 1;
    return 0;
  endfunction

  // Format an extract result
  function automatic bit [31:0] result_word(bit [7:0] status, int intensity);
    return {status, intensity[23:0]};
  endfunction

  // Status flag of the result stream
  // A result that is not measured sets it, and the next trailer reads and clears it. A compute reset clears it
  // too, because a frame that the reset cuts has no trailer of its own.
  class sfe_status_flag;
    bit flag;

    function new();
      flag = 0;
    endfunction

    function void result(bit [7:0] status);
      if (status != STATUS_MEASURED) flag = 1;
    endfunction

    function bit trailer();
      bit value;
      value = flag;
      flag = 0;
      return value;
    endfunction

    function void reset();
      flag = 0;
    endfunction
  endclass

  // Register set
  class sfe_config;
    bit mode;
    bit has_west;
    bit has_east;
    int width;
    int height;
    int threshold;
    int shift;
    int coef[6];
    int weight[25];

    function new();
      bit [31:0] registers[REGISTER_COUNT];
      default_registers(registers);
      load(registers);
    endfunction

    // Fill the programmed registers with their defaults
    static function void default_registers(ref bit [31:0] registers[REGISTER_COUNT]);
      bit [7:0] pattern[5];
      pattern = '{8'd16, 8'd64, 8'd96, 8'd64, 8'd16};
      foreach (registers[i]) registers[i] = '0;
      registers[8'h01] = 32'h0;
      registers[8'h02] = 32'd1000;
      registers[8'h03] = 32'd1024;
      registers[8'h04] = 32'd256;
      registers[8'h05] = 32'd4;
      registers[8'h06] = {8'hFC, 8'h00, 8'h08, 8'h10};
      registers[8'h07] = {16'h0, 8'hFE, 8'hFD};
      for (int n = 0; n < 25; n++) begin
        registers[8'h08 + n / 4][8 * (n % 4) +: 8] = pattern[n % 5];
      end
    endfunction

    // Bits of a programmed register that a write keeps, 0 for any other address
    static function bit [31:0] writable_bits(int address);
      case (address)
        8'h01: return 32'h0000_0007;
        8'h02: return 32'h0000_03FF;
        8'h03: return 32'h0000_0FFF;
        8'h04: return 32'h0000_FFFF;
        8'h05: return 32'h0000_000F;
        8'h06: return 32'hFFFF_FFFF;
        8'h07: return 32'h0000_FFFF;
        8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D: return 32'hFFFF_FFFF;
        8'h0E: return 32'h0000_00FF;
        default: return 32'h0;
      endcase
    endfunction

    // Take the fields from programmed register values
    function void load(bit [31:0] registers[REGISTER_COUNT]);
      bit [31:0] coef0;
      bit [31:0] coef1;
      mode = registers[8'h01][0];
      has_west = registers[8'h01][1];
      has_east = registers[8'h01][2];
      width = int'(registers[8'h02][9:0]);
      height = int'(registers[8'h03][11:0]);
      threshold = int'($signed(registers[8'h04][15:0]));
      shift = int'(registers[8'h05][3:0]);
      coef0 = registers[8'h06];
      coef1 = registers[8'h07];
      for (int k = 0; k < 4; k++) coef[k] = signed_byte(coef0[8 * k +: 8]);
      for (int k = 0; k < 2; k++) coef[4 + k] = signed_byte(coef1[8 * k +: 8]);
      for (int n = 0; n < 25; n++) weight[n] = int'(registers[8'h08 + n / 4][8 * (n % 4) +: 8]);
    endfunction

    function sfe_config copy();
      sfe_config other;
      other = new();
      other.mode = mode;
      other.has_west = has_west;
      other.has_east = has_east;
      other.width = width;
      other.height = height;
      other.threshold = threshold;
      other.shift = shift;
      other.coef = coef;
      other.weight = weight;
      return other;
    endfunction

    // Weight w[q][k]
    function int w(int q, int k);
      return weight[5 * (q + 2) + k];
    endfunction

    function string describe();
      return $sformatf("mode %0d W %0d H %0d threshold %0d shift %0d coef %0d %0d %0d %0d %0d %0d west %0d east %0d",
                       mode, width, height, threshold, shift, coef[0], coef[1], coef[2], coef[3], coef[4], coef[5],
                       has_west, has_east);
    endfunction
  endclass

  // Image of one frame as the block sees it, halo columns included
  class sfe_image;
    int width;
    int height;
    int pixel[];

    function new(int width, int height);
      this.width = width;
      this.height = height;
      pixel = new[height * (width + 6)];
      foreach (pixel[i]) pixel[i] = 0;
    endfunction

    // Set column x (-3 to width+2) of row y
    function void set(int x, int y, int value);
      pixel[y * (width + 6) + x + 3] = value & 12'hFFF;
    endfunction

    // Pixel p(x, y), 0 outside the rows and columns that the frame has
    function int get(int x, int y);
      if (y < 0 || y >= height) return 0;
      if (x < -3 || x > width + 2) return 0;
      return pixel[y * (width + 6) + x + 3];
    endfunction
  endclass

  // Find and extract computations
  class sfe_model;

    // Map a tap offset to its coefficient class
    static function int tap_class(int dx, int dy);
      int a;
      int b;
      a = dx < 0 ? -dx : dx;
      b = dy < 0 ? -dy : dy;
      if (a > b) begin
        int t;
        t = a;
        a = b;
        b = t;
      end
      if (a == 0 && b == 0) return 0;
      if (a == 0 && b == 1) return 1;
      if (a == 1 && b == 1) return 2;
      if (a == 0 && b == 2) return 3;
      if (a == 1 && b == 2) return 4;
      return 5;
    endfunction

    // Filter response R(x, y)
    static function int response(sfe_image image, sfe_config cfg, int x, int y);
      longint sum;
      longint half;
      longint shifted;
      sum = 0;
      for (int dy = -2; dy <= 2; dy++) begin
        for (int dx = -2; dx <= 2; dx++) begin
          sum += longint'(cfg.coef[tap_class(dx, dy)]) * longint'(image.get(x + dx, y + dy));
        end
      end
      half = cfg.shift > 0 ? (longint'(1) << (cfg.shift - 1)) : 0;
      shifted = (sum + half) >>> cfg.shift;
      if (shifted > RESPONSE_MAX) return RESPONSE_MAX;
      if (shifted < RESPONSE_MIN) return RESPONSE_MIN;
      return int'(shifted);
    endfunction

    // Parabola offset in quarter pixels
    static function int offset(int left, int centre, int right);
      int d;
      int e;
      int magnitude;
      int sign;
      d = right - left;
      e = 2 * (2 * centre - left - right);
      magnitude = d < 0 ? -d : d;
      sign = d < 0 ? -1 : (d > 0 ? 1 : 0);
      if (8 * magnitude <= e) return 0;
      if (8 * magnitude <= 3 * e) return sign;
      return 2 * sign;
    endfunction

    // Find the peaks of a frame in raster order
    static function void find(sfe_image image, sfe_config cfg, ref peak_t peaks[$]);
      int columns;
      int rows;
      int n[];
      columns = image.width + 2;
      rows = image.height + 2;
      n = new[columns * rows];

      // Compute N for columns -1 to W and rows -1 to H
      for (int y = -1; y <= image.height; y++) begin
        for (int x = -1; x <= image.width; x++) begin
          int value;
          if (y < 0 || y >= image.height) value = RESPONSE_MIN;
          else value = response(image, cfg, x, y);
          n[(y + 1) * columns + x + 1] = value;
        end
      end

      // Judge every centre of the stripe
      for (int y = 0; y < image.height; y++) begin
        for (int x = 0; x < image.width; x++) begin
          int c;
          int up_left;
          int up;
          int up_right;
          int left;
          int right;
          int down_left;
          int down;
          int down_right;
          c = n[(y + 1) * columns + x + 1];
          up_left = n[y * columns + x];
          up = n[y * columns + x + 1];
          up_right = n[y * columns + x + 2];
          left = n[(y + 1) * columns + x];
          right = n[(y + 1) * columns + x + 2];
          down_left = n[(y + 2) * columns + x];
          down = n[(y + 2) * columns + x + 1];
          down_right = n[(y + 2) * columns + x + 2];
          if (c > cfg.threshold && c > up_left && c > up && c > up_right && c > left &&
              c >= right && c >= down_left && c >= down && c >= down_right) begin
            peak_t peak;
            peak.x = 16'(x);
            peak.y = 16'(y);
            peak.qx = 3'(offset(left, c, right));
            peak.qy = 3'(offset(up, c, down));
            peaks.push_back(peak);
          end
        end
      end
    endfunction

    // Records of one stripe, from peaks of columns first to first + width - 1
    static function void records(peak_t peaks[$], int first, int width, ref bit [31:0] words[$]);
      foreach (peaks[i]) begin
        int x;
        x = int'(peaks[i].x);
        if (x >= first && x < first + width) begin
          words.push_back(spot_word(x - first, int'(peaks[i].y), int'(peaks[i].qx), int'(peaks[i].qy)));
        end
      end
    endfunction

    // Intensity I of a spot, with image columns offset by first
    static function int intensity(sfe_image image, sfe_config cfg, bit [31:0] spot, int first);
      longint sum;
      longint rounded;
      int x;
      int y;
      int qx;
      int qy;
      x = spot_x(spot) + first;
      y = spot_y(spot);
      qx = spot_qx(spot);
      qy = spot_qy(spot);
      sum = 0;
      for (int i = 0; i < 5; i++) begin
        for (int k = 0; k < 5; k++) begin
          sum += longint'(cfg.w(qy, i)) * longint'(cfg.w(qx, k)) * longint'(image.get(x - 2 + k, y - 2 + i));
        end
      end
      rounded = (sum + 128) >>> 8;
      if (rounded > INTENSITY_MAX) return INTENSITY_MAX;
      return int'(rounded);
    endfunction

    // Column group x div 4, held by the capture window for one two-cycle slot, so two spots of a group in a row
    static function int column_group(int x);
      return x / 4;
    endfunction

    // Results of a spot list in list order, with statuses that do not depend on timing
    static function void extract(sfe_image image, sfe_config cfg, bit [31:0] spots[$], int first,
                                 ref result_t results[$]);
      int taken_row;
      int taken_group;
      int taken_count;
      taken_row = -1;
      taken_group = -1;
      taken_count = 0;
      foreach (spots[i]) begin
        result_t result;
        int x;
        int y;
        int group;
        x = spot_x(spots[i]);
        y = spot_y(spots[i]);
        group = column_group(x);
        result.spot = spots[i];
        result.intensity = '0;
        if (x >= cfg.width || y >= cfg.height) begin
          result.status = STATUS_OUTSIDE;
        end else if (y < taken_row || (y == taken_row && group < taken_group)) begin
          result.status = STATUS_PASSED;
        end else if (y == taken_row && group == taken_group && taken_count >= 2) begin
          result.status = STATUS_PASSED;
        end else begin
          if (y == taken_row && group == taken_group) begin
            taken_count++;
          end else begin
            taken_row = y;
            taken_group = group;
            taken_count = 1;
          end
          result.status = STATUS_MEASURED;
          result.intensity = 24'(intensity(image, cfg, spots[i], first));
        end
        results.push_back(result);
      end
    endfunction
  endclass

  // List FIFO contents and header matching
  class sfe_list_stream;
    list_beat_t beats[$];
    int cursor;
    int discarded;

    function new();
      cursor = 0;
      discarded = 0;
    endfunction

    function void push(bit [31:0] data, bit last);
      list_beat_t beat;
      beat.data = data;
      beat.last = last;
      beats.push_back(beat);
    endfunction

    // Append one list with its header
    function void push_list(int frame, bit [31:0] spots[$]);
      push(header_word(frame), spots.size() == 0);
      foreach (spots[i]) push(spots[i], i == spots.size() - 1);
    endfunction

    function bit is_header(int index);
      return beats[index].data[31:30] == 2'b01;
    endfunction

    // Take the spots of extract frame F; 0 when the stream does not reach a decision yet
    function bit take(int frame, ref bit [31:0] spots[$]);
      int index;
      int lost;
      index = cursor;
      lost = 0;
      spots.delete();
      forever begin
        int named;
        if (index >= beats.size()) return 0;

        // Discard beats before a header, once for each run
        if (!is_header(index)) begin
          while (index < beats.size() && !is_header(index)) index++;
          lost++;
          continue;
        end
        named = int'(beats[index].data[7:0]);

        // Leave a later header at the head
        if (frame_later(named, frame)) begin
          cursor = index;
          discarded += lost;
          return 1;
        end

        // Discard an earlier list to its last beat
        if (named != frame) begin
          while (index < beats.size() && !beats[index].last) index++;
          if (index >= beats.size()) return 0;
          index++;
          lost++;
          continue;
        end

        // Take the list of this frame
        while (!beats[index].last) begin
          index++;
          if (index >= beats.size()) begin
            spots.delete();
            return 0;
          end
          spots.push_back(beats[index].data);
        end
        cursor = index + 1;
        discarded += lost;
        return 1;
      end
    endfunction

    // Discard what the FIFO drops while skipped frame F runs: beats before a header and lists up to F's own
    // Returns the number of discards counted.
    function int discard_skipped(int frame);
      int index;
      int lost;
      index = cursor;
      lost = 0;
      forever begin
        if (index >= beats.size()) break;
        if (!is_header(index)) begin
          while (index < beats.size() && !is_header(index)) index++;
          lost++;
          continue;
        end
        if (frame_later(int'(beats[index].data[7:0]), frame)) break;
        while (index < beats.size() && !beats[index].last) index++;
        if (index < beats.size()) index++;
        lost++;
      end
      cursor = index;
      discarded += lost;
      return lost;
    endfunction

    // Drop every beat before position upto, as a change to find mode does
    function bit flush(int upto);
      bit dropped;
      dropped = upto > cursor;
      if (upto > cursor) cursor = upto;
      return dropped;
    endfunction

    // Restart at position upto, as a compute reset does: what the FIFO held is gone, what was not sent comes next
    function void restart(int upto);
      cursor = upto;
    endfunction
  endclass

endpackage
