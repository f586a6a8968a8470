// Patch buffer

module sfe_patch_buffer #(
  parameter int PATCH_ENTRIES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // patches from the capture
  input  logic             patch_write,
  input  logic [24:0][11:0] patch_pixels,
  input  logic [4:0][7:0]  patch_weight_x,
  input  logic [4:0][7:0]  patch_weight_y,
  output logic             patch_free,

  // oldest patch for the extractor
  output logic             head_valid,
  output logic [24:0][11:0] head_pixels,
  output logic [4:0][7:0]  head_weight_x,
  output logic [4:0][7:0]  head_weight_y,
  input  logic             head_pop
);

  import sfe_pkg::*;

  localparam int POINTER_BITS = $clog2(PATCH_ENTRIES);
  localparam int COUNT_BITS = $clog2(PATCH_ENTRIES + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [POINTER_BITS-1:0] read_next;

  // One-hot copies of the read pointer, one for each pixel row and one for the weights
  logic [5:0][PATCH_ENTRIES-1:0] read_select;

  logic [PATCH_ENTRIES-1:0]                  entry_clk;
  logic [PATCH_ENTRIES-1:0]                  entry_load;
  logic [PATCH_ENTRIES-1:0][24:0][11:0]      entry_pixels;
  logic [PATCH_ENTRIES-1:0][4:0][7:0]       entry_weight_x;
  logic [PATCH_ENTRIES-1:0][4:0][7:0]       entry_weight_y;

  // Clock each entry only when it is written
  for (genvar i = 0; i < PATCH_ENTRIES; i++) begin : g_entry
    assign entry_load[i] = patch_write && write_pointer == POINTER_BITS'(i);

    sfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [24:0][11:0] pixels;
    logic [4:0][7:0]   weight_x;
    logic [4:0][7:0]   weight_y;

    always_ff @(posedge entry_clk[i]) begin
      pixels <= patch_pixels;
      weight_x <= patch_weight_x;
      weight_y <= patch_weight_y;
    end

    assign entry_pixels[i] = pixels;
    assign entry_weight_x[i] = weight_x;
    assign entry_weight_y[i] = weight_y;
  end

  // Advance the pointers in FIFO order
  assign count_next = count + COUNT_BITS'(patch_write) - COUNT_BITS'(head_pop);

  always_comb begin
    read_next = read_pointer;
    if (head_pop) begin
      if (read_pointer == POINTER_BITS'(PATCH_ENTRIES - 1)) begin
        read_next = '0;
      end else begin
        read_next = read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= {6{PATCH_ENTRIES'(1)}};
      count <= '0;
      patch_free <= 1'b1;
    end else begin
      if (patch_write) begin
        if (write_pointer == POINTER_BITS'(PATCH_ENTRIES - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
      read_pointer <= read_next;
      for (int copy = 0; copy < 6; copy++) begin
        for (int i = 0; i < PATCH_ENTRIES; i++) begin
          read_select[copy][i] <= read_next == POINTER_BITS'(i);
        end
      end
      count <= count_next;
      patch_free <= count_next != COUNT_BITS'(PATCH_ENTRIES);
    end
  end

  // Present the oldest entry
  // The entries are read through registered one-hot selects, a copy for each row of five pixels, so that no
  // select net reaches all 300 pixel bits.
  assign head_valid = count != '0;

  always_comb begin
    head_pixels = '0;
    head_weight_x = '0;
    head_weight_y = '0;
    for (int i = 0; i < PATCH_ENTRIES; i++) begin
      for (int row = 0; row < 5; row++) begin
        for (int column = 0; column < 5; column++) begin
          head_pixels[5*row+column] |= read_select[row][i] ? entry_pixels[i][5*row+column] : 12'd0;
        end
      end
      head_weight_x |= read_select[5][i] ? entry_weight_x[i] : '0;
      head_weight_y |= read_select[5][i] ? entry_weight_y[i] : '0;
    end
  end

endmodule
