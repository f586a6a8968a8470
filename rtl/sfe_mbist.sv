// Memory self-test controller

module sfe_mbist (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,

  // start from the ring domain
  input  logic                       request,
  input  sfe_pkg::bist_start_t       start,
  output logic                       acknowledge,

  // datapath
  input  logic                       configured,
  input  logic                       datapath_busy,
  output logic                       bist_hold,
  output logic                       bist_active,

  // memory wrappers
  output logic                       bist_clk,
  output sfe_pkg::bist_op_t          bist_op,
  output logic [sfe_pkg::MEMORIES-1:0] bist_invert,
  input  logic [sfe_pkg::MEMORIES-1:0] bist_fail,

  // outcome for the snapshot
  output sfe_pkg::bist_status_t      status,
  output sfe_pkg::bist_fail_t        fail_record
);

  import sfe_pkg::*;

  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  // Synchronized start request
  logic request_sync;

  sfe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Take a new request's fields, then accept or refuse it a cycle later
  // The check waits one cycle with spot_tready held low, so that a list beat taken in the cycle of the request
  // shows in the FIFO's state before the decision.
  logic          new_request;
  logic          checking;
  logic          refuse;
  logic          accept;
  logic          launch;
  logic          sequence_end;
  logic          cut;
  logic          cut_now;
  logic          test_seen;
  logic          ran;
  bist_control_t control;
  logic          run_number;
  logic          done;
  logic          failed;
  logic          refused;
  logic          cut_ring;
  logic [MEMORIES-1:0] fail_memory;
  bist_fail_t    first_fail;

  assign new_request = request_sync && !acknowledge && !checking && !bist_active;
  assign refuse = !configured || test_mode || datapath_busy;
  assign accept = checking && !refuse;
  assign cut_now = cut || !request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      launch <= 1'b0;
      acknowledge <= 1'b0;
      bist_active <= 1'b0;
      ran <= 1'b0;
      cut <= 1'b0;
      test_seen <= 1'b0;
      control <= '0;
      run_number <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      refused <= 1'b0;
      cut_ring <= 1'b0;
    end else begin
      checking <= new_request;
      launch <= accept;
      if (new_request) begin
        control <= start.control;
        run_number <= start.run_number;
        done <= 1'b0;
        failed <= 1'b0;
        refused <= 1'b0;
        cut_ring <= 1'b0;
        ran <= 1'b0;
      end
      if (checking) begin
        acknowledge <= 1'b1;
        refused <= refuse;
        bist_active <= !refuse;
        cut <= 1'b0;
        test_seen <= 1'b0;
      end else if (bist_active) begin
        cut <= cut_now;
        test_seen <= test_seen || test_mode;
        if (launch) begin
          ran <= 1'b1;
        end
        if (sequence_end && !launch) begin
          bist_active <= 1'b0;
          done <= !cut_now;
          failed <= !cut_now && (fail_memory != '0 || test_seen || test_mode);
          cut_ring <= cut_now;
        end
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign bist_hold = new_request || checking || bist_active;

  // Outcome of the run whose number was taken last
  assign status = '{
    taken: acknowledge,
    run_number: run_number,
    cut_ring: cut_ring,
    refused: refused,
    fail_memory: ran ? fail_memory : '0,
    failed: failed,
    done: done
  };

  assign fail_record = ran ? first_fail : '0;

  // Clock the sequencer, the pin registers and the compares from the accepted start until the pins are idle
  // The gate and the sequencer start a cycle after the decision, from registers, because the decision gathers the
  // state of every unit.
  // The gate also opens while the compute reset is asserted, so that the registers behind it take their reset at a
  // clock edge as well. A simulation that starts with the reset already low gives their asynchronous reset no edge,
  // and a pin register left at 1 then holds a macro's functional port off.
  logic bist_gate_enable;

  assign bist_gate_enable = bist_active || !rst_n;

  sfe_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // March C- position
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0; background 0 solid, then
  // background 1 checkerboard.
  logic       issuing;
  logic       background;
  logic [2:0] element;
  logic [7:0] count;
  logic       second;
  logic [4:0] tail;

  logic       element_pair;
  logic       element_down;
  logic       element_end;
  logic       last_op;
  logic       op_read;
  logic       op_value;
  logic [7:0] op_address;
  logic [3:0] op_step;
  logic       diag_match;

  assign element_pair = element != 3'd0 && element != ELEMENT_LAST;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_end = count == 8'hFF && (!element_pair || second);
  assign last_op = element_end && background && element == ELEMENT_LAST;
  assign op_read = element_pair ? !second : element == ELEMENT_LAST;
  assign op_value = element_pair && (second ^ !element[0]);
  assign op_address = element_down ? ~count : count;
  assign op_step = {background, element};
  assign diag_match = control.diag && op_read && op_step == control.step && op_address == control.address;

  // Issue one operation a cycle to every memory, then close the port and let the compares drain
  // The port enable rises a cycle before the first operation reaches the pins and falls two cycles after the
  // last one, so that it changes only while neither memory enable is set. The end flag waits until the last
  // read's compare has reached the fail record.
  logic       port_enable;
  logic       memory_enable;
  logic       write;
  logic       read;
  logic [7:0] address;
  logic       data_even;
  logic       data_odd;
  logic [3:0] step_held;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      tail <= 5'd0;
      sequence_end <= 1'b0;
      port_enable <= 1'b0;
      memory_enable <= 1'b0;
    end else if (launch) begin
      issuing <= 1'b1;
      tail <= 5'd0;
      sequence_end <= 1'b0;
      port_enable <= 1'b1;
      memory_enable <= 1'b0;
    end else begin
      if (issuing && (last_op || cut_now)) begin
        issuing <= 1'b0;
      end
      tail <= {tail[3:0], issuing && (last_op || cut_now)};
      memory_enable <= issuing && !cut_now;
      if (tail[1]) begin
        port_enable <= 1'b0;
      end
      if (tail[4]) begin
        sequence_end <= 1'b1;
      end
    end
  end

  always_ff @(posedge bist_clk) begin
    if (launch) begin
      background <= 1'b0;
      element <= 3'd0;
      count <= 8'd0;
      second <= 1'b0;
    end else if (issuing) begin
      if (element_pair && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count <= count + 8'd1;
        if (count == 8'hFF) begin
          element <= element == ELEMENT_LAST ? 3'd0 : element + 3'd1;
          if (element == ELEMENT_LAST) begin
            background <= 1'b1;
          end
        end
      end
    end
  end

  // Operation registers, with the expected data on the data lines of a read
  always_ff @(posedge bist_clk) begin
    write <= !op_read;
    read <= op_read;
    address <= op_address;
    data_even <= op_value ^ (background & op_address[0]);
    data_odd <= op_value ^ (background & ~op_address[0]);
    step_held <= op_step;
    for (int n = 0; n < MEMORIES; n++) begin
      bist_invert[n] <= diag_match && control.memory == 3'(n) && control.port == (3'(n) == MEMORY_FIFO);
    end
  end

  assign bist_op = '{
    enable: port_enable,
    memory_enable: memory_enable,
    write: write,
    read: read,
    address: address,
    data_even: data_even,
    data_odd: data_odd
  };

  // Carry each operation's step and address to its compare, four cycles behind
  logic [3:0][11:0] trace;

  always_ff @(posedge bist_clk) begin
    trace <= {trace[2:0], step_held, address};
  end

  // Record the failing memories and the first miscompare, the lowest memory first
  logic [2:0] fail_first;

  always_comb begin
    fail_first = 3'd0;
    for (int n = MEMORIES - 1; n >= 0; n--) begin
      if (bist_fail[n]) begin
        fail_first = 3'(n);
      end
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_memory <= '0;
      first_fail <= '0;
    end else if (launch) begin
      fail_memory <= '0;
      first_fail <= '0;
    end else begin
      fail_memory <= fail_memory | bist_fail;
      if (!first_fail.valid && bist_fail != '0) begin
        first_fail <= '{
          valid: 1'b1,
          memory: fail_first,
          port: fail_first == MEMORY_FIFO,
          step: trace[3][11:8],
          address: trace[3][7:0]
        };
      end
    end
  end

endmodule
