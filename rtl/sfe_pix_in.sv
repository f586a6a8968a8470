// Pixel input

module sfe_pix_in (
  input  logic             clk,
  input  logic             rst_n,
  input  sfe_pkg::config_t front,
  input  logic             configured,
  input  logic             frame_busy,
  input  logic             frame_room,
  input  logic             mode_change_pending,
  input  logic             bist_active,

  // pixel stream pins
  input  logic [31:0]      pix_tdata,
  input  logic             pix_tvalid,
  input  logic             pix_tuser,
  input  logic             pix_tlast,

  // accepted frame
  output logic             frame_start,
  output logic [7:0]       frame_number,
  output logic             frame_close,
  output logic [11:0]      frame_height,
  output logic             skip_live,
  output logic [7:0]       skip_number,

  // beats of the accepted frame
  output logic             beat_valid,
  output logic [23:0]      beat_pixels,
  output logic             beat_row_start,
  output logic             beat_row_end,
  output logic             beat_row_zero,

  // counter increments
  output logic             count_frames_accepted,
  output logic             count_frames_skipped,
  output logic             count_row_errors,

  output logic             input_busy
);

  import sfe_pkg::*;

  localparam logic [4:0] LINE_GAP = 5'd24;

  // Register the stream at the pins
  logic [31:0] pin_data;
  logic        pin_valid;
  logic        pin_user;
  logic        pin_last;

  always_ff @(posedge clk) begin
    pin_data <= pix_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_user <= 1'b0;
      pin_last <= 1'b0;
    end else begin
      pin_valid <= pix_tvalid;
      pin_user <= pix_tuser;
      pin_last <= pix_tlast;
    end
  end

  // frame state
  logic        in_frame;
  logic        starting;
  logic        start_delayed;
  logic [8:0]  beat;
  logic [11:0] row;
  logic [4:0]  gap;
  logic [8:0]  last_beat;
  logic [1:0]  errors_waiting;

  // Classify the beat
  logic       new_frame;
  logic       accept;
  logic       close;
  logic       frame_beat;
  logic       first_beat;
  logic       final_beat;
  logic       tlast_error;
  logic       gap_error;
  logic [2:0] errors_total;

  assign new_frame = pin_valid && pin_user;
  assign close = new_frame && in_frame;
  // Refuse a first beat also while the record FIFO has no room for the frame's list or trailer
  // The FIFO takes an accepted extract frame's list entry three cycles after accept, and starting refuses every
  // first beat until then, so frame_room already counts that frame when the next one can be accepted.
  assign accept = new_frame && !in_frame && !starting && !frame_busy && configured && !mode_change_pending &&
                  !bist_active && frame_room;
  assign frame_beat = pin_valid && !pin_user && in_frame;
  assign first_beat = beat == 9'd0;
  assign final_beat = beat == last_beat;
  assign tlast_error = (frame_beat && pin_last != final_beat) || (accept && pin_last);
  assign gap_error = frame_beat && first_beat && gap < LINE_GAP;

  // Count beats and rows of the accepted frame
  // A new frame stays refused until the row engine reports the accepted one as busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      starting <= 1'b0;
      beat <= 9'd0;
      row <= 12'd0;
    end else begin
      if (accept) begin
        in_frame <= 1'b1;
        beat <= 9'd1;
        row <= 12'd0;
      end else if (close) begin
        in_frame <= 1'b0;
      end else if (frame_beat) begin
        if (final_beat) begin
          beat <= 9'd0;
          row <= row + 12'd1;
          if (row + 12'd1 == frame_height) begin
            in_frame <= 1'b0;
          end
        end else begin
          beat <= beat + 9'd1;
        end
      end
      if (accept) begin
        starting <= 1'b1;
      end else if (frame_busy) begin
        starting <= 1'b0;
      end
    end
  end

  // Take the height from the new register set, or the complete rows of a closed frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      frame_height <= 12'd0;
      last_beat <= 9'd0;
    end else begin
      start_delayed <= frame_start;
      last_beat <= front.width[9:1] - 9'd1;
      if (close) begin
        frame_height <= row;
      end else if (start_delayed && in_frame) begin
        frame_height <= front.height;
      end
    end
  end

  // Measure the line gap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= LINE_GAP;
    end else if (frame_beat && final_beat) begin
      gap <= 5'd0;
    end else if (gap != LINE_GAP) begin
      gap <= gap + 5'd1;
    end
  end

  // Count row errors one a cycle
  // A first beat can carry a tlast error and a gap error at once; the second is counted a cycle later.
  assign errors_total = 3'(tlast_error) + 3'(gap_error) + 3'(close) + 3'(errors_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors_waiting <= 2'd0;
      count_row_errors <= 1'b0;
    end else begin
      count_row_errors <= errors_total != 3'd0;
      errors_waiting <= 2'(errors_total - 3'(errors_total != 3'd0));
    end
  end

  // Report a skipped frame from its second beat until the next first beat
  // A lone first beat does not count, because a host may send that frame again once the block is ready.
  logic skipping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipping <= 1'b0;
      skip_live <= 1'b0;
    end else begin
      if (new_frame) begin
        skipping <= !accept;
        skip_live <= 1'b0;
      end else if (pin_valid && !in_frame && skipping) begin
        skip_live <= 1'b1;
      end
    end
  end

  // Pass the beats of the accepted frame on
  always_ff @(posedge clk) begin
    beat_pixels <= {pin_data[27:16], pin_data[11:0]};
    if (accept) begin
      frame_number <= {pin_data[31:28], pin_data[15:12]};
    end
    if (new_frame && !accept) begin
      skip_number <= {pin_data[31:28], pin_data[15:12]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_row_start <= 1'b0;
      beat_row_end <= 1'b0;
      beat_row_zero <= 1'b0;
      frame_start <= 1'b0;
      frame_close <= 1'b0;
      count_frames_accepted <= 1'b0;
      count_frames_skipped <= 1'b0;
    end else begin
      beat_valid <= accept || frame_beat;
      beat_row_start <= accept || (frame_beat && first_beat);
      beat_row_end <= frame_beat && final_beat;
      beat_row_zero <= accept || (frame_beat && row == 12'd0);
      frame_start <= accept;
      frame_close <= close;
      count_frames_accepted <= accept;
      count_frames_skipped <= new_frame && !accept;
    end
  end

  // Report a frame being taken, for the self-test's start
  assign input_busy = accept || in_frame || starting;

endmodule
