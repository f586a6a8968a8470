// Active register set and counters

module sfe_config (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  sfe_pkg::config_t                    committed,
  input  logic [7:0]                          commit_frame,
  input  sfe_pkg::config_t                    active_copy,
  input  logic                                offer,
  input  logic                                withdraw,
  input  logic                                load_grant,
  input  logic                                snapshot_request,
  output logic                                applied,
  output logic                                withdrawn,
  output logic                                load_request,
  output logic                                snapshot_ack,
  output logic                                compute_alive,
  output logic [sfe_pkg::COUNTERS-1:0][15:0]  snapshot_counters,
  output logic [7:0]                          snapshot_last_frame,
  output logic                                snapshot_frame_accepted,
  output logic                                snapshot_configured,
  output sfe_pkg::bist_status_t               snapshot_bist_status,
  output sfe_pkg::bist_fail_t                 snapshot_bist_fail,
  input  logic                                frame_start,
  input  logic [7:0]                          frame_number,
  input  logic                                count_frames_accepted,
  input  logic                                count_frames_skipped,
  input  logic                                count_row_errors,
  input  logic                                count_halo_west_misses,
  input  logic                                count_halo_east_misses,
  input  logic                                count_records_dropped,
  input  logic                                count_spots_measured,
  input  logic                                count_spots_dropped,
  input  logic                                count_lists_discarded,
  input  logic                                direction_input,
  input  sfe_pkg::bist_status_t               bist_status,
  input  sfe_pkg::bist_fail_t                 bist_fail,
  output sfe_pkg::config_t                    front,
  output logic                                configured,
  output logic                                mode_change_pending
);

  import sfe_pkg::*;

  localparam logic [5:0] SETTLE_CYCLES = 6'd40;

  // Synchronized requests from the ring domain
  logic offer_sync;
  logic withdraw_sync;
  logic load_grant_sync;
  logic snapshot_request_sync;

  sfe_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({snapshot_request, load_grant, withdraw, offer}),
    .sync_out ({snapshot_request_sync, load_grant_sync, withdraw_sync, offer_sync})
  );

  // Out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_alive <= 1'b0;
    end else begin
      compute_alive <= 1'b1;
    end
  end

  // Count cycles since the reset
  // Hold configured low for 40 cycles after the reset. The ring domain drops a withdrawn offer at once while it
  // sees this domain in reset, and this delay keeps a frame from starting before that offer has gone.
  logic [5:0] settle_count;
  logic       settle_done;

  assign settle_done = (settle_count == SETTLE_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 6'd0;
    end else if (!settle_done) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  // Load the ring's copy of the active set
  logic loaded;
  logic load_now;

  assign load_now = load_request & load_grant_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      loaded <= 1'b0;
    end else if (load_now) begin
      load_request <= 1'b0;
      loaded <= 1'b1;
    end else if (!loaded && !load_grant_sync) begin
      load_request <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (loaded && settle_done) begin
      configured <= 1'b1;
    end
  end

  // Take the offered frame number
  logic       offer_armed;
  logic [7:0] offer_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_armed <= 1'b0;
      offer_frame <= 8'd0;
    end else begin
      offer_armed <= offer_sync;
      if (offer_sync && !offer_armed) begin
        offer_frame <= commit_frame;
      end
    end
  end

  // Apply or withdraw the offer
  logic apply;

  logic offer_reached;

  // Apply at the named frame or at the first later one, so that a skipped frame does not hold the commit for
  // another 256 frames. Later means up to 127 frames ahead in the 8-bit numbering.
  assign offer_reached = (frame_number - offer_frame) < 8'd128;
  assign apply = frame_start & offer_sync & offer_armed & ~withdraw_sync & ~applied & ~withdrawn & offer_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied <= 1'b0;
      withdrawn <= 1'b0;
    end else if (!offer_sync) begin
      applied <= 1'b0;
      withdrawn <= 1'b0;
    end else if (apply) begin
      applied <= 1'b1;
    end else if (offer_armed && withdraw_sync && !applied) begin
      withdrawn <= 1'b1;
    end
  end

  // Active register set
  logic front_enable;
  logic front_clk;

  assign front_enable = load_now | apply;

  sfe_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      front <= CONFIG_DEFAULT;
    end else if (load_now) begin
      front <= active_copy;
    end else begin
      front <= committed;
    end
  end

  // Counters
  logic [COUNTERS-1:0]         count_pulse;
  logic [COUNTERS-1:0][15:0]   counters;

  assign count_pulse[CNT_FRAMES_ACCEPTED] = count_frames_accepted;
  assign count_pulse[CNT_FRAMES_SKIPPED] = count_frames_skipped;
  assign count_pulse[CNT_ROW_ERRORS] = count_row_errors;
  assign count_pulse[CNT_HALO_WEST_MISSES] = count_halo_west_misses;
  assign count_pulse[CNT_HALO_EAST_MISSES] = count_halo_east_misses;
  assign count_pulse[CNT_RECORDS_DROPPED] = count_records_dropped;
  assign count_pulse[CNT_SPOTS_MEASURED] = count_spots_measured;
  assign count_pulse[CNT_SPOTS_DROPPED] = count_spots_dropped;
  assign count_pulse[CNT_LISTS_DISCARDED] = count_lists_discarded;

  // Each counter is clocked only in the cycles in which it counts, since it holds in almost all others. The
  // count pulse still qualifies the increment, because scan_en opens every gate. The gate is open while the
  // compute reset is asserted, so that the counter's clock runs during the reset as the other registers' does.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;

    sfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_pulse[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counters[i] <= 16'd0;
      end else if (count_pulse[i]) begin
        counters[i] <= counters[i] + 16'd1;
      end
    end
  end

  // Frame status
  logic [7:0] last_frame;
  logic       frame_accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_frame <= 8'd0;
      frame_accepted <= 1'b0;
    end else if (frame_start) begin
      last_frame <= frame_number;
      frame_accepted <= 1'b1;
    end
  end

  // Mode of the last accepted frame
  // Until the first frame it follows the loaded set, as the record FIFO's direction does, so that the FIFO can
  // take list beats for an extract set before any frame starts.
  logic start_delayed;
  logic frame_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      frame_mode <= 1'b0;
    end else begin
      start_delayed <= frame_start;
      if (start_delayed || !frame_accepted) begin
        frame_mode <= front.mode;
      end
    end
  end

  assign mode_change_pending = frame_mode != direction_input;

  // Answer a snapshot request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else if (!snapshot_request_sync) begin
      snapshot_ack <= 1'b0;
    end else if (!snapshot_ack) begin
      snapshot_ack <= 1'b1;
    end
  end

  // Hold the snapshot data through a compute reset, because the ring may still be
  // copying it on an acknowledge that it has not yet seen fall. The snapshot registers are clocked only in the
  // cycle that takes a snapshot, which still qualifies the load, because scan_en opens the gate.
  logic snapshot_take;
  logic snapshot_clk;

  assign snapshot_take = snapshot_request_sync && !snapshot_ack;

  sfe_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_take) begin
      snapshot_counters <= counters;
      snapshot_last_frame <= last_frame;
      snapshot_frame_accepted <= frame_accepted;
      snapshot_configured <= configured;
      snapshot_bist_status <= bist_status;
      snapshot_bist_fail <= bist_fail;
    end
  end

endmodule
