// Reset synchronizer: asynchronous active-low pin in, synchronous active-high reset out

module sfb_reset_synchronizer (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic [1:0] stage_q;

  // These two flops have no reset of their own and stay off the scan chains.
  always_ff @(posedge clock) begin
    stage_q <= {stage_q[0], reset_n};
  end

  assign reset = ~stage_q[1];

endmodule
