// Spot capture

module sfe_spot_capture (
  input  logic                  clk,
  input  logic                  rst_n,
  input  sfe_pkg::config_t      front,
  input  logic [11:0]           frame_height,
  input  logic                  frame_start,

  // slot position, a cycle before its window
  input  logic                  slot_valid,
  input  logic [7:0]            slot_word,
  input  logic [12:0]           slot_row,

  // raw window, columns 4j-10 to 4j-1
  input  logic [4:0][9:0][11:0] window,

  // head of the spot list
  input  logic                  spot_valid,
  input  logic [31:0]           spot,
  input  logic                  spot_stale,
  output logic                  spot_pop,

  // statuses for the result queue
  input  logic                  result_room,
  output logic                  result_push,
  output logic [7:0]            result_status,

  // patches for the extractor
  input  logic                  patch_free,
  output logic                  patch_write,
  output logic [24:0][11:0]     patch_pixels,
  output logic [4:0][7:0]       patch_weight_x,
  output logic [4:0][7:0]       patch_weight_y,

  output logic                  capture_done,
  input  logic                  list_retire,

  // counter increments
  output logic                  count_spots_measured,
  output logic                  count_spots_dropped
);

  import sfe_pkg::*;

  // Pick the five weights of an offset from -2 to 2
  // Other offset codes take the set of offset 0.
  function automatic logic [4:0][7:0] weight_set(input logic [24:0][7:0] all_weights, input logic [2:0] offset);
    case (offset)
      3'b110: weight_set = all_weights[4:0];
      3'b111: weight_set = all_weights[9:5];
      3'b001: weight_set = all_weights[19:15];
      3'b010: weight_set = all_weights[24:20];
      default: weight_set = all_weights[14:10];
    endcase
  endfunction

  // Take the mode of the frame from its register set
  logic start_delayed;
  logic active;
  logic finishing;
  logic window_second;
  logic finish;

  assign finish = window_second && finishing && active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      active <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      start_delayed <= frame_start;
      if (start_delayed && front.mode) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
      capture_done <= finish;
    end
  end

  // Keep the size of each finished frame until the record FIFO retires its list
  // The entries follow the finished lists in order, so entry 0 is the head list's own size whenever spot_stale is
  // set. An entry leaves on the retire itself, in the cycle the list entries shift, and not on the trailer push a
  // cycle later.
  logic [1:0]       finished_valid;
  logic [1:0][9:0]  finished_width;
  logic [1:0][11:0] finished_height;
  logic [1:0]       finished_valid_next;
  logic [1:0][9:0]  finished_width_next;
  logic [1:0][11:0] finished_height_next;

  always_comb begin
    finished_valid_next = finished_valid;
    finished_width_next = finished_width;
    finished_height_next = finished_height;
    if (list_retire) begin
      finished_valid_next = {1'b0, finished_valid[1]};
      finished_width_next[0] = finished_width[1];
      finished_height_next[0] = finished_height[1];
    end
    if (finish) begin
      if (finished_valid_next[0]) begin
        finished_valid_next[1] = 1'b1;
        finished_width_next[1] = front.width;
        finished_height_next[1] = frame_height;
      end else begin
        finished_valid_next[0] = 1'b1;
        finished_width_next[0] = front.width;
        finished_height_next[0] = frame_height;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_valid <= 2'b00;
      finished_width <= '0;
      finished_height <= '0;
    end else begin
      finished_valid <= finished_valid_next;
      finished_width <= finished_width_next;
      finished_height <= finished_height_next;
    end
  end

  // Follow the window: live row r takes row r - 2, slot j takes the column group j - 2
  logic [11:0] cursor_row;
  logic [7:0]  cursor_group;
  logic        window_open;
  logic        window_first;
  logic [12:0] final_row;
  logic [7:0]  last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_row <= 13'd0;
      last_word <= 8'd0;
      cursor_row <= 12'd0;
      cursor_group <= 8'd0;
      window_open <= 1'b0;
      window_first <= 1'b0;
      window_second <= 1'b0;
      finishing <= 1'b0;
    end else begin
      final_row <= 13'(frame_height) + 13'd1;
      last_word <= front.width[9:2] + 8'd1;
      window_first <= slot_valid;
      window_second <= window_first;
      if (frame_start) begin
        cursor_row <= 12'd0;
        cursor_group <= 8'd0;
        window_open <= 1'b0;
      end else if (slot_valid && slot_word >= 8'd2 && slot_row >= 13'd2) begin
        cursor_row <= 12'(slot_row - 13'd2);
        cursor_group <= slot_word - 8'd2;
        window_open <= 1'b1;
      end else if (window_second && window_open) begin
        cursor_group <= cursor_group + 8'd1;
        window_open <= 1'b0;
      end
      if (slot_valid) begin
        finishing <= slot_row == final_row && slot_word == last_word;
      end
    end
  end

  // Decide the status of the head spot
  // Each decision takes the cycle, so a spot that is passed or outside can make the next spot miss its window.
  logic [9:0]  spot_column;
  logic [11:0] spot_row;
  logic [7:0]  spot_group;
  logic [9:0]  width_used;
  logic [11:0] height_used;
  logic        outside;
  logic        behind;
  logic        here;
  logic        decided;
  logic [7:0]  status;

  assign spot_column = spot[9:0];
  assign spot_row = spot[21:10];
  assign spot_group = spot[9:2];
  assign width_used = spot_stale ? finished_width[0] : front.width;
  assign height_used = spot_stale ? finished_height[0] : frame_height;
  assign outside = spot_column >= width_used || spot_row >= height_used;
  assign behind = spot_row < cursor_row || (spot_row == cursor_row && spot_group < cursor_group);
  assign here = window_open && spot_row == cursor_row && spot_group == cursor_group;

  always_comb begin
    decided = 1'b1;
    status = STATUS_PASSED;
    if (outside) begin
      status = STATUS_OUTSIDE;
    end else if (spot_stale) begin
      status = STATUS_PASSED;
    end else if (active && behind) begin
      status = STATUS_PASSED;
    end else if (active && here) begin
      status = patch_free ? STATUS_MEASURED : STATUS_FULL;
    end else begin
      decided = 1'b0;
    end
  end

  // Take the spot, and copy its window when it is measured
  // The pop and the patch write go out in the cycle of the decision, so that the next spot can be taken in the
  // second cycle of the same window.
  assign spot_pop = spot_valid && decided && result_room;
  assign patch_write = spot_pop && status == STATUS_MEASURED;

  // Give the patch the weights of its offsets from its own frame's set
  // A spot is measured only while its frame's capture is active, which ends before the next frame starts and
  // front changes, so front holds the set of the patch's frame. The extractor reads these weights with the
  // pixels, however long the patch waits.
  assign patch_weight_x = weight_set(front.weight, spot[24:22]);
  assign patch_weight_y = weight_set(front.weight, spot[27:25]);

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int k = 0; k < 5; k++) begin
        patch_pixels[i*5+k] = window[i][32'(spot[1:0]) + k];
      end
    end
  end

  // Push the status a cycle later
  always_ff @(posedge clk) begin
    result_status <= status;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_push <= 1'b0;
      count_spots_measured <= 1'b0;
      count_spots_dropped <= 1'b0;
    end else begin
      result_push <= spot_pop;
      count_spots_measured <= patch_write;
      count_spots_dropped <= spot_pop && status != STATUS_MEASURED;
    end
  end

endmodule
