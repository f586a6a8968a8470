// murun-SFE result stream testbench

module sfe_stream_tb;

  import sfe_model_pkg::*;
  import sfe_tb_pkg::*;

  localparam realtime WATCHDOG_NS = 2_000_000.0;

  string test_name;
  int seed;
  real period_ns;
  sfe_bench bench;

  // Pins, named as the ports so that the block connects by name
  logic clk, ring_clk, rst_n, ring_rst_n;
  logic scan_en, test_mode;
  logic [7:0] scan_in, scan_out;
  logic pix_tvalid, pix_tuser, pix_tlast;
  logic [31:0] pix_tdata;
  logic spot_tvalid, spot_tlast, spot_tready;
  logic [31:0] spot_tdata;
  logic res_tvalid, res_tlast, res_tready;
  logic [31:0] res_tdata;
  logic halo_w_in_valid, halo_w_in_start, halo_w_out_valid, halo_w_out_start;
  logic [35:0] halo_w_in_data, halo_w_out_data;
  logic halo_e_in_valid, halo_e_in_start, halo_e_out_valid, halo_e_out_start;
  logic [35:0] halo_e_in_data, halo_e_out_data;
  logic ring_in_valid, ring_in_sop, ring_out_valid, ring_out_sop;
  logic [7:0] ring_in_data, ring_out_data;

  sfe dut (.*);

  longint cycle = 0;
  longint ring_cycle = 0;
  event clock_fell;
  event ring_fell;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Hand the outputs to the bench and drive what it plans for the next edge
  always @(negedge clk) begin
    if (bench != null && bench.started) begin
      bench.cycle = cycle;
      bench.now = $realtime;
      {bench.rst_n, bench.ring_rst_n} = {rst_n, ring_rst_n};
      bench.scan_out = scan_out;
      bench.spot_tready = spot_tready;
      {bench.res_tvalid, bench.res_tlast, bench.res_tdata} = {res_tvalid, res_tlast, res_tdata};
      {bench.halo_w_out_valid, bench.halo_w_out_start, bench.halo_w_out_data} =
        {halo_w_out_valid, halo_w_out_start, halo_w_out_data};
      {bench.halo_e_out_valid, bench.halo_e_out_start, bench.halo_e_out_data} =
        {halo_e_out_valid, halo_e_out_start, halo_e_out_data};
      bench.clock_negedge();
      {pix_tvalid, pix_tuser, pix_tlast, pix_tdata} = {bench.pix_tvalid, bench.pix_tuser, bench.pix_tlast, bench.pix_tdata};
      {spot_tvalid, spot_tlast, spot_tdata} = {bench.spot_tvalid, bench.spot_tlast, bench.spot_tdata};
      res_tready = bench.res_tready;
      {halo_w_in_valid, halo_w_in_start, halo_w_in_data} =
        {bench.halo_w_in_valid, bench.halo_w_in_start, bench.halo_w_in_data};
      {halo_e_in_valid, halo_e_in_start, halo_e_in_data} =
        {bench.halo_e_in_valid, bench.halo_e_in_start, bench.halo_e_in_data};
    end
    -> clock_fell;
  end

  always @(negedge ring_clk) begin
    if (bench != null && bench.started) begin
      bench.ring_cycle = ring_cycle;
      bench.now = $realtime;
      {bench.rst_n, bench.ring_rst_n} = {rst_n, ring_rst_n};
      {bench.ring_out_valid, bench.ring_out_sop, bench.ring_out_data} = {ring_out_valid, ring_out_sop, ring_out_data};
      bench.ring_negedge();
      {ring_in_valid, ring_in_sop, ring_in_data} = {bench.ring_in_valid, bench.ring_in_sop, bench.ring_in_data};
    end
    -> ring_fell;
  end

  // Wait on the events of handled falls, never on a clock, as the block testbench does
  task automatic wait_clk(int count);
    repeat (count) @(clock_fell);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(ring_fell);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) wait_clk(1);
  endtask

  // Register ring
  task automatic ring_command(int opcode, int address, bit [31:0] data, output bit [31:0] data_out,
                              output bit [1:0] flags_out);
    bit [7:0] tx[8];
    bit [7:0] rx[8];
    bit [7:0] rx_valid;
    int id;
    bench.ring_bytes(opcode, 0, 0, address, data, 2'b00, tx);
    id = bench.ring_request(tx, 8'hFF, 0);
    while (!bench.ring_done(id)) wait_ring(1);
    bench.ring_result(id, rx, rx_valid);
    bench.command_result(opcode, 0, 2'b00, tx, rx, rx_valid, data_out, flags_out);
  endtask

  // Make cfg the set of the next frame
  task automatic configure(sfe_config cfg);
    int addresses[$];
    bit [31:0] values[$];
    bit [31:0] data_out;
    bit [1:0] flags;
    bit unsure;
    bit predicted;
    longint deadline;
    int target;
    if (bench.same_config(cfg, bench.upcoming_config())) return;
    bench.config_writes(cfg, addresses, values);
    foreach (addresses[i]) begin
      ring_command(OP_WRITE, addresses[i], values[i], data_out, flags);
      bench.write_result(addresses[i], values[i], data_out, flags);
    end
    deadline = cycle + DRAIN_LIMIT;
    while ((bench.pending_valid || bench.scheduled.size() > 0) && cycle < deadline) wait_clk(8);
    if (bench.pending_valid) bench.fail("bench: a waiting commit was never applied");
    target = (bench.frame_counter + 1) & 255;
    predicted = bench.commit_predict(target, unsure);
    ring_command(OP_COMMIT, 0, {24'd0, 8'(target)}, data_out, flags);
    if (!bench.commit_result(target, flags, predicted, unsure)) bench.fail($sformatf("commit for frame %0d refused", target));
    bench.frame_counter = target;
  endtask

  task automatic send(frame_item f, longint earliest = 0);
    bench.send_frame(f, earliest);
  endtask

  task automatic drain();
    longint deadline;
    deadline = cycle + DRAIN_LIMIT;
    while (bench.busy() && cycle < deadline) wait_clk(16);
    bench.report_stuck(DRAIN_LIMIT);
  endtask

  // Hold ready low over the frames sent by the caller, then release it and drain
  task automatic hold_ready(frame_item last, int margin);
    bench.ready_forced_low = 1;
    wait_until_cycle(last.last_cycle + margin);
    $display("[%0t] ready released %0d cycles after the last beat of %s, %0d result beats so far", $realtime,
             margin, last.name(), bench.res_beat_count);
    bench.ready_forced_low = 0;
    drain();
  endtask

  // Fill the result queue to its last entry with ready low
  // Two results wait in the output and skid registers and 15 statuses in the queue, and the trailer then takes
  // the 16th entry while the head status is a measured one.
  task automatic test_queue_full();
    bench.flag_wanted = '{0, 1};
    for (int variant = 0; variant < 3; variant++) begin
      sfe_config cfg;
      frame_item e;
      bit [31:0] spots[$];
      int count;
      count = 16 + variant;
      cfg = bench.make_config(1, 64, 8);
      sfe_settings::random_weights(cfg, bench.rng);
      configure(cfg);
      e = bench.new_frame("extract that fills the result queue");
      e.allow_full = 1;
      for (int k = 0; k < count; k++) spots.push_back(sfe_lists::spot(bench.rng, 8 * (k % 8) + 1 + k / 8, 2 + k / 8));
      bench.lists.push_list(e.number, spots);
      $display("queue_full: %0d spots with ready low through the frame", count);
      fork
        begin
          wait_until_cycle(e.first_cycle);
          bench.ready_forced_low = 1;
        end
      join_none
      send(e);
      hold_ready(e, 400);
      $display("[%0t] %s: %0d results, %0d intensities exact, %0d full", $realtime, e.name(), e.received,
               e.exact_measured, e.full_seen);
      if (e.exact_measured < 3) bench.fail($sformatf("%s: fewer than three intensities exact", e.name()));
    end
  endtask

  // Hold ready low over five extract frames with empty lists
  // Two trailers wait in the output and skid registers and two in the queue, so the fifth must wait for room.
  task automatic test_trailers_held();
    sfe_config cfg;
    frame_item frames[5];
    bit [31:0] none[$];
    cfg = bench.make_config(1, 16, 6);
    sfe_settings::random_weights(cfg, bench.rng);
    configure(cfg);
    $display("trailers_held: five empty lists with ready low");
    bench.flag_wanted = '{1, 0};
    foreach (frames[i]) begin
      frames[i] = bench.new_frame($sformatf("empty list %0d", i));
      bench.lists.push_list(frames[i].number, none);
      if (i == 0) begin
        fork
          begin
            wait_until_cycle(frames[0].first_cycle);
            bench.ready_forced_low = 1;
          end
        join_none
      end
      send(frames[i]);
    end
    hold_ready(frames[4], 400);
    foreach (frames[i]) begin
      if (!frames[i].finished) bench.fail($sformatf("%s has no trailer", frames[i].name()));
    end
  endtask

  // Run
  initial begin
    seed = 1;
    test_name = "queue_full";
    period_ns = 7.27;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $timeformat(-9, 1, " ns", 12);
    $display("sfe_stream_tb: test=%s seed=%0d clk period %0.3f ns", test_name, seed, period_ns);
    bench = new(test_name, seed, period_ns);

    {clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, scan_in} = '0;
    {pix_tvalid, pix_tuser, pix_tlast, pix_tdata, spot_tvalid, spot_tlast, spot_tdata, res_tready} = '0;
    {halo_w_in_valid, halo_w_in_start, halo_w_in_data, halo_e_in_valid, halo_e_in_start, halo_e_in_data} = '0;
    {ring_in_valid, ring_in_sop, ring_in_data} = '0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #13.1;
        forever #20.0 ring_clk = ~ring_clk;
      end
      begin
        #(WATCHDOG_NS);
        $display("BENCH FAIL: watchdog");
        $fatal(1, "BENCH FAIL");
      end
    join_none

    // Power up with both resets
    #1;
    bench.started = 1;
    #(RESET_MIN_NS + 40.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    bench.compute_release_time = $realtime;
    wait_ring(SNAPSHOT_WAIT);
    wait_clk(1);

    case (test_name)
      "queue_full": test_queue_full();
      "trailers_held": test_trailers_held();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    wait_ring(8);
    bench.check_trailer_flags();
    $display("sfe_stream_tb: %0d result beats, %0d errors", bench.res_beat_count, bench.errors);
    if (bench.errors > 0) begin
      $display("BENCH FAIL: %0d errors in test=%s seed=%0d", bench.errors, test_name, seed);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
