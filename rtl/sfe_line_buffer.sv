// Line buffer and row engine

module sfe_line_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  sfe_pkg::config_t front,
  input  logic [11:0]      frame_height,

  // beats of the accepted frame
  input  logic             beat_valid,
  input  logic [23:0]      beat_pixels,
  input  logic             beat_row_start,
  input  logic             beat_row_end,
  input  logic             beat_row_zero,
  input  logic             frame_close,

  // halo words
  input  logic [35:0]      west_word,
  input  logic [35:0]      east_word,
  input  logic             east_ready,

  output logic             frame_busy,

  // rows of one slot for the window
  output logic             slot_valid,
  output logic [3:0][47:0] slot_raw,
  output logic [47:0]      slot_live,
  output logic [1:0]       slot_rotation,
  output logic [4:0]       slot_rows_live,
  output logic [7:0]       slot_word,
  output logic [12:0]      slot_row,
  output logic             slot_frame_last,

  // self-test
  input  logic             bist_clk,
  input  sfe_pkg::bist_op_t bist_op,
  input  logic [3:0]       bist_invert,
  output logic [3:0]       bist_fail
);

  import sfe_pkg::*;

  localparam logic [5:0] DRAIN_CYCLES = 6'd32;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_ROW_WAIT,
    ENGINE_LIVE,
    ENGINE_EAST_WAIT,
    ENGINE_FLUSH,
    ENGINE_DRAIN
  } engine_state_t;

  // Register the beats once more
  // The extra cycle lets the east halo slot, due 24 cycles after a row's last beat, end before the next row's
  // first slot reads the memories.
  logic [23:0] stream_pixels;
  logic        stream_valid;
  logic        stream_row_start;
  logic        stream_row_end;
  logic        stream_row_zero;
  logic        stream_close;

  always_ff @(posedge clk) begin
    stream_pixels <= beat_pixels;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_row_start <= 1'b0;
      stream_row_end <= 1'b0;
      stream_row_zero <= 1'b0;
      stream_close <= 1'b0;
    end else begin
      stream_valid <= beat_valid;
      stream_row_start <= beat_row_start;
      stream_row_end <= beat_row_end;
      stream_row_zero <= beat_row_zero;
      stream_close <= frame_close;
    end
  end

  // Pair the beats into words
  logic [47:0] pair;
  logic        pair_full;
  logic        pair_last;
  logic        next_odd;
  logic        beat_odd;

  assign beat_odd = stream_valid && !stream_row_start && next_odd;

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      pair <= {stream_pixels, pair[47:24]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_odd <= 1'b0;
      pair_full <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      if (stream_valid) begin
        next_odd <= !beat_odd;
      end
      pair_full <= beat_odd;
      pair_last <= beat_odd && stream_row_end;
    end
  end

  // engine state
  engine_state_t state;
  logic [12:0]   row;
  logic [7:0]    word;
  logic [1:0]    rotation;
  logic [4:0]    rows_live;
  logic          guard;
  logic [5:0]    drain_count;
  logic [7:0]    last_word;
  logic [12:0]   final_row;
  logic          rows_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word <= 8'd0;
      final_row <= 13'd0;
    end else begin
      last_word <= front.width[9:2] + 8'd1;
      final_row <= 13'(frame_height) + 13'd2;
    end
  end

  assign rows_complete = row + 13'd1 >= 13'(frame_height);

  // Choose the slot of this cycle
  logic start_slot;
  logic live_slot;
  logic east_slot;
  logic flush_slot;
  logic trigger;
  logic flush_row_start;
  logic live_closed;
  logic last_slot;

  assign start_slot = stream_valid && stream_row_start;
  assign live_slot = state == ENGINE_LIVE && pair_full && !start_slot;
  assign east_slot = state == ENGINE_EAST_WAIT && east_ready && !start_slot;
  assign flush_slot = state == ENGINE_FLUSH && !guard;
  assign trigger = start_slot || live_slot || east_slot || flush_slot;
  assign flush_row_start = flush_slot && word == 8'd0;
  assign live_closed = state == ENGINE_LIVE && stream_close && !(live_slot && pair_last) && !start_slot;
  assign last_slot = flush_slot && word == last_word && row == final_row;

  // Advance the row: live rows from the stream, flush rows after the frame
  // Bit k of rows_live marks window row k, raw row r-4+k, as a row of the frame. A frame closed in the middle of
  // a row finishes that row as a flush row; the words it had already taken stay in that row's slots.
  logic [12:0] row_next;
  logic [1:0]  rotation_next;
  logic [4:0]  rows_live_next;

  always_comb begin
    row_next = row;
    rotation_next = rotation;
    rows_live_next = rows_live;
    if (start_slot && stream_row_zero) begin
      row_next = 13'd0;
      rotation_next = 2'd0;
      rows_live_next = 5'b10000;
    end else if (start_slot) begin
      row_next = row + 13'd1;
      rotation_next = rotation + 2'd1;
      rows_live_next = {1'b1, rows_live[4:1]};
    end else if (flush_row_start) begin
      row_next = row + 13'd1;
      rotation_next = rotation + 2'd1;
      rows_live_next = {1'b0, rows_live[4:1]};
    end else if (live_closed) begin
      rows_live_next = {1'b0, rows_live[3:0]};
    end
  end

  // Step the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
      row <= 13'd0;
      word <= 8'd0;
      rotation <= 2'd0;
      rows_live <= 5'd0;
      guard <= 1'b0;
      drain_count <= 6'd0;
    end else begin
      row <= row_next;
      rotation <= rotation_next;
      rows_live <= rows_live_next;
      guard <= trigger;
      if (start_slot) begin
        state <= ENGINE_LIVE;
        word <= 8'd1;
      end else begin
        case (state)
          ENGINE_LIVE: begin
            if (live_slot) begin
              word <= word + 8'd1;
            end
            if (live_slot && pair_last) begin
              state <= ENGINE_EAST_WAIT;
            end else if (live_closed) begin
              state <= ENGINE_FLUSH;
            end
          end
          ENGINE_EAST_WAIT: begin
            if (east_slot) begin
              word <= 8'd0;
              state <= rows_complete ? ENGINE_FLUSH : ENGINE_ROW_WAIT;
            end
          end
          ENGINE_ROW_WAIT: begin
            if (rows_complete) begin
              state <= ENGINE_FLUSH;
            end
          end
          ENGINE_FLUSH: begin
            if (flush_slot && word == last_word) begin
              word <= 8'd0;
            end else if (flush_slot) begin
              word <= word + 8'd1;
            end
            if (last_slot) begin
              state <= ENGINE_DRAIN;
              drain_count <= DRAIN_CYCLES;
            end
          end
          ENGINE_DRAIN: begin
            drain_count <= drain_count - 6'd1;
            if (drain_count == 6'd0) begin
              state <= ENGINE_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign frame_busy = state != ENGINE_IDLE;

  // Load the live word: west halo, stream words, east halo
  logic [47:0] live_word;
  logic [7:0]  address;
  logic [12:0] slot_row_taken;
  logic [1:0]  slot_rotation_taken;
  logic [4:0]  slot_rows_live_taken;
  logic        slot_last_taken;

  always_ff @(posedge clk) begin
    if (start_slot) begin
      live_word <= {west_word, 12'd0};
    end else if (live_slot) begin
      live_word <= pair;
    end else if (east_slot) begin
      live_word <= {12'd0, east_word};
    end
    if (trigger) begin
      address <= start_slot ? 8'd0 : word;
      slot_row_taken <= row_next;
      slot_rotation_taken <= rotation_next;
      slot_rows_live_taken <= rows_live_next;
    end
  end

  // Read all four memories in the first cycle of a slot, write the live row in the second
  logic [3:0]       enable;
  logic             write;
  logic             write_pending;
  logic [3:0][47:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 4'd0;
      write <= 1'b0;
      write_pending <= 1'b0;
      slot_last_taken <= 1'b0;
    end else begin
      if (trigger) begin
        enable <= 4'hF;
        write <= 1'b0;
        write_pending <= !flush_slot;
        slot_last_taken <= last_slot;
      end else if (write_pending) begin
        enable <= 4'd1 << slot_rotation_taken;
        write <= 1'b1;
        write_pending <= 1'b0;
      end else begin
        enable <= 4'd0;
        write <= 1'b0;
      end
    end
  end

  sfe_sram_1p_256x48 u_raw0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .enable        (enable[0]),
    .write         (write),
    .address       (address),
    .write_data    (live_word),
    .read_data     (read_data[0]),
    .bist_clk      (bist_clk),
    .bist_op       (bist_op),
    .bist_invert   (bist_invert[0]),
    .read_register (slot_raw[0]),
    .bist_fail     (bist_fail[0])
  );

  sfe_sram_1p_256x48 u_raw1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .enable        (enable[1]),
    .write         (write),
    .address       (address),
    .write_data    (live_word),
    .read_data     (read_data[1]),
    .bist_clk      (bist_clk),
    .bist_op       (bist_op),
    .bist_invert   (bist_invert[1]),
    .read_register (slot_raw[1]),
    .bist_fail     (bist_fail[1])
  );

  sfe_sram_1p_256x48 u_raw2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .enable        (enable[2]),
    .write         (write),
    .address       (address),
    .write_data    (live_word),
    .read_data     (read_data[2]),
    .bist_clk      (bist_clk),
    .bist_op       (bist_op),
    .bist_invert   (bist_invert[2]),
    .read_register (slot_raw[2]),
    .bist_fail     (bist_fail[2])
  );

  sfe_sram_1p_256x48 u_raw3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .enable        (enable[3]),
    .write         (write),
    .address       (address),
    .write_data    (live_word),
    .read_data     (read_data[3]),
    .bist_clk      (bist_clk),
    .bist_op       (bist_op),
    .bist_invert   (bist_invert[3]),
    .read_register (slot_raw[3]),
    .bist_fail     (bist_fail[3])
  );

  // Register the read data at the macro pins, every cycle
  always_ff @(posedge clk) begin
    slot_raw <= read_data;
  end

  // Present the slot with its read data, two cycles after the read
  logic [1:0] slot_delay;

  always_ff @(posedge clk) begin
    slot_live <= live_word;
    slot_word <= address;
    slot_row <= slot_row_taken;
    slot_rotation <= slot_rotation_taken;
    slot_rows_live <= slot_rows_live_taken;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_delay <= 2'd0;
      slot_valid <= 1'b0;
      slot_frame_last <= 1'b0;
    end else begin
      slot_delay <= {slot_delay[0], trigger};
      slot_valid <= slot_delay[1];
      slot_frame_last <= slot_delay[1] && slot_last_taken;
    end
  end

endmodule
