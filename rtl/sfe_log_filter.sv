// Laplacian-of-Gaussian filter

module sfe_log_filter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  sfe_pkg::config_t      front,
  input  logic                  frame_start,

  // window of the slot: five rows, columns 4j-8 to 4j-1
  input  logic                  window_valid,
  input  logic                  window_phase,
  input  logic                  window_respond,
  input  logic                  window_word_first,
  input  logic                  window_row_first,
  input  logic                  window_frame_last,
  input  logic [4:0][7:0][11:0] window_pixels,

  // two responses a cycle, four a response word
  output logic                  response_valid,
  output logic                  response_phase,
  output logic                  response_word_first,
  output logic                  response_row_first,
  output logic                  response_frame_last,
  output logic [1:0][15:0]      responses
);

  import sfe_pkg::*;

  localparam int STAGES = 9;

  typedef struct packed {
    logic valid;
    logic phase;
    logic word_first;
    logic row_first;
    logic frame_last;
  } token_t;

  // Take the mode of the frame once its register set is in place
  // The set changes one cycle after frame_start, so the mode is latched a cycle later and holds until the next
  // frame. Only slots of find frames enter the filter.
  logic start_delayed;
  logic find_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      find_mode <= 1'b0;
    end else begin
      start_delayed <= frame_start;
      if (start_delayed) begin
        find_mode <= !front.mode;
      end
    end
  end

  // Carry the slot marks along the stages
  token_t                  entry;
  token_t [STAGES:1]       token;
  logic   [STAGES-1:0]     busy;

  assign entry = '{
    valid: window_valid && window_respond && find_mode,
    phase: window_phase,
    word_first: window_word_first,
    row_first: window_row_first,
    frame_last: window_frame_last
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token[1] <= entry;
      for (int s = 2; s <= STAGES; s++) begin
        token[s] <= token[s-1];
      end
    end
  end

  // Clock the data stages only while a slot is in them
  logic filter_clk;

  always_comb begin
    busy[0] = entry.valid;
    for (int s = 1; s < STAGES; s++) begin
      busy[s] = token[s].valid;
    end
  end

  sfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (|busy),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  // Recode the coefficients into radix-4 digits {neg, two, one} next to the arithmetic
  // Negative digits make one's complement rows; the missing ones of all of them add up to a constant of the
  // register set, which joins the rounding half. Each response keeps its own copy of the digits.
  logic [5:0][3:0][2:0]      digits_next;
  logic [1:0][5:0][3:0][2:0] digits;
  logic [3:0]                shift;
  logic [9:0]                ones_missing;
  logic [15:0]               offset;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 4; i++) begin
        logic upper;
        logic middle;
        logic lower;
        upper = front.coef[k][2*i+1];
        middle = front.coef[k][2*i];
        lower = i == 0 ? 1'b0 : front.coef[k][2*i-1];
        digits_next[k][i][0] = middle ^ lower;
        digits_next[k][i][1] = (upper && !middle && !lower) || (!upper && middle && lower);
        digits_next[k][i][2] = upper && !(middle && lower);
      end
    end
  end

  always_ff @(posedge filter_clk) begin
    digits <= {2{digits_next}};
    shift <= front.shift;
  end

  // Form the offset from the registered digits and shift
  // The offset follows the digits by one edge. A slot needs it five edges after it enters, and the clock
  // runs while the slot is in the stages, so the slot always meets the offset of its own register set.
  always_comb begin
    ones_missing = 10'd0;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 4; i++) begin
        ones_missing = ones_missing + (10'(digits[0][k][i][2]) << (2 * i));
      end
    end
  end

  always_ff @(posedge filter_clk) begin
    offset <= (shift == 4'd0 ? 16'd0 : 16'd1 << (shift - 4'd1)) + 16'(ones_missing);
  end

  // Add the rows at equal distance from the centre row, for all eight columns
  // Both phases' sums are formed from the window registers and the phase picks six of them after the adders,
  // so that its select tree runs beside the carry chains.
  logic [7:0][11:0] centre_column;
  logic [7:0][12:0] near_column;
  logic [7:0][12:0] far_column;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      centre_column[c] = window_pixels[2][c];
      near_column[c] = 13'(window_pixels[1][c]) + 13'(window_pixels[3][c]);
      far_column[c] = 13'(window_pixels[0][c]) + 13'(window_pixels[4][c]);
    end
  end

  logic [5:0][11:0] centre_row;
  logic [5:0][12:0] near_rows;
  logic [5:0][12:0] far_rows;

  always_ff @(posedge filter_clk) begin
    for (int i = 0; i < 6; i++) begin
      centre_row[i] <= window_phase ? centre_column[i+2] : centre_column[i];
      near_rows[i] <= window_phase ? near_column[i+2] : near_column[i];
      far_rows[i] <= window_phase ? far_column[i+2] : far_column[i];
    end
  end

  // Sum the taps of each class, c1, c3 and c4 in two parts
  logic [1:0][11:0] class0;
  logic [1:0][13:0] class1;
  logic [1:0][11:0] class1_centre;
  logic [1:0][13:0] class2;
  logic [1:0][13:0] class3;
  logic [1:0][11:0] class3_centre;
  logic [1:0][13:0] class4_far;
  logic [1:0][13:0] class4_near;
  logic [1:0][13:0] class5;

  always_ff @(posedge filter_clk) begin
    for (int n = 0; n < 2; n++) begin
      class0[n] <= centre_row[n+2];
      class1[n] <= 14'(near_rows[n+2]) + 14'(centre_row[n+1]);
      class1_centre[n] <= centre_row[n+3];
      class2[n] <= 14'(near_rows[n+1]) + 14'(near_rows[n+3]);
      class3[n] <= 14'(far_rows[n+2]) + 14'(centre_row[n]);
      class3_centre[n] <= centre_row[n+4];
      class4_far[n] <= 14'(far_rows[n+1]) + 14'(far_rows[n+3]);
      class4_near[n] <= 14'(near_rows[n]) + 14'(near_rows[n+4]);
      class5[n] <= 14'(far_rows[n]) + 14'(far_rows[n+4]);
    end
  end

  // Complete the c1, c3 and c4 sums
  logic [1:0][5:0][14:0] sums;

  always_ff @(posedge filter_clk) begin
    for (int n = 0; n < 2; n++) begin
      sums[n][0] <= 15'(class0[n]);
      sums[n][1] <= 15'(class1[n]) + 15'(class1_centre[n]);
      sums[n][2] <= 15'(class2[n]);
      sums[n][3] <= 15'(class3[n]) + 15'(class3_centre[n]);
      sums[n][4] <= 15'(class4_far[n]) + 15'(class4_near[n]);
      sums[n][5] <= 15'(class5[n]);
    end
  end

  // Add two radix-4 rows of each product, digits 0-1 and digits 2-3
  function automatic logic [19:0] row_pair(input logic [14:0] sum, input logic [1:0][2:0] pair);
    logic [1:0][16:0] rows;
    for (int d = 0; d < 2; d++) begin
      logic [16:0] magnitude;
      magnitude = pair[d][0] ? {2'b00, sum} : (pair[d][1] ? {1'b0, sum, 1'b0} : 17'd0);
      rows[d] = pair[d][2] ? ~magnitude : magnitude;
    end
    return 20'(signed'(rows[0])) + (20'(signed'(rows[1])) <<< 2);
  endfunction

  logic [1:0][5:0][19:0] low_pairs;
  logic [1:0][5:0][19:0] high_pairs;

  always_ff @(posedge filter_clk) begin
    for (int n = 0; n < 2; n++) begin
      for (int k = 0; k < 6; k++) begin
        low_pairs[n][k] <= row_pair(sums[n][k], digits[n][k][1:0]);
        high_pairs[n][k] <= row_pair(sums[n][k], digits[n][k][3:2]);
      end
    end
  end

  // Add the row pairs two by two
  logic [1:0][2:0][20:0] low_sums;
  logic [1:0][2:0][20:0] high_sums;

  always_ff @(posedge filter_clk) begin
    for (int n = 0; n < 2; n++) begin
      for (int h = 0; h < 3; h++) begin
        low_sums[n][h] <= 21'(signed'(low_pairs[n][2*h])) + 21'(signed'(low_pairs[n][2*h+1]));
        high_sums[n][h] <= 21'(signed'(high_pairs[n][2*h])) + 21'(signed'(high_pairs[n][2*h+1]));
      end
    end
  end

  // Add the first two sums of each half, and the offset to the last low sum
  logic [1:0][1:0][21:0] low_parts;
  logic [1:0][1:0][21:0] high_parts;

  always_ff @(posedge filter_clk) begin
    for (int n = 0; n < 2; n++) begin
      low_parts[n][0] <= 22'(signed'(low_sums[n][0])) + 22'(signed'(low_sums[n][1]));
      low_parts[n][1] <= 22'(signed'(low_sums[n][2])) + 22'(offset);
      high_parts[n][0] <= 22'(signed'(high_sums[n][0])) + 22'(signed'(high_sums[n][1]));
      high_parts[n][1] <= 22'(signed'(high_sums[n][2]));
    end
  end

  // Complete the low half with the offset, and the high half
  logic [1:0][22:0] low_total;
  logic [1:0][22:0] high_total;

  always_ff @(posedge filter_clk) begin
    for (int n = 0; n < 2; n++) begin
      low_total[n] <= 23'(signed'(low_parts[n][0])) + 23'(signed'(low_parts[n][1]));
      high_total[n] <= 23'(signed'(high_parts[n][0])) + 23'(signed'(high_parts[n][1]));
    end
  end

  // Form the rounded sum A + h
  logic [1:0][25:0] rounded;

  always_ff @(posedge filter_clk) begin
    for (int n = 0; n < 2; n++) begin
      rounded[n] <= (26'(signed'(high_total[n])) <<< 4) + 26'(signed'(low_total[n]));
    end
  end

  // Shift and saturate
  logic [1:0][25:0] shifted;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      shifted[n] = signed'(rounded[n]) >>> shift;
    end
  end

  always_ff @(posedge filter_clk) begin
    for (int n = 0; n < 2; n++) begin
      if (shifted[n][25:15] == {11{shifted[n][25]}}) begin
        responses[n] <= shifted[n][15:0];
      end else if (shifted[n][25]) begin
        responses[n] <= 16'h8000;
      end else begin
        responses[n] <= 16'h7FFF;
      end
    end
  end

  assign response_valid = token[STAGES].valid;
  assign response_phase = token[STAGES].phase;
  assign response_word_first = token[STAGES].word_first;
  assign response_row_first = token[STAGES].row_first;
  assign response_frame_last = token[STAGES].frame_last;

endmodule
