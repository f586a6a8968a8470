// Response buffer

module sfe_response_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // two responses a cycle from the filter
  input  logic             response_valid,
  input  logic             response_phase,
  input  logic             response_word_first,
  input  logic             response_row_first,
  input  logic             response_frame_last,
  input  logic [1:0][15:0] responses,

  // three response rows of one word for the peak finder
  output logic             rows_valid,
  output logic             rows_word_first,
  output logic             rows_row_first,
  output logic             rows_frame_last,
  output logic             rows_parity,
  output logic [1:0][63:0] rows_read,
  output logic [63:0]      rows_live,

  // self-test
  input  logic             bist_active,
  input  logic             bist_clk,
  input  sfe_pkg::bist_op_t bist_op,
  input  logic [1:0]       bist_invert,
  output logic [1:0]       bist_fail
);

  import sfe_pkg::*;

  // Clock the data registers only while a response word is in them
  // The self-test holds the gate open, because its compare reads the read registers behind it.
  logic buffer_clk;
  logic mark_valid;

  sfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (response_valid || mark_valid || bist_active),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // Collect four responses into a word
  logic [63:0] write_data;

  always_ff @(posedge buffer_clk) begin
    if (response_valid) begin
      write_data <= {responses, write_data[63:32]};
    end
  end

  // Count the words of a row and alternate the memories by row
  logic [7:0] word;
  logic [7:0] word_next;
  logic       parity;
  logic       parity_next;
  logic       word_start;

  assign word_start = response_valid && !response_phase;
  assign word_next = response_word_first ? 8'd0 : word + 8'd1;
  assign parity_next = response_row_first ? 1'b0 : !parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 8'd0;
      parity <= 1'b0;
    end else if (word_start) begin
      word <= word_next;
      if (response_word_first) begin
        parity <= parity_next;
      end
    end
  end

  // Read both memories with the first pair, write the row two back with the second
  logic [1:0]       enable;
  logic             write;
  logic [7:0]       address;
  logic [1:0][63:0] read_data;

  always_ff @(posedge buffer_clk) begin
    if (word_start) begin
      address <= word_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 2'd0;
      write <= 1'b0;
    end else if (word_start) begin
      enable <= 2'b11;
      write <= 1'b0;
    end else if (response_valid) begin
      enable <= parity ? 2'b10 : 2'b01;
      write <= 1'b1;
    end else begin
      enable <= 2'd0;
      write <= 1'b0;
    end
  end

  sfe_sram_1p_256x64 u_resp0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .enable        (enable[0]),
    .write         (write),
    .address       (address),
    .write_data    (write_data),
    .read_data     (read_data[0]),
    .bist_clk      (bist_clk),
    .bist_op       (bist_op),
    .bist_invert   (bist_invert[0]),
    .read_register (rows_read[0]),
    .bist_fail     (bist_fail[0])
  );

  sfe_sram_1p_256x64 u_resp1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .enable        (enable[1]),
    .write         (write),
    .address       (address),
    .write_data    (write_data),
    .read_data     (read_data[1]),
    .bist_clk      (bist_clk),
    .bist_op       (bist_op),
    .bist_invert   (bist_invert[1]),
    .read_register (rows_read[1]),
    .bist_fail     (bist_fail[1])
  );

  // Register the read data at the macro pins
  // The peak finder takes them only with rows_valid, one cycle after mark_valid.
  always_ff @(posedge buffer_clk) begin
    rows_read <= read_data;
    rows_live <= write_data;
  end

  // Present the word with the two rows read before it
  logic       mark_word_first;
  logic       mark_row_first;
  logic       mark_frame_last;
  logic       mark_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      mark_word_first <= 1'b0;
      mark_row_first <= 1'b0;
      mark_frame_last <= 1'b0;
      mark_parity <= 1'b0;
      rows_valid <= 1'b0;
      rows_word_first <= 1'b0;
      rows_row_first <= 1'b0;
      rows_frame_last <= 1'b0;
      rows_parity <= 1'b0;
    end else begin
      mark_valid <= response_valid && response_phase;
      mark_word_first <= response_word_first;
      mark_row_first <= response_row_first;
      mark_frame_last <= response_valid && response_phase && response_frame_last;
      mark_parity <= parity;
      rows_valid <= mark_valid;
      rows_word_first <= mark_word_first;
      rows_row_first <= mark_row_first;
      rows_frame_last <= mark_frame_last;
      rows_parity <= mark_parity;
    end
  end

endmodule
