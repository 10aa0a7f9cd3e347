// The input stage takes the transform's beats while a window is open, pairs them
// into 256-bit words and queues the words for the write slots of the vector's
// SRAM. It tracks each vector's beats against its window, counts framing errors
// and underruns, and keeps the backlog of vectors that missed their window. The low
// half and each queue entry load on a clock gate of their own.

module sfb_input_stage (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,

  // transform input
  input  logic         tf_valid,
  input  logic         tf_last,
  input  logic [127:0] tf_data,
  output logic         tf_ready,

  // sequencer
  input  logic         input_enable,
  input  logic         window_opening,
  input  logic         window_last,
  input  logic         write_slot,
  input  logic [2:0]   write_select,
  input  logic [1:0]   write_region,
  output logic         first_done,
  output logic         slot_valid,

  // delay line
  output logic [2:0]   write_enable,
  output logic [5:0]   write_address,
  output logic [255:0] write_data,

  // counters
  output logic         underrun_event,
  output logic         framing_event
);

  localparam logic [5:0] VECTOR_BEATS = 6'd32;

  logic         ready_q;
  logic         active_q;
  logic         fill_q;
  logic         backlog_vector_q;
  logic [5:0]   count_q;
  logic         window_q;
  logic         start_window_q;
  logic         filled_q;
  logic         ended_q;
  logic         slot_valid_q;
  logic [3:0]   backlog_q;
  logic         first_done_q;
  logic         underrun_q;
  logic         framing_q;

  logic         transfer;
  logic         ending;
  logic         first_beat;
  logic         starts_fill;
  logic         fill_beat;
  logic         backlog_beat;
  logic [5:0]   index;
  logic         closing;
  logic [3:0]   backlog_next;
  logic         window_next;
  logic         filled_next;
  logic         active_next;

  // beat classification
  assign transfer     = tf_valid && ready_q && input_enable;
  assign ending       = transfer && tf_last;
  assign first_beat   = transfer && !active_q;
  assign starts_fill  = backlog_q == '0;
  assign fill_beat    = active_q ? fill_q : starts_fill;
  assign backlog_beat = active_q ? backlog_vector_q : !starts_fill;
  assign index        = active_q ? count_q : 6'd0;
  assign closing      = window_last && window_q && !start_window_q;

  // backlog for each outcome of the cycle
  // A window owes the source a vector only if it closes with no vector in progress
  // and none ended inside it. A discarded vector that ended inside the window
  // counts, so that a source that skipped one vector is not locked out.
  logic [3:0] backlog_increment;
  logic [3:0] backlog_idle;
  logic [3:0] backlog_beat_kept;
  logic [3:0] backlog_ended;

  assign backlog_increment = backlog_q == 4'hf ? backlog_q : backlog_q + 4'd1;
  assign backlog_idle      = closing && !filled_q && !ended_q && !active_q ? backlog_increment : backlog_q;
  assign backlog_beat_kept = backlog_q;
  assign backlog_ended     = backlog_beat ? backlog_q - 4'd1 : backlog_q;

  always_comb begin
    if (!transfer) begin
      backlog_next = backlog_idle;
    end else if (tf_last) begin
      backlog_next = backlog_ended;
    end else begin
      backlog_next = backlog_beat_kept;
    end
  end

  assign active_next = transfer ? !tf_last : active_q;
  assign window_next = window_opening || (window_q && !closing);
  assign filled_next = !window_opening && (filled_q || (ending && fill_beat));

  // The ready decision for each outcome of the cycle comes from registered state,
  // so that tf_valid and tf_last only steer the last select.
  logic ready_idle;
  logic ready_end;

  assign ready_idle = active_q || window_opening || (window_q && !closing && !filled_q) || backlog_idle != '0;
  assign ready_end  = window_opening || (window_q && !closing && !filled_q && !fill_beat) || backlog_ended != '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else if (tf_valid && ready_q) begin
      ready_q <= input_enable && (!tf_last || ready_end);
    end else begin
      ready_q <= input_enable && ready_idle;
    end
  end

  assign tf_ready = ready_q && input_enable && !reset;

  // vector and window state
  always_ff @(posedge clock) begin
    if (reset || !input_enable) begin
      active_q         <= 1'b0;
      fill_q           <= 1'b0;
      backlog_vector_q <= 1'b0;
      count_q          <= '0;
      window_q         <= 1'b1;
      start_window_q   <= 1'b1;
      filled_q         <= 1'b0;
      ended_q          <= 1'b0;
      slot_valid_q     <= 1'b0;
      backlog_q        <= '0;
      first_done_q     <= 1'b0;
      underrun_q       <= 1'b0;
      framing_q        <= 1'b0;
    end else begin
      active_q <= active_next;
      if (transfer && index != VECTOR_BEATS) begin
        count_q <= index + 6'd1;
      end

      if (first_beat) begin
        backlog_vector_q <= !starts_fill;
      end

      if (closing) begin
        fill_q <= 1'b0;
      end else if (first_beat) begin
        fill_q <= starts_fill;
      end

      window_q     <= window_next;
      filled_q     <= filled_next;
      backlog_q    <= backlog_next;

      if (window_opening) begin
        ended_q <= 1'b0;
      end else if (ending && window_q) begin
        ended_q <= 1'b1;
      end

      if (window_opening) begin
        slot_valid_q <= 1'b0;
      end else if (ending && fill_beat && index == VECTOR_BEATS - 6'd1) begin
        slot_valid_q <= 1'b1;
      end

      first_done_q <= ending && fill_beat && start_window_q;
      if (ending && fill_beat) begin
        start_window_q <= 1'b0;
      end

      underrun_q <= closing && !(ending && fill_beat) && !filled_q;
      framing_q  <= transfer && ((tf_last && index < VECTOR_BEATS - 6'd1) || (!tf_last && index == VECTOR_BEATS - 6'd1));
    end
  end

  assign first_done     = first_done_q;
  assign slot_valid     = slot_valid_q;
  assign underrun_event = underrun_q;
  assign framing_event  = framing_q;

  // beat register and word assembly
  logic [127:0] beat_q;
  logic [127:0] low_q;
  logic         low_clock;
  logic         beat_write_q;
  logic [4:0]   beat_index_q;

  always_ff @(posedge clock) begin
    beat_q       <= tf_data;
    beat_index_q <= index[4:0];
  end

  always_ff @(posedge clock) begin
    if (reset || !input_enable) begin
      beat_write_q <= 1'b0;
    end else begin
      beat_write_q <= transfer && fill_beat && index < VECTOR_BEATS;
    end
  end

  sfb_clock_gate u_low_clock_gate (
    .clock       (clock),
    .enable      (beat_write_q && !beat_index_q[0]),
    .test_enable (test_enable),
    .gated_clock (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_q <= beat_q;
  end

  // Words arrive at most every other cycle and leave in two slots of every four,
  // so two entries never overflow.
  logic [1:0][255:0] queue_data;
  logic [1:0][3:0]   queue_word;
  logic              push_pointer_q;
  logic              pop_pointer_q;
  logic [1:0]        queue_count_q;
  logic              push;
  logic              pop;

  assign push = beat_write_q && beat_index_q[0];
  assign pop  = write_slot && queue_count_q != '0;

  // queue entries
  for (genvar entry = 0; entry < 2; entry++) begin : queue_entry
    logic         entry_clock;
    logic [255:0] data_q;
    logic [3:0]   word_q;

    sfb_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (push && push_pointer_q == 1'(entry)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= {beat_q, low_q};
      word_q <= beat_index_q[4:1];
    end

    assign queue_data[entry] = data_q;
    assign queue_word[entry] = word_q;
  end

  always_ff @(posedge clock) begin
    if (reset || !input_enable) begin
      push_pointer_q <= 1'b0;
      pop_pointer_q  <= 1'b0;
      queue_count_q  <= '0;
    end else begin
      if (push) begin
        push_pointer_q <= !push_pointer_q;
      end
      if (pop) begin
        pop_pointer_q <= !pop_pointer_q;
      end
      queue_count_q <= queue_count_q + 2'(push) - 2'(pop);
    end
  end

  no_overflow: assert property (@(posedge clock) disable iff (reset !== 1'b0) !(push && !pop && queue_count_q == 2'd2));

  // write request for the next cycle
  assign write_enable  = pop ? write_select : 3'b000;
  assign write_address = {write_region, queue_word[pop_pointer_q]};
  assign write_data    = queue_data[pop_pointer_q];

endmodule
