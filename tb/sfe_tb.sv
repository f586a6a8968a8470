// murun-SFE testbench

module sfe_tb;

  import sfe_model_pkg::*;
  import sfe_tb_pkg::*;

  localparam realtime WATCHDOG_NS = 40_000_000.0;

  // Run options
  string test_name;
  int seed;
  real period_ns;
  sfe_bench bench;
  bit tests_go = 0;
  bit tests_done = 0;

  // Pins
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [31:0] pix_tdata;
  logic pix_tvalid;
  logic pix_tuser;
  logic pix_tlast;
  logic [31:0] spot_tdata;
  logic spot_tvalid;
  logic spot_tlast;
  logic spot_tready;
  logic [31:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic res_tready;
  logic [35:0] halo_w_in_data;
  logic halo_w_in_valid;
  logic halo_w_in_start;
  logic [35:0] halo_w_out_data;
  logic halo_w_out_valid;
  logic halo_w_out_start;
  logic [35:0] halo_e_in_data;
  logic halo_e_in_valid;
  logic halo_e_in_start;
  logic [35:0] halo_e_out_data;
  logic halo_e_out_valid;
  logic halo_e_out_start;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic ring_in_sop;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_sop;

  // Sign-off builds the block as it stands, so the patch buffer size is set only by a build of its own
`ifdef SFE_PATCH_ENTRIES
  sfe #(.PATCH_ENTRIES(`SFE_PATCH_ENTRIES)) dut (
`else
  sfe dut (
`endif
    .pix_tdata        (pix_tdata),
    .pix_tvalid       (pix_tvalid),
    .pix_tuser        (pix_tuser),
    .pix_tlast        (pix_tlast),
    .spot_tdata       (spot_tdata),
    .spot_tvalid      (spot_tvalid),
    .spot_tlast       (spot_tlast),
    .spot_tready      (spot_tready),
    .res_tdata        (res_tdata),
    .res_tvalid       (res_tvalid),
    .res_tlast        (res_tlast),
    .res_tready       (res_tready),
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .halo_w_in_data   (halo_w_in_data),
    .halo_w_in_valid  (halo_w_in_valid),
    .halo_w_in_start  (halo_w_in_start),
    .halo_w_out_data  (halo_w_out_data),
    .halo_w_out_valid (halo_w_out_valid),
    .halo_w_out_start (halo_w_out_start),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_sop      (ring_in_sop),
    .halo_e_out_data  (halo_e_out_data),
    .halo_e_out_valid (halo_e_out_valid),
    .halo_e_out_start (halo_e_out_start),
    .halo_e_in_data   (halo_e_in_data),
    .halo_e_in_valid  (halo_e_in_valid),
    .halo_e_in_start  (halo_e_in_start),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_sop     (ring_out_sop)
  );

  // Edge counters, and events raised once the bench has handled a falling edge
  longint cycle = 0;
  longint ring_cycle = 0;
  longint handled_cycle = 0;
  longint handled_ring_cycle = 0;
  event clock_fell;
  event ring_fell;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Compute clock: hand the pins to the bench, drive what it plans for the coming edge
  always @(negedge clk) begin
    if (bench != null && bench.started && cycle != handled_cycle + 1) begin
      bench.fail($sformatf("compute clock fall after edge %0d not handled", handled_cycle));
    end
    handled_cycle = cycle;
    if (bench != null && bench.started) begin
      bench.cycle = cycle;
      bench.now = $realtime;
      bench.rst_n = rst_n;
      bench.ring_rst_n = ring_rst_n;
      bench.spot_tready = spot_tready;
      bench.res_tdata = res_tdata;
      bench.res_tvalid = res_tvalid;
      bench.res_tlast = res_tlast;
      bench.scan_out = scan_out;
      bench.halo_w_out_data = halo_w_out_data;
      bench.halo_w_out_valid = halo_w_out_valid;
      bench.halo_w_out_start = halo_w_out_start;
      bench.halo_e_out_data = halo_e_out_data;
      bench.halo_e_out_valid = halo_e_out_valid;
      bench.halo_e_out_start = halo_e_out_start;
      bench.clock_negedge();
      pix_tdata = bench.pix_tdata;
      pix_tvalid = bench.pix_tvalid;
      pix_tuser = bench.pix_tuser;
      pix_tlast = bench.pix_tlast;
      spot_tdata = bench.spot_tdata;
      spot_tvalid = bench.spot_tvalid;
      spot_tlast = bench.spot_tlast;
      res_tready = bench.res_tready;
      halo_w_in_data = bench.halo_w_in_data;
      halo_w_in_valid = bench.halo_w_in_valid;
      halo_w_in_start = bench.halo_w_in_start;
      halo_e_in_data = bench.halo_e_in_data;
      halo_e_in_valid = bench.halo_e_in_valid;
      halo_e_in_start = bench.halo_e_in_start;
    end
    -> clock_fell;
  end

  // Ring clock likewise
  always @(negedge ring_clk) begin
    if (bench != null && bench.started && ring_cycle != handled_ring_cycle + 1) begin
      bench.fail($sformatf("ring clock fall after edge %0d not handled", handled_ring_cycle));
    end
    handled_ring_cycle = ring_cycle;
    if (bench != null && bench.started) begin
      bench.ring_cycle = ring_cycle;
      bench.now = $realtime;
      bench.rst_n = rst_n;
      bench.ring_rst_n = ring_rst_n;
      bench.ring_out_data = ring_out_data;
      bench.ring_out_valid = ring_out_valid;
      bench.ring_out_sop = ring_out_sop;
      bench.ring_negedge();
      ring_in_data = bench.ring_in_data;
      ring_in_valid = bench.ring_in_valid;
      ring_in_sop = bench.ring_in_sop;
    end
    -> ring_fell;
  end

  // Wait for falling edges that the bench has handled
  // Runs wait on these events and never on a clock itself: a wait on clk that begins in the slot of a clk
  // fall made Verilator 5.046 lose that fall for the always block above.
  task automatic wait_clk(int count);
    repeat (count) @(clock_fell);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(ring_fell);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) wait_clk(1);
  endtask

  // Send one packet and collect what leaves the block
  task automatic ring_packet(input bit [7:0] tx[8], input bit [7:0] valid_mask, output bit [7:0] rx[8],
                             output bit [7:0] rx_valid, input longint at = 0);
    int id;
    id = bench.ring_request(tx, valid_mask, at);
    while (!bench.ring_done(id)) wait_ring(1);
    bench.ring_result(id, rx, rx_valid);
  endtask

  task automatic ring_raw(input ring_byte_t byte_stream[$], output ring_byte_t received[$]);
    int id;
    id = bench.ring_request_raw(byte_stream);
    while (!bench.ring_done(id)) wait_ring(1);
    bench.ring_result_raw(id, received);
  endtask

  // One well-formed command
  task automatic ring_command(int opcode, bit broadcast, int hop, int address, bit [31:0] data, bit [1:0] flags,
                              output bit [31:0] data_out, output bit [1:0] flags_out);
    bit [7:0] tx[8];
    bit [7:0] rx[8];
    bit [7:0] rx_valid;
    bench.ring_bytes(opcode, broadcast, hop, address, data, flags, tx);
    ring_packet(tx, 8'hFF, rx, rx_valid);
    bench.command_result(opcode, hop, flags, tx, rx, rx_valid, data_out, flags_out);
  endtask

  task automatic reg_read(int address, output bit [31:0] value);
    bit [1:0] flags;
    ring_command(OP_READ, 0, 0, address, bench.rng.word(), 2'b00, value, flags);
    if (flags !== 2'b01) bench.fail($sformatf("read of %h: flags %b", address, flags));
  endtask

  task automatic reg_write(int address, bit [31:0] value);
    bit [31:0] data_out;
    bit [1:0] flags;
    ring_command(OP_WRITE, 0, 0, address, value, 2'b00, data_out, flags);
    bench.write_result(address, value, data_out, flags);
  endtask

  task automatic reg_commit(int frame, output bit accepted);
    bit [31:0] data_out;
    bit [1:0] flags;
    bit predicted;
    bit unsure;
    predicted = bench.commit_predict(frame, unsure);
    ring_command(OP_COMMIT, 0, 0, 0, {24'd0, 8'(frame)}, 2'b00, data_out, flags);
    accepted = bench.commit_result(frame, flags, predicted, unsure);
  endtask

  task automatic reg_cancel(output bit accepted);
    bit [31:0] data_out;
    bit [1:0] flags;
    ring_command(OP_CANCEL, 0, 0, 0, bench.rng.word(), 2'b00, data_out, flags);
    accepted = bench.cancel_result(flags);
    wait_ring(16);
  endtask

  // Read a register and compare it with the bench's view
  task automatic check_register(int address, output bit [31:0] value);
    reg_read(address, value);
    bench.compare_register(address, value);
  endtask

  // Wait until every frame has produced its outputs
  task automatic drain(int limit = DRAIN_LIMIT);
    longint deadline;
    deadline = cycle + limit;
    while (bench.busy() && cycle < deadline) wait_clk(16);
    bench.report_stuck(limit);
  endtask

  // Counters and status through the ring, once the snapshots have settled
  task automatic check_registers(string where);
    bit [31:0] value;
    string line;
    int addresses[$];
    drain();
    wait_ring(SNAPSHOT_WAIT);
    addresses = '{8'h10, 8'h11, 8'h12, 8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27, 8'h28};
    line = "";
    foreach (addresses[i]) begin
      check_register(addresses[i], value);
      if (addresses[i] >= 8'h20) line = {line, $sformatf(" %0d", value)};
    end
    $display("[%0t] %s: counters%s", $realtime, where, line);
  endtask

  // Make cfg the set of the next frame
  // A forced commit sends the set even when the next frame would use it already
  task automatic configure(sfe_config cfg, bit always_commit = 0);
    int addresses[$];
    bit [31:0] values[$];
    bit accepted;
    longint deadline;
    int target;
    if (!always_commit && bench.same_config(cfg, bench.upcoming_config())) return;
    if (bench.pending_valid && bench.pending_frame == bench.frame_counter) bench.fail("bench: a waiting commit names the next frame");
    bench.config_writes(cfg, addresses, values);
    foreach (addresses[i]) reg_write(addresses[i], values[i]);
    deadline = cycle + DRAIN_LIMIT;
    while ((bench.pending_valid || bench.scheduled.size() > 0) && cycle < deadline) wait_clk(8);
    if (bench.pending_valid) bench.fail("bench: a waiting commit was never applied");
    target = (bench.frame_counter + 1) & 255;
    reg_commit(target, accepted);
    if (!accepted) bench.fail($sformatf("commit for frame %0d refused", target));
    bench.frame_counter = target;
  endtask

  // Resets
  task automatic compute_reset(real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    bench.compute_release_time = $realtime;
  endtask

  task automatic ring_reset(real low_ns);
    ring_rst_n = 1'b0;
    #(low_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS + 40.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    bench.compute_release_time = $realtime;
    wait_ring(SNAPSHOT_WAIT);
  endtask

  // Start from random inputs with both resets high, then assert both together
  // The bench checks nothing until the resets are low, since the block's state is unknown before.
  task automatic random_start();
    realtime scramble_end;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    bench.scramble = 1;
    scramble_end = $realtime + real'(bench.rng.range(1000, 3000));
    while ($realtime < scramble_end) begin
      #(real'(bench.rng.range(5, 60)) + 0.013);
      scan_en = bench.rng.chance(30);
      test_mode = bench.rng.chance(30);
      scan_in = 8'(bench.rng.word());
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    wait_clk(1);
    #1.013;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bench.reset_start_time = $realtime;
    wait_clk(1);
    wait_ring(1);
    bench.scramble = 0;
    $display("[%0t] random start ends: both resets low", $realtime);
  endtask

  `include "sfe_tb_tests.svh"

  // Run
  initial begin
    seed = 1;
    test_name = "find";
    period_ns = 7.27;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $timeformat(-9, 1, " ns", 12);
    $display("sfe_tb: test=%s seed=%0d clk period %0.3f ns", test_name, seed, period_ns);
    bench = new(test_name, seed, period_ns);

    // Pins at rest
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    pix_tlast = 1'b0;
    pix_tdata = '0;
    spot_tvalid = 1'b0;
    spot_tlast = 1'b0;
    spot_tdata = '0;
    res_tready = 1'b0;
    halo_w_in_valid = 1'b0;
    halo_w_in_start = 1'b0;
    halo_w_in_data = '0;
    halo_e_in_valid = 1'b0;
    halo_e_in_start = 1'b0;
    halo_e_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;

    // Clocks, the ring clock at an unrelated phase, and the watchdog
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #13.1;
        forever #20.0 ring_clk = ~ring_clk;
      end
      begin
        #(WATCHDOG_NS);
        bench.fail("watchdog: the run did not end in time");
        $display("BENCH FAIL: watchdog");
        $fatal(1, "BENCH FAIL");
      end
    join_none

    #1;
    bench.started = 1;
    if (test_name == "reset_both") random_start();
    else power_up();
    tests_go = 1;
    wait (tests_done);
    drain();
    wait_ring(8);
    bench.check_trailer_flags();
    $display("sfe_tb: %0d result beats, %0d errors", bench.res_beat_count, bench.errors);
    if (bench.errors > 0) begin
      $display("BENCH FAIL: %0d errors in test=%s seed=%0d", bench.errors, test_name, seed);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
