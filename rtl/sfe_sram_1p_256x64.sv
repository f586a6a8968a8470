// Response row memory wrapper

module sfe_sram_1p_256x64 (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                enable,
  input  logic                write,
  input  logic [7:0]          address,
  input  logic [63:0]        write_data,
  output logic [63:0]        read_data,

  // self-test port
  input  logic                bist_clk,
  input  sfe_pkg::bist_op_t   bist_op,
  input  logic                bist_invert,
  input  logic [63:0]        read_register,
  output logic                bist_fail
);

  import sfe_pkg::*;

  // Self-test pin registers
  logic       bist_enable;
  logic       bist_memory_enable;
  logic       bist_write;
  logic       bist_read;
  logic [7:0] bist_address;
  logic       bist_data_even;
  logic       bist_data_odd;
  logic       bist_inverted;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end else begin
      bist_enable <= bist_op.enable;
      bist_memory_enable <= bist_op.memory_enable;
      bist_write <= bist_op.write;
      bist_read <= bist_op.read;
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_address <= bist_op.address;
    bist_data_even <= bist_op.data_even;
    bist_data_odd <= bist_op.data_odd;
    bist_inverted <= bist_invert;
  end

  // Hold the memory off in test mode, and the functional port off while the self-test owns the pins
  logic memory_enable;
  logic read;
  logic bist_port_enable;
  logic bist_port_memory_enable;

  assign memory_enable = enable & ~test_mode & ~bist_enable;
  assign read = ~write;
  assign bist_port_enable = bist_enable & ~test_mode;
  assign bist_port_memory_enable = bist_memory_enable & ~test_mode;

  // Tie the self-test clock pin to the functional clock net, so that a self-test read is timed by the functional
  // read arcs. The port enable has no timing check; the controller changes it only in a cycle in which both memory
  // enables are low, and the constraints bound its path to one period.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_port_enable),
    .A_BIST_MEN  (bist_port_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({32{bist_data_odd, bist_data_even}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Follow each read to the read register, two cycles after the pins
  logic [1:0] bist_check;
  logic [1:0] bist_expect_even;
  logic [1:0] bist_expect_odd;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check <= 2'b00;
    end else begin
      bist_check <= {bist_check[0], bist_memory_enable & bist_read};
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_expect_even <= {bist_expect_even[0], bist_data_even ^ bist_inverted};
    bist_expect_odd <= {bist_expect_odd[0], bist_data_odd ^ bist_inverted};
  end

  // Compare the read register with the expected word
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_check[1] && read_register != {32{bist_expect_odd[1], bist_expect_even[1]}};
    end
  end

endmodule
