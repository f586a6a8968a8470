// Record FIFO memory wrapper

module sfe_sram_2p_256x32 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              write_enable,
  input  logic [7:0]        write_address,
  input  logic [31:0]       write_data,
  input  logic              read_enable,
  input  logic [7:0]        read_address,
  output logic [31:0]       read_data,

  // self-test port
  input  logic              bist_clk,
  input  sfe_pkg::bist_op_t bist_op,
  input  logic              bist_invert,
  input  logic [31:0]       read_register,
  output logic              bist_fail
);

  import sfe_pkg::*;

  // Self-test pin registers, written through port A and read through port B as the FIFO does
  logic       bist_enable;
  logic [1:0] bist_memory_enable;
  logic       bist_write;
  logic       bist_read;
  logic [7:0] bist_address;
  logic       bist_data_even;
  logic       bist_data_odd;
  logic       bist_inverted;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_memory_enable <= 2'b00;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end else begin
      bist_enable <= bist_op.enable;
      bist_memory_enable <= {bist_op.memory_enable & bist_op.read, bist_op.memory_enable & bist_op.write};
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

  // Hold both ports off in test mode, and the functional ports off while the self-test owns the pins
  logic write_port_enable;
  logic read_port_enable;
  logic bist_port_enable;
  logic [1:0] bist_port_memory_enable;

  assign write_port_enable = write_enable & ~test_mode & ~bist_enable;
  assign read_port_enable = read_enable & ~test_mode & ~bist_enable;
  assign bist_port_enable = bist_enable & ~test_mode;
  assign bist_port_memory_enable = bist_memory_enable & {2{~test_mode}};

  // Write through port A, read through port B
  // Tie each self-test clock pin to its port's functional clock net, so that a self-test read is timed by the
  // functional read arcs. The port enables have no timing check; the controller changes them only in a cycle in
  // which every memory enable is low, and the constraints bound their paths to one period.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_port_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_port_enable),
    .A_BIST_MEN  (bist_port_memory_enable[0]),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({16{bist_data_odd, bist_data_even}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_port_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_port_enable),
    .B_BIST_MEN  (bist_port_memory_enable[1]),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Follow each read to the read register, two cycles after the pins
  logic [1:0] bist_check;
  logic [1:0] bist_expect_even;
  logic [1:0] bist_expect_odd;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check <= 2'b00;
    end else begin
      bist_check <= {bist_check[0], bist_memory_enable[1] & bist_read};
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
      bist_fail <= bist_check[1] && read_register != {16{bist_expect_odd[1], bist_expect_even[1]}};
    end
  end

endmodule
