// Record FIFO in its block environment

module record_fifo_env (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  sfe_pkg::config_t front,
  input  logic             frame_start,
  input  logic [7:0]       frame_number,
  input  logic             skip_live,
  input  logic [7:0]       skip_number,
  input  logic [31:0]      spot_tdata,
  input  logic             spot_tvalid,
  input  logic             spot_tlast,
  input  logic             record_valid,
  input  logic [31:0]      record,
  input  logic             find_done,
  input  logic [7:0]       find_frame,
  input  logic             capture_done,
  input  logic             capture_take,
  input  logic [7:0]       result_status,
  input  logic             intensity_valid,
  input  logic [23:0]      intensity,
  input  logic             res_tready,
  input  logic             free_beat_sent,
  input  logic             bist_hold,
  input  sfe_pkg::bist_op_t bist_op,
  input  logic             bist_invert
);

  logic        spot_tready;
  logic        spot_valid;
  logic [31:0] spot;
  logic        spot_last;
  logic        spot_stale;
  logic        spot_pop;
  logic        trailer_push;
  logic [7:0]  trailer_frame;
  logic [20:0] trailer_count;
  logic        direction_input;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_pop;
  logic        result_idle;
  logic        beat_sent;
  logic        sent_by_output;
  logic        count_records_dropped;
  logic        count_lists_discarded;
  logic        result_push;
  logic        result_room;
  logic        trailer_room;
  logic        queue_empty;
  logic        queue_valid;
  logic        queue_measured;
  logic        queue_last;
  logic [31:0] queue_data;
  logic        queue_pop;
  logic        intensity_pop;
  logic [31:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;

  // Start in reset, as the block does after power-up
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Take a spot only while one is offered, and push its status a cycle later, as the spot capture does
  assign spot_pop = spot_valid && capture_take && result_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_push <= 1'b0;
    end else begin
      result_push <= spot_pop;
    end
  end

  sfe_record_fifo u_record_fifo (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .front                 (front),
    .frame_start           (frame_start),
    .frame_number          (frame_number),
    .skip_live             (skip_live),
    .skip_number           (skip_number),
    .frame_room            (),
    .spot_tdata            (spot_tdata),
    .spot_tvalid           (spot_tvalid),
    .spot_tlast            (spot_tlast),
    .spot_tready           (spot_tready),
    .record_valid          (record_valid),
    .record                (record),
    .find_done             (find_done),
    .find_frame            (find_frame),
    .capture_done          (capture_done),
    .spot_valid            (spot_valid),
    .spot                  (spot),
    .spot_last             (spot_last),
    .spot_stale            (spot_stale),
    .spot_pop              (spot_pop),
    .result_push           (result_push),
    .trailer_room          (trailer_room),
    .queue_empty           (queue_empty),
    .trailer_push          (trailer_push),
    .trailer_frame         (trailer_frame),
    .trailer_count         (trailer_count),
    .list_retire           (),
    .direction_input       (direction_input),
    .head_valid            (head_valid),
    .head_data             (head_data),
    .head_pop              (head_pop),
    .result_idle           (result_idle),
    .beat_sent             (beat_sent),
    .count_records_dropped (count_records_dropped),
    .count_lists_discarded (count_lists_discarded),
    .bist_hold             (bist_hold),
    .fifo_busy             (),
    .bist_clk              (clk),
    .bist_op               (bist_op),
    .bist_invert           (bist_invert),
    .bist_fail             ()
  );

  sfe_result_queue u_result_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .spot_pop      (spot_pop),
    .result_push   (result_push),
    .result_status (result_status),
    .result_room   (result_room),
    .trailer_push  (trailer_push),
    .trailer_frame (trailer_frame),
    .trailer_count (trailer_count),
    .trailer_room  (trailer_room),
    .queue_empty   (queue_empty),
    .head_valid    (queue_valid),
    .head_measured (queue_measured),
    .head_last     (queue_last),
    .head_data     (queue_data),
    .head_pop      (queue_pop)
  );

  sfe_result_out u_result_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .direction_input (direction_input),
    .fifo_valid      (head_valid),
    .fifo_data       (head_data),
    .fifo_pop        (head_pop),
    .queue_valid     (queue_valid),
    .queue_measured  (queue_measured),
    .queue_last      (queue_last),
    .queue_data      (queue_data),
    .queue_pop       (queue_pop),
    .intensity_valid (intensity_valid),
    .intensity       (intensity),
    .intensity_pop   (intensity_pop),
    .res_tdata       (res_tdata),
    .res_tvalid      (res_tvalid),
    .res_tlast       (res_tlast),
    .res_tready      (res_tready),
    .idle            (result_idle),
    .beat_sent       (sent_by_output)
  );

  // The control run lets a beat leave without the output sending one, to show that the proof then fails
`ifdef FREE_BEAT_SENT
  assign beat_sent = free_beat_sent;
`else
  assign beat_sent = sent_by_output;
`endif

endmodule
