// Spot finder stripe

module sfe #(
  parameter int PATCH_ENTRIES = 2
) (
  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic [31:0] spot_tdata,
  input  logic        spot_tvalid,
  input  logic        spot_tlast,
  output logic        spot_tready,
  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [35:0] halo_w_in_data,
  input  logic        halo_w_in_valid,
  input  logic        halo_w_in_start,
  output logic [35:0] halo_w_out_data,
  output logic        halo_w_out_valid,
  output logic        halo_w_out_start,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [35:0] halo_e_out_data,
  output logic        halo_e_out_valid,
  output logic        halo_e_out_start,
  input  logic [35:0] halo_e_in_data,
  input  logic        halo_e_in_valid,
  input  logic        halo_e_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop
);

  import sfe_pkg::*;

  // Scan chains are stitched by the flow after placement, so scan_in stays unread here
  assign scan_out = 8'd0;

  // Reset synchronizers
  logic compute_rst_n;
  logic ring_domain_rst_n;

  sfe_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (compute_rst_n)
  );

  sfe_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_domain_rst_n)
  );

  // Register sets and their crossings
  config_t                   front;
  logic                      configured;
  logic                      mode_change_pending;
  config_t                   committed;
  logic [7:0]                commit_frame;
  config_t                   active_copy;
  logic                      offer;
  logic                      withdraw;
  logic                      load_grant;
  logic                      snapshot_request;
  logic                      applied;
  logic                      withdrawn;
  logic                      load_request;
  logic                      snapshot_ack;
  logic                      compute_alive;
  logic [COUNTERS-1:0][15:0] snapshot_counters;
  logic [7:0]                snapshot_last_frame;
  logic                      snapshot_frame_accepted;
  logic                      snapshot_configured;
  bist_status_t              snapshot_bist_status;
  bist_fail_t                snapshot_bist_fail;

  // Memory self-test
  bist_start_t           bist_start;
  logic                  bist_request;
  logic                  bist_acknowledge;
  logic                  bist_hold;
  logic                  bist_active;
  logic                  bist_clk;
  bist_op_t              bist_op;
  logic [MEMORIES-1:0]   bist_invert;
  logic [MEMORIES-1:0]   bist_fail;
  bist_status_t          bist_status;
  bist_fail_t            bist_fail_record;
  logic                  input_busy;
  logic                  fifo_busy;
  logic                  datapath_busy;

  // Accepted frame and its beats
  logic        frame_start;
  logic [7:0]  frame_number;
  logic        frame_close;
  logic [11:0] frame_height;
  logic        skip_live;
  logic [7:0]  skip_number;
  logic        frame_busy;
  logic        frame_room;
  logic        beat_valid;
  logic [23:0] beat_pixels;
  logic        beat_row_start;
  logic        beat_row_end;
  logic        beat_row_zero;

  // Halo words
  logic [35:0] west_word;
  logic [35:0] east_word;
  logic        east_ready;

  // Row engine slots
  logic             slot_valid;
  logic [3:0][47:0] slot_raw;
  logic [47:0]      slot_live;
  logic [1:0]       slot_rotation;
  logic [4:0]       slot_rows_live;
  logic [7:0]       slot_word;
  logic [12:0]      slot_row;
  logic             slot_frame_last;

  // Window
  logic [4:0][9:0][11:0] window;
  logic [4:0][7:0][11:0] filter_window;
  logic                  window_valid;
  logic                  window_phase;
  logic                  window_respond;
  logic                  window_word_first;
  logic                  window_row_first;
  logic                  window_frame_last;

  // Responses
  logic             response_valid;
  logic             response_phase;
  logic             response_word_first;
  logic             response_row_first;
  logic             response_frame_last;
  logic [1:0][15:0] responses;
  logic             rows_valid;
  logic             rows_word_first;
  logic             rows_row_first;
  logic             rows_frame_last;
  logic             rows_parity;
  logic [1:0][63:0] rows_read;
  logic [63:0]      rows_live;

  // Records
  logic        record_valid;
  logic [31:0] record;
  logic        find_done;
  logic [7:0]  find_frame;

  // Spot list and capture
  logic        spot_valid;
  logic [31:0] spot;
  logic        spot_last;
  logic        spot_stale;
  logic        spot_pop;
  logic        capture_done;
  logic        list_retire;
  logic        result_room;
  logic        result_push;
  logic [7:0]  result_status;

  // Patches
  logic                  patch_write;
  logic [24:0][11:0]     patch_pixels;
  logic [4:0][7:0]       patch_weight_x;
  logic [4:0][7:0]       patch_weight_y;
  logic                  patch_free;
  logic                  head_patch_valid;
  logic [24:0][11:0]     head_patch_pixels;
  logic [4:0][7:0]       head_patch_weight_x;
  logic [4:0][7:0]       head_patch_weight_y;
  logic                  head_patch_pop;

  // Intensities
  logic        intensity_valid;
  logic [23:0] intensity;
  logic        intensity_pop;

  // Result queue and output
  logic        trailer_room;
  logic        queue_empty;
  logic        trailer_push;
  logic [7:0]  trailer_frame;
  logic [20:0] trailer_count;
  logic        direction_input;
  logic        fifo_head_valid;
  logic [31:0] fifo_head_data;
  logic        fifo_head_pop;
  logic        queue_head_valid;
  logic        queue_head_measured;
  logic        queue_head_last;
  logic [31:0] queue_head_data;
  logic        queue_head_pop;
  logic        result_idle;
  logic        beat_sent;

  // Counter increments
  logic count_frames_accepted;
  logic count_frames_skipped;
  logic count_row_errors;
  logic count_halo_west_misses;
  logic count_halo_east_misses;
  logic count_records_dropped;
  logic count_spots_measured;
  logic count_spots_dropped;
  logic count_lists_discarded;

  // Pixel input
  sfe_pix_in u_pix_in (
    .clk                   (clk),
    .rst_n                 (compute_rst_n),
    .front                 (front),
    .configured            (configured),
    .frame_busy            (frame_busy),
    .frame_room            (frame_room),
    .mode_change_pending   (mode_change_pending),
    .bist_active           (bist_active),
    .pix_tdata             (pix_tdata),
    .pix_tvalid            (pix_tvalid),
    .pix_tuser             (pix_tuser),
    .pix_tlast             (pix_tlast),
    .frame_start           (frame_start),
    .frame_number          (frame_number),
    .frame_close           (frame_close),
    .frame_height          (frame_height),
    .skip_live             (skip_live),
    .skip_number           (skip_number),
    .beat_valid            (beat_valid),
    .beat_pixels           (beat_pixels),
    .beat_row_start        (beat_row_start),
    .beat_row_end          (beat_row_end),
    .beat_row_zero         (beat_row_zero),
    .count_frames_accepted (count_frames_accepted),
    .count_frames_skipped  (count_frames_skipped),
    .count_row_errors      (count_row_errors),
    .input_busy            (input_busy)
  );

  // Halo links
  sfe_halo u_halo (
    .clk                    (clk),
    .rst_n                  (compute_rst_n),
    .front                  (front),
    .halo_w_in_data         (halo_w_in_data),
    .halo_w_in_valid        (halo_w_in_valid),
    .halo_w_in_start        (halo_w_in_start),
    .halo_e_in_data         (halo_e_in_data),
    .halo_e_in_valid        (halo_e_in_valid),
    .halo_e_in_start        (halo_e_in_start),
    .halo_w_out_data        (halo_w_out_data),
    .halo_w_out_valid       (halo_w_out_valid),
    .halo_w_out_start       (halo_w_out_start),
    .halo_e_out_data        (halo_e_out_data),
    .halo_e_out_valid       (halo_e_out_valid),
    .halo_e_out_start       (halo_e_out_start),
    .beat_valid             (beat_valid),
    .beat_pixels            (beat_pixels),
    .beat_row_start         (beat_row_start),
    .beat_row_end           (beat_row_end),
    .beat_row_zero          (beat_row_zero),
    .west_word              (west_word),
    .east_word              (east_word),
    .east_ready             (east_ready),
    .count_halo_west_misses (count_halo_west_misses),
    .count_halo_east_misses (count_halo_east_misses)
  );

  // Row engine and raw rows
  sfe_line_buffer u_line_buffer (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .test_mode       (test_mode),
    .front           (front),
    .frame_height    (frame_height),
    .beat_valid      (beat_valid),
    .beat_pixels     (beat_pixels),
    .beat_row_start  (beat_row_start),
    .beat_row_end    (beat_row_end),
    .beat_row_zero   (beat_row_zero),
    .frame_close     (frame_close),
    .west_word       (west_word),
    .east_word       (east_word),
    .east_ready      (east_ready),
    .frame_busy      (frame_busy),
    .slot_valid      (slot_valid),
    .slot_raw        (slot_raw),
    .slot_live       (slot_live),
    .slot_rotation   (slot_rotation),
    .slot_rows_live  (slot_rows_live),
    .slot_word       (slot_word),
    .slot_row        (slot_row),
    .slot_frame_last (slot_frame_last),
    .bist_clk        (bist_clk),
    .bist_op         (bist_op),
    .bist_invert     (bist_invert[3:0]),
    .bist_fail       (bist_fail[3:0])
  );

  // Raw window
  sfe_window u_window (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .scan_en           (scan_en),
    .slot_valid        (slot_valid),
    .slot_raw          (slot_raw),
    .slot_live         (slot_live),
    .slot_rotation     (slot_rotation),
    .slot_rows_live    (slot_rows_live),
    .slot_word         (slot_word),
    .slot_row          (slot_row),
    .slot_frame_last   (slot_frame_last),
    .window            (window),
    .window_valid      (window_valid),
    .window_phase      (window_phase),
    .window_respond    (window_respond),
    .window_word_first (window_word_first),
    .window_row_first  (window_row_first),
    .window_frame_last (window_frame_last)
  );

  // Filter columns 4j-8 to 4j-1 of the window
  always_comb begin
    for (int r = 0; r < 5; r++) begin
      filter_window[r] = window[r][9:2];
    end
  end

  // Filter
  sfe_log_filter u_log_filter (
    .clk                 (clk),
    .rst_n               (compute_rst_n),
    .scan_en             (scan_en),
    .front               (front),
    .frame_start         (frame_start),
    .window_valid        (window_valid),
    .window_phase        (window_phase),
    .window_respond      (window_respond),
    .window_word_first   (window_word_first),
    .window_row_first    (window_row_first),
    .window_frame_last   (window_frame_last),
    .window_pixels       (filter_window),
    .response_valid      (response_valid),
    .response_phase      (response_phase),
    .response_word_first (response_word_first),
    .response_row_first  (response_row_first),
    .response_frame_last (response_frame_last),
    .responses           (responses)
  );

  // Response rows
  sfe_response_buffer u_response_buffer (
    .clk                 (clk),
    .rst_n               (compute_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .response_valid      (response_valid),
    .response_phase      (response_phase),
    .response_word_first (response_word_first),
    .response_row_first  (response_row_first),
    .response_frame_last (response_frame_last),
    .responses           (responses),
    .rows_valid          (rows_valid),
    .rows_word_first     (rows_word_first),
    .rows_row_first      (rows_row_first),
    .rows_frame_last     (rows_frame_last),
    .rows_parity         (rows_parity),
    .rows_read           (rows_read),
    .rows_live           (rows_live),
    .bist_active         (bist_active),
    .bist_clk            (bist_clk),
    .bist_op             (bist_op),
    .bist_invert         (bist_invert[5:4]),
    .bist_fail           (bist_fail[5:4])
  );

  // Peaks and records
  sfe_peak_finder u_peak_finder (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .front           (front),
    .frame_height    (frame_height),
    .frame_start     (frame_start),
    .frame_number    (frame_number),
    .rows_valid      (rows_valid),
    .rows_word_first (rows_word_first),
    .rows_row_first  (rows_row_first),
    .rows_frame_last (rows_frame_last),
    .rows_parity     (rows_parity),
    .rows_read       (rows_read),
    .rows_live       (rows_live),
    .record_valid    (record_valid),
    .record          (record),
    .find_done       (find_done),
    .find_frame      (find_frame)
  );

  // Record FIFO and spot list
  sfe_record_fifo u_record_fifo (
    .clk                   (clk),
    .rst_n                 (compute_rst_n),
    .test_mode             (test_mode),
    .front                 (front),
    .frame_start           (frame_start),
    .frame_number          (frame_number),
    .skip_live             (skip_live),
    .skip_number           (skip_number),
    .frame_room            (frame_room),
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
    .list_retire           (list_retire),
    .direction_input       (direction_input),
    .head_valid            (fifo_head_valid),
    .head_data             (fifo_head_data),
    .head_pop              (fifo_head_pop),
    .result_idle           (result_idle),
    .beat_sent             (beat_sent),
    .count_records_dropped (count_records_dropped),
    .count_lists_discarded (count_lists_discarded),
    .bist_hold             (bist_hold),
    .fifo_busy             (fifo_busy),
    .bist_clk              (bist_clk),
    .bist_op               (bist_op),
    .bist_invert           (bist_invert[6]),
    .bist_fail             (bist_fail[6])
  );

  // Spot capture
  sfe_spot_capture u_spot_capture (
    .clk                  (clk),
    .rst_n                (compute_rst_n),
    .front                (front),
    .frame_height         (frame_height),
    .frame_start          (frame_start),
    .slot_valid           (slot_valid),
    .slot_word            (slot_word),
    .slot_row             (slot_row),
    .window               (window),
    .spot_valid           (spot_valid),
    .spot                 (spot),
    .spot_stale           (spot_stale),
    .spot_pop             (spot_pop),
    .result_room          (result_room),
    .result_push          (result_push),
    .result_status        (result_status),
    .patch_free           (patch_free),
    .patch_write          (patch_write),
    .patch_pixels         (patch_pixels),
    .patch_weight_x       (patch_weight_x),
    .patch_weight_y       (patch_weight_y),
    .capture_done         (capture_done),
    .list_retire          (list_retire),
    .count_spots_measured (count_spots_measured),
    .count_spots_dropped  (count_spots_dropped)
  );

  // Patch entries
  sfe_patch_buffer #(
    .PATCH_ENTRIES (PATCH_ENTRIES)
  ) u_patch_buffer (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .scan_en        (scan_en),
    .patch_write    (patch_write),
    .patch_pixels   (patch_pixels),
    .patch_weight_x (patch_weight_x),
    .patch_weight_y (patch_weight_y),
    .patch_free     (patch_free),
    .head_valid     (head_patch_valid),
    .head_pixels    (head_patch_pixels),
    .head_weight_x  (head_patch_weight_x),
    .head_weight_y  (head_patch_weight_y),
    .head_pop       (head_patch_pop)
  );

  // Extractor
  sfe_extractor u_extractor (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .patch_valid     (head_patch_valid),
    .patch_pixels    (head_patch_pixels),
    .patch_weight_x  (head_patch_weight_x),
    .patch_weight_y  (head_patch_weight_y),
    .patch_pop       (head_patch_pop),
    .intensity_valid (intensity_valid),
    .intensity       (intensity),
    .intensity_pop   (intensity_pop)
  );

  // Result queue
  sfe_result_queue u_result_queue (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .spot_pop        (spot_pop),
    .result_push     (result_push),
    .result_status   (result_status),
    .result_room     (result_room),
    .trailer_push    (trailer_push),
    .trailer_frame   (trailer_frame),
    .trailer_count   (trailer_count),
    .trailer_room    (trailer_room),
    .queue_empty     (queue_empty),
    .head_valid      (queue_head_valid),
    .head_measured   (queue_head_measured),
    .head_last       (queue_head_last),
    .head_data       (queue_head_data),
    .head_pop        (queue_head_pop)
  );

  // Result output
  sfe_result_out u_result_out (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .direction_input (direction_input),
    .fifo_valid      (fifo_head_valid),
    .fifo_data       (fifo_head_data),
    .fifo_pop        (fifo_head_pop),
    .queue_valid     (queue_head_valid),
    .queue_measured  (queue_head_measured),
    .queue_last      (queue_head_last),
    .queue_data      (queue_head_data),
    .queue_pop       (queue_head_pop),
    .intensity_valid (intensity_valid),
    .intensity       (intensity),
    .intensity_pop   (intensity_pop),
    .res_tdata       (res_tdata),
    .res_tvalid      (res_tvalid),
    .res_tlast       (res_tlast),
    .res_tready      (res_tready),
    .idle            (result_idle),
    .beat_sent       (beat_sent)
  );

  // Register ring
  sfe_ring_node u_ring_node (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_domain_rst_n),
    .ring_in_data            (ring_in_data),
    .ring_in_valid           (ring_in_valid),
    .ring_in_sop             (ring_in_sop),
    .ring_out_data           (ring_out_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_sop            (ring_out_sop),
    .committed               (committed),
    .commit_frame            (commit_frame),
    .active_copy             (active_copy),
    .offer                   (offer),
    .withdraw                (withdraw),
    .load_grant              (load_grant),
    .snapshot_request        (snapshot_request),
    .applied                 (applied),
    .withdrawn               (withdrawn),
    .load_request            (load_request),
    .snapshot_ack            (snapshot_ack),
    .compute_alive           (compute_alive),
    .snapshot_counters       (snapshot_counters),
    .snapshot_last_frame     (snapshot_last_frame),
    .snapshot_frame_accepted (snapshot_frame_accepted),
    .snapshot_configured     (snapshot_configured),
    .bist_start              (bist_start),
    .bist_request            (bist_request),
    .bist_acknowledge        (bist_acknowledge),
    .snapshot_bist_status    (snapshot_bist_status),
    .snapshot_bist_fail      (snapshot_bist_fail)
  );

  // Active register set and counters
  sfe_config u_config (
    .clk                     (clk),
    .rst_n                   (compute_rst_n),
    .scan_en                 (scan_en),
    .committed               (committed),
    .commit_frame            (commit_frame),
    .active_copy             (active_copy),
    .offer                   (offer),
    .withdraw                (withdraw),
    .load_grant              (load_grant),
    .snapshot_request        (snapshot_request),
    .applied                 (applied),
    .withdrawn               (withdrawn),
    .load_request            (load_request),
    .snapshot_ack            (snapshot_ack),
    .compute_alive           (compute_alive),
    .snapshot_counters       (snapshot_counters),
    .snapshot_last_frame     (snapshot_last_frame),
    .snapshot_frame_accepted (snapshot_frame_accepted),
    .snapshot_configured     (snapshot_configured),
    .snapshot_bist_status    (snapshot_bist_status),
    .snapshot_bist_fail      (snapshot_bist_fail),
    .frame_start             (frame_start),
    .frame_number            (frame_number),
    .count_frames_accepted   (count_frames_accepted),
    .count_frames_skipped    (count_frames_skipped),
    .count_row_errors        (count_row_errors),
    .count_halo_west_misses  (count_halo_west_misses),
    .count_halo_east_misses  (count_halo_east_misses),
    .count_records_dropped   (count_records_dropped),
    .count_spots_measured    (count_spots_measured),
    .count_spots_dropped     (count_spots_dropped),
    .count_lists_discarded   (count_lists_discarded),
    .direction_input         (direction_input),
    .bist_status             (bist_status),
    .bist_fail               (bist_fail_record),
    .front                   (front),
    .configured              (configured),
    .mode_change_pending     (mode_change_pending)
  );

  // Memory self-test
  // A start is refused while any unit holds a frame, a list beat, a patch or a result.
  assign datapath_busy = input_busy || frame_busy || fifo_busy || !queue_empty || head_patch_valid || !result_idle;

  sfe_mbist u_mbist (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .request       (bist_request),
    .start         (bist_start),
    .acknowledge   (bist_acknowledge),
    .configured    (configured),
    .datapath_busy (datapath_busy),
    .bist_hold     (bist_hold),
    .bist_active   (bist_active),
    .bist_clk      (bist_clk),
    .bist_op       (bist_op),
    .bist_invert   (bist_invert),
    .bist_fail     (bist_fail),
    .status        (bist_status),
    .fail_record   (bist_fail_record)
  );

endmodule
