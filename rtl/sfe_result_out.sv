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
  logic        offer_valid;
  logic [31:0] offer_data;
  logic        offer_last;
  logic        wait_valid;
  logic        wait_last;
  logic [3:0]  valid_copy;
  logic [3:0]  load_byte;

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

  // Prepare the next output from registers alone
  // res_tready then selects between these values and the held ones at the last gate of each bit. A load with no
  // beat keeps the data and lowers the valid.
  assign offer_valid = skid_valid || take;
  assign offer_data = skid_valid ? skid_data : take ? next_data : res_tdata;
  assign offer_last = skid_valid ? skid_last : take ? next_last : res_tlast;
  assign wait_valid = res_tvalid || offer_valid;
  assign wait_last = res_tvalid ? res_tlast : offer_last;

  // Load each byte of the data on its own copy of res_tvalid
  // The copies split the load enable, so that res_tready drives four enable gates that can stand beside the
  // pins, and not one net to every data register.
  assign load_byte = {4{res_tready}} | ~valid_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      valid_copy <= 4'd0;
      res_tdata <= 32'd0;
      res_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      res_tvalid <= res_tready ? offer_valid : wait_valid;
      valid_copy <= {4{res_tready ? offer_valid : wait_valid}};
      for (int i = 0; i < 4; i++) begin
        if (load_byte[i]) begin
          res_tdata[i*8 +: 8] <= offer_data[i*8 +: 8];
        end
      end
      res_tlast <= res_tready ? offer_last : wait_last;
      skid_valid <= res_tready ? 1'b0 : res_tvalid && offer_valid;
    end
  end

  // Fill the skid register whenever it is empty
  // It is read only once skid_valid has risen, and that happens in a cycle in which it is empty, so its content
  // matches a load on the held beat alone.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= next_data;
      skid_last <= next_last;
    end
  end

  assign idle = !res_tvalid && !skid_valid;
  assign beat_sent = res_tvalid && res_tready;

endmodule
