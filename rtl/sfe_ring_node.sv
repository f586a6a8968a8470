// Register ring node

module sfe_ring_node (
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,
  input  logic [7:0]                          ring_in_data,
  input  logic                                ring_in_valid,
  input  logic                                ring_in_sop,
  output logic [7:0]                          ring_out_data,
  output logic                                ring_out_valid,
  output logic                                ring_out_sop,
  output sfe_pkg::config_t                    committed,
  output logic [7:0]                          commit_frame,
  output sfe_pkg::config_t                    active_copy,
  output logic                                offer,
  output logic                                withdraw,
  output logic                                load_grant,
  output logic                                snapshot_request,
  input  logic                                applied,
  input  logic                                withdrawn,
  input  logic                                load_request,
  input  logic                                snapshot_ack,
  input  logic                                compute_alive,
  input  logic [sfe_pkg::COUNTERS-1:0][15:0]  snapshot_counters,
  input  logic [7:0]                          snapshot_last_frame,
  input  logic                                snapshot_frame_accepted,
  input  logic                                snapshot_configured,
  output sfe_pkg::bist_start_t                bist_start,
  output logic                                bist_request,
  input  logic                                bist_acknowledge,
  input  sfe_pkg::bist_status_t               snapshot_bist_status,
  input  sfe_pkg::bist_fail_t                 snapshot_bist_fail
);

  import sfe_pkg::*;

  localparam logic [1:0] COMMIT_NONE = 2'd0;
  localparam logic [1:0] COMMIT_WAITING = 2'd1;
  localparam logic [1:0] COMMIT_APPLIED = 2'd2;
  localparam logic [1:0] COMMIT_CANCELLED = 2'd3;
  localparam logic [7:0] REG_LAST_PROGRAMMED = 8'h0E;

  // Synchronized answers from the compute domain
  logic applied_sync;
  logic withdrawn_sync;
  logic load_request_sync;
  logic snapshot_ack_sync;
  logic alive_sync;

  sfe_sync #(
    .WIDTH (5)
  ) u_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in ({compute_alive, snapshot_ack, load_request, withdrawn, applied}),
    .sync_out ({alive_sync, snapshot_ack_sync, load_request_sync, withdrawn_sync, applied_sync})
  );

  logic bist_acknowledge_sync;

  sfe_sync #(
    .WIDTH (1)
  ) u_bist_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (bist_acknowledge),
    .sync_out (bist_acknowledge_sync)
  );

  // Pin registers
  logic [7:0] in_data;
  logic       in_valid;
  logic       in_sop;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_data <= '0;
      in_valid <= 1'b0;
      in_sop <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_valid <= ring_in_valid;
      in_sop <= ring_in_sop;
    end
  end

  // Byte position within a packet
  logic       previous_ok;
  logic [2:0] previous_index;
  logic       byte_first;
  logic       byte_next;
  logic       byte_ok;
  logic [2:0] byte_index;
  logic       last_byte;

  assign byte_first = in_valid & in_sop;
  assign byte_next = in_valid & ~in_sop & previous_ok & (previous_index != 3'd7);
  assign byte_ok = byte_first | byte_next;
  assign byte_index = byte_first ? 3'd0 : previous_index + 3'd1;
  assign last_byte = byte_ok & (byte_index == 3'd7);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      previous_ok <= 1'b0;
      previous_index <= 3'd0;
    end else begin
      previous_ok <= byte_ok;
      previous_index <= byte_index;
    end
  end

  // Programmed, committed and snapshot registers
  config_t                      programmed;
  logic [1:0]                   commit_state;
  logic                         commit_refused;
  logic [7:0]                   active_frame;
  logic [COUNTERS-1:0][15:0]    snap_counters;
  logic [7:0]                   snap_last_frame;
  logic                         snap_frame_accepted;
  logic                         snap_configured;
  bist_control_t                bist_control;
  bist_status_t                 bist_status;
  bist_fail_t                   bist_fail;
  logic                         bist_refused;
  logic                         bist_cut_rst;

  // Revision bits of the ID, from tie cells that metal can rewire
  logic [7:0] revision;

  sfe_revision #(
    .VALUE (ID_VALUE[7:0])
  ) u_revision (
    .revision (revision)
  );

  // Read value of an address
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    case (in_data)
      REG_ID: read_word = {ID_VALUE[31:8], revision};
      REG_CONTROL: read_word = {29'd0, programmed.has_east, programmed.has_west, programmed.mode};
      REG_STRIPE_WIDTH: read_word = {22'd0, programmed.width};
      REG_FRAME_HEIGHT: read_word = {20'd0, programmed.height};
      REG_THRESHOLD: read_word = {16'd0, programmed.threshold};
      REG_SHIFT: read_word = {28'd0, programmed.shift};
      REG_COEF0: read_word = {programmed.coef[3], programmed.coef[2], programmed.coef[1], programmed.coef[0]};
      REG_COEF1: read_word = {16'd0, programmed.coef[5], programmed.coef[4]};
      REG_COMMIT_STATUS: read_word = {15'd0, commit_refused, (commit_state == COMMIT_NONE) ? 8'd0 : commit_frame, 6'd0, commit_state};
      REG_ACTIVE_FRAME: read_word = {24'd0, active_frame};
      REG_STATUS: read_word = {22'd0, snap_configured, snap_frame_accepted, snap_last_frame};
      REG_BIST_CONTROL: read_word = {8'd0, bist_control.address, 4'd0, bist_control.step, 2'd0, bist_control.port,
                                     bist_control.memory, bist_control.diag, 1'b0};
      REG_BIST_STATUS: read_word = {16'd0, bist_status.run_number, bist_status.cut_ring, bist_cut_rst, bist_refused,
                                    1'b0, bist_status.fail_memory, 1'b0, bist_status.failed, bist_status.done,
                                    bist_request};
      REG_BIST_FAIL: read_word = {15'd0, bist_fail};
      default: read_word = 32'd0;
    endcase
    for (int n = 0; n < 25; n++) begin
      if (in_data == REG_WEIGHT0 + 8'(n / 4)) begin
        read_word[8 * (n % 4) +: 8] = programmed.weight[n];
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (in_data == REG_COUNTER0 + 8'(i)) begin
        read_word = {16'd0, snap_counters[i]};
      end
    end
  end

  // Packet fields
  logic [3:0]  opcode;
  logic        broadcast;
  logic        hop_zero;
  logic [7:0]  address;
  logic [31:0] data;
  logic [31:0] read_value;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      opcode <= OP_NONE;
      broadcast <= 1'b0;
      hop_zero <= 1'b0;
      address <= 8'd0;
      data <= 32'd0;
      read_value <= 32'd0;
    end else if (byte_ok) begin
      case (byte_index)
        3'd0: begin
          opcode <= in_data[3:0];
          broadcast <= in_data[4];
        end
        3'd1: hop_zero <= (in_data == 8'd0);
        3'd2: begin
          address <= in_data;
          read_value <= read_word;
        end
        3'd3: data[7:0] <= in_data;
        3'd4: data[15:8] <= in_data;
        3'd5: data[23:16] <= in_data;
        3'd6: data[31:24] <= in_data;
        default: ;
      endcase
    end
  end

  // Decide on the whole packet at its last byte
  logic       addressed;
  logic       answer_read;
  logic       programmed_address;
  logic [7:0] frame_distance;
  logic       frame_distance_ok;
  logic       commit_allowed;
  logic       write_take;
  logic       write_refuse;
  logic       commit_take;
  logic       commit_refuse;
  logic       cancel_take;
  logic       cancel_refuse;
  logic       acknowledge;
  logic       refuse;
  logic       bist_address;
  logic       bist_write;
  logic       bist_blocked;
  logic       bist_take;
  logic       bist_refuse;
  logic       bist_launch;
  logic [5:0] settle_count;
  logic       settle_done;

  assign addressed = hop_zero | broadcast;
  assign answer_read = (opcode == OP_READ) & hop_zero & ~broadcast;
  assign programmed_address = (address >= REG_CONTROL) & (address <= REG_LAST_PROGRAMMED);
  assign frame_distance = data[7:0] - snap_last_frame;
  assign frame_distance_ok = (frame_distance >= 8'd2) & (frame_distance <= 8'd127);
  assign settle_done = settle_count[5];
  assign commit_allowed = settle_done & (commit_state != COMMIT_WAITING) & ~applied_sync & ~withdrawn_sync & (~snap_frame_accepted | frame_distance_ok);

  assign write_take = last_byte & addressed & (opcode == OP_WRITE) & programmed_address;
  assign write_refuse = last_byte & addressed & (opcode == OP_WRITE) & ~programmed_address & ~bist_address;
  assign commit_take = last_byte & addressed & (opcode == OP_COMMIT) & commit_allowed;
  assign commit_refuse = last_byte & addressed & (opcode == OP_COMMIT) & ~commit_allowed;
  assign cancel_take = last_byte & addressed & (opcode == OP_CANCEL) & (commit_state == COMMIT_WAITING);
  assign cancel_refuse = last_byte & addressed & (opcode == OP_CANCEL) & (commit_state != COMMIT_WAITING);
  assign refuse = write_refuse | commit_refuse | cancel_refuse | bist_refuse;
  assign acknowledge = (last_byte & answer_read) | write_take | commit_take | cancel_take | bist_take | refuse;

  // A start waits for the last run's handshake to return to idle and for the compute domain to be out of reset
  assign bist_address = address == REG_BIST_CONTROL;
  assign bist_write = last_byte & addressed & (opcode == OP_WRITE) & bist_address;
  assign bist_blocked = bist_request | bist_acknowledge_sync | ~alive_sync;
  assign bist_take = bist_write & ~(data[0] & bist_blocked);
  assign bist_refuse = bist_write & data[0] & bist_blocked;
  assign bist_launch = bist_take & data[0];

  // Refuse commits for 32 cycles after the ring reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      settle_count <= 6'd0;
    end else if (!settle_done) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  // Output byte
  logic [7:0] out_next;

  always_comb begin
    out_next = in_data;
    if (byte_ok && byte_index == 3'd1) begin
      out_next = in_data - 8'd1;
    end
    if (byte_ok && answer_read) begin
      case (byte_index)
        3'd3: out_next = read_value[7:0];
        3'd4: out_next = read_value[15:8];
        3'd5: out_next = read_value[23:16];
        3'd6: out_next = read_value[31:24];
        default: ;
      endcase
    end
    if (last_byte) begin
      out_next = in_data | {6'd0, refuse, acknowledge};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
    end else begin
      ring_out_data <= out_next;
      ring_out_valid <= in_valid;
      ring_out_sop <= in_sop;
    end
  end

  // Write a programmed register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      programmed <= CONFIG_DEFAULT;
    end else if (write_take) begin
      case (address)
        REG_CONTROL: begin
          programmed.mode <= data[0];
          programmed.has_west <= data[1];
          programmed.has_east <= data[2];
        end
        REG_STRIPE_WIDTH: programmed.width <= data[9:0];
        REG_FRAME_HEIGHT: programmed.height <= data[11:0];
        REG_THRESHOLD: programmed.threshold <= data[15:0];
        REG_SHIFT: programmed.shift <= data[3:0];
        REG_COEF0: begin
          programmed.coef[0] <= data[7:0];
          programmed.coef[1] <= data[15:8];
          programmed.coef[2] <= data[23:16];
          programmed.coef[3] <= data[31:24];
        end
        REG_COEF1: begin
          programmed.coef[4] <= data[7:0];
          programmed.coef[5] <= data[15:8];
        end
        default: ;
      endcase
      for (int n = 0; n < 25; n++) begin
        if (address == REG_WEIGHT0 + 8'(n / 4)) begin
          programmed.weight[n] <= data[8 * (n % 4) +: 8];
        end
      end
    end
  end

  // Committed set, loaded only by an accepted commit
  // The committed set and its frame have no reset, so that a ring reset never changes them while the compute
  // domain may still copy them.
  always_ff @(posedge ring_clk) begin
    if (commit_take) begin
      committed <= programmed;
      commit_frame <= data[7:0];
    end
  end

  // Commit offer handshake
  // A commit stays waiting until the compute domain has answered and both answer lines are low again, so that
  // a new offer always starts from an idle handshake. While the compute domain is in reset it cannot answer a
  // withdrawal, and cannot apply the commit either, so the offer is dropped as cancelled.
  logic answer_applied;
  logic answer_withdrawn;
  logic answer_lost;
  logic returning;
  logic commit_complete;
  logic result_applied;

  assign answer_applied = (commit_state == COMMIT_WAITING) & offer & applied_sync;
  assign answer_withdrawn = (commit_state == COMMIT_WAITING) & offer & ~applied_sync & withdrawn_sync;
  assign answer_lost = (commit_state == COMMIT_WAITING) & offer & withdraw & ~applied_sync & ~withdrawn_sync & ~alive_sync;
  assign returning = (commit_state == COMMIT_WAITING) & ~offer;
  assign commit_complete = returning & ~applied_sync & ~withdrawn_sync & ~load_grant;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_state <= COMMIT_NONE;
      offer <= 1'b0;
      withdraw <= 1'b0;
      result_applied <= 1'b0;
    end else if (commit_take) begin
      commit_state <= COMMIT_WAITING;
      offer <= 1'b1;
      withdraw <= 1'b0;
      result_applied <= 1'b0;
    end else if (answer_applied) begin
      offer <= 1'b0;
      withdraw <= 1'b0;
      result_applied <= 1'b1;
    end else if (answer_withdrawn || answer_lost) begin
      offer <= 1'b0;
      withdraw <= 1'b0;
      result_applied <= 1'b0;
    end else if (cancel_take) begin
      withdraw <= offer;
    end else if (commit_complete) begin
      commit_state <= result_applied ? COMMIT_APPLIED : COMMIT_CANCELLED;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_refused <= 1'b0;
    end else if (commit_take || cancel_take) begin
      commit_refused <= 1'b0;
    end else if (commit_refuse || cancel_refuse) begin
      commit_refused <= 1'b1;
    end
  end

  // Copy of the active set
  // The copy has no asynchronous reset, because the compute domain may still be loading it under a grant that it
  // has not yet seen fall. A ring reset marks it instead, and it is restored on the second edge after the release,
  // once the grant has been low for the whole reset. The load request reaches the grant through a synchronizer
  // that the same reset clears, so the next grant comes on the third edge at the earliest.
  logic copy_restore;
  logic ring_released;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      copy_restore <= 1'b1;
      ring_released <= 1'b0;
      active_frame <= 8'd0;
    end else begin
      ring_released <= 1'b1;
      if (ring_released) begin
        copy_restore <= 1'b0;
      end
      if (commit_complete && result_applied) begin
        active_frame <= commit_frame;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (copy_restore && ring_released) begin
      active_copy <= CONFIG_DEFAULT;
    end else if (commit_complete && result_applied) begin
      active_copy <= committed;
    end
  end

  // Load handshake
  // The grant waits while an applied commit is returning, because the copy of the active set is about to change.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      load_grant <= 1'b0;
    end else if (!load_request_sync) begin
      load_grant <= 1'b0;
    end else if (!returning) begin
      load_grant <= 1'b1;
    end
  end

  // Snapshot handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !snapshot_ack_sync) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request && snapshot_ack_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  logic         snapshot_take;
  logic         snap_fresh;
  bist_status_t snap_bist_status;
  bist_fail_t   snap_bist_fail;

  assign snapshot_take = snapshot_request && snapshot_ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snap_counters <= '0;
      snap_last_frame <= 8'd0;
      snap_frame_accepted <= 1'b0;
      snap_configured <= 1'b0;
      snap_bist_status <= '0;
      snap_bist_fail <= '0;
    end else if (snapshot_take) begin
      snap_counters <= snapshot_counters;
      snap_last_frame <= snapshot_last_frame;
      snap_frame_accepted <= snapshot_frame_accepted;
      snap_configured <= snapshot_configured;
      snap_bist_status <= snapshot_bist_status;
      snap_bist_fail <= snapshot_bist_fail;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snap_fresh <= 1'b0;
    end else begin
      snap_fresh <= snapshot_take;
    end
  end

  // Self-test fields
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bist_control <= '0;
    end else if (bist_take) begin
      bist_control <= '{
        address: data[23:16],
        step: data[11:8],
        port: data[5],
        memory: data[4:2],
        diag: data[1]
      };
    end
  end

  // Count the runs started
  // The count is reset with the ring domain, so that it is known from the first start on, and only the copy
  // below crosses to the compute domain.
  logic bist_number;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bist_number <= 1'b0;
    end else if (bist_launch) begin
      bist_number <= !bist_number;
    end
  end

  // Copy of a taken start with the next run number
  // The copy has no reset and changes only while the request is low, so that a ring reset during the transfer
  // can neither mix nor default the fields that the compute domain takes.
  always_ff @(posedge ring_clk) begin
    if (bist_launch) begin
      bist_start <= '{
        run_number: !bist_number,
        control: '{
          address: data[23:16],
          step: data[11:8],
          port: data[5],
          memory: data[4:2],
          diag: data[1]
        }
      };
    end
  end

  // Self-test request and status
  // The request stays high until a snapshot returns the end of its run, or the compute domain's alive flag falls.
  // Snapshots update the status only while a run is open or once after a ring reset, so that a compute reset
  // neither clears a finished run's outcome nor hides a cut.
  logic bist_fill;
  logic bist_match;
  logic bist_update;
  logic bist_end;
  logic bist_cut;

  // A snapshot counts for the open run only once the compute domain has taken its request. Before that it
  // can still hold an older run of the same number, when a ring reset cut a start that never crossed.
  assign bist_match = snap_bist_status.taken && snap_bist_status.run_number == bist_start.run_number;
  assign bist_update = snap_fresh && (bist_fill || (bist_request && bist_match));
  assign bist_end = bist_request && bist_match && (snap_bist_status.done || snap_bist_status.refused);
  assign bist_cut = bist_request && !alive_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bist_request <= 1'b0;
      bist_refused <= 1'b0;
      bist_cut_rst <= 1'b0;
      bist_fill <= 1'b1;
      bist_status <= '0;
      bist_fail <= '0;
    end else begin
      if (snap_fresh) begin
        bist_fill <= 1'b0;
      end
      if (bist_cut) begin
        bist_request <= 1'b0;
        bist_cut_rst <= 1'b1;
        bist_status <= '{run_number: bist_start.run_number, default: '0};
        bist_fail <= '0;
      end else if (bist_launch) begin
        bist_request <= 1'b1;
        bist_refused <= 1'b0;
        bist_cut_rst <= 1'b0;
      end else if (bist_refuse) begin
        bist_refused <= 1'b1;
      end
      if (bist_update && !bist_cut) begin
        bist_status <= snap_bist_status;
        bist_fail <= snap_bist_fail;
        if (snap_bist_status.refused && !bist_launch) begin
          bist_refused <= 1'b1;
        end
        if (bist_end) begin
          bist_request <= 1'b0;
        end
      end
    end
  end

endmodule
