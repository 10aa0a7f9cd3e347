// Two-flop synchronizer for one level signal

module sfb_synchronizer #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset,
  input  logic data,
  // The name is a C++ keyword, which only the lint minds.
  /* verilator lint_off SYMRSVDWORD */
  output logic synchronized
  /* verilator lint_on SYMRSVDWORD */
);

  logic [1:0] stage_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_q <= {2{RESET_VALUE}};
    end else begin
      stage_q <= {stage_q[0], data};
    end
  end

  assign synchronized = stage_q[1];

endmodule
