// Self-test run for power

`timescale 1ns/1ps

// BIST port enables of the seven macros, named as the RTL or a flat netlist names them
`ifdef NETLIST
`define BIST_ENABLES {dut.\u_line_buffer.u_raw0.u_macro .A_BIST_EN, dut.\u_line_buffer.u_raw1.u_macro .A_BIST_EN, \
  dut.\u_line_buffer.u_raw2.u_macro .A_BIST_EN, dut.\u_line_buffer.u_raw3.u_macro .A_BIST_EN, \
  dut.\u_response_buffer.u_resp0.u_macro .A_BIST_EN, dut.\u_response_buffer.u_resp1.u_macro .A_BIST_EN, \
  dut.\u_record_fifo.u_mem.u_macro .A_BIST_EN, dut.\u_record_fifo.u_mem.u_macro .B_BIST_EN}
`else
`define BIST_ENABLES {dut.u_line_buffer.u_raw0.u_macro.A_BIST_EN, dut.u_line_buffer.u_raw1.u_macro.A_BIST_EN, \
  dut.u_line_buffer.u_raw2.u_macro.A_BIST_EN, dut.u_line_buffer.u_raw3.u_macro.A_BIST_EN, \
  dut.u_response_buffer.u_resp0.u_macro.A_BIST_EN, dut.u_response_buffer.u_resp1.u_macro.A_BIST_EN, \
  dut.u_record_fifo.u_mem.u_macro.A_BIST_EN, dut.u_record_fifo.u_mem.u_macro.B_BIST_EN}
`endif

module bist_power_tb;

  localparam realtime RingClockHalf = 20ns;
  localparam realtime RingClockPhase = 13.1ns;
  localparam realtime ResetLength = 200ns;
  localparam realtime WatchdogTime = 2ms;
  localparam int RingLimit = 64;
  localparam int SettleRingCycles = 48;
  localparam int PollGap = 8;
  localparam int RunLimitRingCycles = 5000;

  localparam bit [3:0] OpRead = 4'd1;
  localparam bit [3:0] OpWrite = 4'd2;
  localparam bit [7:0] StatusAddress = 8'h12;
  localparam bit [7:0] BistControl = 8'h30;
  localparam bit [7:0] BistStatus = 8'h31;
  localparam bit [7:0] BistFail = 8'h32;

  // Ports
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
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

  real period_ns = 6.4;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RingClockPhase);
    forever #(RingClockHalf) ring_clk = ~ring_clk;
  end

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("bist-power: ERROR %s", text);
  endfunction

  // Window of the run: the clk cycles in which every macro's BIST port is enabled
  // The enables are sampled mid-cycle, away from the edges at which they change. A run enables all eight ports
  // together, so a cycle with some of them enabled and some not is an error.
  logic [7:0] enables;
  realtime first_edge = -1;
  realtime last_edge = -1;
  longint enabled_cycles = 0;
  longint windows = 0;
  bit in_window = 1'b0;

  assign enables = `BIST_ENABLES;

  always @(negedge clk) begin
    if (enables === 8'hFF) begin
      if (!in_window) begin
        windows++;
        first_edge = $realtime;
        $display("[%0t] bist-power: every BIST port enabled", $realtime);
      end
      in_window = 1'b1;
      last_edge = $realtime;
      enabled_cycles++;
    end else begin
      if (in_window) $display("[%0t] bist-power: BIST ports idle again", $realtime);
      in_window = 1'b0;
      if (rst_n === 1'b1 && enables !== 8'h00) fail($sformatf("BIST port enables %08b in one cycle", enables));
    end
  end

  // Ring packets, driven and read on the falling edge of ring_clk
  task automatic ring_packet(input bit [3:0] opcode, input bit [7:0] address, input bit [31:0] data,
                             output logic [31:0] data_back, output logic [1:0] flags);
    bit [7:0] packet [8];
    logic [7:0] back [8];
    int received;
    packet = '{{4'd0, opcode}, 8'd0, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'd0};
    received = 0;
    fork
      for (int index = 0; index < 8; index++) begin
        @(negedge ring_clk);
        ring_in_data = packet[index];
        ring_in_valid = 1'b1;
        ring_in_sop = index == 0;
      end
      for (int cycle = 0; cycle < RingLimit && received < 8; cycle++) begin
        @(negedge ring_clk);
        if (ring_out_valid === 1'b1 && (received > 0 || ring_out_sop === 1'b1)) begin
          back[received] = ring_out_data;
          received++;
        end
      end
    join
    ring_in_data = 8'd0;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    if (received != 8) begin
      fail($sformatf("packet to 0x%02h did not come back", address));
      flags = 2'bxx;
      data_back = 'x;
    end else begin
      data_back = {back[6], back[5], back[4], back[3]};
      flags = back[7][1:0];
    end
  endtask

  task automatic ring_read(bit [7:0] address, output logic [31:0] value);
    logic [1:0] flags;
    ring_packet(OpRead, address, 32'd0, value, flags);
    if (flags !== 2'b01) fail($sformatf("read of 0x%02h came back with flags %b", address, flags));
  endtask

  // Watchdog
  initial begin
    #(WatchdogTime);
    $display("bist-power: FAIL, watchdog after %0t", WatchdogTime);
    $fatal(1, "bist-power: watchdog");
  end

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] flags;
    logic [31:0] control;
    int polls;
    $timeformat(-9, 1, " ns", 12);
`ifdef NETLIST
    $display("bist-power: self-test run on a netlist, clk period %0.3f ns", period_ns);
`else
    $display("bist-power: self-test run on the RTL, clk period %0.3f ns", period_ns);
`endif

    // Both resets, then wait until the compute domain has loaded its set
    #(ResetLength);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (SettleRingCycles) @(negedge ring_clk);
    ring_read(StatusAddress, value);
    if (value[9] !== 1'b1) fail($sformatf("compute domain not configured after reset, STATUS 0x%08h", value));
    $display("[%0t] bist-power: out of reset and configured", $realtime);

    // Start, then poll until the run is over
    // +control gives another BIST_CONTROL word with the start bit, such as an inverted compare, which must fail.
    control = 32'h1;
    void'($value$plusargs("control=%h", control));
    ring_packet(OpWrite, BistControl, control | 32'h1, value, flags);
    if (flags !== 2'b01) fail($sformatf("start came back with flags %b", flags));
    $display("[%0t] bist-power: start taken by the ring, BIST_CONTROL 0x%08h", $realtime, control | 32'h1);
    polls = 0;
    do begin
      repeat (PollGap) @(negedge ring_clk);
      ring_read(BistStatus, status);
      polls++;
    end while (status[0] !== 1'b0 && polls * (PollGap + 10) < RunLimitRingCycles);
    ring_read(BistFail, value);
    $display("[%0t] bist-power: BIST_STATUS 0x%08h, BIST_FAIL 0x%08h", $realtime, status, value);

    // A good run: done, passed, nothing refused or cut, no fail recorded, one window of the ports
    if (status[0] !== 1'b0) fail("still running");
    if (status[1] !== 1'b1) fail("DONE is 0");
    if (status[2] !== 1'b0 || status[10:4] !== 7'd0) fail("the run failed");
    if (status[14:12] !== 3'd0) fail("REFUSED, CUT_RST or CUT_RING set");
    if (value[16] !== 1'b0) fail("BIST_FAIL records a miscompare");
    if (windows != 1) fail($sformatf("%0d windows of enabled BIST ports, 1 expected", windows));
    if (errors > 0) begin
      $display("bist-power: FAIL, %0d errors", errors);
      $fatal(1, "bist-power: FAIL");
    end
    $display("bist-power: run window %0.3f %0.3f ns, %0d clk cycles with every BIST port enabled",
             first_edge - period_ns / 2.0, last_edge + period_ns / 2.0, enabled_cycles);
    $display("bist-power: PASS");
    $finish;
  end

endmodule
