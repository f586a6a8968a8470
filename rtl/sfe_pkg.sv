// murun-SFE package

package sfe_pkg;

  // stripe geometry
  localparam int MAX_WIDTH = 1000;
  localparam int MAX_WORDS = MAX_WIDTH / 4 + 2;
  localparam int PIXEL_BITS = 12;
  localparam int RESPONSE_BITS = 16;

  // record and result fields
  localparam logic [1:0] TYPE_SPOT = 2'b00;
  localparam logic [1:0] TYPE_HEADER = 2'b01;
  localparam logic [1:0] TYPE_TRAILER = 2'b11;

  localparam logic [7:0] STATUS_MEASURED = 8'h80;
  localparam logic [7:0] STATUS_FULL = 8'h81;
  localparam logic [7:0] STATUS_PASSED = 8'h82;
  localparam logic [7:0] STATUS_OUTSIDE = 8'h83;

  // ring opcodes
  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_COMMIT = 4'd3;
  localparam logic [3:0] OP_CANCEL = 4'd4;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STRIPE_WIDTH = 8'h02;
  localparam logic [7:0] REG_FRAME_HEIGHT = 8'h03;
  localparam logic [7:0] REG_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_SHIFT = 8'h05;
  localparam logic [7:0] REG_COEF0 = 8'h06;
  localparam logic [7:0] REG_COEF1 = 8'h07;
  localparam logic [7:0] REG_WEIGHT0 = 8'h08;
  localparam logic [7:0] REG_COMMIT_STATUS = 8'h10;
  localparam logic [7:0] REG_ACTIVE_FRAME = 8'h11;
  localparam logic [7:0] REG_STATUS = 8'h12;
  localparam logic [7:0] REG_COUNTER0 = 8'h20;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h30;
  localparam logic [7:0] REG_BIST_STATUS = 8'h31;
  localparam logic [7:0] REG_BIST_FAIL = 8'h32;
  localparam int COUNTERS = 9;
  localparam logic [31:0] ID_VALUE = 32'h5FE0_0003;

  // counter indices
  localparam int CNT_FRAMES_ACCEPTED = 0;
  localparam int CNT_FRAMES_SKIPPED = 1;
  localparam int CNT_ROW_ERRORS = 2;
  localparam int CNT_HALO_WEST_MISSES = 3;
  localparam int CNT_HALO_EAST_MISSES = 4;
  localparam int CNT_RECORDS_DROPPED = 5;
  localparam int CNT_SPOTS_MEASURED = 6;
  localparam int CNT_SPOTS_DROPPED = 7;
  localparam int CNT_LISTS_DISCARDED = 8;

  // register set
  typedef struct packed {
    logic [24:0][7:0] weight;
    logic [5:0][7:0] coef;
    logic [3:0] shift;
    logic [15:0] threshold;
    logic [11:0] height;
    logic [9:0] width;
    logic has_east;
    logic has_west;
    logic mode;
  } config_t;

  localparam int CONFIG_BITS = $bits(config_t);

  // defaults after reset
  localparam config_t CONFIG_DEFAULT = '{
    weight: {5{8'd16, 8'd64, 8'd96, 8'd64, 8'd16}},
    coef: {8'hFE, 8'hFD, 8'hFC, 8'h00, 8'h08, 8'h10},
    shift: 4'd4,
    threshold: 16'd256,
    height: 12'd1024,
    width: 10'd1000,
    has_east: 1'b0,
    has_west: 1'b0,
    mode: 1'b0
  };

  // memory self-test
  localparam int MEMORIES = 7;
  localparam logic [2:0] MEMORY_FIFO = 3'd6;

  // fields of a start, as BIST_CONTROL holds them
  typedef struct packed {
    logic [7:0] address;
    logic [3:0] step;
    logic       port;
    logic [2:0] memory;
    logic       diag;
  } bist_control_t;

  typedef struct packed {
    logic          run_number;
    bist_control_t control;
  } bist_start_t;

  // outcome of a run in the compute domain
  typedef struct packed {
    logic                taken;
    logic                run_number;
    logic                cut_ring;
    logic                refused;
    logic [MEMORIES-1:0] fail_memory;
    logic                failed;
    logic                done;
  } bist_status_t;

  // first miscompare, in the layout of BIST_FAIL
  typedef struct packed {
    logic       valid;
    logic [2:0] memory;
    logic       port;
    logic [3:0] step;
    logic [7:0] address;
  } bist_fail_t;

  // one operation for the pin registers of every memory
  typedef struct packed {
    logic       enable;
    logic       memory_enable;
    logic       write;
    logic       read;
    logic [7:0] address;
    logic       data_even;
    logic       data_odd;
  } bist_op_t;

endpackage
