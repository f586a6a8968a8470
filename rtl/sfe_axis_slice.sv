// Stream register slice

module sfe_axis_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  input  logic        s_tlast,
  output logic        s_tready,
  output logic [31:0] m_tdata,
  output logic        m_tvalid,
  output logic        m_tlast,
  input  logic        m_tready
);

  import sfe_pkg::*;

  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_valid;
  logic        take;
  logic        main_free;
  logic        skid_valid_next;

  assign take = s_tvalid & s_tready;
  assign main_free = ~m_tvalid | m_tready;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid | take);

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
      m_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      s_tready <= 1'b0;
    end else begin
      if (main_free) begin
        m_tvalid <= skid_valid | take;
      end
      if (main_free && skid_valid) begin
        m_tlast <= skid_last;
      end else if (main_free && take) begin
        m_tlast <= s_tlast;
      end
      if (!main_free && take) begin
        skid_last <= s_tlast;
      end
      skid_valid <= skid_valid_next;
      s_tready <= ~skid_valid_next;
    end
  end

  // Main register, refilled from the skid register first
  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      m_tdata <= skid_data;
    end else if (main_free && take) begin
      m_tdata <= s_tdata;
    end
  end

  // Skid register, filled while the main register stalls
  always_ff @(posedge clk) begin
    if (!main_free && take) begin
      skid_data <= s_tdata;
    end
  end

endmodule
