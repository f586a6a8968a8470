// Spot intensity extractor

module sfe_extractor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // oldest patch with the weights of its offsets, from its own frame's register set
  input  logic             patch_valid,
  input  logic [24:0][11:0] patch_pixels,
  input  logic [4:0][7:0]  patch_weight_x,
  input  logic [4:0][7:0]  patch_weight_y,
  output logic             patch_pop,

  // intensities in patch order
  output logic             intensity_valid,
  output logic [23:0]      intensity,
  input  logic             intensity_pop
);

  import sfe_pkg::*;

  localparam int RESULTS = 6;

  logic                 pipeline_clk;
  logic                 start;
  logic [1:0]           phase;
  logic                 working;
  logic [2:0]           outstanding;
  logic                 pipeline_enable;

  // stage 0: two rows of pixels with their weights, the column weights once for each row
  logic                 s0_valid;
  logic                 s0_first;
  logic                 s0_last;
  logic [4:0][11:0]     s0_pixels_a;
  logic [4:0][11:0]     s0_pixels_b;
  logic [4:0][7:0]      s0_weight_xa;
  logic [4:0][7:0]      s0_weight_xb;
  logic [7:0]           s0_weight_a;
  logic [7:0]           s0_weight_b;

  // stage 1: horizontal products
  logic                 s1_valid;
  logic                 s1_first;
  logic                 s1_last;
  logic [4:0][19:0]     s1_product_a;
  logic [4:0][19:0]     s1_product_b;
  logic [7:0]           s1_weight_a;
  logic [7:0]           s1_weight_b;

  // stage 2: row sums
  logic                 s2_valid;
  logic                 s2_first;
  logic                 s2_last;
  logic [22:0]          s2_row_a;
  logic [22:0]          s2_row_b;
  logic [7:0]           s2_weight_a;
  logic [7:0]           s2_weight_b;

  // stage 3: vertical products
  logic                 s3_valid;
  logic                 s3_first;
  logic                 s3_last;
  logic [30:0]          s3_weighted_a;
  logic [30:0]          s3_weighted_b;

  // stage 4: both weighted rows
  logic                 s4_valid;
  logic                 s4_first;
  logic                 s4_last;
  logic [31:0]          s4_pair;

  // stage 5: sum of the spot with the rounding constant
  logic                 sum_ready;
  logic [33:0]          sum;
  logic [23:0]          sum_intensity;

  // result buffer
  logic [RESULTS-1:0][23:0] result;
  logic [2:0]           result_count;
  logic [2:0]           result_kept;

  // Sequence three steps a spot while the result buffer has room for it
  assign working = phase != 2'd0;
  assign start = patch_valid && !working && outstanding < 3'(RESULTS);
  assign patch_pop = phase == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      outstanding <= 3'd0;
    end else begin
      if (start) begin
        phase <= 2'd1;
      end else if (phase == 2'd1) begin
        phase <= 2'd2;
      end else begin
        phase <= 2'd0;
      end
      outstanding <= outstanding + 3'(start) - 3'(intensity_pop);
    end
  end

  // Clock the pipeline registers while a spot is in it
  assign pipeline_enable = start || working || s0_valid || s1_valid || s2_valid || s3_valid || s4_valid;

  sfe_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      s0_valid <= start || working;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      sum_ready <= s4_valid && s4_last;
    end
  end

  // Select the rows of this step and their weights
  // The third step has one row, so the second row and its weight are zero. A start comes only in phase 0,
  // so the phase alone picks the rows and start stays off the select.
  always_ff @(posedge pipeline_clk) begin
    s0_first <= phase == 2'd0;
    s0_last <= phase == 2'd2;
    s0_weight_xa <= patch_weight_x;
    s0_weight_xb <= patch_weight_x;
    case (phase)
      2'd0: begin
        s0_pixels_a <= patch_pixels[4:0];
        s0_pixels_b <= patch_pixels[9:5];
        s0_weight_a <= patch_weight_y[0];
        s0_weight_b <= patch_weight_y[1];
      end
      2'd1: begin
        s0_pixels_a <= patch_pixels[14:10];
        s0_pixels_b <= patch_pixels[19:15];
        s0_weight_a <= patch_weight_y[2];
        s0_weight_b <= patch_weight_y[3];
      end
      default: begin
        s0_pixels_a <= patch_pixels[24:20];
        s0_pixels_b <= '0;
        s0_weight_a <= patch_weight_y[4];
        s0_weight_b <= 8'd0;
      end
    endcase
  end

  // Multiply each pixel by its column weight
  always_ff @(posedge pipeline_clk) begin
    s1_first <= s0_first;
    s1_last <= s0_last;
    for (int k = 0; k < 5; k++) begin
      s1_product_a[k] <= s0_pixels_a[k] * s0_weight_xa[k];
      s1_product_b[k] <= s0_pixels_b[k] * s0_weight_xb[k];
    end
    s1_weight_a <= s0_weight_a;
    s1_weight_b <= s0_weight_b;
  end

  // Add the products of each row
  always_ff @(posedge pipeline_clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_row_a <= 23'(s1_product_a[0]) + 23'(s1_product_a[1]) + 23'(s1_product_a[2]) + 23'(s1_product_a[3]) +
                23'(s1_product_a[4]);
    s2_row_b <= 23'(s1_product_b[0]) + 23'(s1_product_b[1]) + 23'(s1_product_b[2]) + 23'(s1_product_b[3]) +
                23'(s1_product_b[4]);
    s2_weight_a <= s1_weight_a;
    s2_weight_b <= s1_weight_b;
  end

  // Weight each row sum by its row weight
  always_ff @(posedge pipeline_clk) begin
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_weighted_a <= s2_row_a * s2_weight_a;
    s3_weighted_b <= s2_row_b * s2_weight_b;
  end

  // Add the two weighted rows of a step
  always_ff @(posedge pipeline_clk) begin
    s4_first <= s3_first;
    s4_last <= s3_last;
    s4_pair <= 32'(s3_weighted_a) + 32'(s3_weighted_b);
  end

  // Accumulate the steps of a spot, starting from 128 to round half up
  always_ff @(posedge pipeline_clk) begin
    if (s4_valid) begin
      sum <= (s4_first ? 34'd128 : sum) + 34'(s4_pair);
    end
  end

  // Drop eight bits and saturate at 24 bits
  assign sum_intensity = sum[33:32] != 2'b00 ? 24'hFFFFFF : sum[31:8];

  // Queue the intensities for the result output
  assign result_kept = result_count - 3'(intensity_pop);

  // Form both next values of each entry from the count, so that intensity_pop only picks one of them
  always_ff @(posedge clk) begin
    for (int i = 0; i < RESULTS; i++) begin
      logic [23:0] held;
      logic [23:0] shifted;
      held = sum_ready && result_count == 3'(i) ? sum_intensity : result[i];
      if (sum_ready && result_count == 3'(i + 1)) begin
        shifted = sum_intensity;
      end else begin
        shifted = i < RESULTS - 1 ? result[i+1] : result[i];
      end
      result[i] <= intensity_pop ? shifted : held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= 3'd0;
    end else begin
      result_count <= result_kept + 3'(sum_ready);
    end
  end

  assign intensity_valid = result_count != 3'd0;
  assign intensity = result[0];

endmodule
