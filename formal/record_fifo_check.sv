// Record FIFO count checks

module record_fifo_check (
  input logic       write_any,
  input logic       flush,
  input logic       read_decide,
  input logic [8:0] stored,
  input logic [8:0] occupancy,
  input logic [2:0] buffer_count,
  input logic [2:0] in_flight,
  input logic       head_present,
  input logic       input_direction,
  input logic       closing,
  input logic       close_start,
  input logic       spot_tready,
  input logic [1:0] list_valid,
  input logic       list_ended,
  input logic [1:0] list_state,
  input logic       trailer_push,
  input logic       result_push,
  input logic [4:0] queue_count,
  input logic       res_tvalid,
  input logic       skid_valid
);

  logic [9:0] fill;
  logic [9:0] held;

  assign fill = 10'(buffer_count) + 10'(in_flight);
  assign held = 10'(res_tvalid) + 10'(skid_valid);

  // Never add a word to a count of 255 without a read
  // The count then takes stored + 1 whole, and bit 8 of that sum is the one that control mutant 90 holds at 0.
  always_comb begin
    assert (!(write_any && !flush && !read_decide && stored >= 9'd255));
  end

`ifndef COUNT_ONLY
  // Count every word from its write until it leaves
  // In the output direction a word leaves when the result output sends it, so the words that the output holds
  // count too. No word is written while the FIFO holds 256.
  always_comb begin
    assert (fill <= 10'd4);
    assert (head_present == (buffer_count != 3'd0));
    assert (!input_direction || 10'(occupancy) == 10'(stored) + fill);
    assert (input_direction || 10'(occupancy) == 10'(stored) + fill + held);
    assert (occupancy <= 9'd256);
    assert (!skid_valid || res_tvalid);
  end

  // Keep the result output and queue empty while the FIFO turns to the output direction
  // A list is open from its frame's start to its trailer, a spot is taken only from an open list, and the
  // FIFO starts to close only with no list open and the queue and output empty.
  always_comb begin
    assert (!result_push || list_valid[0]);
    assert (!list_ended || list_valid[0]);
    assert (list_state != 2'd1 || (list_valid[0] && !list_ended));
    assert (!closing || !spot_tready);
    assert (!closing || (!res_tvalid && !skid_valid && queue_count == 5'd0 && !trailer_push && !result_push));
  end
`endif

`ifdef COVER_COUNT
  // Reach a high count at a write, to show that the proof is not vacuous
  always_comb begin
    cover (write_any && stored == 9'(`COVER_COUNT));
  end
`endif

endmodule

bind record_fifo_env record_fifo_check u_count_check (
  .write_any       (u_record_fifo.write_any),
  .flush           (u_record_fifo.flush),
  .read_decide     (u_record_fifo.read_decide),
  .stored          (u_record_fifo.stored),
  .occupancy       (u_record_fifo.occupancy),
  .buffer_count    (u_record_fifo.buffer_count),
  .in_flight       (u_record_fifo.in_flight),
  .head_present    (u_record_fifo.head_present),
  .input_direction (u_record_fifo.input_direction),
  .closing         (u_record_fifo.closing),
  .close_start     (u_record_fifo.close_start),
  .spot_tready     (u_record_fifo.spot_tready),
  .list_valid      (u_record_fifo.list_valid),
  .list_ended      (u_record_fifo.list_ended),
  .list_state      (u_record_fifo.list_state),
  .trailer_push    (u_record_fifo.trailer_push),
  .result_push     (result_push),
  .queue_count     (u_result_queue.count),
  .res_tvalid      (u_result_out.res_tvalid),
  .skid_valid      (u_result_out.skid_valid)
);
