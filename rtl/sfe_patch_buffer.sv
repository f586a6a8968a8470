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
  input  logic [2:0]       patch_qx,
  input  logic [2:0]       patch_qy,
  input  logic             patch_tag,
  output logic             patch_free,

  // oldest patch for the extractor
  output logic             head_valid,
  output logic [24:0][11:0] head_pixels,
  output logic [2:0]       head_qx,
  output logic [2:0]       head_qy,
  output logic             head_tag,
  input  logic             head_pop
);

  import sfe_pkg::*;

  localparam int POINTER_BITS = $clog2(PATCH_ENTRIES);
  localparam int COUNT_BITS = $clog2(PATCH_ENTRIES + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;

  logic [PATCH_ENTRIES-1:0]                  entry_clk;
  logic [PATCH_ENTRIES-1:0]                  entry_load;
  logic [PATCH_ENTRIES-1:0][24:0][11:0]      entry_pixels;
  logic [PATCH_ENTRIES-1:0][2:0]             entry_qx;
  logic [PATCH_ENTRIES-1:0][2:0]             entry_qy;
  logic [PATCH_ENTRIES-1:0]                  entry_tag;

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
    logic [2:0]        qx;
    logic [2:0]        qy;
    logic              tag;

    always_ff @(posedge entry_clk[i]) begin
      pixels <= patch_pixels;
      qx <= patch_qx;
      qy <= patch_qy;
      tag <= patch_tag;
    end

    assign entry_pixels[i] = pixels;
    assign entry_qx[i] = qx;
    assign entry_qy[i] = qy;
    assign entry_tag[i] = tag;
  end

  // Advance the pointers in FIFO order
  assign count_next = count + COUNT_BITS'(patch_write) - COUNT_BITS'(head_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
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
      if (head_pop) begin
        if (read_pointer == POINTER_BITS'(PATCH_ENTRIES - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
      count <= count_next;
      patch_free <= count_next != COUNT_BITS'(PATCH_ENTRIES);
    end
  end

  // Present the oldest entry
  assign head_valid = count != '0;
  assign head_pixels = entry_pixels[read_pointer];
  assign head_qx = entry_qx[read_pointer];
  assign head_qy = entry_qy[read_pointer];
  assign head_tag = entry_tag[read_pointer];

endmodule
