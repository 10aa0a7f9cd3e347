// Exact sum of a lane's products, taken from the multipliers' sum and carry rows, in three pipeline
// stages. The first stage reduces the rows and increments of taps 0 to 5 to two rows, the second adds
// the rows of tap 6, which arrive one cycle later at TAPS = 7, and the third adds the two rows. Each
// tap's rows add up to its product plus 2^27, so we add (8 - TAPS) * 2^27, which is -TAPS * 2^27
// modulo 2^30, and keep 30 bits, where a sum of up to seven products fits exactly.
module sfb_lane_adder #(
  parameter int TAPS = 6
) (
  input  logic                  clock,
  input  logic [TAPS-1:0][26:0] product_sum,
  input  logic [TAPS-1:0][27:5] product_carry,
  input  logic [TAPS-1:0][1:0]  product_increment,
  output logic [29:0]           sum
);

  localparam logic [2:0] OFFSET = 3'(8 - TAPS);

  logic [5:0][26:0] tap_sum;
  logic [5:0][27:0] tap_carry;
  logic [5:0]       tap_increment;
  logic             increment_sum_a;
  logic             increment_carry_a;
  logic             increment_sum_b;
  logic             increment_carry_b;
  logic             increment_pair;
  logic [12:10]     increment_count;
  logic [29:0]      sum_a;
  logic [27:1]      carry_a;
  logic [26:0]      sum_b;
  logic [27:1]      carry_b;
  logic [27:0]      sum_c;
  logic [28:1]      carry_c;
  logic [27:0]      sum_d;
  logic [28:1]      carry_d;
  logic [29:0]      sum_e;
  logic [28:1]      carry_e;
  logic [28:0]      sum_f;
  logic [28:2]      carry_f;
  logic [28:0]      sum_g;
  logic [28:7]      carry_g;
  logic [29:0]      sum_h;
  logic [29:1]      carry_h;
  logic [28:0]      sum_i;
  logic [29:7]      carry_i;
  logic [29:0]      sum_j;
  logic [29:1]      carry_j;
  logic [29:0]      sum_k;
  logic [29:2]      carry_k;
  logic [29:0]      early_sum_q;
  logic [29:2]      early_carry_q;
  logic [29:0]      tree_sum;
  logic [29:2]      tree_carry;
  logic [29:0]      tree_sum_q;
  logic [29:2]      tree_carry_q;
  logic [29:0]      sum_q;

  // Rows of taps 0 to 5
  // Taps past TAPS give zero rows. The increment at bit 0 takes a free bit of the carry row.
  for (genvar tap = 0; tap < 6; tap++) begin : g_row
    if (tap < TAPS) begin : g_tap
      assign tap_sum[tap] = product_sum[tap];
      assign tap_carry[tap] = {product_carry[tap], 4'b0, product_increment[tap][0]};
      assign tap_increment[tap] = product_increment[tap][1];
    end else begin : g_no_tap
      assign tap_sum[tap] = '0;
      assign tap_carry[tap] = '0;
      assign tap_increment[tap] = 1'b0;
    end
  end

  // Count of the bit 10 increments
  // No row has bit 10 free, so we count the six increments into one small row.
  assign increment_sum_a = tap_increment[0] ^ tap_increment[1] ^ tap_increment[2];
  assign increment_carry_a = (tap_increment[0] & tap_increment[1])
                           | (tap_increment[0] & tap_increment[2])
                           | (tap_increment[1] & tap_increment[2]);
  assign increment_sum_b = tap_increment[3] ^ tap_increment[4] ^ tap_increment[5];
  assign increment_carry_b = (tap_increment[3] & tap_increment[4])
                           | (tap_increment[3] & tap_increment[5])
                           | (tap_increment[4] & tap_increment[5]);

  assign increment_pair = increment_sum_a & increment_sum_b;
  assign increment_count[10] = increment_sum_a ^ increment_sum_b;
  assign increment_count[11] = increment_carry_a ^ increment_carry_b ^ increment_pair;
  assign increment_count[12] = (increment_carry_a & increment_carry_b)
                             | (increment_carry_a & increment_pair)
                             | (increment_carry_b & increment_pair);

  // Level 1
  // The offset rides in the free top bits of the first sum row.
  assign sum_a = {OFFSET, tap_sum[0] ^ tap_sum[1] ^ tap_sum[2]};
  assign carry_a = (tap_sum[0] & tap_sum[1])
                 | (tap_sum[0] & tap_sum[2])
                 | (tap_sum[1] & tap_sum[2]);

  assign sum_b = tap_sum[3] ^ tap_sum[4] ^ tap_sum[5];
  assign carry_b = (tap_sum[3] & tap_sum[4])
                 | (tap_sum[3] & tap_sum[5])
                 | (tap_sum[4] & tap_sum[5]);

  assign sum_c = tap_carry[0] ^ tap_carry[1] ^ tap_carry[2];
  assign carry_c = (tap_carry[0] & tap_carry[1])
                 | (tap_carry[0] & tap_carry[2])
                 | (tap_carry[1] & tap_carry[2]);

  assign sum_d = tap_carry[3] ^ tap_carry[4] ^ tap_carry[5];
  assign carry_d = (tap_carry[3] & tap_carry[4])
                 | (tap_carry[3] & tap_carry[5])
                 | (tap_carry[4] & tap_carry[5]);

  // Level 2
  assign sum_e = sum_a ^ {2'b0, carry_a, 1'b0} ^ {3'b0, sum_b};
  assign carry_e = (sum_a[27:0] & {carry_a, 1'b0})
                 | (sum_a[27:0] & {1'b0, sum_b})
                 | ({carry_a, 1'b0} & {1'b0, sum_b});

  assign sum_f = {1'b0, carry_b, 1'b0} ^ {1'b0, sum_c} ^ {carry_c, 1'b0};
  assign carry_f = (carry_b & sum_c[27:1])
                 | (carry_b & carry_c[27:1])
                 | (sum_c[27:1] & carry_c[27:1]);

  // Columns 5:0 hold at most one bit here, so carry bits 6:1 are zero.
  assign sum_g = {1'b0, sum_d} ^ {carry_d, 1'b0} ^ {16'b0, increment_count, 10'b0};
  assign carry_g = (sum_d[27:6] & carry_d[27:6])
                 | (sum_d[27:6] & {15'b0, increment_count, 4'b0})
                 | (carry_d[27:6] & {15'b0, increment_count, 4'b0});

  // Level 3
  assign sum_h = sum_e ^ {1'b0, carry_e, 1'b0} ^ {1'b0, sum_f};
  assign carry_h = (sum_e[28:0] & {carry_e, 1'b0})
                 | (sum_e[28:0] & sum_f)
                 | ({carry_e, 1'b0} & sum_f);

  // Columns 5:0 hold at most one bit here, so carry bits 6:1 are zero.
  assign sum_i = {carry_f, 2'b0} ^ sum_g ^ {carry_g, 7'b0};
  assign carry_i = (carry_f[28:6] & sum_g[28:6])
                 | (carry_f[28:6] & {carry_g, 1'b0})
                 | (sum_g[28:6] & {carry_g, 1'b0});

  // Level 4
  assign sum_j = sum_h ^ {carry_h, 1'b0} ^ {1'b0, sum_i};
  assign carry_j = (sum_h[28:0] & {carry_h[28:1], 1'b0})
                 | (sum_h[28:0] & sum_i)
                 | ({carry_h[28:1], 1'b0} & sum_i);

  // Level 5
  assign sum_k = sum_j ^ {carry_j, 1'b0} ^ {carry_i, 7'b0};
  assign carry_k = (sum_j[28:1] & carry_j[28:1])
                 | (sum_j[28:1] & {carry_i[28:7], 6'b0})
                 | (carry_j[28:1] & {carry_i[28:7], 6'b0});

  // First stage
  always_ff @(posedge clock) begin
    early_sum_q <= sum_k;
    early_carry_q <= carry_k;
  end

  if (TAPS == 7) begin : g_late_tap

    logic [27:0] late_carry_row;
    logic [27:0] sum_l;
    logic [27:1] carry_l;
    logic [29:0] sum_m;
    logic [29:1] carry_m;

    // Tap 6 joins
    // Its bit 10 increment has no free bit either, so a first level adds it to the tap's own rows.
    assign late_carry_row = {product_carry[6], 4'b0, product_increment[6][0]};

    assign sum_l = {1'b0, product_sum[6]} ^ late_carry_row ^ {17'b0, product_increment[6][1], 10'b0};
    assign carry_l = (product_sum[6] & late_carry_row[26:0])
                   | (product_sum[6] & {16'b0, product_increment[6][1], 10'b0})
                   | (late_carry_row[26:0] & {16'b0, product_increment[6][1], 10'b0});

    assign sum_m = early_sum_q ^ {early_carry_q, 2'b0} ^ {2'b0, sum_l};
    assign carry_m = (early_sum_q[28:0] & {early_carry_q[28:2], 2'b0})
                   | (early_sum_q[28:0] & {1'b0, sum_l})
                   | ({early_carry_q[28:2], 2'b0} & {1'b0, sum_l});

    assign tree_sum = sum_m ^ {carry_m, 1'b0} ^ {2'b0, carry_l, 1'b0};
    assign tree_carry = (sum_m[28:1] & carry_m[28:1])
                      | (sum_m[28:1] & {1'b0, carry_l})
                      | (carry_m[28:1] & {1'b0, carry_l});

  end else begin : g_no_late_tap

    // Without a late tap the rows wait a cycle, so that the lane keeps its latency.
    assign tree_sum = early_sum_q;
    assign tree_carry = early_carry_q;

  end

  // Second stage
  always_ff @(posedge clock) begin
    tree_sum_q <= tree_sum;
    tree_carry_q <= tree_carry;
  end

  // Third stage
  always_ff @(posedge clock) begin
    sum_q <= tree_sum_q + {tree_carry_q, 2'b0};
  end

  assign sum = sum_q;

endmodule
