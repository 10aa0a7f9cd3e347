// Saturation, underrun and framing error counters, and their event flags

module sfb_counters (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [3:0]  saturation_event,
  input  logic        underrun_event,
  input  logic        framing_event,
  input  logic        read_enable,
  input  logic        read_clear,
  input  logic [2:0]  read_index,
  output logic [15:0] read_count
);

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0]       clear;
  logic [COUNTERS-1:0][15:0] count;
  logic [2:0]                event_kind;
  logic                      events_clear;
  logic [2:0]                events_q;

  assign event_pulse = {framing_event, underrun_event, saturation_event};
  assign event_kind  = {framing_event, underrun_event, |saturation_event};

  // clear decode
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      clear[index] = read_enable && read_clear && read_index == 3'(index);
    end
  end

  // counts; a clear keeps an event of its own cycle, so the count restarts at one
  for (genvar index = 0; index < COUNTERS; index++) begin : counter
    logic        count_clock;
    logic [15:0] count_q;

    sfb_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (reset || clear[index] || event_pulse[index]),
      .test_enable (test_enable),
      .gated_clock (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (reset) begin
        count_q <= '0;
      end else if (clear[index]) begin
        count_q <= 16'(event_pulse[index]);
      end else if (count_q != 16'hffff) begin
        count_q <= count_q + 16'd1;
      end
    end

    assign count[index] = count_q;
  end

  // Event flags read at index 6. They are set by the same pulses as the counts, also
  // once a count has stopped, and a clear keeps an event of its own cycle.
  assign events_clear = read_enable && read_clear && read_index == 3'(COUNTERS);

  always_ff @(posedge clock) begin
    if (reset) begin
      events_q <= '0;
    end else if (events_clear) begin
      events_q <= event_kind;
    end else begin
      events_q <= events_q | event_kind;
    end
  end

  // read select
  always_comb begin
    read_count = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (read_index == 3'(index)) begin
        read_count = count[index];
      end
    end
    if (read_index == 3'(COUNTERS)) begin
      read_count = {13'b0, events_q};
    end
  end

endmodule
