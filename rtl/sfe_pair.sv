// Two abutted stripes

module sfe_pair (
  input  logic [31:0] s0_pix_tdata,
  input  logic        s0_pix_tvalid,
  input  logic        s0_pix_tuser,
  input  logic        s0_pix_tlast,
  input  logic [31:0] s0_spot_tdata,
  input  logic        s0_spot_tvalid,
  input  logic        s0_spot_tlast,
  output logic        s0_spot_tready,
  output logic [31:0] s0_res_tdata,
  output logic        s0_res_tvalid,
  output logic        s0_res_tlast,
  input  logic        s0_res_tready,
  input  logic [31:0] s1_pix_tdata,
  input  logic        s1_pix_tvalid,
  input  logic        s1_pix_tuser,
  input  logic        s1_pix_tlast,
  input  logic [31:0] s1_spot_tdata,
  input  logic        s1_spot_tvalid,
  input  logic        s1_spot_tlast,
  output logic        s1_spot_tready,
  output logic [31:0] s1_res_tdata,
  output logic        s1_res_tvalid,
  output logic        s1_res_tlast,
  input  logic        s1_res_tready,
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  s0_scan_in,
  output logic [7:0]  s0_scan_out,
  input  logic [7:0]  s1_scan_in,
  output logic [7:0]  s1_scan_out,
  input  logic [35:0] s0_halo_w_in_data,
  input  logic        s0_halo_w_in_valid,
  input  logic        s0_halo_w_in_start,
  output logic [35:0] s0_halo_w_out_data,
  output logic        s0_halo_w_out_valid,
  output logic        s0_halo_w_out_start,
  input  logic [7:0]  s0_ring_in_data,
  input  logic        s0_ring_in_valid,
  input  logic        s0_ring_in_sop,
  output logic [35:0] s1_halo_e_out_data,
  output logic        s1_halo_e_out_valid,
  output logic        s1_halo_e_out_start,
  input  logic [35:0] s1_halo_e_in_data,
  input  logic        s1_halo_e_in_valid,
  input  logic        s1_halo_e_in_start,
  output logic [7:0]  s1_ring_out_data,
  output logic        s1_ring_out_valid,
  output logic        s1_ring_out_sop
);

  import sfe_pkg::*;

  // Resets of the boundary registers
  logic pair_rst_n;
  logic pair_ring_rst_n;

  sfe_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (pair_rst_n)
  );

  sfe_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (pair_ring_rst_n)
  );

  // Stripe 0 boundary signals
  logic [31:0] stripe0_pix_tdata;
  logic        stripe0_pix_tvalid;
  logic        stripe0_pix_tuser;
  logic        stripe0_pix_tlast;
  logic [31:0] stripe0_spot_tdata;
  logic        stripe0_spot_tvalid;
  logic        stripe0_spot_tlast;
  logic        stripe0_spot_tready;
  logic [31:0] stripe0_res_tdata;
  logic        stripe0_res_tvalid;
  logic        stripe0_res_tlast;
  logic        stripe0_res_tready;
  logic [7:0]  stripe0_scan_in;
  logic [7:0]  stripe0_scan_out;

  // Stripe 1 boundary signals
  logic [31:0] stripe1_pix_tdata;
  logic        stripe1_pix_tvalid;
  logic        stripe1_pix_tuser;
  logic        stripe1_pix_tlast;
  logic [31:0] stripe1_spot_tdata;
  logic        stripe1_spot_tvalid;
  logic        stripe1_spot_tlast;
  logic        stripe1_spot_tready;
  logic [31:0] stripe1_res_tdata;
  logic        stripe1_res_tvalid;
  logic        stripe1_res_tlast;
  logic        stripe1_res_tready;
  logic [7:0]  stripe1_scan_in;
  logic [7:0]  stripe1_scan_out;

  // Outer halo and ring signals
  logic [35:0] stripe0_halo_w_in_data;
  logic        stripe0_halo_w_in_valid;
  logic        stripe0_halo_w_in_start;
  logic [35:0] stripe0_halo_w_out_data;
  logic        stripe0_halo_w_out_valid;
  logic        stripe0_halo_w_out_start;
  logic [7:0]  stripe0_ring_in_data;
  logic        stripe0_ring_in_valid;
  logic        stripe0_ring_in_sop;
  logic [35:0] stripe1_halo_e_in_data;
  logic        stripe1_halo_e_in_valid;
  logic        stripe1_halo_e_in_start;
  logic [35:0] stripe1_halo_e_out_data;
  logic        stripe1_halo_e_out_valid;
  logic        stripe1_halo_e_out_start;
  logic [7:0]  stripe1_ring_out_data;
  logic        stripe1_ring_out_valid;
  logic        stripe1_ring_out_sop;

  // Links between the stripes
  logic [35:0] west_to_east_data;
  logic        west_to_east_valid;
  logic        west_to_east_start;
  logic [35:0] east_to_west_data;
  logic        east_to_west_valid;
  logic        east_to_west_start;
  logic [7:0]  ring_link_data;
  logic        ring_link_valid;
  logic        ring_link_sop;

  // Pixel input registers
  always_ff @(posedge clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      stripe0_pix_tvalid <= 1'b0;
      stripe0_pix_tuser <= 1'b0;
      stripe0_pix_tlast <= 1'b0;
      stripe1_pix_tvalid <= 1'b0;
      stripe1_pix_tuser <= 1'b0;
      stripe1_pix_tlast <= 1'b0;
    end else begin
      stripe0_pix_tvalid <= s0_pix_tvalid;
      stripe0_pix_tuser <= s0_pix_tuser;
      stripe0_pix_tlast <= s0_pix_tlast;
      stripe1_pix_tvalid <= s1_pix_tvalid;
      stripe1_pix_tuser <= s1_pix_tuser;
      stripe1_pix_tlast <= s1_pix_tlast;
    end
  end

  always_ff @(posedge clk) begin
    stripe0_pix_tdata <= s0_pix_tdata;
    stripe1_pix_tdata <= s1_pix_tdata;
  end

  // Outer halo registers
  always_ff @(posedge clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      stripe0_halo_w_in_valid <= 1'b0;
      stripe0_halo_w_in_start <= 1'b0;
      stripe1_halo_e_in_valid <= 1'b0;
      stripe1_halo_e_in_start <= 1'b0;
      s0_halo_w_out_valid <= 1'b0;
      s0_halo_w_out_start <= 1'b0;
      s1_halo_e_out_valid <= 1'b0;
      s1_halo_e_out_start <= 1'b0;
    end else begin
      stripe0_halo_w_in_valid <= s0_halo_w_in_valid;
      stripe0_halo_w_in_start <= s0_halo_w_in_start;
      stripe1_halo_e_in_valid <= s1_halo_e_in_valid;
      stripe1_halo_e_in_start <= s1_halo_e_in_start;
      s0_halo_w_out_valid <= stripe0_halo_w_out_valid;
      s0_halo_w_out_start <= stripe0_halo_w_out_start;
      s1_halo_e_out_valid <= stripe1_halo_e_out_valid;
      s1_halo_e_out_start <= stripe1_halo_e_out_start;
    end
  end

  always_ff @(posedge clk) begin
    stripe0_halo_w_in_data <= s0_halo_w_in_data;
    stripe1_halo_e_in_data <= s1_halo_e_in_data;
    s0_halo_w_out_data <= stripe0_halo_w_out_data;
    s1_halo_e_out_data <= stripe1_halo_e_out_data;
  end

  // Outer ring registers
  always_ff @(posedge ring_clk or negedge pair_ring_rst_n) begin
    if (!pair_ring_rst_n) begin
      stripe0_ring_in_data <= 8'd0;
      stripe0_ring_in_valid <= 1'b0;
      stripe0_ring_in_sop <= 1'b0;
      s1_ring_out_data <= 8'd0;
      s1_ring_out_valid <= 1'b0;
      s1_ring_out_sop <= 1'b0;
    end else begin
      stripe0_ring_in_data <= s0_ring_in_data;
      stripe0_ring_in_valid <= s0_ring_in_valid;
      stripe0_ring_in_sop <= s0_ring_in_sop;
      s1_ring_out_data <= stripe1_ring_out_data;
      s1_ring_out_valid <= stripe1_ring_out_valid;
      s1_ring_out_sop <= stripe1_ring_out_sop;
    end
  end

  // Scan registers, bit 7 on the ring clock
  logic [6:0] s0_scan_in_clk;
  logic [6:0] s1_scan_in_clk;
  logic [6:0] s0_scan_out_clk;
  logic [6:0] s1_scan_out_clk;
  logic       s0_scan_in_ring;
  logic       s1_scan_in_ring;
  logic       s0_scan_out_ring;
  logic       s1_scan_out_ring;

  always_ff @(posedge clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      s0_scan_in_clk <= 7'd0;
      s1_scan_in_clk <= 7'd0;
      s0_scan_out_clk <= 7'd0;
      s1_scan_out_clk <= 7'd0;
    end else begin
      s0_scan_in_clk <= s0_scan_in[6:0];
      s1_scan_in_clk <= s1_scan_in[6:0];
      s0_scan_out_clk <= stripe0_scan_out[6:0];
      s1_scan_out_clk <= stripe1_scan_out[6:0];
    end
  end

  always_ff @(posedge ring_clk or negedge pair_ring_rst_n) begin
    if (!pair_ring_rst_n) begin
      s0_scan_in_ring <= 1'b0;
      s1_scan_in_ring <= 1'b0;
      s0_scan_out_ring <= 1'b0;
      s1_scan_out_ring <= 1'b0;
    end else begin
      s0_scan_in_ring <= s0_scan_in[7];
      s1_scan_in_ring <= s1_scan_in[7];
      s0_scan_out_ring <= stripe0_scan_out[7];
      s1_scan_out_ring <= stripe1_scan_out[7];
    end
  end

  assign stripe0_scan_in = {s0_scan_in_ring, s0_scan_in_clk};
  assign stripe1_scan_in = {s1_scan_in_ring, s1_scan_in_clk};
  assign s0_scan_out = {s0_scan_out_ring, s0_scan_out_clk};
  assign s1_scan_out = {s1_scan_out_ring, s1_scan_out_clk};

  // Stripe 0 stream slices
  sfe_axis_slice u_s0_spot_slice (
    .clk      (clk),
    .rst_n    (pair_rst_n),
    .s_tdata  (s0_spot_tdata),
    .s_tvalid (s0_spot_tvalid),
    .s_tlast  (s0_spot_tlast),
    .s_tready (s0_spot_tready),
    .m_tdata  (stripe0_spot_tdata),
    .m_tvalid (stripe0_spot_tvalid),
    .m_tlast  (stripe0_spot_tlast),
    .m_tready (stripe0_spot_tready)
  );

  sfe_axis_slice u_s0_res_slice (
    .clk      (clk),
    .rst_n    (pair_rst_n),
    .s_tdata  (stripe0_res_tdata),
    .s_tvalid (stripe0_res_tvalid),
    .s_tlast  (stripe0_res_tlast),
    .s_tready (stripe0_res_tready),
    .m_tdata  (s0_res_tdata),
    .m_tvalid (s0_res_tvalid),
    .m_tlast  (s0_res_tlast),
    .m_tready (s0_res_tready)
  );

  // Stripe 1 stream slices
  sfe_axis_slice u_s1_spot_slice (
    .clk      (clk),
    .rst_n    (pair_rst_n),
    .s_tdata  (s1_spot_tdata),
    .s_tvalid (s1_spot_tvalid),
    .s_tlast  (s1_spot_tlast),
    .s_tready (s1_spot_tready),
    .m_tdata  (stripe1_spot_tdata),
    .m_tvalid (stripe1_spot_tvalid),
    .m_tlast  (stripe1_spot_tlast),
    .m_tready (stripe1_spot_tready)
  );

  sfe_axis_slice u_s1_res_slice (
    .clk      (clk),
    .rst_n    (pair_rst_n),
    .s_tdata  (stripe1_res_tdata),
    .s_tvalid (stripe1_res_tvalid),
    .s_tlast  (stripe1_res_tlast),
    .s_tready (stripe1_res_tready),
    .m_tdata  (s1_res_tdata),
    .m_tvalid (s1_res_tvalid),
    .m_tlast  (s1_res_tlast),
    .m_tready (s1_res_tready)
  );

  // West stripe
  sfe u_stripe0 (
    .pix_tdata        (stripe0_pix_tdata),
    .pix_tvalid       (stripe0_pix_tvalid),
    .pix_tuser        (stripe0_pix_tuser),
    .pix_tlast        (stripe0_pix_tlast),
    .spot_tdata       (stripe0_spot_tdata),
    .spot_tvalid      (stripe0_spot_tvalid),
    .spot_tlast       (stripe0_spot_tlast),
    .spot_tready      (stripe0_spot_tready),
    .res_tdata        (stripe0_res_tdata),
    .res_tvalid       (stripe0_res_tvalid),
    .res_tlast        (stripe0_res_tlast),
    .res_tready       (stripe0_res_tready),
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (stripe0_scan_in),
    .scan_out         (stripe0_scan_out),
    .halo_w_in_data   (stripe0_halo_w_in_data),
    .halo_w_in_valid  (stripe0_halo_w_in_valid),
    .halo_w_in_start  (stripe0_halo_w_in_start),
    .halo_w_out_data  (stripe0_halo_w_out_data),
    .halo_w_out_valid (stripe0_halo_w_out_valid),
    .halo_w_out_start (stripe0_halo_w_out_start),
    .ring_in_data     (stripe0_ring_in_data),
    .ring_in_valid    (stripe0_ring_in_valid),
    .ring_in_sop      (stripe0_ring_in_sop),
    .halo_e_out_data  (west_to_east_data),
    .halo_e_out_valid (west_to_east_valid),
    .halo_e_out_start (west_to_east_start),
    .halo_e_in_data   (east_to_west_data),
    .halo_e_in_valid  (east_to_west_valid),
    .halo_e_in_start  (east_to_west_start),
    .ring_out_data    (ring_link_data),
    .ring_out_valid   (ring_link_valid),
    .ring_out_sop     (ring_link_sop)
  );

  // East stripe
  sfe u_stripe1 (
    .pix_tdata        (stripe1_pix_tdata),
    .pix_tvalid       (stripe1_pix_tvalid),
    .pix_tuser        (stripe1_pix_tuser),
    .pix_tlast        (stripe1_pix_tlast),
    .spot_tdata       (stripe1_spot_tdata),
    .spot_tvalid      (stripe1_spot_tvalid),
    .spot_tlast       (stripe1_spot_tlast),
    .spot_tready      (stripe1_spot_tready),
    .res_tdata        (stripe1_res_tdata),
    .res_tvalid       (stripe1_res_tvalid),
    .res_tlast        (stripe1_res_tlast),
    .res_tready       (stripe1_res_tready),
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (stripe1_scan_in),
    .scan_out         (stripe1_scan_out),
    .halo_w_in_data   (west_to_east_data),
    .halo_w_in_valid  (west_to_east_valid),
    .halo_w_in_start  (west_to_east_start),
    .halo_w_out_data  (east_to_west_data),
    .halo_w_out_valid (east_to_west_valid),
    .halo_w_out_start (east_to_west_start),
    .ring_in_data     (ring_link_data),
    .ring_in_valid    (ring_link_valid),
    .ring_in_sop      (ring_link_sop),
    .halo_e_out_data  (stripe1_halo_e_out_data),
    .halo_e_out_valid (stripe1_halo_e_out_valid),
    .halo_e_out_start (stripe1_halo_e_out_start),
    .halo_e_in_data   (stripe1_halo_e_in_data),
    .halo_e_in_valid  (stripe1_halo_e_in_valid),
    .halo_e_in_start  (stripe1_halo_e_in_start),
    .ring_out_data    (stripe1_ring_out_data),
    .ring_out_valid   (stripe1_ring_out_valid),
    .ring_out_sop     (stripe1_ring_out_sop)
  );

endmodule
