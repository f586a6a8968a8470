// Halo links

module sfe_halo (
  input  logic             clk,
  input  logic             rst_n,
  input  sfe_pkg::config_t front,

  // halo link pins
  input  logic [35:0]      halo_w_in_data,
  input  logic             halo_w_in_valid,
  input  logic             halo_w_in_start,
  input  logic [35:0]      halo_e_in_data,
  input  logic             halo_e_in_valid,
  input  logic             halo_e_in_start,
  output logic [35:0]      halo_w_out_data,
  output logic             halo_w_out_valid,
  output logic             halo_w_out_start,
  output logic [35:0]      halo_e_out_data,
  output logic             halo_e_out_valid,
  output logic             halo_e_out_start,

  // beats of the accepted frame
  input  logic             beat_valid,
  input  logic [23:0]      beat_pixels,
  input  logic             beat_row_start,
  input  logic             beat_row_end,
  input  logic             beat_row_zero,

  // halo words for the row engine
  output logic [35:0]      west_word,
  output logic [35:0]      east_word,
  output logic             east_ready,

  // counter increments
  output logic             count_halo_west_misses,
  output logic             count_halo_east_misses
);

  import sfe_pkg::*;

  localparam logic [4:0] EAST_WINDOW = 5'd23;

  // Register the links at the pins
  logic [35:0] west_in_data;
  logic        west_in_valid;
  logic        west_in_start;
  logic [35:0] east_in_data;
  logic        east_in_valid;
  logic        east_in_start;

  always_ff @(posedge clk) begin
    west_in_data <= halo_w_in_data;
    east_in_data <= halo_e_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_in_valid <= 1'b0;
      west_in_start <= 1'b0;
      east_in_valid <= 1'b0;
      east_in_start <= 1'b0;
    end else begin
      west_in_valid <= halo_w_in_valid;
      west_in_start <= halo_w_in_start;
      east_in_valid <= halo_e_in_valid;
      east_in_start <= halo_e_in_start;
    end
  end

  // Delay the west link to the cycle of the beats it is compared with
  logic [35:0] west_late_data;
  logic        west_late_valid;
  logic        west_late_start;

  always_ff @(posedge clk) begin
    west_late_data <= west_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_late_valid <= 1'b0;
      west_late_start <= 1'b0;
    end else begin
      west_late_valid <= west_in_valid;
      west_late_start <= west_in_start;
    end
  end

  // Keep the last west beat received after the latest pixel beat
  // Every pixel beat clears it, so that at a row's first beat it holds only a beat from the gap before.
  logic        west_held;
  logic        west_held_start;
  logic [35:0] west_held_data;
  logic        west_match;
  logic        west_missed;

  assign west_match = west_held && west_held_start == beat_row_zero;

  always_ff @(posedge clk) begin
    if (west_late_valid && !beat_valid) begin
      west_held_data <= west_late_data;
    end
    if (beat_valid && beat_row_start) begin
      west_word <= west_match ? west_held_data : 36'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_held <= 1'b0;
      west_held_start <= 1'b0;
      west_missed <= 1'b0;
      count_halo_west_misses <= 1'b0;
    end else begin
      if (beat_valid) begin
        west_held <= 1'b0;
      end else if (west_late_valid) begin
        west_held <= 1'b1;
        west_held_start <= west_late_start;
      end
      west_missed <= beat_valid && beat_row_start && !west_match;
      count_halo_west_misses <= west_missed && front.has_west;
    end
  end

  // Take the first east beat within 24 cycles after the last beat of a row
  logic        east_open;
  logic [4:0]  east_count;
  logic        east_held;
  logic        east_held_start;
  logic [35:0] east_held_data;
  logic        east_row_zero;
  logic        east_close;
  logic        east_first;
  logic        east_final_start;
  logic [35:0] east_final_data;
  logic        east_match;

  assign east_close = east_open && east_count == EAST_WINDOW;
  assign east_first = east_held || east_in_valid;
  assign east_final_start = east_held ? east_held_start : east_in_start;
  assign east_final_data = east_held ? east_held_data : east_in_data;
  assign east_match = east_first && east_final_start == east_row_zero;

  always_ff @(posedge clk) begin
    if ((beat_valid && beat_row_end) || (east_open && !east_held)) begin
      east_held_data <= east_in_data;
    end
    if (east_close) begin
      east_word <= east_match ? east_final_data : 36'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_open <= 1'b0;
      east_count <= 5'd0;
      east_held <= 1'b0;
      east_held_start <= 1'b0;
      east_row_zero <= 1'b0;
      east_ready <= 1'b0;
      count_halo_east_misses <= 1'b0;
    end else begin
      if (beat_valid && beat_row_end) begin
        east_open <= 1'b1;
        east_count <= 5'd1;
        east_held <= east_in_valid;
        east_held_start <= east_in_start;
        east_row_zero <= beat_row_zero;
      end else if (east_close) begin
        east_open <= 1'b0;
      end else if (east_open) begin
        east_count <= east_count + 5'd1;
        if (!east_held) begin
          east_held <= east_in_valid;
          east_held_start <= east_in_start;
        end
      end
      east_ready <= east_close && !(beat_valid && beat_row_end);
      count_halo_east_misses <= east_close && !(beat_valid && beat_row_end) && !east_match && front.has_east;
    end
  end

  // Form the outgoing beats: columns 0 to 2 at the second beat, the last three at the last beat
  // A frame closed after a row's first beat leaves second_beat set, so a first beat never sends the west beat.
  logic        second_beat;
  logic        west_send;
  logic [23:0] first_pixels;
  logic [11:0] previous_odd;

  assign west_send = beat_valid && second_beat && !beat_row_start;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_row_start) begin
      first_pixels <= beat_pixels;
    end
    if (beat_valid) begin
      previous_odd <= beat_pixels[23:12];
    end
    if (west_send) begin
      halo_w_out_data <= {beat_pixels[11:0], first_pixels};
    end
    if (beat_valid && beat_row_end) begin
      halo_e_out_data <= {beat_pixels, previous_odd};
    end
  end

  // Send each beat for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      halo_w_out_valid <= 1'b0;
      halo_w_out_start <= 1'b0;
      halo_e_out_valid <= 1'b0;
      halo_e_out_start <= 1'b0;
    end else begin
      if (beat_valid) begin
        second_beat <= beat_row_start;
      end
      halo_w_out_valid <= west_send;
      halo_w_out_start <= west_send && beat_row_zero;
      halo_e_out_valid <= beat_valid && beat_row_end;
      halo_e_out_start <= beat_valid && beat_row_end && beat_row_zero;
    end
  end

endmodule
