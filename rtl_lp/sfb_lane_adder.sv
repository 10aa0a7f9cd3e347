// Exact sum of a lane's products in two pipeline stages. The first stage reduces the products of
// taps 0 to 5 to a sum and a carry row, and the second stage adds the two rows. At TAPS = 7 the tap 6
// product arrives one cycle after the others and joins in the second stage. Every product lies within
// +/- 2^26, so a sum of up to seven fits exactly in 30 bits.
module sfb_lane_adder #(
  parameter int TAPS = 6
) (
  input  logic                  clock,
  input  logic [TAPS-1:0][27:0] product,
  output logic [29:0]           sum
);

  localparam int TREE_TAPS = (TAPS > 6) ? 6 : TAPS;

  logic [TREE_TAPS-1:0][29:0] row;
  logic [29:0]                sum_total;
  logic [29:0]                sum_q;

  function automatic logic [29:0] majority(input logic [29:0] first,
                                           input logic [29:0] second,
                                           input logic [29:0] third);
    majority = (first & second) | (first & third) | (second & third);
  endfunction

  // Sign extension
  always_comb begin
    for (int tap = 0; tap < TREE_TAPS; tap++) begin
      row[tap] = {{2{product[tap][27]}}, product[tap]};
    end
  end

  if (TREE_TAPS == 5) begin : g_five_taps

    logic [29:0] sum_a;
    logic [29:0] carry_a;
    logic [29:0] sum_b;
    logic [29:0] carry_b;
    logic [29:0] sum_c;
    logic [29:1] carry_c;
    logic [29:0] tree_sum_q;
    logic [29:1] tree_carry_q;

    // Carry-save tree
    assign sum_a = row[0] ^ row[1] ^ row[2];
    assign carry_a = majority(row[0], row[1], row[2]) << 1;

    assign sum_b = sum_a ^ carry_a ^ row[3];
    assign carry_b = majority(sum_a, carry_a, row[3]) << 1;

    assign sum_c = sum_b ^ carry_b ^ row[4];
    assign carry_c = (sum_b[28:0] & carry_b[28:0])
                   | (sum_b[28:0] & row[4][28:0])
                   | (carry_b[28:0] & row[4][28:0]);

    always_ff @(posedge clock) begin
      tree_sum_q <= sum_c;
      tree_carry_q <= carry_c;
    end

    assign sum_total = tree_sum_q + {tree_carry_q, 1'b0};

  end else begin : g_six_taps

    logic [29:0] sum_a;
    logic [29:0] carry_a;
    logic [29:0] sum_b;
    logic [29:0] carry_b;
    logic [29:0] sum_c;
    logic [29:0] carry_c;
    logic [29:0] sum_d;
    logic [29:2] carry_d;
    logic [29:0] tree_sum_q;
    logic [29:2] tree_carry_q;

    // Carry-save tree
    assign sum_a = row[0] ^ row[1] ^ row[2];
    assign carry_a = majority(row[0], row[1], row[2]) << 1;
    assign sum_b = row[3] ^ row[4] ^ row[5];
    assign carry_b = majority(row[3], row[4], row[5]) << 1;

    assign sum_c = sum_a ^ carry_a ^ sum_b;
    assign carry_c = majority(sum_a, carry_a, sum_b) << 1;

    // Column 0 holds one bit at the last level, so carry bit 1 is always zero.
    assign sum_d = sum_c ^ carry_c ^ carry_b;
    assign carry_d = (sum_c[28:1] & carry_c[28:1])
                   | (sum_c[28:1] & carry_b[28:1])
                   | (carry_c[28:1] & carry_b[28:1]);

    always_ff @(posedge clock) begin
      tree_sum_q <= sum_d;
      tree_carry_q <= carry_d;
    end

    if (TAPS == 7) begin : g_late_tap

      logic [29:0] late_row;
      logic [29:0] late_sum;
      logic [29:0] late_carry;

      // Tap 6 joins
      assign late_row = {{2{product[6][27]}}, product[6]};
      assign late_sum = tree_sum_q ^ {tree_carry_q, 2'b0} ^ late_row;
      assign late_carry = majority(tree_sum_q, {tree_carry_q, 2'b0}, late_row) << 1;
      assign sum_total = late_sum + late_carry;

    end else begin : g_no_late_tap

      assign sum_total = tree_sum_q + {tree_carry_q, 2'b0};

    end

  end

  // Second stage
  always_ff @(posedge clock) begin
    sum_q <= sum_total;
  end

  assign sum = sum_q;

endmodule
