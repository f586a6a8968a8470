// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Prefix = 16;
  localparam int Margin = 64;
  localparam int ProgressCycles = 500;

  // Ports
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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
  logic        res_tready = 1'b0;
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

  // Drive both clock pins from the tester's 25 MHz clock
  always #20 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  int   length [Chains];
  bit   inverted [Chains];
  logic [Chains-1:0] pattern [$];
  logic [Chains-1:0] sample [$];

  // Read the traced chain table
  task automatic read_table();
    string path;
    string clock_name;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d %s\n", index, chain_length, chain_inverted, clock_name) == 4) begin
      if (index >= 0 && index < Chains) begin
        length[index] = chain_length;
        inverted[index] = chain_inverted[0];
      end
    end
    $fclose(file);
  endtask

  // Build a walking 1, a walking 0, then a PRBS-15 sequence on every chain
  task automatic build_pattern(int bits);
    logic [14:0] state [Chains];
    logic [Chains-1:0] word;
    for (int chain = 0; chain < Chains; chain++) begin
      state[chain] = 15'h1 + 15'(chain * 4099);
    end
    for (int k = 0; k < bits; k++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        if (k < Prefix / 2) begin
          word[chain] = (k == 0);
        end else if (k < Prefix) begin
          word[chain] = (k != Prefix / 2);
        end else begin
          word[chain] = state[chain][14];
          state[chain] = {state[chain][13:0], state[chain][14] ^ state[chain][13]};
        end
      end
      pattern.push_back(word);
    end
  endtask

  // Name a measured length
  function automatic string length_text(int lag);
    return (lag < 0) ? "none" : $sformatf("%0d", lag);
  endfunction

  // Find the shift length at which a chain returns its whole pattern
  function automatic int measured_length(int chain, int bits, int cycles);
    for (int lag = 1; lag + Prefix + Margin < cycles; lag++) begin
      bit aligned = 1;
      for (int k = 0; k < bits && k + lag < cycles && aligned; k++) begin
        aligned = (sample[k + lag][chain] === (pattern[k][chain] ^ inverted[chain]));
      end
      if (aligned) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int bits;
    int cycles;
    int failed;
    int flops;

    read_table();
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("scan: chain %0d traced length %0d%s", chain, length[chain], inverted[chain] ? ", inverted" : "");
      longest = (length[chain] > longest) ? length[chain] : longest;
      flops += length[chain];
    end
    // Shift long enough to measure chains that no trace found
    if (longest == 0) begin
      longest = 2048;
    end
    bits = Prefix + longest + Margin;
    cycles = bits + longest + 1;
    build_pattern(bits);
    $display("scan: shifting %0d bits into %0d chains over %0d cycles", bits, Chains, cycles);

    // Shift, sampling each output before the input changes on the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sample.push_back(scan_out);
      scan_in = (cycle < bits) ? pattern[cycle] : '0;
      @(posedge clk);
      @(negedge clk);
      if (cycle % ProgressCycles == ProgressCycles - 1) begin
        $display("scan: cycle %0d of %0d at %0d ns", cycle + 1, cycles, $time);
      end
    end

    // Compare each chain's output with its input, one chain length later
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int mismatches;
      int unknown;
      int first;
      int lag;
      if (length[chain] == 0) begin
        lag = measured_length(chain, bits, cycles);
        $display("scan: chain %0d FAIL, no traced chain, measured length %s", chain, length_text(lag));
        failed++;
        continue;
      end
      mismatches = 0;
      unknown = 0;
      first = -1;
      for (int k = 0; k < bits; k++) begin
        logic expected;
        logic got;
        expected = pattern[k][chain] ^ inverted[chain];
        got = sample[k + length[chain]][chain];
        if ($isunknown(got)) begin
          unknown++;
        end
        if (got !== expected) begin
          mismatches++;
          if (first < 0) begin
            first = k;
            $display("scan: chain %0d bit %0d expected %b at cycle %0d, got %b", chain, k, expected,
                     k + length[chain], got);
          end
        end
      end
      if (mismatches == 0) begin
        $display("scan: chain %0d pass, %0d bits returned after %0d shifts", chain, bits, length[chain]);
      end else begin
        lag = measured_length(chain, bits, cycles);
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong, %0d unknown, traced length %0d, measured length %s",
                 chain, mismatches, bits, unknown, length[chain], length_text(lag));
        failed++;
      end
    end

    // Report the verdict
    if (failed > 0) begin
      $display("scan: FAIL, %0d of %0d chains", failed, Chains);
      $fatal(1, "scan shift failed");
    end
    $display("scan: PASS, %0d chains, %0d flops, %0d cycles", Chains, flops, cycles);
    $finish;
  end

endmodule
