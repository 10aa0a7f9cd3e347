// The window bank of one tap holds two quarters of its vector's word, eight
// samples in all, written one quarter per cycle from the transport register. The
// four read ports load the lanes' data operand registers from the quarter that the
// lanes take in the same cycle. Each slot and the read ports have their own clock
// gate.

module sfb_window_bank (
  input  logic             clock,
  input  logic             test_enable,
  input  logic [63:0]      write_data,
  input  logic [1:0]       write_enable,
  input  logic             read_enable,
  input  logic             read_slot,
  output logic [3:0][15:0] operand
);

  logic [1:0][3:0][15:0] entry;
  logic                  operand_clock;
  logic [3:0][15:0]      operand_q;

  // entries
  for (genvar slot = 0; slot < 2; slot++) begin : slot_entries
    logic             gated_clock;
    logic [3:0][15:0] entry_q;

    sfb_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (write_enable[slot]),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      entry_q <= write_data;
    end

    assign entry[slot] = entry_q;
  end

  // read ports
  sfb_clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_q <= read_slot ? entry[1] : entry[0];
  end

  assign operand = operand_q;

endmodule
