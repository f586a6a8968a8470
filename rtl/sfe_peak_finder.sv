// Peak finder

module sfe_peak_finder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  sfe_pkg::config_t front,
  input  logic [11:0]      frame_height,
  input  logic             frame_start,
  input  logic [7:0]       frame_number,

  // three response rows of one word
  input  logic             rows_valid,
  input  logic             rows_word_first,
  input  logic             rows_row_first,
  input  logic             rows_frame_last,
  input  logic             rows_parity,
  input  logic [1:0][63:0] rows_read,
  input  logic [63:0]      rows_live,

  // records of find frames
  output logic             record_valid,
  output logic [31:0]      record,
  output logic             find_done,
  output logic [7:0]       find_frame
);

  import sfe_pkg::*;

  localparam logic [15:0] RESPONSE_MIN = 16'h8000;

  // Take the mode of the frame from its register set
  logic start_delayed;
  logic find_active;
  logic done_mark;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      find_frame <= frame_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      find_active <= 1'b0;
    end else begin
      start_delayed <= frame_start;
      if (start_delayed) begin
        find_active <= !front.mode;
      end else if (done_mark) begin
        find_active <= 1'b0;
      end
    end
  end

  // Follow the live row r and the word m; the centre row is r - 3
  logic [12:0] row;
  logic [12:0] row_now;
  logic [7:0]  word;
  logic [7:0]  word_now;
  logic [12:0] final_row;
  logic [7:0]  last_word;

  assign row_now = rows_word_first ? (rows_row_first ? 13'd0 : row + 13'd1) : row;
  assign word_now = rows_word_first ? 8'd0 : word + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 13'd0;
      word <= 8'd0;
      final_row <= 13'd0;
      last_word <= 8'd0;
    end else begin
      if (rows_valid) begin
        row <= row_now;
        word <= word_now;
      end
      final_row <= 13'(frame_height) + 13'd2;
      last_word <= front.width[9:2];
    end
  end

  // Clock the data stages only while a word or a peak is in them
  // The valids, the frame marks and the done chain stay on clk, so that find_done and the trailer do not depend
  // on this gate.
  logic peak_clk;
  logic grid_valid;
  logic judge_valid;
  logic slope_valid;
  logic scale_valid;

  sfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (rows_valid || grid_valid || judge_valid || slope_valid || scale_valid),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  // Load three rows of the new word; rows -1 and H read as the lowest response
  logic [2:0][3:0][15:0] incoming;
  logic [2:0][3:0][15:0] held;
  logic                  top_outside;
  logic                  bottom_outside;

  assign top_outside = row_now == 13'd3;
  assign bottom_outside = row_now == final_row;
  assign incoming[0] = top_outside ? {4{RESPONSE_MIN}} : rows_read[rows_parity];
  assign incoming[1] = rows_read[!rows_parity];
  assign incoming[2] = bottom_outside ? {4{RESPONSE_MIN}} : rows_live;

  always_ff @(posedge peak_clk) begin
    if (rows_valid) begin
      held <= incoming;
    end
  end

  // Mark the two cycles of a word and the place of its centres
  logic        grid_phase;
  logic        grid_row_inside;
  logic        grid_first_word;
  logic        grid_last_word;
  logic        grid_frame_last;
  logic [7:0]  grid_word;
  logic [11:0] grid_centre_row;

  always_ff @(posedge peak_clk) begin
    if (rows_valid) begin
      grid_word <= word_now;
      grid_centre_row <= 12'(row_now - 13'd3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid <= 1'b0;
      grid_phase <= 1'b0;
      grid_row_inside <= 1'b0;
      grid_first_word <= 1'b0;
      grid_last_word <= 1'b0;
      grid_frame_last <= 1'b0;
    end else if (rows_valid) begin
      grid_valid <= 1'b1;
      grid_phase <= 1'b0;
      grid_row_inside <= row_now >= 13'd3 && row_now <= final_row;
      grid_first_word <= rows_word_first;
      grid_last_word <= word_now == last_word;
      grid_frame_last <= rows_frame_last;
    end else if (grid_valid && !grid_phase) begin
      grid_phase <= 1'b1;
    end else begin
      grid_valid <= 1'b0;
      grid_phase <= 1'b0;
      grid_frame_last <= 1'b0;
    end
  end

  // Show columns 4m-4 to 4m-1 in the first cycle and 4m-2 to 4m+1 in the second
  logic [2:0][3:0][15:0] near;
  logic [15:0]           threshold;

  always_ff @(posedge peak_clk) begin
    threshold <= front.threshold;
    for (int r = 0; r < 3; r++) begin
      if (rows_valid) begin
        near[r] <= {incoming[r][1:0], held[r][3:2]};
      end else if (grid_valid && !grid_phase) begin
        near[r] <= held[r];
      end
    end
  end

  // Judge two centres, columns 4m-3+2p and 4m-2+2p, and keep the peak
  // Two neighbouring centres cannot both be peaks, so one record a cycle is enough.
  logic [1:0] peak;
  logic [1:0] column_inside;

  assign column_inside[0] = !grid_first_word;
  assign column_inside[1] = !(grid_first_word && !grid_phase) && !(grid_last_word && grid_phase);

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      logic signed [15:0] centre;
      centre = signed'(near[1][n+1]);
      peak[n] = column_inside[n] && centre > signed'(threshold) &&
                centre > signed'(near[0][n]) && centre > signed'(near[0][n+1]) && centre > signed'(near[0][n+2]) &&
                centre > signed'(near[1][n]) && centre >= signed'(near[1][n+2]) &&
                centre >= signed'(near[2][n]) && centre >= signed'(near[2][n+1]) && centre >= signed'(near[2][n+2]);
    end
  end

  logic        judge_last;
  logic [9:0]  judge_column;
  logic [11:0] judge_row;
  logic [15:0] judge_centre;
  logic [15:0] judge_left;
  logic [15:0] judge_right;
  logic [15:0] judge_above;
  logic [15:0] judge_below;
  logic        pick;

  assign pick = !peak[0];

  always_ff @(posedge peak_clk) begin
    judge_column <= 10'({grid_word, 2'b00} + {8'd0, grid_phase, pick} - 10'd3);
    judge_row <= grid_centre_row;
    judge_centre <= near[1][32'(pick)+1];
    judge_left <= near[1][32'(pick)];
    judge_right <= near[1][32'(pick)+2];
    judge_above <= near[0][32'(pick)+1];
    judge_below <= near[2][32'(pick)+1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
      judge_last <= 1'b0;
    end else begin
      judge_valid <= grid_valid && grid_row_inside && find_active && (peak[0] || peak[1]);
      judge_last <= grid_valid && grid_phase && grid_frame_last;
    end
  end

  // Take the slope d and the curvature s = e / 2 in both directions
  logic        slope_last;
  logic [9:0]  slope_column;
  logic [11:0] slope_row;
  logic [16:0] slope_x;
  logic [16:0] slope_y;
  logic [18:0] bend_x;
  logic [18:0] bend_y;

  always_ff @(posedge peak_clk) begin
    slope_column <= judge_column;
    slope_row <= judge_row;
    slope_x <= 17'(signed'(judge_right)) - 17'(signed'(judge_left));
    slope_y <= 17'(signed'(judge_below)) - 17'(signed'(judge_above));
    bend_x <= (19'(signed'(judge_centre)) <<< 1) - 19'(signed'(judge_left)) - 19'(signed'(judge_right));
    bend_y <= (19'(signed'(judge_centre)) <<< 1) - 19'(signed'(judge_above)) - 19'(signed'(judge_below));
  end

  // Take the slope magnitudes and three times the curvatures
  logic        scale_last;
  logic [9:0]  scale_column;
  logic [11:0] scale_row;
  logic        scale_negative_x;
  logic        scale_negative_y;
  logic [16:0] scale_slope_x;
  logic [16:0] scale_slope_y;
  logic [18:0] scale_bend_x;
  logic [18:0] scale_bend_y;
  logic [20:0] scale_triple_x;
  logic [20:0] scale_triple_y;

  always_ff @(posedge peak_clk) begin
    scale_column <= slope_column;
    scale_row <= slope_row;
    scale_negative_x <= slope_x[16];
    scale_negative_y <= slope_y[16];
    scale_slope_x <= slope_x[16] ? 17'd0 - slope_x : slope_x;
    scale_slope_y <= slope_y[16] ? 17'd0 - slope_y : slope_y;
    scale_bend_x <= bend_x;
    scale_bend_y <= bend_y;
    scale_triple_x <= 21'(bend_x) + (21'(bend_x) << 1);
    scale_triple_y <= 21'(bend_y) + (21'(bend_y) << 1);
  end

  // Choose the quarter-pixel offsets and form the record
  function automatic logic [2:0] offset(input logic negative, input logic [16:0] slope, input logic [18:0] bend,
                                        input logic [20:0] triple);
    logic [20:0] scaled;
    logic [2:0]  size;
    scaled = {2'b00, slope, 2'b00};
    if (scaled <= 21'(bend)) begin
      size = 3'd0;
    end else if (scaled <= triple) begin
      size = 3'd1;
    end else begin
      size = 3'd2;
    end
    return negative ? 3'd0 - size : size;
  endfunction

  always_ff @(posedge peak_clk) begin
    record <= {TYPE_SPOT, 2'b00, offset(scale_negative_y, scale_slope_y, scale_bend_y, scale_triple_y),
               offset(scale_negative_x, scale_slope_x, scale_bend_x, scale_triple_x), scale_row, scale_column};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_valid <= 1'b0;
      slope_last <= 1'b0;
      scale_valid <= 1'b0;
      scale_last <= 1'b0;
      record_valid <= 1'b0;
      done_mark <= 1'b0;
      find_done <= 1'b0;
    end else begin
      slope_valid <= judge_valid;
      slope_last <= judge_last;
      scale_valid <= slope_valid;
      scale_last <= slope_last;
      record_valid <= scale_valid;
      done_mark <= scale_last;
      find_done <= done_mark && find_active;
    end
  end

endmodule
