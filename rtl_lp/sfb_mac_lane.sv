// One output lane: TAPS multipliers whose products stay in carry-save form, the exact lane sum of
// their rows, the shift with rounding and the saturation into the lane's DAC output register. A
// sample whose operands are loaded at edge E leaves at E+6, and the tap 6 operands of TAPS = 7 are
// loaded one edge later. The pipeline runs on a gated clock while live samples are in flight, and the
// DAC output register stays on the free-running clock.
module sfb_mac_lane #(
  parameter int TAPS = 6
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic [TAPS-1:0][15:0] data_operand,
  input  logic [TAPS-1:0][11:0] coefficient_operand,
  input  logic                  live,
  input  logic [2:0]            shift,
  input  logic                  offset_binary,
  output logic [13:0]           sample,
  output logic                  saturated
);

  logic                  lane_clock;
  logic                  lane_enable;
  logic [5:1]            live_q;
  logic [TAPS-1:0][26:0] product_sum;
  logic [TAPS-1:0][27:5] product_carry;
  logic [TAPS-1:0][1:0]  product_increment;
  logic [29:0]           lane_sum;
  logic [30:0]           shifted;
  logic [29:0]           rounded;
  logic [13:0]           rounded_q;
  logic                  negative_q;
  logic                  overflow_q;
  logic [13:0]           sample_next;
  logic                  invert_sign;
  logic [13:0]           sample_q;
  logic                  saturated_q;

  // Live pipeline, bit j set at edge E+j
  always_ff @(posedge clock) begin
    if (reset) begin
      live_q <= '0;
    end else begin
      live_q <= {live_q[4:1], live};
    end
  end

  // Lane clock gate
  assign lane_enable = live | (|live_q[4:1]);

  sfb_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .gated_clock (lane_clock)
  );

  // Products
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    sfb_multiplier u_multiplier (
      .clock       (lane_clock),
      .data        (data_operand[tap]),
      .coefficient (coefficient_operand[tap]),
      .sum         (product_sum[tap]),
      .carry       (product_carry[tap]),
      .increment   (product_increment[tap])
    );
  end

  // Lane sum
  sfb_lane_adder #(
    .TAPS (TAPS)
  ) u_adder (
    .clock             (lane_clock),
    .product_sum       (product_sum),
    .product_carry     (product_carry),
    .product_increment (product_increment),
    .sum               (lane_sum)
  );

  // Shift, round half up and range check
  // The bit below the result's LSB comes along in the shift and is added, which is the same as adding
  // 2^(shift-1) before the shift. It is zero for a shift of 0.
  assign shifted = $signed({lane_sum, 1'b0}) >>> shift;
  assign rounded = shifted[30:1] + {29'b0, shifted[0]};

  always_ff @(posedge lane_clock) begin
    rounded_q <= rounded[13:0];
    negative_q <= rounded[29];
    overflow_q <= rounded[29:13] != {17{rounded[29]}};
  end

  // Saturation
  // The DAC output register clears with the core reset as well as for every sample that is not live,
  // so the port reads zero from the first edge in reset.
  always_comb begin
    if (reset || !live_q[5]) begin
      sample_next = '0;
    end else if (overflow_q) begin
      sample_next = negative_q ? 14'h2000 : 14'h1fff;
    end else begin
      sample_next = rounded_q;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || !live_q[5]) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= overflow_q;
    end
  end

  // Offset binary inverts the sign bit, the zero of idle too, but never in reset.
  assign invert_sign = offset_binary && !reset;

  always_ff @(posedge clock) begin
    sample_q <= sample_next ^ {invert_sign, 13'b0};
  end

  assign sample = sample_q;
  assign saturated = saturated_q;

endmodule
