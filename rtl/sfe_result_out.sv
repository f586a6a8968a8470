// Result stream output

module sfe_result_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        direction_input,

  // record FIFO head, find direction
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_pop,

  // result queue head, extract direction
  input  logic        queue_valid,
  input  logic        queue_measured,
  input  logic        queue_last,
  input  logic [31:0] queue_data,
  output logic        queue_pop,

  // extractor results
  input  logic        intensity_valid,
  input  logic [23:0] intensity,
  output logic        intensity_pop,

  // result stream
  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,

  // state for the record FIFO
  output logic        idle,
  output logic        beat_sent
);

  import sfe_pkg::*;

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        next_valid;
  logic [31:0] next_data;
  logic        next_last;
  logic        take;
  logic        load;

  // Pick the next beat by direction
  always_comb begin
    if (direction_input) begin
      next_valid = queue_valid && (!queue_measured || intensity_valid);
      next_last = queue_last;
      if (queue_measured) begin
        next_data = {STATUS_MEASURED, intensity};
      end else begin
        next_data = queue_data;
      end
    end else begin
      next_valid = fifo_valid;
      next_last = fifo_data[31:30] == TYPE_TRAILER;
      next_data = fifo_data;
    end
  end

  // Take a beat while the skid register is empty
  assign take = next_valid && !skid_valid;
  assign fifo_pop = take && !direction_input;
  assign queue_pop = take && direction_input;
  assign intensity_pop = queue_pop && queue_measured;

  // Load the output register straight from res_tready
  assign load = res_tready || !res_tvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tdata <= 32'd0;
      res_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        if (skid_valid) begin
          res_tvalid <= 1'b1;
          res_tdata <= skid_data;
          res_tlast <= skid_last;
        end else if (take) begin
          res_tvalid <= 1'b1;
          res_tdata <= next_data;
          res_tlast <= next_last;
        end else begin
          res_tvalid <= 1'b0;
        end
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !load) begin
      skid_data <= next_data;
      skid_last <= next_last;
    end
  end

  assign idle = !res_tvalid && !skid_valid;
  assign beat_sent = res_tvalid && res_tready;

endmodule
