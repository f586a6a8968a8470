// Result queue

module sfe_result_queue (
  input  logic        clk,
  input  logic        rst_n,

  // spot statuses from the capture
  input  logic        spot_pop,
  input  logic        result_push,
  input  logic [7:0]  result_status,
  output logic        result_room,

  // trailers from the list logic
  input  logic        trailer_push,
  input  logic [7:0]  trailer_frame,
  input  logic [20:0] trailer_count,
  output logic        trailer_room,
  output logic        queue_empty,

  // head for the result output
  output logic        head_valid,
  output logic        head_measured,
  output logic        head_last,
  output logic [31:0] head_data,
  input  logic        head_pop
);

  import sfe_pkg::*;

  localparam int ENTRIES = 16;
  localparam int TRAILERS = 2;

  // Each entry holds a spot status or a trailer mark. The trailer fields wait in a store of their own.
  logic [ENTRIES-1:0]       entry_trailer;
  logic [ENTRIES-1:0]       entry_measured;
  logic [ENTRIES-1:0][7:0]  entry_status;
  logic [3:0]               write_pointer;
  logic [3:0]               read_pointer;
  logic [4:0]               count;
  logic [TRAILERS-1:0][28:0] trailer_store;
  logic                     trailer_write_pointer;
  logic                     trailer_read_pointer;
  logic [1:0]               trailer_count_held;
  logic                     push;
  logic                     pop_trailer;
  logic [4:0]               count_kept;
  logic [4:0]               count_popped;
  logic                     head_trailer;
  logic [7:0]               head_status;
  logic [28:0]              head_fields;
  logic                     unmeasured_sent;

  assign push = result_push || trailer_push;
  assign pop_trailer = head_pop && head_trailer;

  // Store statuses and trailer marks in list order, and decode the measured status on the way in
  always_ff @(posedge clk) begin
    if (push) begin
      entry_trailer[write_pointer] <= !result_push;
      entry_measured[write_pointer] <= result_push && result_status == STATUS_MEASURED;
      entry_status[write_pointer] <= result_status;
    end
    if (trailer_push) begin
      trailer_store[trailer_write_pointer] <= {trailer_frame, trailer_count};
    end
  end

  // Note a popped status other than measured until the frame's trailer is popped
  // The trailer takes the flag as it is popped, since every result of its frame has been popped before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unmeasured_sent <= 1'b0;
    end else if (head_pop) begin
      unmeasured_sent <= !head_trailer && (unmeasured_sent || !head_measured);
    end
  end

  // Count entries with and without the pop, which selects last
  // The capture pushes a status exactly one cycle after it takes the spot, so a spot taken now is the only one
  // whose status is still to come. The room is worked out for each outcome of the take and the pop.
  assign count_kept = count + 5'(push);
  assign count_popped = push ? count : count - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      trailer_write_pointer <= 1'b0;
      trailer_read_pointer <= 1'b0;
      trailer_count_held <= 2'd0;
      result_room <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= head_pop ? count_popped : count_kept;
      if (trailer_push) begin
        trailer_write_pointer <= !trailer_write_pointer;
      end
      if (pop_trailer) begin
        trailer_read_pointer <= !trailer_read_pointer;
      end
      trailer_count_held <= trailer_count_held + 2'(trailer_push) - 2'(pop_trailer);
      if (spot_pop) begin
        result_room <= head_pop ? count_kept < 5'(ENTRIES - 1) : count_kept < 5'(ENTRIES - 2);
      end else begin
        result_room <= head_pop ? count_kept < 5'(ENTRIES) : count_kept < 5'(ENTRIES - 1);
      end
    end
  end

  // Keep one entry for the trailer that the list logic may push a cycle after it sees room
  // The list logic asks only in a cycle with no status or trailer push, so the room counts the held entries alone.
  assign trailer_room = count < 5'(ENTRIES) && trailer_count_held < 2'(TRAILERS);
  assign queue_empty = count == 5'd0;

  // Format the head
  assign head_trailer = entry_trailer[read_pointer];
  assign head_status = entry_status[read_pointer];
  assign head_fields = trailer_store[trailer_read_pointer];
  assign head_valid = count != 5'd0;
  assign head_last = head_trailer;
  assign head_measured = entry_measured[read_pointer];
  assign head_data = head_trailer ? {TYPE_TRAILER, unmeasured_sent, head_fields} : {head_status, 24'd0};

endmodule
