// Signed 16x12 multiplier whose product stays in carry-save form. The coefficient is Booth recoded
// (radix 4) into six digits, and each digit selects zero, one or two times the sample, inverted when
// the digit is negative. One pipeline stage reduces the six rows to a sum and a carry row, and the
// lane adder takes them with two increment bits in place of the product. We replace each row's sign
// extension by its inverted sign bit and a few constant ones, and place the +1 of a negated row in a
// free low bit of the row above.
module sfb_multiplier (
  input  logic        clock,
  input  logic [15:0] data,
  input  logic [11:0] coefficient,
  output logic [26:0] sum,
  output logic [27:5] carry,
  output logic [1:0]  increment
);

  logic [12:0]      window;
  logic [5:0]       one;
  logic [5:0]       two;
  logic [5:0]       negative;
  logic [16:0]      single;
  logic [16:0]      double;
  logic [5:0][16:0] selected;
  logic [5:0][26:0] row;
  logic [26:0]      sum_a;
  logic [26:0]      carry_a;
  logic [26:0]      sum_b;
  logic [26:0]      carry_b;
  logic [26:0]      sum_c;
  logic [26:0]      carry_c;
  logic [26:0]      sum_d;
  logic [27:5]      carry_d;
  logic [26:0]      sum_q;
  logic [27:5]      carry_q;
  logic [1:0]       increment_q;

  function automatic logic [26:0] majority(input logic [26:0] first,
                                           input logic [26:0] second,
                                           input logic [26:0] third);
    majority = (first & second) | (first & third) | (second & third);
  endfunction

  // Booth recoding
  assign window = {coefficient, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      one[digit] = window[2*digit+1] ^ window[2*digit];
      two[digit] = (window[2*digit+2] & ~window[2*digit+1] & ~window[2*digit])
                 | (~window[2*digit+2] & window[2*digit+1] & window[2*digit]);
      negative[digit] = window[2*digit+2];
    end
  end

  // Partial products
  assign single = {data[15], data};
  assign double = {data, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      selected[digit] = ((single & {17{one[digit]}}) | (double & {17{two[digit]}})) ^ {17{negative[digit]}};
    end
  end

  // Rows
  // Nothing reaches bit 27 before the last level but the constant one of row 5, so the tree is 27 bits
  // wide. We leave that one out, so the rows add up to the product plus 2^27, and the lane adder takes
  // off the 2^27 of all its taps at once.
  assign row[0] = {8'b0, ~selected[0][16], selected[0][16], selected[0][16], selected[0][15:0]};
  assign row[1] = {7'b0, 1'b1, ~selected[1][16], selected[1][15:0], 2'b0};
  assign row[2] = {5'b0, 1'b1, ~selected[2][16], selected[2][15:0], 1'b0, negative[1], 2'b0};
  assign row[3] = {3'b0, 1'b1, ~selected[3][16], selected[3][15:0], 1'b0, negative[2], 4'b0};
  assign row[4] = {1'b0, 1'b1, ~selected[4][16], selected[4][15:0], 1'b0, negative[3], 6'b0};
  assign row[5] = {~selected[5][16], selected[5][15:0], 1'b0, negative[4], 8'b0};

  // Carry-save tree
  assign sum_a = row[0] ^ row[1] ^ row[2];
  assign carry_a = majority(row[0], row[1], row[2]) << 1;
  assign sum_b = row[3] ^ row[4] ^ row[5];
  assign carry_b = majority(row[3], row[4], row[5]) << 1;

  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = majority(sum_a, carry_a, sum_b) << 1;

  // Columns 3:0 hold one bit each at the last level, so carry bits 4:1 are always zero.
  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = (sum_c[26:4] & carry_c[26:4])
                 | (sum_c[26:4] & carry_b[26:4])
                 | (carry_c[26:4] & carry_b[26:4]);

  // Row 5 has no free bit for its +1, and row 0 keeps its +1 out of the tree so that the low carry
  // bits stay zero. Both go to the lane adder, at bits 10 and 0.
  always_ff @(posedge clock) begin
    sum_q <= sum_d;
    carry_q <= carry_d;
    increment_q <= {negative[5], negative[0]};
  end

  assign sum = sum_q;
  assign carry = carry_q;
  assign increment = increment_q;

endmodule
