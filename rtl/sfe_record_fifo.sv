// Record FIFO and spot list matching

module sfe_record_fifo (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  sfe_pkg::config_t front,

  // frame start
  input  logic             frame_start,
  input  logic [7:0]       frame_number,
  input  logic             skip_live,
  input  logic [7:0]       skip_number,
  output logic             frame_room,

  // spot list stream
  input  logic [31:0]      spot_tdata,
  input  logic             spot_tvalid,
  input  logic             spot_tlast,
  output logic             spot_tready,

  // records from the peak finder
  input  logic             record_valid,
  input  logic [31:0]      record,
  input  logic             find_done,
  input  logic [7:0]       find_frame,

  // spot capture
  input  logic             capture_done,
  output logic             spot_valid,
  output logic [31:0]      spot,
  output logic             spot_last,
  output logic             spot_stale,
  input  logic             spot_pop,
  input  logic             result_push,

  // result queue
  input  logic             trailer_room,
  input  logic             queue_empty,
  output logic             trailer_push,
  output logic [7:0]       trailer_frame,
  output logic [20:0]      trailer_count,
  output logic             list_retire,

  // result output
  output logic             direction_input,
  output logic             head_valid,
  output logic [31:0]      head_data,
  input  logic             head_pop,
  input  logic             result_idle,
  input  logic             beat_sent,

  // counter increments
  output logic             count_records_dropped,
  output logic             count_lists_discarded,

  // self-test
  input  logic             bist_hold,
  output logic             fifo_busy,
  input  logic             bist_clk,
  input  sfe_pkg::bist_op_t bist_op,
  input  logic             bist_invert,
  output logic             bist_fail
);

  import sfe_pkg::*;

  localparam int DEPTH = 256;
  localparam int ALMOST_FULL = DEPTH - 8;
  localparam int BUFFER_DEPTH = 4;

  typedef enum logic [1:0] {
    LIST_SEEK,
    LIST_TAKE,
    LIST_SKIP
  } list_state_t;

  // spot input
  logic [31:0]                   pin_data;
  logic                          pin_last;
  logic                          pin_valid;
  logic                          pin_ready;
  logic                          pin_beat;
  logic                          almost_full;

  // frame starts and direction
  logic                          start_delayed;
  logic                          started;
  logic [7:0]                    start_frame;
  logic                          extract_wanted;
  logic                          find_open;
  logic                          input_direction;
  logic                          closing;
  logic                          close_start;
  logic                          open_input;
  logic                          flush;

  // find records and trailers
  logic                          trailer_waiting;
  logic [31:0]                   trailer_word;
  logic [20:0]                   record_count;
  logic                          record_overflow;
  logic [20:0]                   record_count_next;
  logic                          record_overflow_next;
  logic                          fifo_room;
  logic                          write_trailer;
  logic                          write_record;
  logic                          drop_record;

  // memory ports
  logic                          write_spot;
  logic                          write_any;
  logic                          write_enable;
  logic [7:0]                    write_address;
  logic [31:0]                   write_data;
  logic                          read_decide;
  logic                          read_enable;
  logic [7:0]                    read_address;
  logic [31:0]                   memory_data;
  logic                          read_pending;
  logic                          read_valid;
  logic [31:0]                   read_register;

  // prefetch buffer and counts
  logic [BUFFER_DEPTH-1:0][31:0] buffer;
  logic [2:0]                    buffer_count;
  logic [2:0]                    buffer_kept;
  logic                          buffer_pop;
  logic [2:0]                    in_flight;
  logic [2:0]                    buffer_fill;
  logic                          read_on_pop;
  logic                          read_on_hold;
  logic [8:0]                    stored;
  logic [8:0]                    stored_kept;
  logic [8:0]                    stored_read;
  logic [8:0]                    stored_on_pop;
  logic [8:0]                    stored_on_hold;
  logic [8:0]                    occupancy;
  logic [8:0]                    occupancy_kept;
  logic [8:0]                    occupancy_left;
  logic                          leave;

  // list matching
  logic                          head_present;
  logic                          head_header;
  logic                          head_last;
  logic [7:0]                    header_offset;
  logic                          header_match;
  logic                          header_later;
  logic                          list_active;
  logic                          list_idle;
  logic                          header_stale;
  logic                          header_take;
  logic                          header_wait;
  list_state_t                   list_state;
  list_state_t                   state_step;
  list_state_t                   state_next;
  logic                          list_step;
  logic                          list_pop;
  logic                          end_step;
  logic                          end_list;
  logic                          discard_list;
  logic                          discard_run;
  logic                          run_next;
  logic                          list_ended;
  logic [20:0]                   result_count;
  logic                          retire;

  // frames whose lists are taken, oldest first
  logic [1:0]                    list_valid;
  logic [1:0][7:0]               list_frame;
  logic [1:0]                    list_done;
  logic [1:0]                    list_valid_next;
  logic [1:0][7:0]               list_frame_next;
  logic [1:0]                    list_done_next;

  // Register the spot input at the pins

  always_ff @(posedge clk) begin
    pin_data <= spot_tdata;
    pin_last <= spot_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= spot_tvalid;
      pin_ready <= spot_tready;
    end
  end

  assign pin_beat = pin_valid && pin_ready;

  // Take the frame mode the cycle after the start, when front holds the frame's set
  // Before the first frame the loaded set gives the mode, so that an extract set opens the FIFO to the list.

  always_ff @(posedge clk) begin
    if (frame_start) begin
      start_frame <= frame_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      started <= 1'b0;
      extract_wanted <= 1'b0;
      find_open <= 1'b0;
    end else begin
      start_delayed <= frame_start;
      if (start_delayed) begin
        started <= 1'b1;
      end
      if (start_delayed || !started) begin
        extract_wanted <= front.mode;
      end
      if (start_delayed && !front.mode) begin
        find_open <= 1'b1;
      end else if (find_done) begin
        find_open <= 1'b0;
      end
    end
  end

  assign head_header = buffer[0][31:30] == TYPE_HEADER;
  assign head_last = buffer[0][29];
  assign header_offset = buffer[0][7:0] - list_frame[0];
  assign header_match = header_offset == 8'd0;
  assign header_later = !header_match && !header_offset[7];

  assign head_valid = head_present;
  assign head_data = buffer[0];

  assign header_stale = skip_live && (skip_number - buffer[0][7:0]) < 8'd128;

  // Take list beats for the oldest frame until its list ends
  // With no extract frame open, the FIFO still discards beats before a header and the lists of skipped frames, so
  // that they do not hold up the next frame's list.

  assign list_active = input_direction && list_valid[0] && !list_ended && head_present;
  assign list_idle = input_direction && extract_wanted && list_valid == 2'b00 && head_present &&
                     list_state != LIST_TAKE;
  assign header_take = list_active && header_match;
  assign header_wait = list_active ? header_later : !header_stale;

  always_comb begin
    list_step = 1'b0;
    end_step = 1'b0;
    discard_list = 1'b0;
    run_next = discard_run;
    state_step = list_state;
    if (list_active || list_idle) begin
      case (list_state)
        LIST_SEEK: begin
          if (head_header) begin
            run_next = 1'b0;
            if (header_take) begin
              list_step = 1'b1;
              if (head_last) begin
                end_step = 1'b1;
              end else begin
                state_step = LIST_TAKE;
              end
            end else if (header_wait) begin
              end_step = list_active;
            end else begin
              list_step = 1'b1;
              discard_list = 1'b1;
              if (!head_last) begin
                state_step = LIST_SKIP;
              end
            end
          end else begin
            list_step = 1'b1;
            run_next = 1'b1;
            discard_list = !discard_run;
          end
        end
        LIST_TAKE: begin
          if (head_header) begin
            end_step = 1'b1;
            state_step = LIST_SEEK;
          end
        end
        default: begin
          list_step = 1'b1;
          if (head_last) begin
            state_step = LIST_SEEK;
          end
        end
      endcase
    end
  end

  // Offer the head spot, and apply a taken spot outside the state decode
  // The capture takes a spot only while spot_valid is high, so spot_pop alone stands for that pop and its end of
  // the list, and reaches the counts, the buffer and the state through one gate.
  assign spot_valid = list_active && list_state == LIST_TAKE && !head_header;
  assign list_pop = list_step || spot_pop;
  assign end_list = end_step || (spot_pop && head_last);
  assign state_next = spot_pop && head_last ? LIST_SEEK : state_step;

  assign spot = {buffer[0][31:30], 2'b00, buffer[0][27:0]};
  assign spot_last = head_last;
  assign spot_stale = list_done[0];

  // Push the trailer once the capture and the list of the oldest frame are both finished
  // The list waits until every spot it gave has its status in the queue, so that the trailer follows them. A
  // status arrives the cycle after its spot is taken, and no spot is offered once the list has ended, so only
  // result_push is left to wait on. A trailer push clears list_ended, so trailer_room needs no pushes of this
  // cycle either. Every term is then a register bit.

  assign retire = list_valid[0] && list_ended && list_done[0] && !result_push && trailer_room;
  assign list_retire = retire;

  always_ff @(posedge clk) begin
    if (retire) begin
      trailer_frame <= list_frame[0];
      trailer_count <= result_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_push <= 1'b0;
      list_ended <= 1'b0;
      list_state <= LIST_SEEK;
      discard_run <= 1'b0;
      result_count <= 21'd0;
    end else begin
      trailer_push <= retire;
      if (retire || flush) begin
        list_ended <= 1'b0;
      end else if (end_list) begin
        list_ended <= 1'b1;
      end
      if (flush) begin
        list_state <= LIST_SEEK;
        discard_run <= 1'b0;
      end else begin
        list_state <= state_next;
        discard_run <= run_next;
      end
      // A list never retires in the cycle of a taken spot, since it has ended by then
      if (spot_pop) begin
        result_count <= result_count + 21'd1;
      end else if (retire) begin
        result_count <= 21'd0;
      end
    end
  end

  // Retire the oldest frame, mark a finished capture and add a started extract frame
  // The pixel input accepts a frame only while entry 1 is free, so a started extract frame always finds room.

  always_comb begin
    list_valid_next = list_valid;
    list_frame_next = list_frame;
    list_done_next = list_done;
    if (retire) begin
      list_valid_next = {1'b0, list_valid[1]};
      list_frame_next[0] = list_frame[1];
      list_done_next = {1'b0, list_done[1]};
    end
    if (capture_done) begin
      if (list_valid_next[0] && !list_done_next[0]) begin
        list_done_next[0] = 1'b1;
      end else if (list_valid_next[1]) begin
        list_done_next[1] = 1'b1;
      end
    end
    if (start_delayed && front.mode) begin
      if (list_valid_next[0]) begin
        list_valid_next[1] = 1'b1;
        list_frame_next[1] = start_frame;
        list_done_next[1] = 1'b0;
      end else begin
        list_valid_next[0] = 1'b1;
        list_frame_next[0] = start_frame;
        list_done_next[0] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= 2'b00;
      list_frame <= '0;
      list_done <= 2'b00;
    end else begin
      list_valid <= list_valid_next;
      list_frame <= list_frame_next;
      list_done <= list_done_next;
    end
  end

  // Change direction when the FIFO is empty and the last trailer has left
  // Going back to find mode first lowers spot_tready and lets the beats in flight land, then drops them.

  assign close_start = input_direction && !closing && !extract_wanted && list_valid == 2'b00 &&
                       !trailer_push && queue_empty && result_idle;
  assign open_input = !input_direction && extract_wanted && occupancy == 9'd0 && !find_open &&
                      !trailer_waiting;
  assign flush = closing && !spot_tready && !pin_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_direction <= 1'b0;
      closing <= 1'b0;
    end else begin
      if (open_input) begin
        input_direction <= 1'b1;
      end else if (flush) begin
        input_direction <= 1'b0;
      end
      if (close_start) begin
        closing <= 1'b1;
      end else if (flush) begin
        closing <= 1'b0;
      end
    end
  end

  assign direction_input = input_direction;

  // Raise spot_tready from the registered almost-full flag
  // A self-test start holds it low, so that no list beat reaches the memory during the run.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      almost_full <= 1'b0;
      spot_tready <= 1'b0;
    end else begin
      almost_full <= occupancy > 9'(ALMOST_FULL);
      spot_tready <= input_direction && !closing && !close_start && !almost_full && !bist_hold;
    end
  end

  // Keep the find trailer until the FIFO takes it
  // The pixel input accepts no frame while a trailer waits, and a find frame's find_done comes 11 cycles before the
  // row engine is idle and can take the next frame, so no second trailer comes while one waits.
  assign fifo_room = occupancy < 9'(DEPTH);
  assign write_trailer = !input_direction && trailer_waiting && fifo_room;
  assign write_record = !input_direction && record_valid && fifo_room && !write_trailer;
  assign drop_record = record_valid && !write_record;
  assign record_count_next = write_record ? record_count + 21'd1 : record_count;
  assign record_overflow_next = record_overflow || drop_record;

  always_ff @(posedge clk) begin
    if (find_done) begin
      trailer_word <= {TYPE_TRAILER, record_overflow_next, find_frame, record_count_next};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_waiting <= 1'b0;
      record_count <= 21'd0;
      record_overflow <= 1'b0;
      count_records_dropped <= 1'b0;
    end else begin
      if (find_done) begin
        trailer_waiting <= 1'b1;
      end else if (write_trailer) begin
        trailer_waiting <= 1'b0;
      end
      if (find_done) begin
        record_count <= 21'd0;
        record_overflow <= 1'b0;
      end else begin
        record_count <= record_count_next;
        record_overflow <= record_overflow_next;
      end
      count_records_dropped <= drop_record;
    end
  end

  // Write list beats in the input direction, trailers and records in the output direction
  // The spot beat keeps its last flag in bit 29, which a list beat does not use.

  assign write_spot = input_direction && pin_beat;
  assign write_any = write_spot || write_trailer || write_record;

  always_ff @(posedge clk) begin
    if (write_spot) begin
      write_data <= {pin_data[31:30], pin_last, pin_data[28:0]};
    end else if (write_trailer) begin
      write_data <= trailer_word;
    end else if (write_record) begin
      write_data <= record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= 8'd0;
    end else begin
      write_enable <= write_any;
      if (flush) begin
        write_address <= 8'd0;
      end else if (write_enable) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  // Read ahead into the prefetch buffer, one read a cycle while it has room for the reads in flight

  // The decision is made for both outcomes of the pop from registers, and the pop picks one.
  assign buffer_pop = input_direction ? list_pop : head_pop;
  assign buffer_kept = buffer_count - 3'(buffer_pop);
  assign in_flight = 3'(read_enable) + 3'(read_pending) + 3'(read_valid);
  assign buffer_fill = buffer_count + in_flight;
  assign read_on_pop = stored != 9'd0 && buffer_fill <= 3'(BUFFER_DEPTH) && !flush;
  assign read_on_hold = stored != 9'd0 && buffer_fill < 3'(BUFFER_DEPTH) && !flush;
  assign read_decide = buffer_pop ? read_on_pop : read_on_hold;

  sfe_sram_2p_256x32 u_mem (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (memory_data),
    .bist_clk      (bist_clk),
    .bist_op       (bist_op),
    .bist_invert   (bist_invert),
    .read_register (read_register),
    .bist_fail     (bist_fail)
  );

  always_ff @(posedge clk) begin
    read_register <= memory_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= 8'd0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_enable <= read_decide;
      if (flush) begin
        read_address <= 8'd0;
        read_pending <= 1'b0;
        read_valid <= 1'b0;
      end else begin
        if (read_enable) begin
          read_address <= read_address + 8'd1;
        end
        read_pending <= read_enable;
        read_valid <= read_pending;
      end
    end
  end

  // Shift the buffer on a pop and append the word read
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (read_valid && (buffer_pop ? 3'(i + 1) == buffer_count : 3'(i) == buffer_count)) begin
        buffer[i] <= read_register;
      end else if (buffer_pop && i < BUFFER_DEPTH - 1) begin
        buffer[i] <= buffer[i+1];
      end
    end
  end

  // Count the words held, from the write decision until they leave the block or the list logic
  // head_present keeps buffer_count != 0 in a register of its own, since the list decode starts from it.
  // Each count is prepared for both outcomes of the write, the pop and the leaving beat, which select last. In
  // the output direction a beat leaves on res_tready, through beat_sent.

  assign leave = input_direction ? list_pop : beat_sent;

  assign stored_kept = flush ? 9'd0 : write_any ? stored + 9'd1 : stored;
  assign stored_read = flush ? 9'd0 : write_any ? stored : stored - 9'd1;
  assign stored_on_pop = read_on_pop ? stored_read : stored_kept;
  assign stored_on_hold = read_on_hold ? stored_read : stored_kept;
  assign occupancy_kept = flush ? 9'd0 : write_any ? occupancy + 9'd1 : occupancy;
  assign occupancy_left = flush ? 9'd0 : write_any ? occupancy : occupancy - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 3'd0;
      head_present <= 1'b0;
      stored <= 9'd0;
      occupancy <= 9'd0;
      count_lists_discarded <= 1'b0;
    end else begin
      if (flush) begin
        buffer_count <= 3'd0;
        head_present <= 1'b0;
      end else begin
        buffer_count <= buffer_kept + 3'(read_valid);
        head_present <= read_valid || buffer_kept != 3'd0;
      end
      stored <= buffer_pop ? stored_on_pop : stored_on_hold;
      occupancy <= leave ? occupancy_left : occupancy_kept;
      count_lists_discarded <= discard_list || (flush && occupancy != 9'd0);
    end
  end

  // Report room for another frame, for the pixel input's acceptance
  // An extract frame needs a free list entry, and a find frame needs the trailer register free by its find_done. The
  // mode of the next frame is not known before its start, so both must hold for any frame.
  assign frame_room = !list_valid[1] && !trailer_waiting;

  // Report any word, list or trailer still held, for the self-test's start
  assign fifo_busy = occupancy != 9'd0 || write_enable || pin_beat || trailer_waiting || trailer_push || find_open ||
                     list_valid != 2'b00 || list_state != LIST_SEEK;

endmodule
