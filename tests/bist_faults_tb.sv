// Planted memory faults under the self-test

`timescale 1ns/1ps

// Behavioural cores of the seven macros, named as the RTL or a flat netlist names them
`ifdef NETLIST
`define RAW0 dut.\u_line_buffer.u_raw0.u_macro .i_SRAM_1P_behavioral_bm_bist
`define RAW1 dut.\u_line_buffer.u_raw1.u_macro .i_SRAM_1P_behavioral_bm_bist
`define RAW2 dut.\u_line_buffer.u_raw2.u_macro .i_SRAM_1P_behavioral_bm_bist
`define RAW3 dut.\u_line_buffer.u_raw3.u_macro .i_SRAM_1P_behavioral_bm_bist
`define RESP0 dut.\u_response_buffer.u_resp0.u_macro .i_SRAM_1P_behavioral_bm_bist
`define RESP1 dut.\u_response_buffer.u_resp1.u_macro .i_SRAM_1P_behavioral_bm_bist
`define RECORDS dut.\u_record_fifo.u_mem.u_macro .i_SRAM_2P_behavioral_bm_bist
`else
`define RAW0 dut.u_line_buffer.u_raw0.u_macro.i_SRAM_1P_behavioral_bm_bist
`define RAW1 dut.u_line_buffer.u_raw1.u_macro.i_SRAM_1P_behavioral_bm_bist
`define RAW2 dut.u_line_buffer.u_raw2.u_macro.i_SRAM_1P_behavioral_bm_bist
`define RAW3 dut.u_line_buffer.u_raw3.u_macro.i_SRAM_1P_behavioral_bm_bist
`define RESP0 dut.u_response_buffer.u_resp0.u_macro.i_SRAM_1P_behavioral_bm_bist
`define RESP1 dut.u_response_buffer.u_resp1.u_macro.i_SRAM_1P_behavioral_bm_bist
`define RECORDS dut.u_record_fifo.u_mem.u_macro.i_SRAM_2P_behavioral_bm_bist
`endif

// Fault hook and operation count of a single-port macro
// The model writes its array with a nonblocking assignment at the clock edge, so the hook takes the word before
// the edge at once and imposes the fault PlantDelay later, well before the next edge can read it.
`define SINGLE_PORT_HOOK(NUMBER, MODEL, WIDTH) \
  always @(posedge MODEL.CLK_MUX) begin \
    logic [63:0] old_word; \
    logic        written; \
    logic [7:0]  written_address; \
    if (MODEL.A_BIST_EN === 1'b1 && MODEL.MEN_MUX === 1'b1) begin \
      if (MODEL.WEN_MUX === 1'b1) writes[NUMBER]++; \
      else if (MODEL.REN_MUX === 1'b1) reads[NUMBER]++; \
    end \
    if (MODEL.A_BIST_EN === 1'b1) enabled_cycles[NUMBER]++; \
    if (fault.memory == NUMBER && fault.kind != NO_FAULT) begin \
      old_word = 64'(MODEL.memory[fault.address]); \
      written = MODEL.MEN_MUX === 1'b1 && MODEL.WEN_MUX === 1'b1; \
      written_address = MODEL.ADDR_MUX; \
      #(PlantDelay); \
      if (fault.kind == WRITE_ALIAS) begin \
        if (written && written_address == 8'(fault.address)) begin \
          MODEL.memory[fault.other] = MODEL.memory[fault.address]; \
        end \
      end else if (fault.kind != READ_ALIAS) begin \
        MODEL.memory[fault.address] = WIDTH'(cell_after(old_word, 64'(MODEL.memory[fault.address]))); \
      end \
    end \
  end

module bist_faults_tb;

  localparam realtime RingClockHalf = 20ns;
  localparam realtime RingClockPhase = 13.1ns;
  localparam realtime ResetLength = 200ns;
  localparam realtime PlantDelay = 1ns;
  localparam realtime WatchdogTime = 20ms;
  localparam int Memories = 7;
  localparam int Addresses = 256;
  localparam int OperationsEach = 2 * 5 * Addresses;
  localparam int EnabledEdges = 2 * 10 * Addresses + 2;
  localparam int LateEdge = EnabledEdges - Addresses + 32;
  localparam int RingLimit = 64;
  localparam int SettleRingCycles = 48;
  localparam int PollGap = 8;
  localparam int RunLimitRingCycles = 5000;
  localparam int RestRingCycles = 40;

  // Ring opcodes and BIST registers
  localparam bit [3:0] OpRead = 4'd1;
  localparam bit [3:0] OpWrite = 4'd2;
  localparam bit [7:0] StatusAddress = 8'h12;
  localparam bit [7:0] BistControl = 8'h30;
  localparam bit [7:0] BistStatus = 8'h31;
  localparam bit [7:0] BistFail = 8'h32;

  // Macro shape and the port that reads each memory
  localparam int Width [Memories] = '{48, 48, 48, 48, 64, 64, 32};
  localparam int ReadPort [Memories] = '{0, 0, 0, 0, 0, 0, 1};
  localparam string MemoryName [Memories] = '{"raw0", "raw1", "raw2", "raw3", "resp0", "resp1", "records"};

  typedef enum int {
    NO_FAULT,
    STUCK_0,
    STUCK_1,
    RISE_BLOCKED,
    FALL_BLOCKED,
    WRITE_ALIAS,
    READ_ALIAS,
    COUPLING_SET,
    COUPLING_FLIP,
    LATE_FLIP
  } fault_kind_t;

  // One planted fault: a cell (address, bit), and for an alias the second address, for a coupling the victim bit
  typedef struct {
    fault_kind_t kind;
    int memory;
    int address;
    int bit_index;
    int other;
  } fault_t;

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
  longint ring_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RingClockPhase);
    forever #(RingClockHalf) ring_clk = ~ring_clk;
  end

  always @(posedge ring_clk) ring_cycle++;

  fault_t fault = '{kind: NO_FAULT, memory: -1, address: 0, bit_index: 0, other: 0};
  int writes [Memories];
  int reads [Memories];
  int stray [Memories];
  int enabled_cycles [Memories];

  // Word that the faulty cell leaves after an edge, from the word before the edge and the word written
  function automatic logic [63:0] cell_after(logic [63:0] old_word, logic [63:0] new_word);
    logic [63:0] word;
    logic rose;
    logic fell;
    word = new_word;
    rose = old_word[fault.bit_index] === 1'b0 && new_word[fault.bit_index] === 1'b1;
    fell = old_word[fault.bit_index] === 1'b1 && new_word[fault.bit_index] === 1'b0;
    case (fault.kind)
      STUCK_0: word[fault.bit_index] = 1'b0;
      STUCK_1: word[fault.bit_index] = 1'b1;
      RISE_BLOCKED: if (rose) word[fault.bit_index] = 1'b0;
      FALL_BLOCKED: if (fell) word[fault.bit_index] = 1'b1;
      COUPLING_SET: if (rose) word[fault.other] = 1'b1;
      COUPLING_FLIP: if (rose) word[fault.other] = ~new_word[fault.other];
      LATE_FLIP: if (enabled_cycles[fault.memory] == LateEdge) word[fault.bit_index] = ~new_word[fault.bit_index];
      default: ;
    endcase
    return word;
  endfunction

  // Hooks of the six single-port macros
  `SINGLE_PORT_HOOK(0, `RAW0, 48)
  `SINGLE_PORT_HOOK(1, `RAW1, 48)
  `SINGLE_PORT_HOOK(2, `RAW2, 48)
  `SINGLE_PORT_HOOK(3, `RAW3, 48)
  `SINGLE_PORT_HOOK(4, `RESP0, 64)
  `SINGLE_PORT_HOOK(5, `RESP1, 64)

  // Record FIFO, write side: faults of the array and write decoder on port A
  always @(posedge `RECORDS.A_CLK_MUX) begin
    logic [63:0] old_word;
    logic        written;
    logic [7:0]  written_address;
    if (`RECORDS.A_BIST_EN === 1'b1 && `RECORDS.A_MEN_MUX === 1'b1) begin
      if (`RECORDS.A_WEN_MUX === 1'b1) writes[6]++;
      else if (`RECORDS.A_REN_MUX === 1'b1) stray[6]++;
    end
    if (`RECORDS.A_BIST_EN === 1'b1) enabled_cycles[6]++;
    if (fault.memory == 6 && fault.kind != NO_FAULT) begin
      old_word = 64'(`RECORDS.mem_arr[fault.address]);
      written = `RECORDS.A_MEN_MUX === 1'b1 && `RECORDS.A_WEN_MUX === 1'b1;
      written_address = `RECORDS.A_ADDR_MUX;
      #(PlantDelay);
      if (fault.kind == WRITE_ALIAS) begin
        if (written && written_address == 8'(fault.address)) begin
          `RECORDS.mem_arr[fault.other] = `RECORDS.mem_arr[fault.address];
        end
      end else if (fault.kind != READ_ALIAS) begin
        `RECORDS.mem_arr[fault.address] = 32'(cell_after(old_word, 64'(`RECORDS.mem_arr[fault.address])));
      end
    end
  end

  // Record FIFO, read side: a read decoder fault on port B returns the other address's word
  always @(posedge `RECORDS.B_CLK_MUX) begin
    logic        read_here;
    logic [31:0] other_word;
    if (`RECORDS.B_BIST_EN === 1'b1 && `RECORDS.B_MEN_MUX === 1'b1) begin
      if (`RECORDS.B_WEN_MUX === 1'b1) stray[6]++;
      else if (`RECORDS.B_REN_MUX === 1'b1) reads[6]++;
    end
    if (fault.memory == 6 && fault.kind == READ_ALIAS) begin
      read_here = `RECORDS.B_MEN_MUX === 1'b1 && `RECORDS.B_WEN_MUX !== 1'b1 && `RECORDS.B_REN_MUX === 1'b1
                  && `RECORDS.B_ADDR_MUX == 8'(fault.address);
      other_word = `RECORDS.mem_arr[fault.other];
      #(PlantDelay);
      if (read_here) `RECORDS.dr_b_r = other_word;
    end
  end

  // Cell of the planted fault as it stands
  function automatic logic planted_cell();
    case (fault.memory)
      0: return `RAW0.memory[fault.address][fault.bit_index];
      1: return `RAW1.memory[fault.address][fault.bit_index];
      2: return `RAW2.memory[fault.address][fault.bit_index];
      3: return `RAW3.memory[fault.address][fault.bit_index];
      4: return `RESP0.memory[fault.address][fault.bit_index];
      5: return `RESP1.memory[fault.address][fault.bit_index];
      default: return `RECORDS.mem_arr[fault.address][fault.bit_index];
    endcase
  endfunction

  // Bit of the "0" pattern in the checkerboard background
  function automatic bit checker_zero(int address, int bit_index);
    return bit'(bit_index % 2) ^ bit'(address % 2);
  endfunction

  // First March C- read that must see the fault, as step (background * 8 + element) and address
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0. The solid background
  // leaves every word 0 before the checkerboard's element 0.
  task automatic first_failing_read(fault_t f, logic cell_at_start, output int step, output int address);
    address = f.address;
    case (f.kind)
      // Element 1 reads 0 where the cell holds 1
      STUCK_1: step = 1;

      // Element 1 writes 1, which the cell does not take, and element 2 reads it
      STUCK_0, RISE_BLOCKED: step = 2;

      // A cell holding 1 keeps it through element 0, else through element 2's w0; element 3 reads it
      FALL_BLOCKED: step = cell_at_start === 1'b1 ? 1 : 3;

      // A write to x also writes y: an up element reaches y after x (y > x), a down element before
      WRITE_ALIAS: begin
        step = f.other > f.address ? 1 : 3;
        address = f.other;
      end

      // A read of x returns y: element 1 finds y written 1 before x (y < x), element 3 likewise when y > x
      READ_ALIAS: step = f.other < f.address ? 1 : 3;

      // Solid writes give the victim the value that the coupling forces. In the checkerboard the victim is
      // written the opposite of the aggressor, which rises in element 0 when its "0" bit is 1, else in element 1.
      COUPLING_SET: step = checker_zero(f.address, f.bit_index) ? 8 + 1 : 8 + 2;

      // Element 1's w1 makes the aggressor rise and flips the victim to 0, which element 2 reads
      COUPLING_FLIP: step = 2;

      // A cell that flips after the checkerboard's element 5 has begun fails at that element's read of it, for
      // address 0xFF the run's last read, whose compare must still reach the fail record before the run ends
      LATE_FLIP: step = 8 + 5;

      default: step = -1;
    endcase
  endtask

  // Cases: each memory gets every fault kind, on addresses and bits spread over its array
  fault_t cases [$];

  function automatic void add(fault_kind_t kind, int memory, int address, int bit_index, int other = 0);
    cases.push_back('{kind: kind, memory: memory, address: address, bit_index: bit_index, other: other});
  endfunction

  function automatic void plan();
    add(STUCK_0, 0, 8'h00, 0);
    add(STUCK_1, 0, 8'h13, 47);
    add(RISE_BLOCKED, 0, 8'h80, 21);
    add(FALL_BLOCKED, 0, 8'hC6, 30);
    add(WRITE_ALIAS, 0, 8'h10, 0, 8'h90);
    add(COUPLING_SET, 0, 8'h2A, 10, 11);

    add(STUCK_0, 1, 8'hFF, 47);
    add(STUCK_1, 1, 8'h00, 0);
    add(FALL_BLOCKED, 1, 8'h41, 5);
    add(RISE_BLOCKED, 1, 8'h9D, 40);
    add(WRITE_ALIAS, 1, 8'hC4, 0, 8'h3B);
    add(COUPLING_SET, 1, 8'h01, 6, 5);

    add(STUCK_0, 2, 8'h7F, 33);
    add(STUCK_1, 2, 8'hE5, 12);
    add(RISE_BLOCKED, 2, 8'h02, 47);
    add(FALL_BLOCKED, 2, 8'h58, 18);
    add(WRITE_ALIAS, 2, 8'h00, 0, 8'hFF);
    add(COUPLING_SET, 2, 8'hB7, 46, 47);

    add(STUCK_0, 3, 8'h5A, 24);
    add(STUCK_1, 3, 8'hFF, 31);
    add(FALL_BLOCKED, 3, 8'hFE, 0);
    add(RISE_BLOCKED, 3, 8'h33, 9);
    add(WRITE_ALIAS, 3, 8'hFF, 0, 8'h00);
    add(COUPLING_FLIP, 3, 8'h66, 17, 16);
    add(COUPLING_SET, 3, 8'h9B, 35, 34);

    add(STUCK_0, 4, 8'h33, 63);
    add(STUCK_1, 4, 8'h9C, 32);
    add(RISE_BLOCKED, 4, 8'hFF, 1);
    add(FALL_BLOCKED, 4, 8'h20, 62);
    add(WRITE_ALIAS, 4, 8'h21, 0, 8'h22);
    add(COUPLING_SET, 4, 8'h70, 39, 38);

    add(STUCK_0, 5, 8'hC8, 0);
    add(STUCK_1, 5, 8'h37, 63);
    add(FALL_BLOCKED, 5, 8'h0B, 48);
    add(RISE_BLOCKED, 5, 8'hE2, 15);
    add(WRITE_ALIAS, 5, 8'h8F, 0, 8'h8E);
    add(COUPLING_SET, 5, 8'hD8, 20, 21);
    add(COUPLING_FLIP, 5, 8'h01, 63, 62);

    add(STUCK_0, 6, 8'h44, 31);
    add(STUCK_1, 6, 8'hB1, 0);
    add(RISE_BLOCKED, 6, 8'h00, 16);
    add(FALL_BLOCKED, 6, 8'hFF, 15);
    add(WRITE_ALIAS, 6, 8'h7E, 0, 8'hE7);
    add(WRITE_ALIAS, 6, 8'hF0, 0, 8'h0F);
    add(READ_ALIAS, 6, 8'h29, 0, 8'h28);
    add(READ_ALIAS, 6, 8'h90, 0, 8'hA0);
    add(COUPLING_SET, 6, 8'h15, 8, 9);
    add(COUPLING_SET, 6, 8'hEC, 30, 31);

    add(LATE_FLIP, 0, 8'hFF, 47);
    add(LATE_FLIP, 4, 8'hFF, 0);
    add(LATE_FLIP, 6, 8'hFF, 31);
  endfunction

  function automatic string kind_name(fault_kind_t kind);
    case (kind)
      NO_FAULT: return "no fault";
      STUCK_0: return "stuck-at-0";
      STUCK_1: return "stuck-at-1";
      RISE_BLOCKED: return "transition 0->1 blocked";
      FALL_BLOCKED: return "transition 1->0 blocked";
      WRITE_ALIAS: return "address alias on write";
      READ_ALIAS: return "address alias on read";
      COUPLING_SET: return "coupling rise sets neighbour";
      LATE_FLIP: return "flip late in the run";
      default: return "coupling rise flips neighbour";
    endcase
  endfunction

  function automatic string fault_text(fault_t f);
    if (f.kind == NO_FAULT) return "no fault";
    if (f.kind inside {WRITE_ALIAS, READ_ALIAS}) begin
      return $sformatf("memory %0d (%s) %s, 0x%02h with 0x%02h", f.memory, MemoryName[f.memory], kind_name(f.kind),
                       f.address, f.other);
    end
    if (f.kind inside {COUPLING_SET, COUPLING_FLIP}) begin
      return $sformatf("memory %0d (%s) %s, 0x%02h bit %0d to bit %0d", f.memory, MemoryName[f.memory],
                       kind_name(f.kind), f.address, f.bit_index, f.other);
    end
    return $sformatf("memory %0d (%s) %s, 0x%02h bit %0d", f.memory, MemoryName[f.memory], kind_name(f.kind),
                     f.address, f.bit_index);
  endfunction

  // Refuse a case that names a cell outside its macro
  function automatic string plan_problem(fault_t f);
    if (f.memory < 0 || f.memory >= Memories) return "no such memory";
    if (f.address < 0 || f.address >= Addresses) return "address outside the array";
    if (f.bit_index < 0 || f.bit_index >= Width[f.memory]) return "bit outside the word";
    if (f.kind inside {WRITE_ALIAS, READ_ALIAS} && (f.other < 0 || f.other >= Addresses || f.other == f.address)) begin
      return "alias address is not a second address of the array";
    end
    if (f.kind == READ_ALIAS && f.memory != 6) return "read alias planted on port B only";
    if (f.kind inside {COUPLING_SET, COUPLING_FLIP}
        && (f.other >= Width[f.memory] || (f.other != f.bit_index - 1 && f.other != f.bit_index + 1))) begin
      return "victim is not a neighbouring bit";
    end
    return "";
  endfunction

  // Ring packets, driven and read on the falling edge of ring_clk
  task automatic ring_packet(input bit [3:0] opcode, input bit [7:0] address, input bit [31:0] data,
                             output logic [31:0] data_back, output logic [1:0] flags, output bit arrived);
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
    arrived = received == 8;
    data_back = {back[6], back[5], back[4], back[3]};
    flags = back[7][1:0];
  endtask

  int case_errors = 0;

  task automatic fail(string text);
    case_errors++;
    $display("bist-faults:   ERROR %s", text);
  endtask

  task automatic ring_read(bit [7:0] address, output logic [31:0] value);
    logic [1:0] flags;
    bit arrived;
    ring_packet(OpRead, address, 32'd0, value, flags, arrived);
    if (!arrived) fail($sformatf("read of 0x%02h did not come back", address));
    else if (flags !== 2'b01) fail($sformatf("read of 0x%02h came back with flags %b", address, flags));
    else if ($isunknown(value)) fail($sformatf("read of 0x%02h gave unknown bits, 0x%08h", address, value));
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] value, output logic [1:0] flags);
    logic [31:0] data_back;
    bit arrived;
    ring_packet(OpWrite, address, value, data_back, flags, arrived);
    if (!arrived) fail($sformatf("write of 0x%02h did not come back", address));
  endtask

  // Both resets, then wait until the compute domain has loaded its set
  task automatic power_up();
    logic [31:0] status;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(ResetLength);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (SettleRingCycles) @(negedge ring_clk);
    ring_read(StatusAddress, status);
    if (status[9] !== 1'b1) fail($sformatf("compute domain not configured after reset, STATUS 0x%08h", status));
  endtask

  // Result of one run as the ring reports it
  typedef struct {
    logic [31:0] status;
    logic [31:0] first_fail;
    int ring_cycles;
    bit finished;
  } run_t;

  bit last_run_number;
  bit first_run = 1'b1;

  task automatic run_bist(output run_t run);
    logic [1:0] flags;
    logic [31:0] status;
    longint start;
    foreach (writes[memory]) begin
      writes[memory] = 0;
      reads[memory] = 0;
      stray[memory] = 0;
      enabled_cycles[memory] = 0;
    end
    run.finished = 1'b0;
    run.ring_cycles = 0;
    start = ring_cycle;
    ring_write(BistControl, 32'h1, flags);
    if (flags !== 2'b01) begin
      fail($sformatf("start write came back with flags %b", flags));
      return;
    end

    // Poll the status until the run is no longer running
    while (run.ring_cycles < RunLimitRingCycles) begin
      repeat (PollGap) @(negedge ring_clk);
      ring_read(BistStatus, status);
      run.ring_cycles = int'(ring_cycle - start);
      if (status[0] === 1'b0) begin
        run.finished = 1'b1;
        break;
      end
    end
    run.status = status;
    if (!run.finished) begin
      fail($sformatf("still running after %0d ring cycles, BIST_STATUS 0x%08h", run.ring_cycles, status));
      return;
    end
    ring_read(BistFail, run.first_fail);
  endtask

  // Checks shared by every run: a whole, fresh run with every address written and read five times a background
  // The test port enable rises on the edge after the start is accepted and falls on edge 5,123, two edges after the
  // last of the 5,120 operations, so every macro samples it high on 5,122 edges.
  task automatic check_run(run_t run);
    if (run.status[1] !== 1'b1) fail($sformatf("DONE is 0, BIST_STATUS 0x%08h", run.status));
    if (run.status[12] !== 1'b0) fail("REFUSED is set");
    if (run.status[14:13] !== 2'b00) fail($sformatf("CUT_RST or CUT_RING set, BIST_STATUS 0x%08h", run.status));
    if (!first_run && run.status[15] === last_run_number) fail("RUN_NUMBER did not change from the last run");
    last_run_number = run.status[15];
    first_run = 1'b0;
    for (int memory = 0; memory < Memories; memory++) begin
      if (writes[memory] != OperationsEach || reads[memory] != OperationsEach || stray[memory] != 0) begin
        fail($sformatf("memory %0d saw %0d writes, %0d reads and %0d others through its BIST pins, not %0d, %0d and 0",
                       memory, writes[memory], reads[memory], stray[memory], OperationsEach, OperationsEach));
      end
      if (enabled_cycles[memory] != EnabledEdges) begin
        fail($sformatf("memory %0d had its BIST enable high on %0d clock edges, not %0d", memory,
                       enabled_cycles[memory], EnabledEdges));
      end
    end
  endtask

  function automatic string fail_text(logic [31:0] value);
    return $sformatf("memory %0d port %s step 0x%01h address 0x%02h", value[15:13], value[12] ? "B" : "A",
                     value[11:8], value[7:0]);
  endfunction

  int passed = 0;
  int failed = 0;

  // Watchdog
  initial begin
    #(WatchdogTime);
    $display("bist-faults: watchdog after %0t, %0d passed, %0d failed, %0d not run", WatchdogTime, passed, failed,
             cases.size() + 1 - passed - failed);
    $fatal(1, "bist-faults: watchdog");
  end

  initial begin
    run_t run;
    logic cell_at_start;
    int expected_step;
    int expected_address;
    int total;
    string problem;

    plan();
    total = cases.size() + 1;
`ifdef NETLIST
    $display("bist-faults: %0d runs on a netlist, clk period %0.3f ns", total, period_ns);
`else
    $display("bist-faults: %0d runs on the RTL, clk period %0.3f ns", total, period_ns);
`endif
    foreach (cases[index]) begin
      problem = plan_problem(cases[index]);
      if (problem != "") $fatal(1, "bist-faults: case %0d (%s): %s", index + 1, fault_text(cases[index]), problem);
    end

    power_up();
    if (case_errors > 0) begin
      $display("bist-faults: the block did not come out of reset");
      $display("bist-faults: 0 passed, %0d failed", total);
      $fatal(1, "bist-faults: FAIL");
    end

    // Fault-free run first
    case_errors = 0;
    fault.kind = NO_FAULT;
    fault.memory = -1;
    $display("bist-faults: run 1/%0d, no fault", total);
    run_bist(run);
    if (run.finished) begin
      check_run(run);
      if (run.status[2] !== 1'b0 || run.status[10:4] !== 7'd0) begin
        fail($sformatf("fault-free run reports FAILED %b, FAIL_MEMORY %07b", run.status[2], run.status[10:4]));
      end
      if (run.first_fail[16] !== 1'b0) fail($sformatf("fault-free run records a miscompare, %s",
                                                       fail_text(run.first_fail)));
    end
    if (case_errors == 0) begin
      passed++;
      $display("bist-faults: run 1/%0d PASS, no miscompare, %0d writes and %0d reads a memory", total, writes[0],
               reads[0]);
    end else begin
      failed++;
      $display("bist-faults: run 1/%0d FAIL", total);
    end

    // One planted fault a run
    foreach (cases[index]) begin
      repeat (RestRingCycles) @(negedge ring_clk);
      case_errors = 0;
      fault = cases[index];
      cell_at_start = planted_cell();
      first_failing_read(fault, cell_at_start, expected_step, expected_address);
      $display("bist-faults: run %0d/%0d, %s, expect %s", index + 2, total, fault_text(fault),
               fail_text({16'd0, 3'(fault.memory), 1'(ReadPort[fault.memory]), 4'(expected_step),
                          8'(expected_address)}));
      run_bist(run);
      fault.kind = NO_FAULT;
      if (run.finished) begin
        check_run(run);
        if (run.status[2] !== 1'b1) fail("FAILED is 0");
        if (run.status[10:4] !== 7'(1 << fault.memory)) begin
          fail($sformatf("FAIL_MEMORY is %07b", run.status[10:4]));
        end
        if (run.first_fail[16] !== 1'b1) begin
          fail("BIST_FAIL not VALID");
        end else if (run.first_fail[15:13] !== 3'(fault.memory)
                     || run.first_fail[12] !== 1'(ReadPort[fault.memory])
                     || run.first_fail[11:8] !== 4'(expected_step)
                     || run.first_fail[7:0] !== 8'(expected_address)) begin
          fail($sformatf("BIST_FAIL gives %s", fail_text(run.first_fail)));
        end
      end
      if (case_errors == 0) begin
        passed++;
        $display("bist-faults: run %0d/%0d PASS, %s", index + 2, total, fail_text(run.first_fail));
      end else begin
        failed++;
        $display("bist-faults: run %0d/%0d FAIL", index + 2, total);
      end
      fault.memory = -1;
    end

    $display("bist-faults: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "bist-faults: FAIL");
    $finish;
  end

endmodule
