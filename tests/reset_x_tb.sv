// Reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime ClockHalf = 3.2ns;
  localparam realtime RingClockHalf = 20ns;
  localparam realtime ResetStart = 1ns;
  localparam realtime ResetLength = 160ns;
  localparam int RunCycles = 5000;
  localparam int ProgressCycles = 1000;
  localparam int ReportLimit = 20;

  // Ports
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tlast = 1'b0;
  logic [31:0] spot_tdata = '0;
  logic        spot_tvalid = 1'b0;
  logic        spot_tlast = 1'b0;
  logic        spot_tready;
  logic [31:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready = 1'b1;
  logic [35:0] halo_w_in_data = '0;
  logic        halo_w_in_valid = 1'b0;
  logic        halo_w_in_start = 1'b0;
  logic [35:0] halo_w_out_data;
  logic        halo_w_out_valid;
  logic        halo_w_out_start;
  logic [35:0] halo_e_in_data = '0;
  logic        halo_e_in_valid = 1'b0;
  logic        halo_e_in_start = 1'b0;
  logic [35:0] halo_e_out_data;
  logic        halo_e_out_valid;
  logic        halo_e_out_start;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sop;

  sfe dut (.*);

  always #(ClockHalf) clk = ~clk;
  always #(RingClockHalf) ring_clk = ~ring_clk;

  // Control outputs of each clock domain, fifteen bits on clk and two on ring_clk
  logic [14:0] compute_outputs;
  logic [1:0]  ring_outputs;
  assign compute_outputs = {spot_tready, res_tvalid, res_tlast, halo_w_out_valid, halo_w_out_start,
                            halo_e_out_valid, halo_e_out_start, scan_out};
  assign ring_outputs = {ring_out_valid, ring_out_sop};

  string compute_names [15] = '{"spot_tready", "res_tvalid", "res_tlast", "halo_w_out_valid",
                                "halo_w_out_start", "halo_e_out_valid", "halo_e_out_start",
                                "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
                                "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  string ring_names [2] = '{"ring_out_valid", "ring_out_sop"};

  // Self-test controls at the macro pins, on clk
  logic [31:0] bist_outputs;
  assign bist_outputs = {dut.u_line_buffer.u_raw0.u_macro.A_BIST_EN,
                         dut.u_line_buffer.u_raw0.u_macro.A_BIST_MEN,
                         dut.u_line_buffer.u_raw0.u_macro.A_BIST_WEN,
                         dut.u_line_buffer.u_raw0.u_macro.A_BIST_REN,
                         dut.u_line_buffer.u_raw1.u_macro.A_BIST_EN,
                         dut.u_line_buffer.u_raw1.u_macro.A_BIST_MEN,
                         dut.u_line_buffer.u_raw1.u_macro.A_BIST_WEN,
                         dut.u_line_buffer.u_raw1.u_macro.A_BIST_REN,
                         dut.u_line_buffer.u_raw2.u_macro.A_BIST_EN,
                         dut.u_line_buffer.u_raw2.u_macro.A_BIST_MEN,
                         dut.u_line_buffer.u_raw2.u_macro.A_BIST_WEN,
                         dut.u_line_buffer.u_raw2.u_macro.A_BIST_REN,
                         dut.u_line_buffer.u_raw3.u_macro.A_BIST_EN,
                         dut.u_line_buffer.u_raw3.u_macro.A_BIST_MEN,
                         dut.u_line_buffer.u_raw3.u_macro.A_BIST_WEN,
                         dut.u_line_buffer.u_raw3.u_macro.A_BIST_REN,
                         dut.u_response_buffer.u_resp0.u_macro.A_BIST_EN,
                         dut.u_response_buffer.u_resp0.u_macro.A_BIST_MEN,
                         dut.u_response_buffer.u_resp0.u_macro.A_BIST_WEN,
                         dut.u_response_buffer.u_resp0.u_macro.A_BIST_REN,
                         dut.u_response_buffer.u_resp1.u_macro.A_BIST_EN,
                         dut.u_response_buffer.u_resp1.u_macro.A_BIST_MEN,
                         dut.u_response_buffer.u_resp1.u_macro.A_BIST_WEN,
                         dut.u_response_buffer.u_resp1.u_macro.A_BIST_REN,
                         dut.u_record_fifo.u_mem.u_macro.A_BIST_EN,
                         dut.u_record_fifo.u_mem.u_macro.A_BIST_MEN,
                         dut.u_record_fifo.u_mem.u_macro.A_BIST_WEN,
                         dut.u_record_fifo.u_mem.u_macro.A_BIST_REN,
                         dut.u_record_fifo.u_mem.u_macro.B_BIST_EN,
                         dut.u_record_fifo.u_mem.u_macro.B_BIST_MEN,
                         dut.u_record_fifo.u_mem.u_macro.B_BIST_WEN,
                         dut.u_record_fifo.u_mem.u_macro.B_BIST_REN};

  string bist_names [32] = '{"u_line_buffer.u_raw0.u_macro.A_BIST_EN",
                              "u_line_buffer.u_raw0.u_macro.A_BIST_MEN",
                              "u_line_buffer.u_raw0.u_macro.A_BIST_WEN",
                              "u_line_buffer.u_raw0.u_macro.A_BIST_REN",
                              "u_line_buffer.u_raw1.u_macro.A_BIST_EN",
                              "u_line_buffer.u_raw1.u_macro.A_BIST_MEN",
                              "u_line_buffer.u_raw1.u_macro.A_BIST_WEN",
                              "u_line_buffer.u_raw1.u_macro.A_BIST_REN",
                              "u_line_buffer.u_raw2.u_macro.A_BIST_EN",
                              "u_line_buffer.u_raw2.u_macro.A_BIST_MEN",
                              "u_line_buffer.u_raw2.u_macro.A_BIST_WEN",
                              "u_line_buffer.u_raw2.u_macro.A_BIST_REN",
                              "u_line_buffer.u_raw3.u_macro.A_BIST_EN",
                              "u_line_buffer.u_raw3.u_macro.A_BIST_MEN",
                              "u_line_buffer.u_raw3.u_macro.A_BIST_WEN",
                              "u_line_buffer.u_raw3.u_macro.A_BIST_REN",
                              "u_response_buffer.u_resp0.u_macro.A_BIST_EN",
                              "u_response_buffer.u_resp0.u_macro.A_BIST_MEN",
                              "u_response_buffer.u_resp0.u_macro.A_BIST_WEN",
                              "u_response_buffer.u_resp0.u_macro.A_BIST_REN",
                              "u_response_buffer.u_resp1.u_macro.A_BIST_EN",
                              "u_response_buffer.u_resp1.u_macro.A_BIST_MEN",
                              "u_response_buffer.u_resp1.u_macro.A_BIST_WEN",
                              "u_response_buffer.u_resp1.u_macro.A_BIST_REN",
                              "u_record_fifo.u_mem.u_macro.A_BIST_EN",
                              "u_record_fifo.u_mem.u_macro.A_BIST_MEN",
                              "u_record_fifo.u_mem.u_macro.A_BIST_WEN",
                              "u_record_fifo.u_mem.u_macro.A_BIST_REN",
                              "u_record_fifo.u_mem.u_macro.B_BIST_EN",
                              "u_record_fifo.u_mem.u_macro.B_BIST_MEN",
                              "u_record_fifo.u_mem.u_macro.B_BIST_WEN",
                              "u_record_fifo.u_mem.u_macro.B_BIST_REN"};

  bit in_reset = 1'b0;
  bit released = 1'b0;
  int reset_edges = 0;
  int run_edges = 0;
  int faults = 0;
  int reported = 0;
  int fault_count [string];

  // Judge one sampled bit
  task automatic judge(string name, logic value, string clock_name);
    string problem;
    problem = "";
    if (in_reset && value !== 1'b0) begin
      problem = $sformatf("is %b during reset", value);
    end else if (released && $isunknown(value)) begin
      problem = $sformatf("is %b after reset", value);
    end
    if (problem != "") begin
      faults++;
      fault_count[name]++;
      if (reported < ReportLimit) begin
        reported++;
        $display("reset-x: %s %s at %0.3f ns on %s", name, problem, $realtime / 1ns, clock_name);
      end
    end
  endtask

  // Sample at each rising edge, before the block's registers change
  always @(posedge clk) begin
    if (in_reset || released) begin
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        judge(compute_names[bit_index], compute_outputs[14 - bit_index], "clk");
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        judge(bist_names[bit_index], bist_outputs[31 - bit_index], "clk");
      end
      if (in_reset) begin
        reset_edges++;
      end else begin
        run_edges++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (in_reset || released) begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        judge(ring_names[bit_index], ring_outputs[1 - bit_index], "ring_clk");
      end
      if (in_reset) begin
        reset_edges++;
      end else begin
        run_edges++;
      end
    end
  end

  initial begin
    $display("reset-x: clocks at 6.4 ns and 40 ns, resets low from %0.0f ns for %0.0f ns", ResetStart / 1ns,
             ResetLength / 1ns);
    $display("reset-x: watching 17 control outputs and 32 self-test controls at the macro pins");

    // Check that the block starts unknown, so that the run proves something
    #(ResetStart / 2);
    $display("reset-x: before reset %0d of %0d control outputs are unknown",
             $countbits({compute_outputs, ring_outputs}, 1'bx, 1'bz), 17);
    if (!$isunknown({compute_outputs, ring_outputs})) begin
      $display("reset-x: FAIL, the block starts with every control output known");
      $fatal(1, "no unknown start");
    end

    // Assert both resets with the clocks running
    #(ResetStart / 2);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_reset = 1'b1;
    #(ResetLength);

    // Release both, then idle
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_reset = 1'b0;
    released = 1'b1;
    $display("reset-x: resets released at %0.1f ns after %0d sampled edges, %0d faults", $realtime / 1ns,
             reset_edges, faults);
    for (int cycle = 0; cycle < RunCycles; cycle++) begin
      @(posedge clk);
      if (cycle % ProgressCycles == ProgressCycles - 1) begin
        $display("reset-x: %0d cycles after release at %0.1f ns, %0d faults", cycle + 1, $realtime / 1ns, faults);
      end
    end
    @(negedge clk);

    // Report the verdict
    if (faults > 0) begin
      foreach (fault_count[name]) begin
        $display("reset-x: %s wrong at %0d sampled edges", name, fault_count[name]);
      end
      $display("reset-x: FAIL, %0d faults in %0d sampled edges", faults, reset_edges + run_edges);
      $fatal(1, "reset from an unknown state failed");
    end
    $display("reset-x: PASS, %0d edges in reset and %0d after, no unknown control output", reset_edges, run_edges);
    $finish;
  end

endmodule
