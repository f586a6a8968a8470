// Raw pixel window

module sfe_window (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // rows of one slot
  input  logic                      slot_valid,
  input  logic [3:0][47:0]          slot_raw,
  input  logic [47:0]               slot_live,
  input  logic [1:0]                slot_rotation,
  input  logic [4:0]                slot_rows_live,
  input  logic [7:0]                slot_word,
  input  logic [12:0]               slot_row,
  input  logic                      slot_frame_last,

  // five rows by ten columns, two cycles a slot
  output logic [4:0][9:0][11:0]     window,
  output logic                      window_valid,
  output logic                      window_phase,
  output logic                      window_respond,
  output logic                      window_word_first,
  output logic                      window_row_first,
  output logic                      window_frame_last
);

  import sfe_pkg::*;

  // Put the rows in order, oldest first, and zero the rows outside the frame
  logic [4:0][47:0] incoming;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      incoming[k] = slot_rows_live[k] ? slot_raw[2'(slot_rotation + 2'(k))] : 48'd0;
    end
    incoming[4] = slot_rows_live[4] ? slot_live : 48'd0;
  end

  // Clock the window only when a slot arrives
  logic window_clk;

  sfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Shift in the new word; keep two columns of the word before for the capture
  logic [4:0][23:0] tail;
  logic [4:0][47:0] older;
  logic [4:0][47:0] newer;

  always_ff @(posedge window_clk) begin
    for (int k = 0; k < 5; k++) begin
      tail[k] <= older[k][47:24];
      older[k] <= newer[k];
      newer[k] <= incoming[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      window[k] = {newer[k], older[k], tail[k]};
    end
  end

  // Mark the two cycles of each slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_phase <= 1'b0;
      window_respond <= 1'b0;
      window_word_first <= 1'b0;
      window_row_first <= 1'b0;
      window_frame_last <= 1'b0;
    end else if (slot_valid) begin
      window_valid <= 1'b1;
      window_phase <= 1'b0;
      window_respond <= slot_word != 8'd0;
      window_word_first <= slot_word == 8'd1;
      window_row_first <= slot_row == 13'd0;
      window_frame_last <= slot_frame_last;
    end else if (window_valid && !window_phase) begin
      window_phase <= 1'b1;
    end else begin
      window_valid <= 1'b0;
      window_phase <= 1'b0;
    end
  end

endmodule
